module reslicer (
  input  logic        clk_trellis,
  input  logic [1:0]  decode_decision,
  input  logic        decode_u0,
  input  logic [6:0]  decode_tags,
  input  logic [63:0] point,
  output logic [63:0] reverse_word
);

  // range ends per size for X = 1 mod 4 (coset 0) or 3 mod 4 (coset 1), as
  // {top, bottom} in constellation units and {top, bottom} as levels, X = 4 level + 1 + 2 coset
  function automatic logic [31:0] range_entry(input int coset, input int top, input int bottom);
    return {9'(top), 9'(bottom), 7'((top - 1 - 2 * coset) >>> 2), 7'((bottom - 1 - 2 * coset) >>> 2)};
  endfunction

  function automatic logic [15:0][31:0] inner_table(input int coset);
    logic [15:0][31:0] table_bits;
    for (int b = 0; b < 16; b++) begin
      int half;
      half = 1 << (b / 2);
      if (b < 4)
        table_bits[b] = range_entry(coset, coset == 1 ? -1 : 1, coset == 1 ? -1 : 1);
      else
        table_bits[b] = range_entry(coset, coset == 1 ? half - 1 : half - 3, coset == 1 ? 3 - half : 1 - half);
    end
    return table_bits;
  endfunction

  // the outer range on the side of zero given by negative; sizes 3 and 5 have one value a coset
  function automatic logic [15:0][31:0] outer_table(input int coset, input int negative);
    logic [15:0][31:0] table_bits;
    for (int b = 0; b < 16; b++) begin
      int half;
      half = 1 << (b / 2);
      if (b == 3)
        table_bits[b] = range_entry(coset, coset == 1 ? 3 : -3, coset == 1 ? 3 : -3);
      else if (b == 5)
        table_bits[b] = range_entry(coset, coset == 1 ? -5 : 5, coset == 1 ? -5 : 5);
      else if (negative == 0)
        table_bits[b] = range_entry(coset, coset == 1 ? 3 * half / 2 - 1 : 3 * half / 2 - 3, coset == 1 ? half + 3 : half + 1);
      else
        table_bits[b] = range_entry(coset, coset == 1 ? -half - 1 : -half - 3, coset == 1 ? 3 - 3 * half / 2 : 1 - 3 * half / 2);
    end
    return table_bits;
  endfunction

  localparam logic [15:0][31:0] INNER_EVEN = inner_table(0);
  localparam logic [15:0][31:0] INNER_ODD = inner_table(1);
  localparam logic [15:0][31:0] OUTER_EVEN_ABOVE = outer_table(0, 0);
  localparam logic [15:0][31:0] OUTER_EVEN_BELOW = outer_table(0, 1);
  localparam logic [15:0][31:0] OUTER_ODD_ABOVE = outer_table(1, 0);
  localparam logic [15:0][31:0] OUTER_ODD_BELOW = outer_table(1, 1);

  // nearest value of one 1D coset in a range, as {level, floor(distance / 4)}
  function automatic logic [11:0] slice(input logic signed [13:0] received, input logic coset, input logic [31:0] ends);
    logic signed [15:0] above;
    logic signed [15:0] under;
    logic [6:0]         offset;
    logic [6:0]         magnitude;
    logic               tie;
    logic [6:0]         level;
    logic [6:0]         distance;

    above = 16'(received) - 16'(signed'(ends[31:23])) * 16'sd32;
    under = 16'(signed'(ends[22:14])) * 16'sd32 - 16'(received);
    offset = 7'(received) - (coset ? 7'd96 : 7'd32);
    magnitude = offset[6] ? 7'd0 - offset : offset;

    // a value halfway between two coset values goes to the one nearer zero
    tie = !received[13] && received != 14'sd0 && received[6:0] == (coset ? 7'd32 : 7'd96);
    if (coset)
      level = 7'(received >>> 7) - 7'((received[6:5] == 2'd0 || tie) ? 1 : 0);
    else
      level = 7'(received >>> 7) + 7'((received[6:5] == 2'd3 && !tie) ? 1 : 0);

    if (above >= 16'sd0) begin
      level = ends[13:7];
      distance = above > 16'sd127 ? 7'd127 : 7'(above);
    end
    else if (under >= 16'sd0) begin
      level = ends[6:0];
      distance = under > 16'sd127 ? 7'd127 : 7'(under);
    end
    else begin
      distance = magnitude;
    end
    slice = {level, 5'(distance >> 2)};
  endfunction

  // the squares of 0 to 31 as a table, which maps to shallower logic than a multiplier
  function automatic logic [31:0][9:0] square_table();
    logic [31:0][9:0] squares;
    for (int root = 0; root < 32; root++)
      squares[root] = 10'(root * root);
    return squares;
  endfunction

  localparam logic [31:0][9:0] SQUARES = square_table();

  // held: every coordinate sliced in both 1D cosets and both ranges of its axis
  logic [6:0]  held_level [4][2][2];
  logic [4:0]  held_quarter [4][2][2];
  logic [7:0]  held_sizes;
  logic [1:0]  held_decision;
  logic        held_u0;
  logic [6:0]  held_tags;

  for (genvar c = 0; c < 4; c++) begin : g_coordinate
    logic signed [13:0] received;
    logic [3:0]         size;
    logic               outer_empty;
    logic [11:0]        inner [2];
    logic [11:0]        outer [2];

    assign received = signed'(point[14 * c +: 14]);
    assign size = point[56 + 4 * (c / 2) +: 4];
    assign outer_empty = !size[0] || size == 4'd1;
    assign inner[0] = slice(received, 1'b0, INNER_EVEN[size]);
    assign inner[1] = slice(received, 1'b1, INNER_ODD[size]);
    assign outer[0] = slice(received, 1'b0, received[13] ? OUTER_EVEN_BELOW[size] : OUTER_EVEN_ABOVE[size]);
    assign outer[1] = slice(received, 1'b1, received[13] ? OUTER_ODD_BELOW[size] : OUTER_ODD_ABOVE[size]);

    // an empty outer range gets the saturated metric, so it never wins
    always_ff @(posedge clk_trellis) begin
      for (int a = 0; a < 2; a++) begin
        held_level[c][a][0] <= inner[a][11:5];
        held_quarter[c][a][0] <= inner[a][4:0];
        held_level[c][a][1] <= outer[a][11:5];
        held_quarter[c][a][1] <= outer_empty ? 5'd31 : outer[a][4:0];
      end
    end
  end

  always_ff @(posedge clk_trellis) begin
    held_sizes <= point[63:56];
    held_decision <= decode_decision;
    held_u0 <= decode_u0;
    held_tags <= decode_tags;
  end

  // slice: the nearest point and its metric for each tone and 2D coset
  logic [10:0] slice_metric [2][4];
  logic [6:0]  slice_level [2][4][2];
  logic        slice_outer [2][4][2];
  logic [7:0]  slice_sizes;
  logic [1:0]  slice_decision;
  logic        slice_u0;
  logic [6:0]  slice_tags;

  for (genvar t = 0; t < 2; t++) begin : g_tone
    logic [3:0] size;
    logic       size_three;
    logic       size_zero;
    logic [9:0] metric [2][2][2];

    assign size = held_sizes[4 * t +: 4];
    assign size_three = size == 4'd3;
    assign size_zero = size == 4'd0;

    for (genvar axis = 0; axis < 2; axis++) begin : g_axis
      for (genvar a = 0; a < 2; a++) begin : g_coset
        for (genvar range = 0; range < 2; range++) begin : g_range
          assign metric[axis][a][range] = SQUARES[held_quarter[2 * t + axis][a][range]];
        end
      end
    end

    // the sums are formed before any compare; the first term keeps X in the inner range and wins a tie
    for (genvar c = 0; c < 4; c++) begin : g_coset
      logic        x_outer_less;
      logic        y_outer_less;
      logic [10:0] both_inner;
      logic [10:0] y_outer;
      logic [10:0] x_outer;
      logic [10:0] both_outer;
      logic        take_second;
      logic        x_outer_taken;
      logic        y_outer_taken;
      logic [10:0] best;

      assign x_outer_less = held_quarter[2 * t][c / 2][1] < held_quarter[2 * t][c / 2][0];
      assign y_outer_less = held_quarter[2 * t + 1][c % 2][1] < held_quarter[2 * t + 1][c % 2][0];
      assign both_inner = {1'b0, metric[0][c / 2][0]} + {1'b0, metric[1][c % 2][0]};
      assign y_outer = {1'b0, metric[0][c / 2][0]} + {1'b0, metric[1][c % 2][1]};
      assign x_outer = {1'b0, metric[0][c / 2][1]} + {1'b0, metric[1][c % 2][0]};
      assign both_outer = {1'b0, metric[0][c / 2][1]} + {1'b0, metric[1][c % 2][1]};

      // size 3 takes both ranges alike
      always_comb begin
        if (size_three)
          take_second = both_outer < both_inner;
        else if (x_outer_less)
          take_second = y_outer_less ? x_outer < y_outer : x_outer < both_inner;
        else
          take_second = y_outer_less ? both_inner < y_outer : 1'b0;
        if (size_three)
          best = take_second ? both_outer : both_inner;
        else if (take_second)
          best = x_outer_less ? x_outer : both_inner;
        else
          best = y_outer_less ? y_outer : both_inner;
      end

      assign x_outer_taken = take_second && (size_three || x_outer_less);
      assign y_outer_taken = size_three ? take_second : !take_second && y_outer_less;

      always_ff @(posedge clk_trellis) begin
        slice_metric[t][c] <= size_zero ? 11'd0 : best;
        slice_level[t][c][0] <= held_level[2 * t][c / 2][x_outer_taken];
        slice_level[t][c][1] <= held_level[2 * t + 1][c % 2][y_outer_taken];
        slice_outer[t][c][0] <= x_outer_taken;
        slice_outer[t][c][1] <= y_outer_taken;
      end
    end
  end

  always_ff @(posedge clk_trellis) begin
    slice_sizes <= held_sizes;
    slice_decision <= held_decision;
    slice_u0 <= held_u0;
    slice_tags <= held_tags;
  end

  // chosen: the coset pair of the decided subset with the smaller metric
  logic [6:0]  chosen_level [2][2];
  logic        chosen_outer [2][2];
  logic [1:0]  chosen_coset [2];
  logic        chosen_u3;
  logic [7:0]  chosen_sizes;
  logic [1:0]  chosen_decision;
  logic [6:0]  chosen_tags;

  logic        u1;
  logic        u2;
  logic        w1_base;
  logic [1:0]  even_coset [2];
  logic [1:0]  odd_coset [2];
  logic [11:0] metric_even;
  logic [11:0] metric_odd;
  logic        u3;
  logic [1:0]  coset [2];

  assign u1 = slice_decision[0];
  assign u2 = slice_decision[1];
  assign w1_base = slice_u0 ^ u1 ^ u2;
  assign even_coset[0] = {u1, 1'b0};
  assign even_coset[1] = {w1_base, u2};
  assign odd_coset[0] = {~u1, 1'b1};
  assign odd_coset[1] = {~w1_base, ~u2};
  assign metric_even = 12'(slice_metric[0][even_coset[0]]) + 12'(slice_metric[1][even_coset[1]]);
  assign metric_odd = 12'(slice_metric[0][odd_coset[0]]) + 12'(slice_metric[1][odd_coset[1]]);
  assign u3 = metric_odd < metric_even;
  assign coset[0] = u3 ? odd_coset[0] : even_coset[0];
  assign coset[1] = u3 ? odd_coset[1] : even_coset[1];

  always_ff @(posedge clk_trellis) begin
    for (int t = 0; t < 2; t++) begin
      for (int axis = 0; axis < 2; axis++) begin
        chosen_level[t][axis] <= slice_level[t][coset[t]][axis];
        chosen_outer[t][axis] <= slice_outer[t][coset[t]][axis];
      end
      chosen_coset[t] <= coset[t];
    end
    chosen_u3 <= u3;
    chosen_sizes <= slice_sizes;
    chosen_decision <= slice_decision;
    chosen_tags <= slice_tags;
  end

  // word of each tone from its point
  // the top two bits of each coordinate of a cross point give v(b-1) to v(b-3), and for size 3 v2 marks a corner
  logic [13:0] label [2];

  for (genvar t = 0; t < 2; t++) begin : g_label
    logic [3:0]  size;
    logic [2:0]  top;
    logic        x_only;
    logic        y_only;
    logic [7:0]  x_word;
    logic [7:0]  y_word;
    logic [15:0] word;

    assign size = chosen_sizes[4 * t +: 4];
    assign top = size[3:1];
    assign x_only = chosen_outer[t][0] && !chosen_outer[t][1];
    assign y_only = chosen_outer[t][1] && !chosen_outer[t][0];

    always_comb begin
      x_word = {chosen_level[t][0], chosen_coset[t][1]};
      y_word = {chosen_level[t][1], chosen_coset[t][0]};
      for (int j = 1; j < 8; j++) begin
        if (3'(j) == top - 3'd1) begin
          x_word[j] = x_only ? y_word[j] : x_word[j];
          y_word[j] = y_only ? ~x_word[j] : y_word[j];
        end
      end
      for (int j = 0; j < 8; j++) begin
        if (3'(j) == top && size[0])
          y_word[j] = chosen_outer[t][0] || chosen_outer[t][1];
      end
      for (int m = 0; m < 8; m++) begin
        word[2 * m] = y_word[m];
        word[2 * m + 1] = x_word[m];
      end
      word = word & 16'((17'd1 << size) - 17'd1);
    end

    assign label[t] = word[15:2];
  end

  // demap into the step's bits, u1 first
  logic [3:0]  size_first;
  logic [3:0]  size_second;
  logic        zero_entry;
  logic [29:0] bits;
  logic [5:0]  total;
  logic [4:0]  count;
  logic        flush;
  logic        term;

  assign size_first = chosen_sizes[3:0];
  assign size_second = chosen_sizes[7:4];
  assign zero_entry = size_first == 4'd0;
  assign flush = chosen_tags[6];
  assign term = chosen_tags[5];

  // a zero-entry pair takes u3 and then w4 on, and with y below 4 it has no u3 (or no u2)
  always_comb begin
    bits = ((30'(label[1]) << (5'(size_first) + 5'd1)) & ~30'd7) | (30'(label[0]) << 3) | 30'({chosen_u3, chosen_decision});
    if (zero_entry) begin
      bits[2] = bits[2] && size_second >= 4'd4;
      bits[1] = bits[1] && size_second >= 4'd3;
    end
  end

  assign total = 6'(size_first) + 6'(size_second);
  assign count = term ? (total < 6'd3 ? 5'd0 : 5'(total - 6'd3)) : 5'(total - 6'd1);

  // termination pairs give up u1 and u2
  always_ff @(posedge clk_trellis) begin
    reverse_word[63:40] <= '0;
    reverse_word[39] <= ~flush;
    reverse_word[38] <= chosen_tags[4];
    reverse_word[37:34] <= chosen_tags[3:0];
    reverse_word[33:29] <= flush ? 5'd0 : count;
    reverse_word[28:0] <= flush ? 29'd0 : term ? 29'(bits[29:2]) : bits[28:0];
  end

endmodule
