// ============================================================================
// cursa_elastic_buffer.sv Bypassing shift-register buffer of a credit link
// ============================================================================

module cursa_elastic_buffer #(
  parameter int WIDTH = 45,
  parameter int DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_word,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_word,
  output logic             upset
);

  logic [DEPTH-1:0]            filled;
  logic [DEPTH-1:0]            filled_next;
  logic [DEPTH:0]              filled_above;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0][WIDTH-1:0] entry_next;
  logic [DEPTH:0][WIDTH-1:0]   entry_above;
  logic                        grow;
  logic                        shrink;

  // Head, taken straight from the link while the buffer is empty
  assign head_valid = filled[0] | in_valid;
  assign head_word  = filled[0] ? entry[0] : in_word;

  // Occupancy as a thermometer code. A pop from an empty buffer takes the
  // incoming word, so it changes nothing.
  assign grow   = in_valid & ~pop;
  assign shrink = pop & ~in_valid;

  always_comb begin
    filled_next = filled;
    if (grow) begin
      filled_next = (filled << 1) | DEPTH'(1);
    end else if (shrink) begin
      filled_next = filled >> 1;
    end
  end

  cursa_tmr_reg #(
    .WIDTH (DEPTH)
  ) u_filled (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (1'b1),
    .d      (filled_next),
    .inject (1'b0),
    .q      (filled),
    .upset  (upset)
  );

  // Entries shift towards the head on a pop. The incoming word lands in the
  // first free entry, and free entries may load it without harm.
  assign filled_above = {1'b0, filled};
  assign entry_above  = {in_word, entry};

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      if (pop) begin
        entry_next[k] = filled_above[k+1] ? entry_above[k+1] : in_word;
      end else begin
        entry_next[k] = filled[k] ? entry[k] : in_word;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
    end else begin
      entry <= entry_next;
    end
  end

endmodule
