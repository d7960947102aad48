// Lane clock gate built on the kit's latch-based gating cell.
module stap_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The cell is dont_use in the library, so it is placed here by hand.
  sg13g2_slgcp_1 u_gate (
    .GCLK (gated_clk),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (test_enable)
  );

endmodule
