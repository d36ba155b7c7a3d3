module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset,
  output logic gated_clk
);

  // open while in reset, so gated registers take their reset value
  ICGx1_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(enable | reset),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
