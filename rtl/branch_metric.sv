module branch_metric (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        flush,
    input  logic [43:0] first_tone,
    input  logic [43:0] second_tone,
    output logic [95:0] branch_metrics,
    output logic [95:0] compare_metrics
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

    // a + b < c + d for 11-bit metrics, as one carry-save sum and a
    // parallel-prefix sign, so the compare runs beside the adds
    function automatic logic sum_below(input logic [10:0] a, input logic [10:0] b, input logic [10:0] c, input logic [10:0] d);
        logic [12:0] first_sum;
        logic [12:0] first_carry;
        logic [12:0] second_c;
        logic [12:0] second_sum;
        logic [12:0] second_carry;
        logic [12:0] carry_generate;
        logic [12:0] carry_propagate;
        first_sum = {2'd0, a} ^ {2'd0, b} ^ ~{2'd0, c};
        first_carry = {({1'b0, a} & {1'b0, b}) | ({1'b0, a} & ~{1'b0, c}) | ({1'b0, b} & ~{1'b0, c}), 1'b1};
        second_c = ~{2'd0, d};
        second_sum = first_sum ^ first_carry ^ second_c;
        second_carry = {(first_sum[11:0] & first_carry[11:0]) | (first_sum[11:0] & second_c[11:0]) | (first_carry[11:0] & second_c[11:0]), 1'b1};
        carry_generate = second_sum & second_carry;
        carry_propagate = second_sum ^ second_carry;
        for (int span = 1; span < 13; span = span * 2) begin
            for (int bit_index = 12; bit_index >= span; bit_index--) begin
                carry_generate[bit_index] = carry_generate[bit_index] | (carry_propagate[bit_index] & carry_generate[bit_index - span]);
                carry_propagate[bit_index] = carry_propagate[bit_index] & carry_propagate[bit_index - span];
            end
        end
        return second_sum[12] ^ second_carry[12] ^ carry_generate[11];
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
        assign metrics[12 * i +: 12] = sum_below(first_tone[11 * HIGH_FIRST +: 11], second_tone[11 * HIGH_SECOND +: 11],
                                                 first_tone[11 * LOW_FIRST +: 11], second_tone[11 * LOW_SECOND +: 11]) ? high_sum : low_sum;
    end

    // a flush step carries zero metrics
    // compare_metrics is a copy that feeds only the compares of the next stage
    always_ff @(posedge clk) begin
        if (!reset_n || flush) begin
            branch_metrics <= '0;
            compare_metrics <= '0;
        end else begin
            branch_metrics <= metrics;
            compare_metrics <= metrics;
        end
    end

endmodule
