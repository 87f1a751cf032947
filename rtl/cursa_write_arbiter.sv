// ============================================================================
// cursa_write_arbiter.sv Group write arbiter and pointers
// ============================================================================

module cursa_write_arbiter #(
  parameter int WRITE_STAGES = 0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      hit_valid,
  input  logic [3:0]      hit_old,
  input  logic [3:0][24:0] hit_data,
  output logic [3:0]      hit_pop,
  input  logic            aligned,
  input  logic            epoch,
  input  logic            stall,
  input  logic [3:0][6:0] oldest,
  input  logic            inject_arm,
  input  logic            inject_double,
  input  logic [11:0]     admit_low,
  input  logic [11:0]     admit_top,
  input  logic            admit_wrap,
  input  logic            aged,
  input  logic            expired,
  output logic            write_en,
  output logic [8:0]      write_addr,
  output logic [31:0]     write_data,
  output logic [3:0][6:0] write_pointer,
  output logic            drop_valid,
  output logic [1:0]      drop_kind,
  output logic [11:0]     drop_time,
  output logic            drop_epoch,
  output logic            inject_done,
  output logic            upset
);

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  localparam int FLIGHT_BITS = $clog2(WRITE_STAGES + 2);

  logic [1:0]                  last;
  logic [3:0]                  eligible;
  logic [3:0]                  rotated;
  logic [1:0]                  offset;
  logic [1:0]                  pick;
  logic                        request;
  logic [3:0][6:0]             limit;
  logic [3:0][FLIGHT_BITS-1:0] in_flight;
  logic                        pick_full;
  logic [24:0]                 pick_data;
  logic [WRITE_STAGES:0]       stage_write;
  logic [WRITE_STAGES:0][1:0]  stage_channel;

  // A stall holds back new hits only. Hits from before a restart of the
  // count are still served, because the bounds stay those of their count
  // until the last of them is picked.
  assign eligible = hit_valid & (hit_old | {4{!stall}});

  // Round-robin from the channel after the one last served
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rotated[i] = eligible[2'(last + 2'(i) + 2'd1)];
    end
    offset = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (rotated[i]) begin
        offset = 2'(i);
      end
    end
  end

  assign request = |eligible;
  assign pick    = last + offset + 2'd1;

  // Full at 127 entries, when the entry to be allocated is the one before
  // the oldest still needed. A lagging oldest only stops writes earlier.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      limit[c] = oldest[c] - 7'd1;
    end
  end

  assign pick_data = hit_data[pick];

  // ==========================================================================
  // Admission test
  // ==========================================================================

  // Every head is tested in every cycle, so only the picked channel's one
  // bit waits for the pick. A span with admit_wrap set runs past the end of
  // the orbit, and admit_top is the first crossing not admitted.
  logic [3:0] outside;
  logic       pick_outside;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [11:0] coarse;
      logic        above_low;
      logic        below_top;
      coarse     = hit_data[c][24:13];
      above_low  = coarse >= admit_low;
      below_top  = coarse < admit_top;
      outside[c] = aligned && (expired || !(admit_wrap ? (above_low || below_top) : (above_low && below_top)));
    end
  end

  assign pick_outside = outside[pick];

  always_comb begin
    hit_pop = 4'b0000;
    hit_pop[pick] = request;
  end

  // Not triplicated, because an upset only changes the order of service
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= 2'd3;
    end else if (request) begin
      last <= pick;
    end
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================

  logic [3:0]                  commit_upset;
  logic [3:0]                  commit;
  logic                        stream_write;
  logic [8:0]                  stream_addr;
  logic [31:0]                 stream_code;
  logic                        stream_injected;
  logic [6:0]                  allocate;

  // Only the write pointers are kept. A channel's next free entry is its
  // write pointer plus its words still between the encoder and the SRAM.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      in_flight[c] = '0;
      for (int s = 0; s <= WRITE_STAGES; s++) begin
        in_flight[c] = in_flight[c] + FLIGHT_BITS'(stage_write[s] && (stage_channel[s] == 2'(c)));
      end
    end
  end

  // Every channel's next entry and full test are formed beside the pick,
  // which then only selects them
  logic [3:0][6:0] next_free;
  logic [3:0]      full;

  for (genvar c = 0; c < 4; c++) begin : g_free
    assign next_free[c] = write_pointer[c] + 7'(in_flight[c]);
    assign full[c]      = next_free[c] == limit[c];
  end

  assign allocate  = next_free[pick];
  assign pick_full = full[pick];

  // Commit once the SRAM write is clocked
  for (genvar c = 0; c < 4; c++) begin : g_pointer
    assign commit[c] = stream_write & (stream_addr[8:7] == 2'(c));

    cursa_tmr_reg #(
      .WIDTH (7)
    ) u_commit (
      .clk    (clk),
      .rst_n  (rst_n),
      .en     (commit[c]),
      .d      (write_pointer[c] + 7'd1),
      .inject (1'b0),
      .q      (write_pointer[c]),
      .upset  (commit_upset[c])
    );
  end

  // ==========================================================================
  // Encode stage
  // ==========================================================================

  logic        encode_write;
  logic        encode_drop;
  logic [1:0]  encode_kind;
  logic [8:0]  encode_addr;
  logic        encode_epoch;
  logic [24:0] encode_hit;
  logic [31:0] code;
  logic        armed;
  logic        armed_double;
  logic        corrupt;
  logic        inject_upset;

  // Only a restart that turns the epoch marks old hits, so an old hit's
  // epoch is the current one inverted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      encode_write   <= 1'b0;
      encode_drop    <= 1'b0;
      encode_kind    <= 2'b00;
      encode_addr    <= 9'd0;
      encode_epoch   <= 1'b0;
      encode_hit     <= 25'd0;
    end else begin
      encode_write   <= request & ~pick_outside & ~pick_full;
      encode_drop    <= request & (pick_outside | pick_full);
      encode_kind    <= pick_outside ? {aged, !aged} : 2'b00;
      encode_addr    <= {pick, allocate};
      encode_epoch   <= epoch ^ hit_old[pick];
      encode_hit     <= pick_data;
    end
  end

  // Write and channel of every stage up to the SRAM pins
  assign stage_write[0]   = encode_write;
  assign stage_channel[0] = encode_addr[8:7];

  for (genvar s = 1; s <= WRITE_STAGES; s++) begin : g_stage_tag
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_write[s]   <= 1'b0;
        stage_channel[s] <= 2'd0;
      end else begin
        stage_write[s]   <= stage_write[s-1];
        stage_channel[s] <= stage_channel[s-1];
      end
    end
  end

  // The dropped hit's coarse time comes from the same register
  assign drop_valid = encode_drop;
  assign drop_kind  = encode_kind;
  assign drop_time  = encode_hit[24:13];
  assign drop_epoch = encode_epoch;

  cursa_secded_encode u_encode (
    .data ({encode_epoch, encode_hit}),
    .code (code)
  );

  // Injection request, held until the next word is encoded
  cursa_tmr_reg #(
    .WIDTH (2)
  ) u_inject (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (inject_arm | corrupt),
    .d      ({inject_arm, inject_double}),
    .inject (1'b0),
    .q      ({armed, armed_double}),
    .upset  (inject_upset)
  );

  assign corrupt = armed & encode_write;

  // ==========================================================================
  // Write stages to the SRAM pins
  // ==========================================================================

  logic [42:0] stream_in;
  logic [42:0] stream_out;

  assign stream_in = {encode_write, encode_addr, code ^ {30'd0, corrupt & armed_double, corrupt}, corrupt};

  cursa_pipe #(
    .WIDTH  (43),
    .STAGES (WRITE_STAGES)
  ) u_stages (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stream_in),
    .q     (stream_out)
  );

  assign {stream_write, stream_addr, stream_code, stream_injected} = stream_out;

  assign write_en   = stream_write;
  assign write_addr = stream_addr;
  assign write_data = stream_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_done <= 1'b0;
    end else begin
      inject_done <= stream_injected;
    end
  end

  assign upset = |commit_upset | inject_upset;

endmodule
