module branch_metric (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        flush,
    input  logic [43:0] first_tone,
    input  logic [43:0] second_tone,
    output logic [95:0] branch_metrics
);

    // coset pair {first, second} of subset i from the bit conversion
    function automatic logic [3:0] coset_pair(input logic [2:0] u, input logic u3);
        logic v1;
        logic v0;
        logic w1;
        logic w0;
        v1 = u[1] ^ u3;
        v0 = u3;
        w1 = u[0] ^ u[1] ^ u[2] ^ u3;
        w0 = u[2] ^ u3;
        return {v1, v0, w1, w0};
    endfunction

    logic [95:0] metrics;

    for (genvar i = 0; i < 8; i++) begin : subset
        localparam logic [3:0] LOW = coset_pair(3'(i), 1'b0);
        localparam logic [3:0] HIGH = coset_pair(3'(i), 1'b1);
        localparam int LOW_FIRST = int'(LOW[3:2]);
        localparam int LOW_SECOND = int'(LOW[1:0]);
        localparam int HIGH_FIRST = int'(HIGH[3:2]);
        localparam int HIGH_SECOND = int'(HIGH[1:0]);

        logic [11:0] low_sum;
        logic [11:0] high_sum;

        assign low_sum = {1'b0, first_tone[11 * LOW_FIRST +: 11]} + {1'b0, second_tone[11 * LOW_SECOND +: 11]};
        assign high_sum = {1'b0, first_tone[11 * HIGH_FIRST +: 11]} + {1'b0, second_tone[11 * HIGH_SECOND +: 11]};
        assign metrics[12 * i +: 12] = (high_sum < low_sum) ? high_sum : low_sum;
    end

    // a flush step carries zero metrics
    always_ff @(posedge clk) begin
        if (!reset_n || flush) begin
            branch_metrics <= '0;
        end else begin
            branch_metrics <= metrics;
        end
    end

endmodule
