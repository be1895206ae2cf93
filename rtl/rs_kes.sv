module rs_kes #(
  parameter int KES_PE_COUNT = 17
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         start,
  input  logic [127:0] syndromes,
  input  logic [4:0]   check_count,
  output logic         busy,
  output logic [71:0]  locator,
  output logic [127:0] auxiliary,
  output logic [7:0]   locator_scale,
  output logic [4:0]   locator_length,
  output logic         locator_overflow
);

  localparam int LENGTH = 17;
  localparam int PE = KES_PE_COUNT;

  logic [7:0]       delta [LENGTH];
  logic [7:0]       theta [LENGTH];
  logic [7:0]       gamma;
  logic signed [5:0] order;
  logic [4:0]       span;
  logic [3:0]       iteration;
  logic             group;
  logic [7:0]       held_discrepancy;
  logic             held_update;

  logic [7:0] discrepancy;
  logic       update;
  logic       two_groups;
  logic       last_group;
  logic       last_iteration;
  logic [5:0] mask_position;
  logic [7:0] element_result [PE];

  // per-iteration control
  assign discrepancy = group ? held_discrepancy : delta[0];
  assign update = group ? held_update : (delta[0] != 8'd0) && !order[5];
  assign two_groups = ({1'b0, span} + 6'd1) > 6'(PE);
  assign last_group = !two_groups || group;
  assign last_iteration = {1'b0, iteration} == span - 5'd1;

  // theta beyond the remaining discrepancies would mix into the locator
  assign mask_position = {1'b0, span} - 6'd2 - {2'b00, iteration};

  // folded element array
  for (genvar p = 0; p < PE; p++) begin : g_element
    logic [7:0] delta_next;
    logic [7:0] theta_now;

    if (p + PE < LENGTH) begin : g_folded
      if (p + PE + 1 < LENGTH) begin : g_inner
        assign delta_next = group ? delta[p + PE + 1] : delta[p + 1];
      end else begin : g_edge
        assign delta_next = group ? 8'd0 : delta[p + 1];
      end
      assign theta_now = group ? theta[p + PE] : theta[p];
    end else begin : g_single
      if (p + 1 < LENGTH) begin : g_inner
        assign delta_next = delta[p + 1];
      end else begin : g_edge
        assign delta_next = 8'd0;
      end
      assign theta_now = theta[p];
    end

    kes_element u_element (
      .gamma       (gamma),
      .delta_next  (delta_next),
      .discrepancy (discrepancy),
      .theta       (theta_now),
      .delta_new   (element_result[p])
    );
  end

  // element registers
  for (genvar i = 0; i < LENGTH; i++) begin : g_register
    localparam logic IN_GROUP = (i >= PE);

    logic [7:0] delta_shifted;

    if (i + 1 < LENGTH) begin : g_inner
      assign delta_shifted = delta[i + 1];
    end else begin : g_edge
      assign delta_shifted = 8'd0;
    end

    always_ff @(posedge clk) begin
      if (start) begin
        delta[i] <= (i < check_count) ? syndromes[8*(i % 16) +: 8] : 8'(i == check_count);
        theta[i] <= (i + 1 < check_count) ? syndromes[8*(i % 16) +: 8] : 8'(i == check_count);
      end else if (busy && group == IN_GROUP) begin
        delta[i] <= element_result[i % PE];
        if (mask_position == 6'(i)) begin
          theta[i] <= 8'd0;
        end else if (update) begin
          theta[i] <= delta_shifted;
        end
      end
    end
  end

  // iteration control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      group <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      group <= 1'b0;
    end else if (busy) begin
      if (span == 5'd0 || (last_group && last_iteration)) begin
        busy <= 1'b0;
      end
      group <= !last_group;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      span <= check_count;
      iteration <= 4'd0;
      order <= 6'sd0;
      gamma <= 8'd1;
    end else if (busy && last_group) begin
      iteration <= iteration + 4'd1;
      if (update) begin
        order <= -order - 6'sd1;
        gamma <= discrepancy;
      end else begin
        order <= order + 6'sd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (busy && !group) begin
      held_discrepancy <= delta[0];
      held_update <= update;
    end
  end

  // results
  always_comb begin
    locator_overflow = 1'b0;
    for (int i = 1; i < LENGTH; i++) begin
      if (5'(i) > {1'b0, span[4:1]} && delta[i] != 8'd0) begin
        locator_overflow = 1'b1;
      end
    end
  end

  for (genvar i = 0; i < 9; i++) begin : g_locator
    assign locator[8*i +: 8] = delta[i];
  end

  for (genvar i = 0; i < 16; i++) begin : g_auxiliary
    assign auxiliary[8*i +: 8] = theta[i];
  end

  assign locator_scale = gamma;

  // the register length L, since order ends at 2T - 2L
  logic [5:0] twice_length;

  assign twice_length = {1'b0, span} - order;
  assign locator_length = twice_length[5:1];

endmodule
