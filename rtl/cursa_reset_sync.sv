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
  logic level_1;
  logic level_2;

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

  // Reset level for registers that another clock's logic reads. Its
  // assertion also passes two stages, so it changes on clock edges only,
  // and it is released two edges after rst_n. These stages have no reset
  // of their own, because an asynchronous clear is what they keep out.
  always_ff @(posedge clk) begin
    level_1 <= test_mode ? arst_n : stage_2;
    level_2 <= level_1;
  end

  assign synced_n = level_2;

endmodule
