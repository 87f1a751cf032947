// ============================================================================
// cursa_packer.sv      Event framing into the readout FIFO
// ============================================================================

module cursa_packer #(
  parameter int OPEN_WINDOWS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        header_valid,
  input  logic [11:0] header_event,
  input  logic [11:0] header_time,
  input  logic [2:0]  header_flags,
  input  logic        header_no_window,
  input  logic        in_valid,
  input  logic [44:0] in_word,
  output logic        in_credit,
  output logic        fifo_write,
  output logic [31:0] fifo_data,
  input  logic        fifo_credit,
  output logic        retire,
  output logic        upset
);

  // The root must start with INPUT_DEPTH credits. The packer starts with 511,
  // the most that the readout FIFO's 9-bit pointers can tell from empty.
  localparam int         INPUT_DEPTH  = 2;
  localparam logic [8:0] FIFO_CREDITS = 9'd511;

  // ==========================================================================
  // Header queue
  // ==========================================================================

  logic        header_ready;
  logic [27:0] header_head;
  logic        header_pop;
  logic        header_upset;
  logic [11:0] head_event;
  logic [11:0] head_time;
  logic [2:0]  head_flags;
  logic        head_no_window;

  // no_window decides whether the event takes an end marker from the root,
  // so it is voted
  cursa_elastic_buffer #(
    .WIDTH (28),
    .DEPTH (OPEN_WINDOWS),
    .VOTED (1)
  ) u_headers (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (header_valid),
    .in_word    ({header_no_window, header_flags, header_time, header_event}),
    .pop        (header_pop),
    .head_valid (header_ready),
    .head_word  (header_head),
    .upset      (header_upset)
  );

  assign {head_no_window, head_flags, head_time, head_event} = header_head;

  // ==========================================================================
  // Words from the root
  // ==========================================================================

  // The offset has served the merge and is not kept. An end marker's flags
  // ride in hit bits 1:0, which it leaves at zero.
  logic        hit_ready;
  logic [30:0] hit_head;
  logic        hit_pop;
  logic        hit_upset;

  cursa_elastic_buffer #(
    .WIDTH (31),
    .DEPTH (INPUT_DEPTH),
    .VOTED (1)
  ) u_hits (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_word    ({in_word[44], in_word[29:2], in_word[44] ? in_word[43:42] : in_word[1:0]}),
    .pop        (hit_pop),
    .head_valid (hit_ready),
    .head_word  (hit_head),
    .upset      (hit_upset)
  );

  // ==========================================================================
  // Framing
  // ==========================================================================

  logic        body;
  logic        body_upset;
  logic [8:0]  fifo_credits;
  logic        credit_upset;
  logic [11:0] hit_count;
  logic        count_upset;
  logic        fifo_free;
  logic        write_header;
  logic        write_hit;
  logic        write_trailer;
  logic        write;
  logic        end_seen;
  logic [1:0]  end_flags;
  logic [31:0] word;

  assign fifo_free = |fifo_credits;

  // A window's words end with the root's end marker. An event without a
  // window has none, so its trailer follows the header.
  assign end_seen  = hit_ready & hit_head[30];
  assign end_flags = head_no_window ? 2'b00 : hit_head[1:0];

  assign write_header  = ~body & header_ready & fifo_free;
  assign write_hit     = body & ~head_no_window & hit_ready & ~hit_head[30] & fifo_free;
  assign write_trailer = body & (head_no_window | end_seen) & fifo_free;
  assign write         = write_header | write_hit | write_trailer;

  assign hit_pop    = write_hit | (write_trailer & ~head_no_window);
  assign header_pop = write_trailer;

  always_comb begin
    word = {2'b01, hit_head[29:0]};
    if (write_header) begin
      word = {2'b10, head_event, head_time, 6'd0};
    end else if (write_trailer) begin
      word = {2'b11, 1'b0, head_flags[2], head_flags[1], head_flags[0], end_flags[1], end_flags[0], hit_count, head_event};
    end
  end

  cursa_tmr_reg #(
    .WIDTH (1)
  ) u_body (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (write_header | write_trailer),
    .d      (write_header),
    .inject (1'b0),
    .q      (body),
    .upset  (body_upset)
  );

  cursa_tmr_reg #(
    .WIDTH (12)
  ) u_hit_count (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (write_header | write_hit),
    .d      (write_header ? 12'd0 : hit_count + 12'd1),
    .inject (1'b0),
    .q      (hit_count),
    .upset  (count_upset)
  );

  cursa_tmr_reg #(
    .WIDTH       (9),
    .RESET_VALUE (FIFO_CREDITS)
  ) u_fifo_credits (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (write ^ fifo_credit),
    .d      (write ? fifo_credits - 9'd1 : fifo_credits + 9'd1),
    .inject (1'b0),
    .q      (fifo_credits),
    .upset  (credit_upset)
  );

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // A lost or added credit or retire outlasts the event, so both are voted
  logic return_upset;

  cursa_tmr_reg #(
    .WIDTH (2)
  ) u_returns (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (1'b1),
    .d      ({hit_pop, write_trailer}),
    .inject (1'b0),
    .q      ({in_credit, retire}),
    .upset  (return_upset)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upset <= 1'b0;
    end else begin
      upset <= header_upset | hit_upset | body_upset | count_upset | credit_upset | return_upset;
    end
  end

  // Port A is written in the cycle of the framing decision, straight from
  // the root's output register, to keep a cycle off the first hit
  assign fifo_write = write;
  assign fifo_data  = word;

endmodule
