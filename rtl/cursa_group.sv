// ============================================================================
// cursa_group.sv       Four channels with buffer and matcher
// ============================================================================

module cursa_group #(
  parameter int OPEN_WINDOWS = 4,
  parameter int GROUP        = 0,
  parameter int WRITE_STAGES = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [3:0][24:0]        ch_data,
  input  logic [3:0]              ch_valid,
  output logic [3:0]              ch_ready,
  input  logic                    win_valid,
  input  logic [11:0]             win_start,
  input  logic [12:0]             win_end,
  input  logic [11:0]             win_floor,
  input  logic [OPEN_WINDOWS-1:0] win_complete,
  input  logic [11:0]             idle_threshold,
  input  logic [11:0]             idle_floor,
  input  logic [11:0]             orbit,
  input  logic [11:0]             admit_low,
  input  logic [11:0]             admit_top,
  input  logic [10:0]             admit_span,
  input  logic                    floor_hold,
  input  logic                    aligned,
  input  logic                    win_restart,
  input  logic                    win_epoch,
  input  logic                    idle_epoch,
  input  logic                    restart,
  input  logic                    epoch_step,
  input  logic                    epoch,
  input  logic                    inject_arm,
  input  logic                    inject_double,
  output logic                    inject_done,
  output logic                    out_valid,
  output logic [44:0]             out_word,
  input  logic                    out_credit,
  output logic                    drop_pulse,
  output logic                    ecc_single,
  output logic                    ecc_double,
  output logic                    upset
);

  logic [3:0]        hit_valid;
  logic [3:0]        hit_old;
  logic [3:0][1:0]   old_entries;
  logic [3:0][24:0]  hit_data;
  logic [3:0]        hit_pop;
  logic              input_clear;
  logic              input_mark;

  // ==========================================================================
  // Window bus stage
  // ==========================================================================

  localparam int BUS_WIDTH = 77 + OPEN_WINDOWS;

  logic                    bus_aligned;
  logic                    bus_restart;
  logic                    bus_win_epoch;
  logic                    bus_idle_epoch;
  logic                    bus_win_valid;
  logic [11:0]             bus_win_start;
  logic [12:0]             bus_win_end;
  logic [11:0]             bus_win_floor;
  logic [OPEN_WINDOWS-1:0] bus_win_complete;
  logic [11:0]             bus_idle_threshold;
  logic [11:0]             bus_idle_floor;
  logic [11:0]             bus_orbit;
  logic                    window_upset;

  cursa_pipe #(
    .WIDTH  (BUS_WIDTH),
    .STAGES (1)
  ) u_window_stage (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({aligned, win_restart, win_epoch, idle_epoch, win_start, win_end, win_floor, win_complete,
             idle_threshold, idle_floor, orbit}),
    .q     ({bus_aligned, bus_restart, bus_win_epoch, bus_idle_epoch, bus_win_start, bus_win_end, bus_win_floor,
             bus_win_complete, bus_idle_threshold, bus_idle_floor, bus_orbit})
  );

  // The window valid keeps the group on the packer's event, so it is voted
  cursa_tmr_reg #(
    .WIDTH (1)
  ) u_window_stage_valid (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (1'b1),
    .d      (win_valid),
    .inject (1'b0),
    .q      (bus_win_valid),
    .upset  (window_upset)
  );

  // ==========================================================================
  // Admission stage
  // ==========================================================================

  logic [11:0] stage_admit_low;
  logic [11:0] stage_admit_top;
  logic [10:0] stage_admit_span;
  logic        stage_floor_hold;

  cursa_pipe #(
    .WIDTH  (36),
    .STAGES (1)
  ) u_admission_stage (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({admit_low, admit_top, admit_span, floor_hold}),
    .q     ({stage_admit_low, stage_admit_top, stage_admit_span, stage_floor_hold})
  );

  // ==========================================================================
  // Channel inputs
  // ==========================================================================

  cursa_channel_input u_input_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .ch_data     (ch_data[0]),
    .ch_valid    (ch_valid[0]),
    .ch_ready    (ch_ready[0]),
    .clear       (input_clear),
    .mark        (input_mark),
    .hit_valid   (hit_valid[0]),
    .hit_old     (hit_old[0]),
    .old_entries (old_entries[0]),
    .hit_data    (hit_data[0]),
    .hit_pop     (hit_pop[0])
  );

  cursa_channel_input u_input_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .ch_data     (ch_data[1]),
    .ch_valid    (ch_valid[1]),
    .ch_ready    (ch_ready[1]),
    .clear       (input_clear),
    .mark        (input_mark),
    .hit_valid   (hit_valid[1]),
    .hit_old     (hit_old[1]),
    .old_entries (old_entries[1]),
    .hit_data    (hit_data[1]),
    .hit_pop     (hit_pop[1])
  );

  cursa_channel_input u_input_2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .ch_data     (ch_data[2]),
    .ch_valid    (ch_valid[2]),
    .ch_ready    (ch_ready[2]),
    .clear       (input_clear),
    .mark        (input_mark),
    .hit_valid   (hit_valid[2]),
    .hit_old     (hit_old[2]),
    .old_entries (old_entries[2]),
    .hit_data    (hit_data[2]),
    .hit_pop     (hit_pop[2])
  );

  cursa_channel_input u_input_3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .ch_data     (ch_data[3]),
    .ch_valid    (ch_valid[3]),
    .ch_ready    (ch_ready[3]),
    .clear       (input_clear),
    .mark        (input_mark),
    .hit_valid   (hit_valid[3]),
    .hit_old     (hit_old[3]),
    .old_entries (old_entries[3]),
    .hit_data    (hit_data[3]),
    .hit_pop     (hit_pop[3])
  );

  // ==========================================================================
  // Count restart
  // ==========================================================================

  // The aligned bit is taken straight from the restart, so that the hit
  // taken at the edge after fc_bcr is tested as aligned. The arbiter then
  // takes no new hit until the bounds of the new count arrive with the
  // restart that came through the admission. The epoch is the trigger
  // unit's own, which turns at that edge.
  //
  // Hits still held at a restart that turns the epoch are marked old. The
  // arbiter serves only old hits while any waits, so one leaves in every
  // cycle, at most seven after the edge of the restart. The bounds at the
  // arbiter are kept while two or more wait, because the last one is
  // tested in the cycle in which the bounds of the new count are taken.
  // old_waiting is registered from that same test, so that the pick starts
  // from flip-flops. After a restart that marks nothing it stands for one
  // cycle, in which waiting stalls the arbiter anyway.
  logic       aligned_now;
  logic       waiting;
  logic       admit_restart;
  logic [7:0] old_all;
  logic       hold;
  logic       old_waiting;

  assign input_clear = restart && !aligned_now;
  assign input_mark  = epoch_step && aligned_now;
  assign old_all     = old_entries;
  assign hold        = (old_all & (old_all - 8'd1)) != 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_now <= 1'b0;
      waiting     <= 1'b0;
      old_waiting <= 1'b0;
    end else begin
      aligned_now <= aligned_now || restart;
      waiting     <= restart || (waiting && !admit_restart);
      old_waiting <= input_mark || hold;
    end
  end

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic            write_en;
  logic [8:0]      write_addr;
  logic [31:0]     write_data;
  logic [3:0][6:0] write_pointer;
  logic [3:0][6:0] oldest;
  logic [3:0][6:0] oldest_lagged;
  logic            drop_valid;
  logic [1:0]      drop_kind;
  logic [11:0]     drop_time;
  logic            drop_epoch;
  logic            write_upset;
  logic [11:0]     admit_group_low;
  logic [11:0]     admit_group_top;
  logic            admit_wrap;
  logic            admit_aged;
  logic            admit_expired;

  cursa_write_arbiter #(
    .WRITE_STAGES (WRITE_STAGES)
  ) u_write (
    .clk           (clk),
    .rst_n         (rst_n),
    .hit_valid     (hit_valid),
    .hit_old       (hit_old),
    .hit_data      (hit_data),
    .hit_pop       (hit_pop),
    .aligned       (aligned_now),
    .epoch         (epoch),
    .stall         ((waiting && !admit_restart) || old_waiting),
    .oldest        (oldest_lagged),
    .inject_arm    (inject_arm),
    .inject_double (inject_double),
    .admit_low     (admit_group_low),
    .admit_top     (admit_group_top),
    .admit_wrap    (admit_wrap),
    .aged          (admit_aged),
    .expired       (admit_expired),
    .write_en      (write_en),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .write_pointer (write_pointer),
    .drop_valid    (drop_valid),
    .drop_kind     (drop_kind),
    .drop_time     (drop_time),
    .drop_epoch    (drop_epoch),
    .inject_done   (inject_done),
    .upset         (write_upset)
  );

  // ==========================================================================
  // Channel buffer
  // ==========================================================================

  logic        read_en;
  logic [8:0]  read_addr;
  logic [31:0] read_data;

  cursa_sram_2p u_buffer (
    .clk     (clk),
    .a_write (write_en),
    .a_addr  (write_addr),
    .a_data  (write_data),
    .b_read  (read_en),
    .b_addr  (read_addr),
    .b_q     (read_data)
  );

  // ==========================================================================
  // Row crossings between write side and matcher
  // ==========================================================================

  // The write pointers count writes at the SRAM pins, so they reach the matcher
  // without a stage. Oldest crosses the rows to the write side and drops cross
  // back, each through as many stages as the write stream. A stale oldest only
  // makes a channel full earlier.
  logic            drop_valid_lagged;
  logic [1:0]      drop_kind_lagged;
  logic [11:0]     drop_time_lagged;
  logic            drop_epoch_lagged;

  cursa_pipe #(
    .WIDTH  (28),
    .STAGES (WRITE_STAGES)
  ) u_oldest_stages (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (oldest),
    .q     (oldest_lagged)
  );

  cursa_pipe #(
    .WIDTH  (16),
    .STAGES (WRITE_STAGES)
  ) u_drop_stages (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({drop_valid, drop_kind, drop_time, drop_epoch}),
    .q     ({drop_valid_lagged, drop_kind_lagged, drop_time_lagged, drop_epoch_lagged})
  );

  // ==========================================================================
  // Admission
  // ==========================================================================

  logic            group_restart;
  logic [11:0]     group_low;
  logic [11:0]     group_top;
  logic            group_wrap;
  logic            group_aged;
  logic            group_expired;
  logic            aged;
  logic            expired;
  logic            held;
  logic            deep;
  logic [11:0]     held_floor;
  logic            floor_ahead;
  logic            admission_upset;
  logic [11:0]     group_floor;
  logic            floor_idle;
  logic            floor_current;

  cursa_admission u_admission (
    .clk           (clk),
    .rst_n         (rst_n),
    .aligned       (bus_aligned),
    .restart       (bus_restart),
    .orbit         (bus_orbit),
    .admit_low     (stage_admit_low),
    .admit_top     (stage_admit_top),
    .admit_span    (stage_admit_span),
    .floor         (group_floor),
    .floor_idle    (floor_idle),
    .floor_current (floor_current),
    .hold          ((WRITE_STAGES == 0) && hold),
    .group_restart (group_restart),
    .group_low     (group_low),
    .group_top     (group_top),
    .group_wrap    (group_wrap),
    .group_aged    (group_aged),
    .group_expired (group_expired),
    .aged          (aged),
    .expired       (expired),
    .held          (held),
    .deep          (deep),
    .held_floor    (held_floor),
    .floor_ahead   (floor_ahead),
    .upset         (admission_upset)
  );

  // The bounds cross the rows to the write side like the write stream, so
  // a hit is tested no later than it would be written. The last stage keeps
  // the bounds and the state, but not the restart, while old hits wait.
  if (WRITE_STAGES == 0) begin : g_admit_direct
    assign admit_restart   = group_restart;
    assign admit_group_low = group_low;
    assign admit_group_top = group_top;
    assign admit_wrap      = group_wrap;
    assign admit_aged      = group_aged;
    assign admit_expired   = group_expired;
  end else begin : g_admit_stages
    logic        near_restart;
    logic [11:0] near_low;
    logic [11:0] near_top;
    logic        near_wrap;
    logic        near_aged;
    logic        near_expired;

    cursa_pipe #(
      .WIDTH  (28),
      .STAGES (WRITE_STAGES - 1)
    ) u_admit_stages (
      .clk   (clk),
      .rst_n (rst_n),
      .d     ({group_restart, group_low, group_top, group_wrap, aged, expired}),
      .q     ({near_restart, near_low, near_top, near_wrap, near_aged, near_expired})
    );

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        admit_restart   <= 1'b0;
        admit_group_low <= 12'd0;
        admit_group_top <= 12'd0;
        admit_wrap      <= 1'b0;
        admit_aged      <= 1'b0;
        admit_expired   <= 1'b0;
      end else begin
        admit_restart <= near_restart;
        if (!hold) begin
          admit_group_low <= near_low;
          admit_group_top <= near_top;
          admit_wrap      <= near_wrap;
          admit_aged      <= near_aged;
          admit_expired   <= near_expired;
        end
      end
    end
  end

  assign drop_pulse = drop_valid_lagged;

  // ==========================================================================
  // Matcher
  // ==========================================================================

  logic match_upset;
  logic range_upset;

  cursa_matcher_group #(
    .OPEN_WINDOWS (OPEN_WINDOWS),
    .GROUP        (GROUP)
  ) u_matcher (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .win_valid      (bus_win_valid),
    .win_epoch      (bus_win_epoch),
    .win_start      (bus_win_start),
    .win_end        (bus_win_end),
    .win_floor      (bus_win_floor),
    .win_complete   (bus_win_complete),
    .idle_threshold (bus_idle_threshold),
    .idle_floor     (bus_idle_floor),
    .idle_epoch     (bus_idle_epoch),
    .orbit          (bus_orbit),
    .aligned        (bus_aligned),
    .restart        (bus_restart),
    .newest         (epoch),
    .write_pointer  (write_pointer),
    .oldest         (oldest),
    .drop_valid     (drop_valid_lagged),
    .drop_kind      (drop_kind_lagged),
    .drop_time      (drop_time_lagged),
    .drop_epoch     (drop_epoch_lagged),
    .admit_top      (stage_admit_top),
    .admit_span     (stage_admit_span),
    .floor_hold     (stage_floor_hold),
    .aged           (aged),
    .floor_held     (held),
    .floor_deep     (deep),
    .held_floor     (held_floor),
    .floor_ahead    (floor_ahead),
    .group_floor    (group_floor),
    .floor_idle     (floor_idle),
    .floor_current  (floor_current),
    .range_upset    (range_upset),
    .read_en        (read_en),
    .read_addr      (read_addr),
    .read_data      (read_data),
    .out_valid      (out_valid),
    .out_word       (out_word),
    .out_credit     (out_credit),
    .ecc_single     (ecc_single),
    .ecc_double     (ecc_double),
    .upset          (match_upset)
  );

  // Registered, because the upset counter is far away
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upset <= 1'b0;
    end else begin
      upset <= write_upset | match_upset | window_upset | admission_upset | range_upset;
    end
  end

endmodule
