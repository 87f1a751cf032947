// ============================================================================
// cursa_window_test.sv  Test of a hit time against one window
// ============================================================================

module cursa_window_test (
  input  logic [11:0] hit_time,
  input  logic [11:0] start,
  input  logic [7:0]  width,
  input  logic [12:0] width_less_orbit,
  input  logic [11:0] half_orbit,
  input  logic [12:0] half_less_orbit,
  output logic        in_window,
  output logic        reached,
  output logic        reached_next,
  output logic        wrapped
);

  logic [12:0] difference;

  // Plain difference in (-L, L). A negative one stands for difference + L,
  // so it is compared against the bounds less L instead of being corrected.
  assign difference = {1'b0, hit_time} - {1'b0, start};
  assign wrapped    = difference[12];

  assign in_window = wrapped ? ($signed(difference) < $signed(width_less_orbit))
                          : ((difference[11:8] == 4'd0) && (difference[7:0] < width));

  assign reached = wrapped ? ($signed(difference) < $signed(half_less_orbit))
                           : (difference[11:0] < half_orbit);

  // Reached start + 1
  assign reached_next = reached && (difference != 13'd0);

endmodule
