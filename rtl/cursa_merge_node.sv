// ============================================================================
// cursa_merge_node.sv  Registered earliest-first merge node
// ============================================================================

module cursa_merge_node #(
  parameter int INPUTS  = 3,
  parameter int DEPTH   = 3,
  parameter int CREDITS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [INPUTS-1:0]       in_valid,
  input  logic [INPUTS-1:0][44:0] in_word,
  output logic [INPUTS-1:0]       in_credit,
  output logic                    out_valid,
  output logic [44:0]             out_word,
  input  logic                    out_credit,
  output logic                    upset
);

  // Buffered words drop what a merge word always holds at zero: offset bits
  // 11:8 (offsets in a window stay below 256) and the end marker's empty
  // fields. The end flags ride in hit bits 1:0.
  logic [INPUTS-1:0]       head_valid;
  logic [INPUTS-1:0][38:0] packed_word;
  logic [INPUTS-1:0][38:0] head_word;
  logic [INPUTS-1:0][13:0] key;
  logic [INPUTS-1:0]       winner;
  logic [INPUTS-1:0]       pop;
  logic [INPUTS-1:0]       buffer_upset;
  logic                    every_end;
  logic [1:0]              end_flags;
  logic                    advance;
  logic [38:0]             selected;

  // ==========================================================================
  // Input buffers
  // ==========================================================================

  for (genvar i = 0; i < INPUTS; i++) begin : g_input
    assign packed_word[i] = {in_word[i][44], in_word[i][37:2], in_word[i][44] ? in_word[i][43:42] : in_word[i][1:0]};

    // The end bit alone keeps the inputs on the same window, so it is voted
    cursa_elastic_buffer #(
      .WIDTH (39),
      .DEPTH (DEPTH),
      .VOTED (1)
    ) u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (in_valid[i]),
      .in_word    (packed_word[i]),
      .pop        (pop[i]),
      .head_valid (head_valid[i]),
      .head_word  (head_word[i]),
      .upset      (buffer_upset[i])
    );

    // End, offset and fine time. End markers sort after every hit.
    assign key[i] = {head_word[i][38:30], head_word[i][12:8]};
  end

  // ==========================================================================
  // Earliest head
  // ==========================================================================

  // One comparator a pair, and equal keys go to the lower input. The inputs
  // are wired in ascending group order, so of two hits with the same time
  // the lower input holds the lower channel, and the group and channel
  // bits are left out of the key.
  always_comb begin
    winner = '1;
    for (int a = 0; a < INPUTS; a++) begin
      for (int b = a + 1; b < INPUTS; b++) begin
        if (key[a] <= key[b]) begin
          winner[b] = 1'b0;
        end else begin
          winner[a] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    every_end = 1'b1;
    end_flags = 2'b00;
    for (int i = 0; i < INPUTS; i++) begin
      every_end = every_end & head_word[i][38];
      end_flags = end_flags | head_word[i][1:0];
    end
  end

  // ==========================================================================
  // Advance and pop
  // ==========================================================================

  logic [CREDITS-1:0] credits;
  logic [CREDITS-1:0] credits_next;
  logic               credit_upset;

  // CREDITS is the receiver's buffer depth. A credit returned in this cycle
  // is spent at once, which saves an entry in the receiver.
  assign advance = (&head_valid) & (credits[0] | out_credit);

  always_comb begin
    pop = '0;
    if (advance) begin
      pop = every_end ? '1 : winner;
    end
  end

  always_comb begin
    selected = '0;
    for (int i = 0; i < INPUTS; i++) begin
      selected = selected | ({39{winner[i]}} & head_word[i]);
    end
    if (every_end) begin
      selected = {1'b1, 36'd0, end_flags};
    end
  end

  // Output credits, thermometer coded
  always_comb begin
    credits_next = credits;
    if (advance & ~out_credit) begin
      credits_next = credits >> 1;
    end else if (out_credit & ~advance) begin
      credits_next = (credits << 1) | CREDITS'(1);
    end
  end

  cursa_tmr_reg #(
    .WIDTH       (CREDITS),
    .RESET_VALUE ({CREDITS{1'b1}})
  ) u_credits (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (1'b1),
    .d      (credits_next),
    .inject (1'b0),
    .q      (credits),
    .upset  (credit_upset)
  );

  // ==========================================================================
  // Output and credit return
  // ==========================================================================

  // A lost or added valid, end bit or credit would shift an input by one
  // window until reset, so these three registers are voted
  logic        out_end;
  logic [1:0]  link_upset;
  logic [37:0] out_packed;

  cursa_tmr_reg #(
    .WIDTH (2)
  ) u_out_control (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (1'b1),
    .d      ({advance, selected[38]}),
    .inject (1'b0),
    .q      ({out_valid, out_end}),
    .upset  (link_upset[0])
  );

  cursa_tmr_reg #(
    .WIDTH (INPUTS)
  ) u_in_credit (
    .clk    (clk),
    .rst_n  (rst_n),
    .en     (1'b1),
    .d      (pop),
    .inject (1'b0),
    .q      (in_credit),
    .upset  (link_upset[1])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upset <= 1'b0;
    end else begin
      upset <= credit_upset | (|buffer_upset) | (|link_upset);
    end
  end

  // The word register loads in every cycle, because a receiver reads it only
  // with out_valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_packed <= '0;
    end else begin
      out_packed <= selected[37:0];
    end
  end

  assign out_word = {out_end, out_end ? out_packed[1:0] : 2'b00, 4'd0, out_packed[37:2],
                     out_end ? 2'b00 : out_packed[1:0]};

endmodule
