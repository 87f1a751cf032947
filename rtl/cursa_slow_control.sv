// ============================================================================
// cursa_slow_control.sv AXI4-Lite slave and configuration registers
// ============================================================================

module cursa_slow_control (
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        sync_rst_n,
  input  logic        scan_en,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [9:0]  cfg_offset,
  output logic [7:0]  cfg_width,
  output logic [7:0]  cfg_latency,
  output logic [11:0] cfg_orbit,
  output logic        clear_toggle,
  output logic        ecc_toggle,
  output logic        ecc_double,
  output logic [2:0]  ecc_group,
  input  logic        ecc_done_toggle,
  output logic        upset_toggle,
  input  logic        aligned,
  input  logic        config_current,
  input  logic [4:0]  queue_count,
  input  logic [15:0] trigger_count,
  input  logic [15:0] lost_count,
  input  logic [15:0] drop_count,
  input  logic [15:0] ecc_single_count,
  input  logic [15:0] ecc_double_count,
  input  logic [15:0] upset_count,
  input  logic [15:0] event_count,
  output logic        upset,
  output logic        registers_valid
);

  localparam logic [7:0]  ADDR_ID             = 8'h00;
  localparam logic [7:0]  ADDR_WINDOW_OFFSET  = 8'h04;
  localparam logic [7:0]  ADDR_WINDOW_WIDTH   = 8'h08;
  localparam logic [7:0]  ADDR_HIT_LATENCY    = 8'h0C;
  localparam logic [7:0]  ADDR_ORBIT_LENGTH   = 8'h10;
  localparam logic [7:0]  ADDR_STATUS         = 8'h14;
  localparam logic [7:0]  ADDR_COUNTER_CLEAR  = 8'h18;
  localparam logic [7:0]  ADDR_ECC_INJECT     = 8'h1C;
  localparam logic [7:0]  ADDR_UPSET_INJECT   = 8'h20;
  localparam logic [7:0]  ADDR_TRIGGER_COUNT  = 8'h40;
  localparam logic [7:0]  ADDR_LOST_COUNT     = 8'h44;
  localparam logic [7:0]  ADDR_DROP_COUNT     = 8'h48;
  localparam logic [7:0]  ADDR_SINGLE_COUNT   = 8'h4C;
  localparam logic [7:0]  ADDR_DOUBLE_COUNT   = 8'h50;
  localparam logic [7:0]  ADDR_UPSET_COUNT    = 8'h54;
  localparam logic [7:0]  ADDR_EVENT_COUNT    = 8'h58;

  localparam logic [31:0] BLOCK_ID            = 32'hCE5B_0001;
  localparam logic [1:0]  RESP_OKAY           = 2'b00;
  localparam logic [1:0]  RESP_SLVERR         = 2'b10;

  function automatic logic listed(input logic [7:0] address);
    case (address)
      ADDR_ID, ADDR_WINDOW_OFFSET, ADDR_WINDOW_WIDTH, ADDR_HIT_LATENCY,
      ADDR_ORBIT_LENGTH, ADDR_STATUS, ADDR_COUNTER_CLEAR, ADDR_ECC_INJECT,
      ADDR_UPSET_INJECT, ADDR_TRIGGER_COUNT, ADDR_LOST_COUNT, ADDR_DROP_COUNT,
      ADDR_SINGLE_COUNT, ADDR_DOUBLE_COUNT, ADDR_UPSET_COUNT,
      ADDR_EVENT_COUNT: return 1'b1;
      default:          return 1'b0;
    endcase
  endfunction

  logic [1:0] upsets;

  // ==========================================================================
  // Write channels
  // ==========================================================================

  // The write takes place at the edge after both AW and W are held, and
  // the response leaves at that same edge
  logic [2:0]  write_state;
  logic [2:0]  write_state_next;
  logic        aw_held;
  logic        w_held;
  logic        b_pending;
  logic        aw_held_next;
  logic        w_held_next;
  logic        b_pending_next;
  logic        write_now;
  logic [7:0]  write_address;
  logic [11:0] write_data;
  logic [1:0]  write_strobe;

  assign {aw_held, w_held, b_pending} = write_state;
  assign write_now                    = aw_held && w_held;

  assign aw_held_next     = !write_now && (aw_held || (s_axi_awvalid && s_axi_awready));
  assign w_held_next      = !write_now && (w_held || (s_axi_wvalid && s_axi_wready));
  assign b_pending_next   = write_now || (b_pending && !s_axi_bready);
  assign write_state_next = {aw_held_next, w_held_next, b_pending_next};

  cursa_tmr_reg #(.WIDTH(3)) u_write_state (
    .clk    (axi_clk),
    .rst_n  (rst_n),
    .en     (1'b1),
    .d      (write_state_next),
    .inject (1'b0),
    .q      (write_state),
    .upset  (upsets[0])
  );

  // Only the data bits and strobes that some register uses are captured
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= RESP_OKAY;
      write_address <= 8'd0;
      write_data    <= 12'd0;
      write_strobe  <= 2'd0;
    end else begin
      s_axi_awready <= !aw_held_next && !b_pending_next;
      s_axi_wready  <= !w_held_next && !b_pending_next;
      s_axi_bvalid  <= b_pending_next;
      if (s_axi_awvalid && s_axi_awready) begin
        write_address <= s_axi_awaddr;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        write_data   <= s_axi_wdata[11:0];
        write_strobe <= s_axi_wstrb[1:0];
      end
      if (write_now) begin
        s_axi_bresp <= listed(write_address) ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic config_write;
  logic config_clk;
  logic write_offset;
  logic write_width;
  logic write_latency;
  logic write_orbit;

  assign write_offset  = write_now && (write_address == ADDR_WINDOW_OFFSET);
  assign write_width   = write_now && (write_address == ADDR_WINDOW_WIDTH);
  assign write_latency = write_now && (write_address == ADDR_HIT_LATENCY);
  assign write_orbit   = write_now && (write_address == ADDR_ORBIT_LENGTH);
  assign config_write  = write_offset || write_width || write_latency || write_orbit;

  // The core reads these registers and the request bits below, so they
  // are reset on an edge from sync_rst_n, never at once by rst_n. The gate
  // therefore also opens while sync_rst_n is low.
  cursa_clock_gate u_config_gate (
    .clk     (axi_clk),
    .enable  (config_write || !sync_rst_n),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!sync_rst_n) begin
      cfg_offset  <= 10'd40;
      cfg_width   <= 8'd8;
      cfg_latency <= 8'd16;
      cfg_orbit   <= 12'd3564;
    end else begin
      if (write_offset && write_strobe[0]) begin
        cfg_offset[7:0] <= write_data[7:0];
      end
      if (write_offset && write_strobe[1]) begin
        cfg_offset[9:8] <= write_data[9:8];
      end
      if (write_width && write_strobe[0]) begin
        cfg_width <= write_data[7:0];
      end
      if (write_latency && write_strobe[0]) begin
        cfg_latency <= write_data[7:0];
      end
      if (write_orbit && write_strobe[0]) begin
        cfg_orbit[7:0] <= write_data[7:0];
      end
      if (write_orbit && write_strobe[1]) begin
        cfg_orbit[11:8] <= write_data[11:8];
      end
    end
  end

  // The core loads the registers and takes requests only while this is 1.
  // It clears at once with the AXI reset and sets one edge after
  // sync_rst_n releases, so it is never 1 while a register holds power-up
  // contents. The core reads it through a synchronizer.
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      registers_valid <= 1'b0;
    end else begin
      registers_valid <= sync_rst_n;
    end
  end

  // ==========================================================================
  // Requests to the core
  // ==========================================================================

  // A write to ECC_INJECT while an injection is pending changes nothing
  logic ecc_pending;
  logic write_request;

  assign ecc_pending   = (ecc_toggle != ecc_done_toggle);
  assign write_request = write_now && write_strobe[0];

  always_ff @(posedge axi_clk) begin
    if (!sync_rst_n) begin
      clear_toggle <= 1'b0;
      upset_toggle <= 1'b0;
      ecc_toggle   <= 1'b0;
      ecc_double   <= 1'b0;
      ecc_group    <= 3'd0;
    end else if (write_request) begin
      if ((write_address == ADDR_COUNTER_CLEAR) && write_data[0]) begin
        clear_toggle <= !clear_toggle;
      end
      if ((write_address == ADDR_UPSET_INJECT) && write_data[0]) begin
        upset_toggle <= !upset_toggle;
      end
      if ((write_address == ADDR_ECC_INJECT) && !ecc_pending) begin
        ecc_double <= write_data[1];
        ecc_group  <= write_data[6:4];
        if (write_data[0]) begin
          ecc_toggle <= !ecc_toggle;
        end
      end
    end
  end

  // ==========================================================================
  // Read channels
  // ==========================================================================

  // R follows one cycle after AR, so the read sees the registers before a
  // write taken at the same edge
  logic [1:0]  read_state;
  logic        ar_held;
  logic        r_pending;
  logic        ar_held_next;
  logic        r_pending_next;
  logic [7:0]  read_address;
  logic [31:0] read_value;

  assign {ar_held, r_pending} = read_state;
  assign ar_held_next         = s_axi_arvalid && s_axi_arready;
  assign r_pending_next       = ar_held || (r_pending && !s_axi_rready);

  cursa_tmr_reg #(.WIDTH(2)) u_read_state (
    .clk    (axi_clk),
    .rst_n  (rst_n),
    .en     (1'b1),
    .d      ({ar_held_next, r_pending_next}),
    .inject (1'b0),
    .q      (read_state),
    .upset  (upsets[1])
  );

  always_comb begin
    case (read_address)
      ADDR_ID:            read_value = BLOCK_ID;
      ADDR_WINDOW_OFFSET: read_value = {22'd0, cfg_offset};
      ADDR_WINDOW_WIDTH:  read_value = {24'd0, cfg_width};
      ADDR_HIT_LATENCY:   read_value = {24'd0, cfg_latency};
      ADDR_ORBIT_LENGTH:  read_value = {20'd0, cfg_orbit};
      ADDR_STATUS:        read_value = {23'd0, queue_count, 2'b00, config_current, aligned};
      ADDR_ECC_INJECT:    read_value = {25'd0, ecc_group, 2'b00, ecc_double, ecc_pending};
      ADDR_TRIGGER_COUNT: read_value = {16'd0, trigger_count};
      ADDR_LOST_COUNT:    read_value = {16'd0, lost_count};
      ADDR_DROP_COUNT:    read_value = {16'd0, drop_count};
      ADDR_SINGLE_COUNT:  read_value = {16'd0, ecc_single_count};
      ADDR_DOUBLE_COUNT:  read_value = {16'd0, ecc_double_count};
      ADDR_UPSET_COUNT:   read_value = {16'd0, upset_count};
      ADDR_EVENT_COUNT:   read_value = {16'd0, event_count};
      default:            read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      s_axi_rresp   <= RESP_OKAY;
      s_axi_rdata   <= 32'd0;
      read_address  <= 8'd0;
    end else begin
      s_axi_arready <= !ar_held_next && !r_pending_next;
      s_axi_rvalid  <= r_pending_next;
      if (ar_held_next) begin
        read_address <= s_axi_araddr;
      end
      if (ar_held) begin
        s_axi_rdata <= read_value;
        s_axi_rresp <= listed(read_address) ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  // Registered, so that the copies' unequal clearing in a reset never
  // reaches the core's upset counter
  always_ff @(posedge axi_clk or negedge rst_n) begin
    if (!rst_n) begin
      upset <= 1'b0;
    end else begin
      upset <= |upsets;
    end
  end

endmodule
