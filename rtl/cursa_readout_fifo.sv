// ============================================================================
// cursa_readout_fifo.sv Readout FIFO and stream output
// ============================================================================

module cursa_readout_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [31:0] write_data,
  output logic        write_credit,
  output logic [31:0] ro_data,
  output logic        ro_valid,
  input  logic        ro_ready,
  output logic        upset
);

  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic        write_upset;
  logic        read_upset;
  logic        read;
  logic [31:0] read_data;

  // ==========================================================================
  // SRAM
  // ==========================================================================

  // The packer holds one credit a free SRAM word, 511 at most, so the
  // pointers never meet on a full memory.
  cursa_sram_2p u_buffer (
    .clk     (clk),
    .a_write (write_valid),
    .a_addr  (write_pointer),
    .a_data  (write_data),
    .b_read  (read),
    .b_addr  (read_pointer),
    .b_q     (read_data)
  );

  cursa_tmr_reg #(
    .WIDTH (9)
  ) u_write_pointer (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (write_valid),
    .d      (write_pointer + 9'd1),
    .inject (1'b0),
    .q      (write_pointer),
    .upset  (write_upset)
  );

  cursa_tmr_reg #(
    .WIDTH (9)
  ) u_read_pointer (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (read),
    .d      (read_pointer + 9'd1),
    .inject (1'b0),
    .q      (read_pointer),
    .upset  (read_upset)
  );

  // ==========================================================================
  // Read control
  // ==========================================================================

  // Words read and not yet taken at the port, thermometer coded. The output
  // stage holds four, so a read never waits for ro_ready, and three words
  // cover the read latency at one word a cycle.
  logic [3:0] held;
  logic [3:0] held_next;
  logic       held_upset;
  logic [1:0] reading;
  logic       reading_upset;
  logic       take;

  assign take = ro_valid & ro_ready;
  assign read = (write_pointer != read_pointer) & ~held[3];

  always_comb begin
    held_next = held;
    if (read & ~take) begin
      held_next = (held << 1) | 4'b0001;
    end else if (take & ~read) begin
      held_next = held >> 1;
    end
  end

  cursa_tmr_reg #(
    .WIDTH (4)
  ) u_held (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (1'b1),
    .d      (held_next),
    .inject (1'b0),
    .q      (held),
    .upset  (held_upset)
  );

  // Reads in flight: address at the macro, data in the capture register
  cursa_tmr_reg #(
    .WIDTH (2)
  ) u_reading (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (1'b1),
    .d      ({reading[0], read}),
    .inject (1'b0),
    .q      (reading),
    .upset  (reading_upset)
  );

  // ==========================================================================
  // Output stage
  // ==========================================================================

  logic        stage_valid;
  logic [31:0] stage_word;
  logic        stage_pop;
  logic        stage_upset;
  logic        advance;

  cursa_elastic_buffer #(
    .WIDTH (32),
    .DEPTH (3)
  ) u_stage (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (reading[1]),
    .in_word    (read_data),
    .pop        (stage_pop),
    .head_valid (stage_valid),
    .head_word  (stage_word),
    .upset      (stage_upset)
  );

  assign advance   = ~ro_valid | ro_ready;
  assign stage_pop = advance & stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_valid     <= 1'b0;
      write_credit <= 1'b0;
      upset        <= 1'b0;
    end else begin
      ro_valid     <= stage_valid | ~advance;
      write_credit <= read;
      upset        <= write_upset | read_upset | held_upset | reading_upset | stage_upset;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_data <= '0;
    end else if (stage_pop) begin
      ro_data <= stage_word;
    end
  end

endmodule
