// ============================================================================
// cursa_window_test.sv  Test of a hit time against one window
// ============================================================================

module cursa_window_test (
  input  logic [11:0] hit_time,
  input  logic [11:0] start,
  input  logic [11:0] stop,
  input  logic        stop_wrap,
  input  logic [11:0] floor,
  input  logic        floor_wrap,
  output logic        in_window,
  output logic        reached,
  output logic        reached_next,
  output logic        wrapped
);

  // a below b, unsigned, as a balanced tree of (below, equal) pairs, so the
  // depth grows with the log of the width instead of a ripple through it
  function automatic logic less_than(
    input logic [17:0] a,
    input logic [17:0] b
  );
    logic [31:0] below;
    logic [31:0] equal;
    below = '0;
    equal = '1;
    for (int position = 0; position < 18; position++) begin
      below[position] = !a[position] && b[position];
      equal[position] = a[position] == b[position];
    end
    for (int span = 1; span < 32; span = span * 2) begin
      for (int node = 0; node + span < 32; node = node + 2 * span) begin
        below[node] = below[node+span] || (equal[node+span] && below[node]);
        equal[node] = equal[node+span] && equal[node];
      end
    end
    return below[0];
  endfunction

  // The window is [start, stop) and the reach [start, floor), both modulo
  // L, with the wrap bits set where the interval runs past the end of the
  // orbit. Three compares run side by side, so no subtraction is in the
  // path.
  logic below_start;
  logic below_stop;
  logic below_floor;

  assign below_start = less_than(18'(hit_time), 18'(start));
  assign below_stop  = less_than(18'(hit_time), 18'(stop));
  assign below_floor = less_than(18'(hit_time), 18'(floor));
  assign wrapped     = below_start;

  assign in_window = stop_wrap ? (!below_start || below_stop) : (!below_start && below_stop);
  assign reached   = floor_wrap ? (!below_start || below_floor) : (!below_start && below_floor);

  // Reached start + 1
  assign reached_next = reached && (hit_time != start);

endmodule
