module acs (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        first,
    input  logic [95:0] branch_metrics,
    output logic [31:0] step_decisions,
    output logic [3:0]  step_best_state
);

    logic [15:0] path_metric [16];
    logic [15:0] next_metric [16];
    logic [1:0]  next_decision [16];
    logic [31:0] decisions;

    // decisions of a flush step, also shown after reset
    localparam logic [31:0] START_DECISIONS = trellis_code::start_decisions();

    if (!trellis_code::MACHINE_CONSISTENT) begin : machine_check
        $error("trellis_code: the decoder's tables do not follow the state machine");
    end

    function automatic logic below(input logic [15:0] a, input logic [15:0] b);
        return 16'(a - b) >= 16'd32768;
    endfunction

    // add, compare, select
    for (genvar t = 0; t < 16; t++) begin : state
        // tables derived from the state machine
        localparam bit REACHABLE = trellis_code::start_reachable(t);
        localparam int START_BRANCH = trellis_code::start_decision(t);

        logic [15:0] sum [4];
        logic        less_10;
        logic        less_20;
        logic        less_30;
        logic        less_21;
        logic        less_31;
        logic        less_32;
        logic [3:0]  winner;
        logic [15:0] best;

        for (genvar d = 0; d < 4; d++) begin : branch
            localparam int SOURCE = int'(trellis_code::predecessor(4'(t), 2'(d)));
            localparam int SUBSET = trellis_code::branch_subset(t, d);

            assign sum[d] = path_metric[SOURCE] + {4'd0, branch_metrics[12 * SUBSET +: 12]};
        end

        assign less_10 = below(sum[1], sum[0]);
        assign less_20 = below(sum[2], sum[0]);
        assign less_30 = below(sum[3], sum[0]);
        assign less_21 = below(sum[2], sum[1]);
        assign less_31 = below(sum[3], sum[1]);
        assign less_32 = below(sum[3], sum[2]);

        // lowest branch wins a tie
        assign winner[0] = !less_10 && !less_20 && !less_30;
        assign winner[1] = less_10 && !less_21 && !less_31;
        assign winner[2] = less_20 && less_21 && !less_32;
        assign winner[3] = less_30 && less_31 && less_32;

        assign best = ({16{winner[0]}} & sum[0]) | ({16{winner[1]}} & sum[1]) | ({16{winner[2]}} & sum[2]) | ({16{winner[3]}} & sum[3]);

        // first step of a symbol leaves state zero
        if (REACHABLE) begin : reachable
            assign next_metric[t] = first ? sum[START_BRANCH] : best;
            assign next_decision[t] = first ? 2'(START_BRANCH) : {winner[2] | winner[3], winner[1] | winner[3]};
        end else begin : unreachable
            assign next_metric[t] = first ? path_metric[0] + 16'h4000 : best;
            assign next_decision[t] = first ? 2'd0 : {winner[2] | winner[3], winner[1] | winner[3]};
        end

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                path_metric[t] <= '0;
                decisions[2 * t +: 2] <= START_DECISIONS[2 * t +: 2];
            end else begin
                path_metric[t] <= next_metric[t];
                decisions[2 * t +: 2] <= next_decision[t];
            end
        end
    end

    // best state, first half
    logic [15:0] quarter_metric [4];
    logic [3:0]  quarter_state [4];
    logic [31:0] quarter_decisions;

    for (genvar q = 0; q < 4; q++) begin : quarter
        logic [15:0] left_metric;
        logic [15:0] right_metric;
        logic [3:0]  left_state;
        logic [3:0]  right_state;
        logic        take_right;

        assign left_metric = below(path_metric[4 * q + 1], path_metric[4 * q]) ? path_metric[4 * q + 1] : path_metric[4 * q];
        assign left_state = below(path_metric[4 * q + 1], path_metric[4 * q]) ? 4'(4 * q + 1) : 4'(4 * q);
        assign right_metric = below(path_metric[4 * q + 3], path_metric[4 * q + 2]) ? path_metric[4 * q + 3] : path_metric[4 * q + 2];
        assign right_state = below(path_metric[4 * q + 3], path_metric[4 * q + 2]) ? 4'(4 * q + 3) : 4'(4 * q + 2);
        assign take_right = below(right_metric, left_metric);

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                quarter_metric[q] <= '0;
                quarter_state[q] <= '0;
            end else begin
                quarter_metric[q] <= take_right ? right_metric : left_metric;
                quarter_state[q] <= take_right ? right_state : left_state;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            quarter_decisions <= START_DECISIONS;
        end else begin
            quarter_decisions <= decisions;
        end
    end

    // best state, second half
    logic [15:0] low_metric;
    logic [15:0] high_metric;
    logic [3:0]  low_state;
    logic [3:0]  high_state;

    assign low_metric = below(quarter_metric[1], quarter_metric[0]) ? quarter_metric[1] : quarter_metric[0];
    assign low_state = below(quarter_metric[1], quarter_metric[0]) ? quarter_state[1] : quarter_state[0];
    assign high_metric = below(quarter_metric[3], quarter_metric[2]) ? quarter_metric[3] : quarter_metric[2];
    assign high_state = below(quarter_metric[3], quarter_metric[2]) ? quarter_state[3] : quarter_state[2];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            step_best_state <= '0;
            step_decisions <= START_DECISIONS;
        end else begin
            step_best_state <= below(high_metric, low_metric) ? high_state : low_state;
            step_decisions <= quarter_decisions;
        end
    end

endmodule
