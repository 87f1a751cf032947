// ============================================================================
// cursa_reset_sync.sv  Reset synchronizer with test-mode bypass
// ============================================================================

module cursa_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n,
  output logic synced_n
);

  logic stage_1;
  logic stage_2;

  // Asserted at once, released on the second edge
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // The tester drives the reset directly in test mode
  assign rst_n = test_mode ? arst_n : stage_2;

  // The synchronized level without the bypass, for logic that reads the
  // reset as data: in capture it then comes from a scan flop, not from the
  // reset port through the reset tree
  assign synced_n = stage_2;

endmodule
