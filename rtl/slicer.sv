module slicer (
    input  logic               clk,
    input  logic               reset_n,
    input  logic signed [13:0] in_phase,
    input  logic signed [13:0] quadrature,
    input  logic [3:0]         size,
    output logic [43:0]        coset_metrics
);

    // range ends in constellation units, {top, bottom} per size, for X = 1 mod 4 (coset 0) or 3 mod 4 (coset 1)
    function automatic logic [17:0] range_entry(input logic signed [8:0] top, input logic signed [8:0] bottom);
        return {top, bottom};
    endfunction

    function automatic logic [15:0][17:0] inner_table(input int coset);
        logic [15:0][17:0] table_bits;
        for (int b = 0; b < 16; b++) begin
            int half;
            half = 1 << (b / 2);
            if (b < 4) begin
                table_bits[b] = range_entry(9'(coset == 1 ? -1 : 1), 9'(coset == 1 ? -1 : 1));
            end else begin
                table_bits[b] = range_entry(9'(coset == 1 ? half - 1 : half - 3), 9'(coset == 1 ? 3 - half : 1 - half));
            end
        end
        return table_bits;
    endfunction

    // the outer range on the side of zero given by negative; sizes 3 and 5 have one value a coset
    function automatic logic [15:0][17:0] outer_table(input int coset, input int negative);
        logic [15:0][17:0] table_bits;
        for (int b = 0; b < 16; b++) begin
            int half;
            half = 1 << (b / 2);
            if (b == 3) begin
                table_bits[b] = range_entry(9'(coset == 1 ? 3 : -3), 9'(coset == 1 ? 3 : -3));
            end else if (b == 5) begin
                table_bits[b] = range_entry(9'(coset == 1 ? -5 : 5), 9'(coset == 1 ? -5 : 5));
            end else if (negative == 0) begin
                table_bits[b] = range_entry(9'(coset == 1 ? 3 * half / 2 - 1 : 3 * half / 2 - 3), 9'(coset == 1 ? half + 3 : half + 1));
            end else begin
                table_bits[b] = range_entry(9'(coset == 1 ? -half - 1 : -half - 3), 9'(coset == 1 ? 3 - 3 * half / 2 : 1 - 3 * half / 2));
            end
        end
        return table_bits;
    endfunction

    localparam logic [15:0][17:0] INNER_EVEN = inner_table(0);
    localparam logic [15:0][17:0] INNER_ODD = inner_table(1);
    localparam logic [15:0][17:0] OUTER_EVEN_ABOVE = outer_table(0, 0);
    localparam logic [15:0][17:0] OUTER_EVEN_BELOW = outer_table(0, 1);
    localparam logic [15:0][17:0] OUTER_ODD_ABOVE = outer_table(1, 0);
    localparam logic [15:0][17:0] OUTER_ODD_BELOW = outer_table(1, 1);

    // floor(d / 4) of the nearest coset value in [bottom, top]; d saturates at 127
    function automatic logic [4:0] line_root(input logic signed [13:0] received, input logic coset, input logic [17:0] ends);
        logic signed [15:0] above;
        logic signed [15:0] under;
        logic [6:0]         offset;
        logic [6:0]         distance;

        above = 16'(received) - 16'(signed'(ends[17:9])) * 16'sd32;
        under = 16'(signed'(ends[8:0])) * 16'sd32 - 16'(received);
        offset = 7'(received) - (coset ? 7'd96 : 7'd32);

        if (above >= 16'sd0) begin
            distance = (above > 16'sd127) ? 7'd127 : 7'(above);
        end else if (under >= 16'sd0) begin
            distance = (under > 16'sd127) ? 7'd127 : 7'(under);
        end else if (offset[6]) begin
            distance = 7'd0 - offset;
        end else begin
            distance = offset;
        end

        return 5'(distance >> 2);
    endfunction

    // line metrics, inner and outer per axis and 1D coset, held as floor(d / 4) and squared in the next stage
    logic               outer_empty;
    logic [4:0]         inner_next [2][2];
    logic [4:0]         outer_next [2][2];
    logic [4:0]         inner_root [2][2];
    logic [4:0]         outer_root [2][2];
    logic               size_zero;
    logic               size_three;
    logic signed [13:0] received [2];

    assign received[0] = in_phase;
    assign received[1] = quadrature;
    assign outer_empty = !size[0] || size == 4'd1;

    for (genvar axis = 0; axis < 2; axis++) begin : line
        logic negative;

        assign negative = received[axis][13];
        assign inner_next[axis][0] = line_root(received[axis], 1'b0, INNER_EVEN[size]);
        assign inner_next[axis][1] = line_root(received[axis], 1'b1, INNER_ODD[size]);
        assign outer_next[axis][0] = outer_empty ? 5'd31 : line_root(received[axis], 1'b0, negative ? OUTER_EVEN_BELOW[size] : OUTER_EVEN_ABOVE[size]);
        assign outer_next[axis][1] = outer_empty ? 5'd31 : line_root(received[axis], 1'b1, negative ? OUTER_ODD_BELOW[size] : OUTER_ODD_ABOVE[size]);
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            for (int axis = 0; axis < 2; axis++) begin
                for (int coset = 0; coset < 2; coset++) begin
                    inner_root[axis][coset] <= '0;
                    outer_root[axis][coset] <= '0;
                end
            end
            size_zero <= 1'b0;
            size_three <= 1'b0;
        end else begin
            inner_root <= inner_next;
            outer_root <= outer_next;
            size_zero <= size == 4'd0;
            size_three <= size == 4'd3;
        end
    end

    // coset c = 2 v1 + v0 takes the X coset from v1 and the Y coset from v0
    // min(mx_i + my_f, mx_f + my_i) is the smallest of three sums, so the adds come before any compare
    // the squares of 0 to 31 as a table, which maps to shallower logic than a multiplier
    function automatic logic [31:0][9:0] square_table();
        logic [31:0][9:0] squares;
        for (int root = 0; root < 32; root++) begin
            squares[root] = 10'(root * root);
        end
        return squares;
    endfunction

    localparam logic [31:0][9:0] SQUARES = square_table();

    logic [9:0]  inner_metric [2][2];
    logic [9:0]  outer_metric [2][2];
    logic [43:0] metrics;

    for (genvar axis = 0; axis < 2; axis++) begin : square
        for (genvar coset = 0; coset < 2; coset++) begin : line_coset
            assign inner_metric[axis][coset] = SQUARES[inner_root[axis][coset]];
            assign outer_metric[axis][coset] = SQUARES[outer_root[axis][coset]];
        end
    end

    for (genvar c = 0; c < 4; c++) begin : coset
        logic [10:0] both_inner;
        logic [10:0] y_outer;
        logic [10:0] x_outer;
        logic [10:0] both_outer;
        logic        y_below_inner;
        logic        x_below_inner;
        logic        x_below_y;
        logic [10:0] cross_best;

        assign both_inner = {1'b0, inner_metric[0][c / 2]} + {1'b0, inner_metric[1][c % 2]};
        assign y_outer = {1'b0, inner_metric[0][c / 2]} + {1'b0, outer_metric[1][c % 2]};
        assign x_outer = {1'b0, outer_metric[0][c / 2]} + {1'b0, inner_metric[1][c % 2]};
        assign both_outer = {1'b0, outer_metric[0][c / 2]} + {1'b0, outer_metric[1][c % 2]};

        // size 3 pairs the inner square with the corners, so both axes take the same range
        assign y_below_inner = y_outer < both_inner;
        assign x_below_inner = x_outer < both_inner;
        assign x_below_y = x_outer < y_outer;
        assign cross_best = (x_below_inner && x_below_y) ? x_outer : y_below_inner ? y_outer : both_inner;
        assign metrics[11 * c +: 11] = size_zero ? 11'd0 : size_three ? ((both_outer < both_inner) ? both_outer : both_inner) : cross_best;
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            coset_metrics <= '0;
        end else begin
            coset_metrics <= metrics;
        end
    end

endmodule
