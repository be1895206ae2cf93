module rs_chien_forney (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         start,
  input  logic [1:0]   start_stack,
  input  logic [7:0]   start_length,
  input  logic [3:0]   start_capacity,
  input  logic [71:0]  locator,
  input  logic [127:0] auxiliary,
  input  logic [7:0]   locator_scale,
  input  logic [4:0]   locator_length,
  input  logic         locator_overflow,
  output logic         scanning,
  output logic         scan_last,
  output logic         active,
  output logic         finishing,
  output logic [1:0]   finishing_stack,
  output logic [2:0]   stack_failed,
  output logic [2:0]   stack_corrects,
  input  logic         correct_enable,
  input  logic         correct_apply,
  input  logic [1:0]   correct_stack,
  input  logic [7:0]   correct_position,
  input  logic [7:0]   raw_byte,
  output logic [7:0]   corrected_byte
);

  localparam int STACKS = 3;
  localparam int DEPTH = 8;

  // field tables, built at elaboration
  function automatic logic [2047:0] power_table();
    logic [7:0] power;
    power = 8'h01;
    power_table = '0;
    for (int i = 0; i < 255; i++) begin
      power_table[8*i +: 8] = power;
      power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1D : 8'h00);
    end
  endfunction

  function automatic logic [2047:0] inverse_table();
    logic [2047:0] powers;
    logic [7:0]    value;
    powers = power_table();
    inverse_table = '0;
    for (int i = 0; i < 255; i++) begin
      value = powers[8*i +: 8];
      inverse_table[8*value +: 8] = powers[8*((255 - i) % 255) +: 8];
    end
  endfunction

  // alpha^-(2T-1) for T = 0 to 8
  function automatic logic [71:0] numerator_step_table();
    logic [2047:0] powers;
    powers = power_table();
    for (int t = 0; t < 9; t++) begin
      numerator_step_table[8*t +: 8] = powers[8*((256 - 2 * t) % 255) +: 8];
    end
  endfunction

  localparam logic [2047:0] POWERS = power_table();
  localparam logic [2047:0] INVERSES = inverse_table();
  localparam logic [71:0]   NUMERATOR_STEPS = numerator_step_table();

  logic [7:0] lambda_term [9];
  logic [7:0] auxiliary_term [16];
  logic [7:0] numerator;
  logic [7:0] numerator_step;
  logic [7:0] position;
  logic [7:0] end_position;
  logic [1:0] scan_stack;

  logic [7:0] lambda_next [9];
  logic [7:0] auxiliary_next [16];
  logic [7:0] numerator_next;
  logic [7:0] start_numerator;
  logic [3:0] start_degree;

  // term stepping
  for (genvar i = 0; i < 9; i++) begin : g_lambda
    gf_multiplier u_step (
      .a       (lambda_term[i]),
      .b       (POWERS[8*((255 - i) % 255) +: 8]),
      .product (lambda_next[i])
    );
  end

  for (genvar i = 0; i < 16; i++) begin : g_auxiliary
    gf_multiplier u_step (
      .a       (auxiliary_term[i]),
      .b       (POWERS[8*((255 - i) % 255) +: 8]),
      .product (auxiliary_next[i])
    );
  end

  gf_multiplier u_numerator_step (
    .a       (numerator),
    .b       (numerator_step),
    .product (numerator_next)
  );

  gf_multiplier u_numerator_start (
    .a       (locator_scale),
    .b       (locator[7:0]),
    .product (start_numerator)
  );

  always_comb begin
    start_degree = 4'd0;
    for (int i = 1; i < 9; i++) begin
      if (locator[8*i +: 8] != 8'd0) begin
        start_degree = 4'(i);
      end
    end
  end

  assign scan_last = scanning && position == end_position;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scanning <= 1'b0;
    end else if (start) begin
      scanning <= 1'b1;
    end else if (scan_last) begin
      scanning <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int i = 0; i < 9; i++) begin
        lambda_term[i] <= locator[8*i +: 8];
      end
      for (int i = 0; i < 16; i++) begin
        auxiliary_term[i] <= auxiliary[8*i +: 8];
      end
      numerator <= start_numerator;
      numerator_step <= NUMERATOR_STEPS[8*start_capacity +: 8];
      position <= 8'd0;
      end_position <= start_length - 8'd1;
      scan_stack <= start_stack;
    end else if (scanning) begin
      lambda_term <= lambda_next;
      auxiliary_term <= auxiliary_next;
      numerator <= numerator_next;
      position <= position + 8'd1;
    end
  end

  // stage 1: locator, odd part and auxiliary sums
  logic       sum_valid;
  logic       sum_last;
  logic       sum_root;
  logic [7:0] sum_odd;
  logic [7:0] sum_auxiliary;
  logic [7:0] sum_numerator;
  logic [7:0] sum_position;
  logic [1:0] sum_stack;

  logic [7:0] lambda_even;
  logic [7:0] lambda_odd;
  logic [7:0] auxiliary_sum;

  always_comb begin
    lambda_even = 8'd0;
    lambda_odd = 8'd0;
    auxiliary_sum = 8'd0;
    for (int i = 0; i < 9; i += 2) begin
      lambda_even = lambda_even ^ lambda_term[i];
    end
    for (int i = 1; i < 9; i += 2) begin
      lambda_odd = lambda_odd ^ lambda_term[i];
    end
    for (int i = 0; i < 16; i++) begin
      auxiliary_sum = auxiliary_sum ^ auxiliary_term[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= scanning;
    end
  end

  always_ff @(posedge clk) begin
    sum_last <= scan_last;
    sum_root <= lambda_even == lambda_odd;
    sum_odd <= lambda_odd;
    sum_auxiliary <= auxiliary_sum;
    sum_numerator <= numerator;
    sum_position <= position;
    sum_stack <= scan_stack;
  end

  // stage 2: forney denominator
  logic       product_valid;
  logic       product_last;
  logic       product_root;
  logic [7:0] product_denominator;
  logic [7:0] product_numerator;
  logic [7:0] product_position;
  logic [1:0] product_stack;
  logic [7:0] denominator;

  gf_multiplier u_denominator (
    .a       (sum_odd),
    .b       (sum_auxiliary),
    .product (denominator)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_last <= sum_last;
    product_root <= sum_root;
    product_denominator <= denominator;
    product_numerator <= sum_numerator;
    product_position <= sum_position;
    product_stack <= sum_stack;
  end

  // stage 3: inverse, then the error value
  logic       error_valid;
  logic       error_last;
  logic       error_root;
  logic [7:0] error_inverse;
  logic [7:0] error_numerator;
  logic [7:0] error_position;
  logic [1:0] error_stack;
  logic [7:0] error_value;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    error_last <= product_last;
    error_root <= product_root;
    error_inverse <= INVERSES[8*product_denominator +: 8];
    error_numerator <= product_numerator;
    error_position <= product_position;
    error_stack <= product_stack;
  end

  gf_multiplier u_error_value (
    .a       (error_inverse),
    .b       (error_numerator),
    .product (error_value)
  );

  assign active = scanning || sum_valid || product_valid || error_valid;
  assign finishing = error_valid && error_last;
  assign finishing_stack = error_stack;

  // error stacks, highest position on top
  logic [7:0] entry_position [STACKS][DEPTH];
  logic [7:0] entry_value [STACKS][DEPTH];
  logic [3:0] entry_count [STACKS];
  logic [3:0] stack_degree [STACKS];
  logic       stack_rejected [STACKS];

  logic [7:0] top_position;
  logic [7:0] top_value;
  logic       top_match;

  assign top_position = entry_position[correct_stack][0];
  assign top_value = entry_value[correct_stack][0];
  assign top_match = entry_count[correct_stack] != 4'd0 && top_position == correct_position;
  assign corrected_byte = raw_byte ^ ((correct_apply && top_match) ? top_value : 8'd0);

  for (genvar s = 0; s < STACKS; s++) begin : g_stack
    logic push;
    logic pop;

    assign push = error_valid && error_root && error_stack == 2'(s);
    assign pop = correct_enable && top_match && correct_stack == 2'(s);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        entry_count[s] <= 4'd0;
      end else if (start && start_stack == 2'(s)) begin
        entry_count[s] <= 4'd0;
      end else if (push) begin
        if (entry_count[s] != 4'd15) begin
          entry_count[s] <= entry_count[s] + 4'd1;
        end
      end else if (pop) begin
        entry_count[s] <= entry_count[s] - 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (start && start_stack == 2'(s)) begin
        stack_degree[s] <= start_degree;
        stack_rejected[s] <= locator_overflow || {1'b0, start_degree} != locator_length;
      end
    end

    always_ff @(posedge clk) begin
      if (push && entry_count[s] < 4'(DEPTH)) begin
        entry_position[s][0] <= error_position;
        entry_value[s][0] <= error_value;
        for (int k = 1; k < DEPTH; k++) begin
          entry_position[s][k] <= entry_position[s][k - 1];
          entry_value[s][k] <= entry_value[s][k - 1];
        end
      end else if (pop) begin
        for (int k = 0; k < DEPTH - 1; k++) begin
          entry_position[s][k] <= entry_position[s][k + 1];
          entry_value[s][k] <= entry_value[s][k + 1];
        end
      end
    end

    assign stack_failed[s] = stack_rejected[s] || entry_count[s] != stack_degree[s];
    assign stack_corrects[s] = !stack_failed[s] && entry_count[s] != 4'd0;
  end

endmodule
