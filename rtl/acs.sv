module acs (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        first,
    input  logic [95:0] branch_metrics,
    input  logic [95:0] compare_metrics,
    output logic [31:0] step_decisions,
    output logic [3:0]  step_best_state
);

    logic [15:0] path_metric [16];
    logic [15:0] path_metric_copy [16];
    logic [15:0] next_metric [16];
    logic [1:0]  next_decision [16];
    logic [31:0] decisions;

    // decisions of a flush step, also shown after reset
    localparam logic [31:0] START_DECISIONS = trellis_code::start_decisions();

    if (!trellis_code::MACHINE_CONSISTENT) begin : machine_check
        $error("trellis_code: the decoder's tables do not follow the state machine");
    end

    // 16-bit sum with a parallel-prefix carry
    function automatic logic [15:0] prefix_sum(input logic [15:0] a, input logic [15:0] b, input logic carry_in);
        logic [15:0] carry_generate;
        logic [15:0] carry_propagate;
        logic [15:0] carry;
        carry_generate = a & b;
        carry_propagate = a ^ b;
        carry_generate[0] = carry_generate[0] | (carry_propagate[0] & carry_in);
        for (int span = 1; span < 16; span = span * 2) begin
            for (int bit_index = 15; bit_index >= span; bit_index--) begin
                carry_generate[bit_index] = carry_generate[bit_index] | (carry_propagate[bit_index] & carry_generate[bit_index - span]);
                carry_propagate[bit_index] = carry_propagate[bit_index] & carry_propagate[bit_index - span];
            end
        end
        carry = {carry_generate[14:0], carry_in};
        return a ^ b ^ carry;
    endfunction

    // a < b modulo 2^16
    function automatic logic below(input logic [15:0] a, input logic [15:0] b);
        logic [15:0] difference;
        difference = prefix_sum(a, ~b, 1'b1);
        return difference[15];
    endfunction

    // (metric_a + branch_a) < (metric_b + branch_b) modulo 2^16, with the
    // branch difference taken from a shared subtractor, so each compare is one
    // carry-save row and one carry chain
    function automatic logic difference_below(input logic [15:0] metric_a, input logic [15:0] metric_b,
                                              input logic [15:0] difference, input logic invert);
        logic [15:0] third;
        logic [15:0] row_sum;
        logic [15:0] row_carry;
        logic [15:0] total;
        third = invert ? ~difference : difference;
        row_sum = metric_a ^ ~metric_b ^ third;
        row_carry = {(metric_a[14:0] & ~metric_b[14:0]) | (metric_a[14:0] & third[14:0]) | (~metric_b[14:0] & third[14:0]), invert};
        total = prefix_sum(row_sum, row_carry, 1'b1);
        return total[15];
    endfunction

    // branch metric differences of subsets of one parity, shared by the eight
    // states whose branches carry that parity
    logic [15:0] subset_difference [8][8];

    for (genvar upper = 0; upper < 8; upper++) begin : difference_upper
        for (genvar lower = 0; lower < 8; lower++) begin : difference_lower
            if (upper > lower && (upper % 2) == (lower % 2)) begin : used
                assign subset_difference[upper][lower] = prefix_sum({4'd0, compare_metrics[12 * upper +: 12]}, ~{4'd0, compare_metrics[12 * lower +: 12]}, 1'b1);
            end else begin : unused
                assign subset_difference[upper][lower] = '0;
            end
        end
    end

    // add, compare, select
    for (genvar t = 0; t < 16; t++) begin : state
        // tables derived from the state machine
        localparam bit REACHABLE = trellis_code::start_reachable(t);
        localparam int START_BRANCH = trellis_code::start_decision(t);

        logic [15:0] source_metric [4];
        logic [11:0] branch [4];
        logic [15:0] sum [4];
        logic        less_10;
        logic        less_20;
        logic        less_30;
        logic        less_21;
        logic        less_31;
        logic        less_32;
        logic [3:0]  winner;
        logic [15:0] best;

        for (genvar d = 0; d < 4; d++) begin : branch_input
            localparam int SOURCE = int'(trellis_code::predecessor(4'(t), 2'(d)));
            localparam int SUBSET = trellis_code::branch_subset(t, d);

            assign source_metric[d] = path_metric[SOURCE];
            assign branch[d] = branch_metrics[12 * SUBSET +: 12];
            assign sum[d] = prefix_sum(path_metric_copy[SOURCE], {4'd0, branch[d]}, 1'b0);
        end

        logic less [4][4];

        for (genvar x = 1; x < 4; x++) begin : compare_upper
            for (genvar y = 0; y < x; y++) begin : compare_lower
                localparam int SUBSET_X = trellis_code::branch_subset(t, x);
                localparam int SUBSET_Y = trellis_code::branch_subset(t, y);

                if (SUBSET_X > SUBSET_Y) begin : forward
                    assign less[x][y] = difference_below(source_metric[x], source_metric[y], subset_difference[SUBSET_X][SUBSET_Y], 1'b0);
                end else begin : reverse
                    assign less[x][y] = difference_below(source_metric[x], source_metric[y], subset_difference[SUBSET_Y][SUBSET_X], 1'b1);
                end
            end
        end

        assign less_10 = less[1][0];
        assign less_20 = less[2][0];
        assign less_30 = less[3][0];
        assign less_21 = less[2][1];
        assign less_31 = less[3][1];
        assign less_32 = less[3][2];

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

        // the adds take their own copy of the metrics, which keeps the fanout
        // of each metric bit short on both sides of the loop
        always_ff @(posedge clk) begin
            if (!reset_n) begin
                path_metric[t] <= '0;
                path_metric_copy[t] <= '0;
                decisions[2 * t +: 2] <= START_DECISIONS[2 * t +: 2];
            end else begin
                path_metric[t] <= next_metric[t];
                path_metric_copy[t] <= next_metric[t];
                decisions[2 * t +: 2] <= next_decision[t];
            end
        end
    end

    // best state, first half
    // the pair winners and the four cross compares run side by side, and the
    // pair winners then pick the cross compare that a two-level tree would make
    logic [15:0] quarter_metric [4];
    logic [3:0]  quarter_state [4];
    logic [31:0] quarter_decisions;

    for (genvar q = 0; q < 4; q++) begin : quarter
        logic [15:0] metric [4];
        logic        left_odd;
        logic        right_odd;
        logic        right_below [2][2];
        logic        take_right;

        for (genvar k = 0; k < 4; k++) begin : member
            assign metric[k] = path_metric[4 * q + k];
        end

        assign left_odd = below(metric[1], metric[0]);
        assign right_odd = below(metric[3], metric[2]);
        for (genvar r = 0; r < 2; r++) begin : right_member
            for (genvar l = 0; l < 2; l++) begin : left_member
                assign right_below[r][l] = below(metric[2 + r], metric[l]);
            end
        end
        assign take_right = right_below[right_odd][left_odd];

        always_ff @(posedge clk) begin
            if (!reset_n) begin
                quarter_metric[q] <= '0;
                quarter_state[q] <= '0;
            end else begin
                quarter_metric[q] <= metric[{take_right, take_right ? right_odd : left_odd}];
                quarter_state[q] <= 4'(4 * q) + {2'd0, take_right, take_right ? right_odd : left_odd};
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
    logic       low_odd;
    logic       high_odd;
    logic       high_below [2][2];
    logic       take_high;

    assign low_odd = below(quarter_metric[1], quarter_metric[0]);
    assign high_odd = below(quarter_metric[3], quarter_metric[2]);
    for (genvar r = 0; r < 2; r++) begin : high_member
        for (genvar l = 0; l < 2; l++) begin : low_member
            assign high_below[r][l] = below(quarter_metric[2 + r], quarter_metric[l]);
        end
    end
    assign take_high = high_below[high_odd][low_odd];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            step_best_state <= '0;
            step_decisions <= START_DECISIONS;
        end else begin
            step_best_state <= quarter_state[{take_high, take_high ? high_odd : low_odd}];
            step_decisions <= quarter_decisions;
        end
    end

endmodule
