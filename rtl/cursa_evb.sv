// ============================================================================
// cursa_evb.sv         Trigger-matching event builder, top level
// ============================================================================

module cursa_evb #(
  parameter int OPEN_WINDOWS = 2
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [799:0] ch_data,
  input  logic [31:0]  ch_valid,
  output logic [31:0]  ch_ready,
  input  logic         fc_trigger,
  input  logic         fc_bcr,
  input  logic         fc_ecr,
  output logic [31:0]  ro_data,
  output logic         ro_valid,
  input  logic         ro_ready,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [7:0]   s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic axi_rst_sync_n;
  logic axi_active;
  logic registers_valid;
  logic core_registers_valid;

  cursa_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n),
    .synced_n  ()
  );

  cursa_reset_sync u_axi_reset (
    .clk       (axi_clk),
    .arst_n    (axi_rst_n),
    .test_mode (test_mode),
    .rst_n     (axi_rst_sync_n),
    .synced_n  (axi_active)
  );

  // The stages have no reset, so a core reset alone keeps the AXI domain's
  // state and the copy reloads at once, while the edges of any core reset
  // replace their power-up contents.
  cursa_sync #(.WIDTH(1)) u_valid_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (registers_valid),
    .q     (core_registers_valid)
  );

  // The flow stitches the scan chains
  assign scan_out = 8'd0;

  // ==========================================================================
  // Slow control
  // ==========================================================================

  logic [9:0]  cfg_offset;
  logic [7:0]  cfg_width;
  logic [7:0]  cfg_latency;
  logic [11:0] cfg_orbit;
  logic        clear_toggle;
  logic        ecc_toggle;
  logic        ecc_double_request;
  logic [2:0]  ecc_group;
  logic        ecc_done_toggle;
  logic        upset_toggle;
  logic        aligned;
  logic        restart;
  logic        epoch_step;
  logic        epoch;
  logic        config_current;
  logic [4:0]  queue_count;
  logic [15:0] trigger_count;
  logic [15:0] lost_count;
  logic [15:0] drop_count;
  logic [15:0] ecc_single_count;
  logic [15:0] ecc_double_count;
  logic [15:0] upset_count;
  logic [15:0] event_count;
  logic        axi_upset;

  // Both clocks come from one source, so core signals are read directly
  cursa_slow_control u_slow_control (
    .axi_clk          (axi_clk),
    .rst_n            (axi_rst_sync_n),
    .sync_rst_n       (axi_active),
    .scan_en          (scan_en),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .cfg_offset       (cfg_offset),
    .cfg_width        (cfg_width),
    .cfg_latency      (cfg_latency),
    .cfg_orbit        (cfg_orbit),
    .clear_toggle     (clear_toggle),
    .ecc_toggle       (ecc_toggle),
    .ecc_double       (ecc_double_request),
    .ecc_group        (ecc_group),
    .ecc_done_toggle  (ecc_done_toggle),
    .upset_toggle     (upset_toggle),
    .aligned          (aligned),
    .config_current   (config_current),
    .queue_count      (queue_count),
    .trigger_count    (trigger_count),
    .lost_count       (lost_count),
    .drop_count       (drop_count),
    .ecc_single_count (ecc_single_count),
    .ecc_double_count (ecc_double_count),
    .upset_count      (upset_count),
    .event_count      (event_count),
    .upset            (axi_upset),
    .registers_valid  (registers_valid)
  );

  // ==========================================================================
  // Core requests
  // ==========================================================================

  logic       clear_pulse;
  logic [7:0] inject_arm;
  logic       inject_double;
  logic [7:0] inject_done;
  logic       upset_inject;

  cursa_core_requests u_requests (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .registers_valid (core_registers_valid),
    .clear_toggle    (clear_toggle),
    .ecc_toggle      (ecc_toggle),
    .ecc_double      (ecc_double_request),
    .ecc_group       (ecc_group),
    .upset_toggle    (upset_toggle),
    .inject_done     (inject_done),
    .clear_pulse     (clear_pulse),
    .inject_arm      (inject_arm),
    .inject_double   (inject_double),
    .ecc_done_toggle (ecc_done_toggle),
    .upset_inject    (upset_inject)
  );

  // ==========================================================================
  // Trigger unit
  // ==========================================================================

  logic                    win_valid;
  logic                    win_epoch;
  logic [11:0]             win_start;
  logic [12:0]             win_end;
  logic [11:0]             win_floor;
  logic [OPEN_WINDOWS-1:0] win_complete;
  logic [11:0]             idle_threshold;
  logic [11:0]             idle_floor;
  logic                    idle_epoch;
  logic [11:0]             orbit;
  logic [11:0]             admit_low;
  logic [11:0]             admit_top;
  logic [10:0]             admit_span;
  logic                    floor_hold;
  logic                    header_valid;
  logic [11:0]             header_event;
  logic [11:0]             header_time;
  logic [2:0]              header_flags;
  logic                    header_no_window;
  logic                    retire;
  logic                    trigger_pulse;
  logic                    lost_pulse;
  logic                    trigger_upset;

  cursa_trigger_unit #(
    .OPEN_WINDOWS (OPEN_WINDOWS)
  ) u_trigger (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .fc_trigger       (fc_trigger),
    .fc_bcr           (fc_bcr),
    .fc_ecr           (fc_ecr),
    .cfg_offset       (cfg_offset),
    .cfg_width        (cfg_width),
    .cfg_latency      (cfg_latency),
    .cfg_orbit        (cfg_orbit),
    .registers_valid  (core_registers_valid),
    .upset_inject     (upset_inject),
    .win_valid        (win_valid),
    .win_epoch        (win_epoch),
    .win_start        (win_start),
    .win_end          (win_end),
    .win_floor        (win_floor),
    .win_complete     (win_complete),
    .idle_threshold   (idle_threshold),
    .idle_floor       (idle_floor),
    .idle_epoch       (idle_epoch),
    .orbit            (orbit),
    .admit_low        (admit_low),
    .admit_top        (admit_top),
    .admit_span       (admit_span),
    .floor_hold       (floor_hold),
    .aligned          (aligned),
    .restart          (restart),
    .epoch_step       (epoch_step),
    .epoch            (epoch),
    .header_valid     (header_valid),
    .header_event     (header_event),
    .header_time      (header_time),
    .header_flags     (header_flags),
    .header_no_window (header_no_window),
    .retire           (retire),
    .queue_count      (queue_count),
    .config_current   (config_current),
    .trigger_pulse    (trigger_pulse),
    .lost_pulse       (lost_pulse),
    .upset            (trigger_upset)
  );

  // ==========================================================================
  // Window bus
  // ==========================================================================

  localparam int BUS_WIDTH = 77 + OPEN_WINDOWS;

  logic [BUS_WIDTH-1:0]    bus_source;
  logic [BUS_WIDTH-1:0]    bus_group;
  logic                    group_aligned;
  logic                    group_restart;
  logic                    group_win_epoch;
  logic                    group_idle_epoch;
  logic                    group_win_valid;
  logic [11:0]             group_win_start;
  logic [12:0]             group_win_end;
  logic [11:0]             group_win_floor;
  logic [OPEN_WINDOWS-1:0] group_win_complete;
  logic [11:0]             group_idle_threshold;
  logic [11:0]             group_idle_floor;
  logic [11:0]             group_orbit;
  logic                    window_bus_vote;
  logic                    window_bus_upset;

  // The aligned bit, the restart and the epochs travel with the windows.
  // The second bus stage sits in each group, so that no register drives the
  // whole die.
  assign bus_source = {aligned, restart, win_epoch, idle_epoch, win_start, win_end, win_floor, win_complete,
                       idle_threshold, idle_floor, orbit};

  cursa_pipe #(
    .WIDTH  (BUS_WIDTH),
    .STAGES (1)
  ) u_window_bus (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (bus_source),
    .q     (bus_group)
  );

  assign {group_aligned, group_restart, group_win_epoch, group_idle_epoch, group_win_start, group_win_end,
          group_win_floor, group_win_complete, group_idle_threshold, group_idle_floor, group_orbit} = bus_group;

  // A lost or added window valid shifts the groups against the packer, so
  // it is voted here and in each group's stage
  cursa_tmr_reg #(
    .WIDTH (1)
  ) u_window_bus_valid (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .en     (1'b1),
    .d      (win_valid),
    .inject (1'b0),
    .q      (group_win_valid),
    .upset  (window_bus_vote)
  );

  // Registered, because the upset counter is far away
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_bus_upset <= 1'b0;
    end else begin
      window_bus_upset <= window_bus_vote;
    end
  end

  // ==========================================================================
  // Groups
  // ==========================================================================

  logic [7:0]       group_valid;
  logic [7:0][44:0] group_word;
  logic [7:0]       group_credit;
  logic [7:0]       drop_pulse;
  logic [7:0]       ecc_single;
  logic [7:0]       ecc_double;
  logic [7:0]       group_upset;

  cursa_group #(
    .OPEN_WINDOWS (OPEN_WINDOWS),
    .GROUP        (0),
    .WRITE_STAGES (0)
  ) u_group_0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ch_data        (ch_data[99:0]),
    .ch_valid       (ch_valid[3:0]),
    .ch_ready       (ch_ready[3:0]),
    .win_valid      (group_win_valid),
    .win_start      (group_win_start),
    .win_end        (group_win_end),
    .win_floor      (group_win_floor),
    .win_complete   (group_win_complete),
    .idle_threshold (group_idle_threshold),
    .idle_floor     (group_idle_floor),
    .orbit          (group_orbit),
    .admit_low      (admit_low),
    .admit_top      (admit_top),
    .admit_span     (admit_span),
    .floor_hold     (floor_hold),
    .aligned        (group_aligned),
    .win_restart    (group_restart),
    .win_epoch      (group_win_epoch),
    .idle_epoch     (group_idle_epoch),
    .restart        (restart),
    .epoch_step     (epoch_step),
    .epoch          (epoch),
    .inject_arm     (inject_arm[0]),
    .inject_double  (inject_double),
    .inject_done    (inject_done[0]),
    .out_valid      (group_valid[0]),
    .out_word       (group_word[0]),
    .out_credit     (group_credit[0]),
    .drop_pulse     (drop_pulse[0]),
    .ecc_single     (ecc_single[0]),
    .ecc_double     (ecc_double[0]),
    .upset          (group_upset[0])
  );

  cursa_group #(
    .OPEN_WINDOWS (OPEN_WINDOWS),
    .GROUP        (1),
    .WRITE_STAGES (0)
  ) u_group_1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ch_data        (ch_data[199:100]),
    .ch_valid       (ch_valid[7:4]),
    .ch_ready       (ch_ready[7:4]),
    .win_valid      (group_win_valid),
    .win_start      (group_win_start),
    .win_end        (group_win_end),
    .win_floor      (group_win_floor),
    .win_complete   (group_win_complete),
    .idle_threshold (group_idle_threshold),
    .idle_floor     (group_idle_floor),
    .orbit          (group_orbit),
    .admit_low      (admit_low),
    .admit_top      (admit_top),
    .admit_span     (admit_span),
    .floor_hold     (floor_hold),
    .aligned        (group_aligned),
    .win_restart    (group_restart),
    .win_epoch      (group_win_epoch),
    .idle_epoch     (group_idle_epoch),
    .restart        (restart),
    .epoch_step     (epoch_step),
    .epoch          (epoch),
    .inject_arm     (inject_arm[1]),
    .inject_double  (inject_double),
    .inject_done    (inject_done[1]),
    .out_valid      (group_valid[1]),
    .out_word       (group_word[1]),
    .out_credit     (group_credit[1]),
    .drop_pulse     (drop_pulse[1]),
    .ecc_single     (ecc_single[1]),
    .ecc_double     (ecc_double[1]),
    .upset          (group_upset[1])
  );

  cursa_group #(
    .OPEN_WINDOWS (OPEN_WINDOWS),
    .GROUP        (2),
    .WRITE_STAGES (0)
  ) u_group_2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ch_data        (ch_data[299:200]),
    .ch_valid       (ch_valid[11:8]),
    .ch_ready       (ch_ready[11:8]),
    .win_valid      (group_win_valid),
    .win_start      (group_win_start),
    .win_end        (group_win_end),
    .win_floor      (group_win_floor),
    .win_complete   (group_win_complete),
    .idle_threshold (group_idle_threshold),
    .idle_floor     (group_idle_floor),
    .orbit          (group_orbit),
    .admit_low      (admit_low),
    .admit_top      (admit_top),
    .admit_span     (admit_span),
    .floor_hold     (floor_hold),
    .aligned        (group_aligned),
    .win_restart    (group_restart),
    .win_epoch      (group_win_epoch),
    .idle_epoch     (group_idle_epoch),
    .restart        (restart),
    .epoch_step     (epoch_step),
    .epoch          (epoch),
    .inject_arm     (inject_arm[2]),
    .inject_double  (inject_double),
    .inject_done    (inject_done[2]),
    .out_valid      (group_valid[2]),
    .out_word       (group_word[2]),
    .out_credit     (group_credit[2]),
    .drop_pulse     (drop_pulse[2]),
    .ecc_single     (ecc_single[2]),
    .ecc_double     (ecc_double[2]),
    .upset          (group_upset[2])
  );

  cursa_group #(
    .OPEN_WINDOWS (OPEN_WINDOWS),
    .GROUP        (3),
    .WRITE_STAGES (2)
  ) u_group_3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ch_data        (ch_data[399:300]),
    .ch_valid       (ch_valid[15:12]),
    .ch_ready       (ch_ready[15:12]),
    .win_valid      (group_win_valid),
    .win_start      (group_win_start),
    .win_end        (group_win_end),
    .win_floor      (group_win_floor),
    .win_complete   (group_win_complete),
    .idle_threshold (group_idle_threshold),
    .idle_floor     (group_idle_floor),
    .orbit          (group_orbit),
    .admit_low      (admit_low),
    .admit_top      (admit_top),
    .admit_span     (admit_span),
    .floor_hold     (floor_hold),
    .aligned        (group_aligned),
    .win_restart    (group_restart),
    .win_epoch      (group_win_epoch),
    .idle_epoch     (group_idle_epoch),
    .restart        (restart),
    .epoch_step     (epoch_step),
    .epoch          (epoch),
    .inject_arm     (inject_arm[3]),
    .inject_double  (inject_double),
    .inject_done    (inject_done[3]),
    .out_valid      (group_valid[3]),
    .out_word       (group_word[3]),
    .out_credit     (group_credit[3]),
    .drop_pulse     (drop_pulse[3]),
    .ecc_single     (ecc_single[3]),
    .ecc_double     (ecc_double[3]),
    .upset          (group_upset[3])
  );

  cursa_group #(
    .OPEN_WINDOWS (OPEN_WINDOWS),
    .GROUP        (4),
    .WRITE_STAGES (2)
  ) u_group_4 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ch_data        (ch_data[499:400]),
    .ch_valid       (ch_valid[19:16]),
    .ch_ready       (ch_ready[19:16]),
    .win_valid      (group_win_valid),
    .win_start      (group_win_start),
    .win_end        (group_win_end),
    .win_floor      (group_win_floor),
    .win_complete   (group_win_complete),
    .idle_threshold (group_idle_threshold),
    .idle_floor     (group_idle_floor),
    .orbit          (group_orbit),
    .admit_low      (admit_low),
    .admit_top      (admit_top),
    .admit_span     (admit_span),
    .floor_hold     (floor_hold),
    .aligned        (group_aligned),
    .win_restart    (group_restart),
    .win_epoch      (group_win_epoch),
    .idle_epoch     (group_idle_epoch),
    .restart        (restart),
    .epoch_step     (epoch_step),
    .epoch          (epoch),
    .inject_arm     (inject_arm[4]),
    .inject_double  (inject_double),
    .inject_done    (inject_done[4]),
    .out_valid      (group_valid[4]),
    .out_word       (group_word[4]),
    .out_credit     (group_credit[4]),
    .drop_pulse     (drop_pulse[4]),
    .ecc_single     (ecc_single[4]),
    .ecc_double     (ecc_double[4]),
    .upset          (group_upset[4])
  );

  cursa_group #(
    .OPEN_WINDOWS (OPEN_WINDOWS),
    .GROUP        (5),
    .WRITE_STAGES (2)
  ) u_group_5 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ch_data        (ch_data[599:500]),
    .ch_valid       (ch_valid[23:20]),
    .ch_ready       (ch_ready[23:20]),
    .win_valid      (group_win_valid),
    .win_start      (group_win_start),
    .win_end        (group_win_end),
    .win_floor      (group_win_floor),
    .win_complete   (group_win_complete),
    .idle_threshold (group_idle_threshold),
    .idle_floor     (group_idle_floor),
    .orbit          (group_orbit),
    .admit_low      (admit_low),
    .admit_top      (admit_top),
    .admit_span     (admit_span),
    .floor_hold     (floor_hold),
    .aligned        (group_aligned),
    .win_restart    (group_restart),
    .win_epoch      (group_win_epoch),
    .idle_epoch     (group_idle_epoch),
    .restart        (restart),
    .epoch_step     (epoch_step),
    .epoch          (epoch),
    .inject_arm     (inject_arm[5]),
    .inject_double  (inject_double),
    .inject_done    (inject_done[5]),
    .out_valid      (group_valid[5]),
    .out_word       (group_word[5]),
    .out_credit     (group_credit[5]),
    .drop_pulse     (drop_pulse[5]),
    .ecc_single     (ecc_single[5]),
    .ecc_double     (ecc_double[5]),
    .upset          (group_upset[5])
  );

  cursa_group #(
    .OPEN_WINDOWS (OPEN_WINDOWS),
    .GROUP        (6),
    .WRITE_STAGES (2)
  ) u_group_6 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ch_data        (ch_data[699:600]),
    .ch_valid       (ch_valid[27:24]),
    .ch_ready       (ch_ready[27:24]),
    .win_valid      (group_win_valid),
    .win_start      (group_win_start),
    .win_end        (group_win_end),
    .win_floor      (group_win_floor),
    .win_complete   (group_win_complete),
    .idle_threshold (group_idle_threshold),
    .idle_floor     (group_idle_floor),
    .orbit          (group_orbit),
    .admit_low      (admit_low),
    .admit_top      (admit_top),
    .admit_span     (admit_span),
    .floor_hold     (floor_hold),
    .aligned        (group_aligned),
    .win_restart    (group_restart),
    .win_epoch      (group_win_epoch),
    .idle_epoch     (group_idle_epoch),
    .restart        (restart),
    .epoch_step     (epoch_step),
    .epoch          (epoch),
    .inject_arm     (inject_arm[6]),
    .inject_double  (inject_double),
    .inject_done    (inject_done[6]),
    .out_valid      (group_valid[6]),
    .out_word       (group_word[6]),
    .out_credit     (group_credit[6]),
    .drop_pulse     (drop_pulse[6]),
    .ecc_single     (ecc_single[6]),
    .ecc_double     (ecc_double[6]),
    .upset          (group_upset[6])
  );

  cursa_group #(
    .OPEN_WINDOWS (OPEN_WINDOWS),
    .GROUP        (7),
    .WRITE_STAGES (2)
  ) u_group_7 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .ch_data        (ch_data[799:700]),
    .ch_valid       (ch_valid[31:28]),
    .ch_ready       (ch_ready[31:28]),
    .win_valid      (group_win_valid),
    .win_start      (group_win_start),
    .win_end        (group_win_end),
    .win_floor      (group_win_floor),
    .win_complete   (group_win_complete),
    .idle_threshold (group_idle_threshold),
    .idle_floor     (group_idle_floor),
    .orbit          (group_orbit),
    .admit_low      (admit_low),
    .admit_top      (admit_top),
    .admit_span     (admit_span),
    .floor_hold     (floor_hold),
    .aligned        (group_aligned),
    .win_restart    (group_restart),
    .win_epoch      (group_win_epoch),
    .idle_epoch     (group_idle_epoch),
    .restart        (restart),
    .epoch_step     (epoch_step),
    .epoch          (epoch),
    .inject_arm     (inject_arm[7]),
    .inject_double  (inject_double),
    .inject_done    (inject_done[7]),
    .out_valid      (group_valid[7]),
    .out_word       (group_word[7]),
    .out_credit     (group_credit[7]),
    .drop_pulse     (drop_pulse[7]),
    .ecc_single     (ecc_single[7]),
    .ecc_double     (ecc_double[7]),
    .upset          (group_upset[7])
  );

  // ==========================================================================
  // Merge tree
  // ==========================================================================

  logic        region_0_valid;
  logic [44:0] region_0_word;
  logic        region_0_credit;
  logic        region_1_valid;
  logic [44:0] region_1_word;
  logic        region_1_credit;
  logic        root_valid;
  logic [44:0] root_word;
  logic        root_credit;
  logic        region_0_upset;
  logic        region_1_upset;
  logic        root_upset;

  // Groups 0 to 2, north band
  cursa_merge_node #(
    .INPUTS  (3),
    .DEPTH   (3),
    .CREDITS (3)
  ) u_region_0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_valid   (group_valid[2:0]),
    .in_word    (group_word[2:0]),
    .in_credit  (group_credit[2:0]),
    .out_valid  (region_0_valid),
    .out_word   (region_0_word),
    .out_credit (region_0_credit),
    .upset      (region_0_upset)
  );

  // Groups 3 to 5, between rows B and C
  cursa_merge_node #(
    .INPUTS  (3),
    .DEPTH   (3),
    .CREDITS (3)
  ) u_region_1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_valid   (group_valid[5:3]),
    .in_word    (group_word[5:3]),
    .in_credit  (group_credit[5:3]),
    .out_valid  (region_1_valid),
    .out_word   (region_1_word),
    .out_credit (region_1_credit),
    .upset      (region_1_upset)
  );

  // Both regions reach the root without a link stage. The region 0 output
  // and its credit return cross the SRAM rows in one cycle each.
  cursa_merge_node #(
    .INPUTS  (4),
    .DEPTH   (3),
    .CREDITS (2)
  ) u_root (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_valid   ({group_valid[7], group_valid[6], region_1_valid, region_0_valid}),
    .in_word    ({group_word[7], group_word[6], region_1_word, region_0_word}),
    .in_credit  ({group_credit[7], group_credit[6], region_1_credit, region_0_credit}),
    .out_valid  (root_valid),
    .out_word   (root_word),
    .out_credit (root_credit),
    .upset      (root_upset)
  );

  // ==========================================================================
  // Packer and readout FIFO
  // ==========================================================================

  logic        fifo_write;
  logic [31:0] fifo_data;
  logic        fifo_credit;
  logic        packer_upset;
  logic        fifo_upset;

  cursa_packer #(
    .OPEN_WINDOWS (OPEN_WINDOWS)
  ) u_packer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .header_valid     (header_valid),
    .header_event     (header_event),
    .header_time      (header_time),
    .header_flags     (header_flags),
    .header_no_window (header_no_window),
    .in_valid         (root_valid),
    .in_word          (root_word),
    .in_credit        (root_credit),
    .fifo_write       (fifo_write),
    .fifo_data        (fifo_data),
    .fifo_credit      (fifo_credit),
    .retire           (retire),
    .upset            (packer_upset)
  );

  cursa_readout_fifo u_readout_fifo (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .write_valid  (fifo_write),
    .write_data   (fifo_data),
    .write_credit (fifo_credit),
    .ro_data      (ro_data),
    .ro_valid     (ro_valid),
    .ro_ready     (ro_ready),
    .upset        (fifo_upset)
  );

  // ==========================================================================
  // Status counters
  // ==========================================================================

  logic upset_core;
  logic axi_upset_synced;

  // The AXI reset clears the slow control's upset flag at once
  cursa_sync #(.WIDTH(1)) u_upset_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (axi_upset),
    .q     (axi_upset_synced)
  );

  assign upset_core = |group_upset | trigger_upset | window_bus_upset | region_0_upset | region_1_upset |
                      root_upset | packer_upset | fifo_upset;

  cursa_status_counters u_counters (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .clear            (clear_pulse),
    .trigger_pulse    (trigger_pulse),
    .lost_pulse       (lost_pulse),
    .drop_pulse       (drop_pulse),
    .ecc_single       (ecc_single),
    .ecc_double       (ecc_double),
    .upset_core       (upset_core),
    .upset_axi        (axi_upset_synced),
    .event_pulse      (retire),
    .trigger_count    (trigger_count),
    .lost_count       (lost_count),
    .drop_count       (drop_count),
    .ecc_single_count (ecc_single_count),
    .ecc_double_count (ecc_double_count),
    .upset_count      (upset_count),
    .event_count      (event_count)
  );

endmodule
