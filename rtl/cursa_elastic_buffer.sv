// ============================================================================
// cursa_elastic_buffer.sv Bypassing ring buffer of a credit link
// ============================================================================

module cursa_elastic_buffer #(
  parameter int WIDTH = 45,
  parameter int DEPTH = 3,
  parameter int VOTED = 0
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

  localparam int RING  = DEPTH - 1;
  localparam int INDEX = (RING > 1) ? $clog2(RING) : 1;
  localparam int PLAIN = WIDTH - VOTED;

  // ==========================================================================
  // Occupancy and ring pointers
  // ==========================================================================

  // filled[0] is the head register, filled[k] the k-th word of the ring
  logic [DEPTH-1:0] filled;
  logic [DEPTH-1:0] filled_next;
  logic [INDEX-1:0] read_index;
  logic [INDEX-1:0] write_index;
  logic             ring_push;
  logic             grow;
  logic             shrink;
  logic [2:0]       upsets;

  // A pop from an empty buffer takes the incoming word, so it changes nothing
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

  // The ring feeds the head register on a pop and takes every word that
  // finds the head register occupied
  assign ring_push = in_valid & filled[0] & (~pop | filled[1]);

  cursa_tmr_reg #(
    .WIDTH (DEPTH)
  ) u_filled (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (1'b1),
    .d      (filled_next),
    .inject (1'b0),
    .q      (filled),
    .upset  (upsets[0])
  );

  if (RING > 1) begin : g_index
    logic ring_pop;

    assign ring_pop = pop & filled[1];

    cursa_tmr_reg #(
      .WIDTH (INDEX)
    ) u_read_index (
      .clk    (clk),
      .rst_n  (rst_n),
      .en     (ring_pop),
      .d      ((read_index == INDEX'(RING - 1)) ? INDEX'(0) : read_index + INDEX'(1)),
      .inject (1'b0),
      .q      (read_index),
      .upset  (upsets[1])
    );

    cursa_tmr_reg #(
      .WIDTH (INDEX)
    ) u_write_index (
      .clk    (clk),
      .rst_n  (rst_n),
      .en     (ring_push),
      .d      ((write_index == INDEX'(RING - 1)) ? INDEX'(0) : write_index + INDEX'(1)),
      .inject (1'b0),
      .q      (write_index),
      .upset  (upsets[2])
    );
  end else begin : g_single
    assign read_index  = '0;
    assign write_index = '0;
    assign upsets[2:1] = 2'b00;
  end

  // ==========================================================================
  // Head register and ring
  // ==========================================================================

  logic [WIDTH-1:0]           head;
  logic [WIDTH-1:0]           head_next;
  logic [RING-1:0][WIDTH-1:0] ring;
  logic [PLAIN-1:0]           head_plain;
  logic [RING-1:0][PLAIN-1:0] ring_plain;
  logic                       hold;
  logic                       voted_upset;

  // Head, taken straight from the link while the buffer is empty
  assign head_valid = filled[0] | in_valid;
  assign head_word  = filled[0] ? head : in_word;

  // The head register holds, takes the ring's oldest word or takes the link.
  // An empty head register may load the link's word without harm.
  assign hold = filled[0] & ~pop;

  always_comb begin
    if (hold) begin
      head_next = head;
    end else if (filled[1]) begin
      head_next = ring[read_index];
    end else begin
      head_next = in_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_plain <= '0;
    end else begin
      head_plain <= head_next[PLAIN-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_plain <= '0;
    end else if (ring_push) begin
      ring_plain[write_index] <= in_word[PLAIN-1:0];
    end
  end

  // Voted top bits
  if (VOTED > 0) begin : g_voted
    logic [VOTED-1:0]           head_vote;
    logic [RING-1:0][VOTED-1:0] ring_vote;
    logic [RING:0]              entry_upset;

    // A waiting word's copies reload from their vote in every cycle, so an
    // upset is repaired however long the word waits
    cursa_tmr_reg #(
      .WIDTH (VOTED)
    ) u_head (
      .clk    (clk),
      .rst_n  (rst_n),
      .en     (~hold),
      .d      (head_next[WIDTH-1:PLAIN]),
      .inject (1'b0),
      .q      (head_vote),
      .upset  (entry_upset[0])
    );

    for (genvar k = 0; k < RING; k++) begin : g_ring
      cursa_tmr_reg #(
        .WIDTH (VOTED)
      ) u_ring (
        .clk    (clk),
        .rst_n  (rst_n),
        .en     (ring_push & (write_index == INDEX'(k))),
        .d      (in_word[WIDTH-1:PLAIN]),
        .inject (1'b0),
        .q      (ring_vote[k]),
        .upset  (entry_upset[k+1])
      );
    end

    always_comb begin
      head = {head_vote, head_plain};
      for (int k = 0; k < RING; k++) begin
        ring[k] = {ring_vote[k], ring_plain[k]};
      end
    end

    assign voted_upset = |entry_upset;
  end else begin : g_plain
    assign head        = head_plain;
    assign ring        = ring_plain;
    assign voted_upset = 1'b0;
  end

  assign upset = (|upsets) | voted_upset;

endmodule
