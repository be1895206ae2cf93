module received_buffer (
  input  logic        clk_trellis,
  input  logic        reset_now_n,
  input  logic [6:0]  step_count,
  input  logic [63:0] step_point,
  output logic [63:0] point
);

  logic [6:0]  next_count;
  logic [63:0] read_data;

  // the decode pass reads block j-3 backwards while block j is written
  // Each word is read one advance early and held, so the reslicer starts from
  // a flop and not from the macro's slow read. The early address lies in block
  // j-3, or j-2 on the last step of a block, never in the block being written.
  assign next_count = step_count + 7'd1;

  two_port_ram_128x64 u_ram (
    .clk           (clk_trellis),
    .read_enable   (reset_now_n),
    .read_address  ({next_count[6:5] + 2'd1, ~next_count[4:0]}),
    .read_data     (read_data),
    .write_enable  (reset_now_n),
    .write_address (step_count[6:0]),
    .write_data    (step_point),
    .write_mask    ({64{1'b1}})
  );

  always_ff @(posedge clk_trellis) begin
    point <= read_data;
  end

endmodule
