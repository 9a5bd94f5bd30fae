// Clock gate wrapper
module qbm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gclk
);

  // test_mode holds the gate open in scan shift
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_mode),
    .GCLK (gclk)
  );

endmodule
