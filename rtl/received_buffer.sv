module received_buffer (
  input  logic        clk_trellis,
  input  logic        reset_now_n,
  input  logic [6:0]  step_count,
  input  logic [63:0] step_point,
  output logic [63:0] point
);

  // the decode pass reads block j-3 backwards while block j is written
  two_port_ram_128x64 u_ram (
    .clk           (clk_trellis),
    .read_enable   (reset_now_n),
    .read_address  ({step_count[6:5] + 2'd1, ~step_count[4:0]}),
    .read_data     (point),
    .write_enable  (reset_now_n),
    .write_address (step_count[6:0]),
    .write_data    (step_point),
    .write_mask    ({64{1'b1}})
  );

endmodule
