module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_now_n,
  output logic reset_n
);

  logic first_inverted;
  logic second;
  logic late_first;
  logic late_second;

  // the two capture stages clear asynchronously and have no scan twin
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (reset_in_n),
    .SETN   (1'b1),
    .QN     (first_inverted)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_inverted),
    .RESETN (1'b1),
    .SETN   (reset_in_n),
    .QN     (second)
  );

  // two plain stages make both edges of the logic reset synchronous
  always_ff @(posedge clk) begin
    late_first <= second;
    late_second <= late_first;
  end

  // the gates stay shut until the logic has been reset, since a pulse that
  // holds no clock edge reaches the late stages only after the capture stages
  assign reset_now_n = (second & late_second) | test_mode;
  assign reset_n = late_second | test_mode;

endmodule
