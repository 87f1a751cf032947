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
  input  logic        restart,
  output logic        hit_valid,
  output logic [24:0] hit_data,
  output logic        hit_current,
  input  logic        hit_pop
);

  logic [1:0][24:0] entry;
  logic [1:0]       occupied;
  logic [1:0]       occupied_next;
  logic             write_slot;
  logic             read_slot;
  logic             take;

  assign take = ch_valid & ch_ready;

  always_comb begin
    occupied_next = occupied;
    if (hit_pop) begin
      occupied_next[read_slot] = 1'b0;
    end
    if (take) begin
      occupied_next[write_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied   <= 2'b00;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      ch_ready   <= 1'b0;
    end else begin
      occupied   <= occupied_next;
      write_slot <= write_slot ^ take;
      read_slot  <= read_slot ^ hit_pop;
      ch_ready   <= ~&occupied_next;
    end
  end

  // Entries on gated clocks, so that each loads straight from the pin with
  // no multiplexer. The gates also open in reset, so that a simulation that
  // starts with the reset already low still applies it.
  logic [1:0] entry_clk;

  cursa_clock_gate u_gate_0 (
    .clk     (clk),
    .enable  ((take & ~write_slot) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (entry_clk[0])
  );

  cursa_clock_gate u_gate_1 (
    .clk     (clk),
    .enable  ((take & write_slot) | ~rst_n),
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

  // Count of each entry
  //
  // The restart pulse is 1 in the cycle that follows the fc_bcr edge. It
  // clears every entry taken up to that edge and spares the one taken at
  // the next edge, which belongs to the new count.
  logic [1:0] entry_current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_current <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (take && (write_slot == 1'(s))) begin
          entry_current[s] <= 1'b1;
        end else if (restart) begin
          entry_current[s] <= 1'b0;
        end
      end
    end
  end

  // Oldest entry to the arbiter
  assign hit_valid   = |occupied;
  assign hit_data    = entry[read_slot];
  assign hit_current = entry_current[read_slot];

endmodule
