// ============================================================================
// cursa_clock_gate.sv  Clock gate wrapper on sg13g2_slgcp_1
// ============================================================================

module cursa_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_gate (
    .GATE (enable),
    .SCE  (scan_en),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
