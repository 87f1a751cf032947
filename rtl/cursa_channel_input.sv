// ============================================================================
// cursa_channel_input.sv Channel port skid buffer
// ============================================================================

module cursa_channel_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [24:0] ch_data,
  input  logic        ch_valid,
  output logic        ch_ready,
  input  logic        clear,
  input  logic        mark,
  output logic        hit_valid,
  output logic        hit_old,
  output logic [1:0]  old_entries,
  output logic [24:0] hit_data,
  input  logic        hit_pop
);

  logic [1:0][24:0] entry;
  logic [1:0]       occupied;
  logic [1:0]       occupied_next;
  logic [1:0]       old;
  logic [1:0]       old_next;
  logic             write_slot;
  logic             read_slot;
  logic             take;

  assign take = ch_valid & ch_ready;

  // The aligning fc_bcr clears the unaligned hits. A restart that moves
  // the count marks the hits still held as old, and the arbiter writes
  // them with the epoch before it. An old entry is always occupied and
  // always ahead of the new ones.
  always_comb begin
    occupied_next = occupied;
    old_next      = old;
    if (hit_pop) begin
      occupied_next[read_slot] = 1'b0;
      old_next[read_slot]      = 1'b0;
    end
    if (clear) begin
      occupied_next = 2'b00;
    end
    if (mark) begin
      old_next = occupied_next;
    end
    if (take) begin
      occupied_next[write_slot] = 1'b1;
      old_next[write_slot]      = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied   <= 2'b00;
      old        <= 2'b00;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      ch_ready   <= 1'b0;
    end else begin
      occupied   <= occupied_next;
      old        <= old_next;
      write_slot <= write_slot ^ take;
      read_slot  <= clear ? write_slot : read_slot ^ hit_pop;
      ch_ready   <= ~&occupied_next;
    end
  end

  // Entries on gated clocks, so that each loads straight from the pin with
  // no multiplexer
  logic [1:0] entry_clk;

  cursa_clock_gate u_gate_0 (
    .clk     (clk),
    .enable  (take & ~write_slot),
    .scan_en (scan_en),
    .gclk    (entry_clk[0])
  );

  cursa_clock_gate u_gate_1 (
    .clk     (clk),
    .enable  (take & write_slot),
    .scan_en (scan_en),
    .gclk    (entry_clk[1])
  );

  always_ff @(posedge entry_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      entry[0] <= '0;
    end else begin
      entry[0] <= ch_data;
    end
  end

  always_ff @(posedge entry_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      entry[1] <= '0;
    end else begin
      entry[1] <= ch_data;
    end
  end

  // Oldest entry to the arbiter
  assign hit_valid   = |occupied;
  assign hit_old     = old[read_slot];
  assign old_entries = old;
  assign hit_data    = entry[read_slot];

endmodule
