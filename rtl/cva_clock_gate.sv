module cva_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // open during reset so that gated registers see their synchronous reset
  ICGx1_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (enable | reset),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
