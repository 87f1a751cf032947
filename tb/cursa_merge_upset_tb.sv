// ============================================================================
// cursa_merge_upset_tb.sv  Upset of a waiting end marker at the root
// ============================================================================

`timescale 1ns/1ps

// Bit that the upset inverts: the end marker bit of input 2's head entry.
// The buffer keeps that bit in three voted copies, and the upset hits one.
`ifndef UPSET_BIT
`define UPSET_BIT dut.g_input[2].u_buffer.g_voted.u_head.copy_0[0]
`endif

module cursa_merge_upset_tb;

  localparam int INPUTS  = 4;
  localparam int DEPTH   = 3;
  localparam int CREDITS = 2;
  localparam int EVENTS  = 40;
  localparam int STALLED = 20;
  localparam int WAITING = 2;
  localparam int LIMIT   = 20000;

  // ==========================================================================
  // Root node as placed beside the packer
  // ==========================================================================

  logic                    clk;
  logic                    rst_n;
  logic [INPUTS-1:0]       in_valid;
  logic [INPUTS-1:0][44:0] in_word;
  logic [INPUTS-1:0]       in_credit;
  logic                    out_valid;
  logic [44:0]             out_word;
  logic                    out_credit;
  logic                    upset;

  cursa_merge_node #(
    .INPUTS  (INPUTS),
    .DEPTH   (DEPTH),
    .CREDITS (CREDITS)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_word    (in_word),
    .in_credit  (in_credit),
    .out_valid  (out_valid),
    .out_word   (out_word),
    .out_credit (out_credit),
    .upset      (upset)
  );

  initial begin
    clk = 0;
    forever #4 clk = ~clk;
  end

  // ==========================================================================
  // Streams of the four inputs
  // ==========================================================================

  // Every input sends, for each event, its hits in key order and then an end
  // marker. The hit's width field carries its event number. In the stalled
  // event input 2 has one hit, the earliest, so that its end marker waits at
  // the head of its buffer while the others still hold hits.
  logic [44:0] stream[INPUTS][0:511];
  int          stream_length[INPUTS];
  int          sent[INPUTS];
  int          credits[INPUTS];
  int          expected_hits[EVENTS];
  int          cycle;
  int          failures;
  bit          stalled;
  bit          resumed;
  bit          flipped;
  bit          inject;
  int          flip_cycle;
  int          upset_cycles;
  int          pending_credits;

  function automatic logic [44:0] hit_word(int event_number, int offset, int channel, int fine);
    return {1'b0, 2'b00, 12'(offset), 5'(channel), 12'(event_number * 3), 5'(fine), 8'(event_number)};
  endfunction

  function automatic logic [44:0] end_word();
    return {1'b1, 2'b00, 42'd0};
  endfunction

  function automatic int hits_of(int event_number, int input_index);
    if (event_number == STALLED)
      return input_index == WAITING ? 1 : 3;
    return (event_number * 7 + input_index * 3) % 4;
  endfunction

  function automatic int offset_of(int event_number, int input_index, int k);
    if (event_number == STALLED)
      return input_index == WAITING ? 0 : 10 + 9 * k + input_index;
    return 5 * k + (event_number + input_index) % 5;
  endfunction

  initial begin
    for (int i = 0; i < INPUTS; i++) begin
      stream_length[i] = 0;
      for (int e = 0; e < EVENTS; e++) begin
        for (int k = 0; k < hits_of(e, i); k++) begin
          stream[i][stream_length[i]] = hit_word(e, offset_of(e, i, k), 8 * i + k, (3 * k + i) % 32);
          stream_length[i]++;
        end
        stream[i][stream_length[i]] = end_word();
        stream_length[i]++;
      end
    end
    for (int e = 0; e < EVENTS; e++) begin
      expected_hits[e] = 0;
      for (int i = 0; i < INPUTS; i++)
        expected_hits[e] += hits_of(e, i);
    end
  end

  // Senders: one credit a word, one credit back for each in_credit
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_word  <= '0;
      for (int i = 0; i < INPUTS; i++) begin
        sent[i] = 0;
        credits[i] = DEPTH;
      end
    end else begin
      for (int i = 0; i < INPUTS; i++) begin
        credits[i] += in_credit[i];
        if (credits[i] > 0 && sent[i] < stream_length[i]) begin
          in_valid[i] <= 1'b1;
          in_word[i]  <= stream[i][sent[i]];
          sent[i]++;
          credits[i]--;
        end else begin
          in_valid[i] <= 1'b0;
        end
        if (credits[i] > DEPTH)
          report($sformatf("input %0d holds %0d credits, more than its buffer's %0d entries", i, credits[i], DEPTH));
      end
    end
  end

  // ==========================================================================
  // Receiver and checks
  // ==========================================================================

  int          out_event;
  int          out_hits;
  logic [21:0] last_key;
  bit          key_seen;

  function automatic void report(string text);
    if (failures < 10)
      $display("MERGE UPSET FAIL cycle %0d: %s", cycle, text);
    failures++;
  endfunction

  // Each word is taken on arrival. Its credit goes back one a cycle, and
  // not at all while the receiver stalls.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_credit <= 1'b0;
      pending_credits = 0;
      out_event = 0;
      out_hits = 0;
      key_seen = 0;
      upset_cycles = 0;
    end else begin
      cycle++;
      if (upset)
        upset_cycles++;
      if (upset && !flipped)
        report("upset reported before any upset");
      if (out_valid) begin
        pending_credits++;
        if (out_event >= EVENTS) begin
          report($sformatf("word %011h after the last event", out_word));
        end else if (out_word[44]) begin
          if (out_hits != expected_hits[out_event])
            report($sformatf("event %0d ends with %0d hits, expected %0d", out_event, out_hits, expected_hits[out_event]));
          out_event++;
          out_hits = 0;
          key_seen = 0;
        end else begin
          logic [21:0] key;
          key = {out_word[41:30], out_word[12:8], out_word[29:25]};
          if (out_word[7:0] != 8'(out_event))
            report($sformatf("hit %011h of event %0d (channel %0d) in event %0d", out_word, out_word[7:0],
                             out_word[29:25], out_event));
          if (key_seen && key <= last_key)
            report($sformatf("hit %011h out of key order in event %0d", out_word, out_event));
          last_key = key;
          key_seen = 1;
          out_hits++;
          if (out_event == STALLED && !stalled)
            stalled = 1;
        end
      end
      if (pending_credits > 0 && !(stalled && !resumed)) begin
        out_credit <= 1'b1;
        pending_credits--;
      end else begin
        out_credit <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    inject = !$test$plusargs("no_upset");
    failures = 0;
    cycle = 0;
    stalled = 0;
    resumed = 0;
    flipped = 0;
    flip_cycle = -1;
    rst_n = 0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1;

    // Stall on the first hit of the stalled event, long enough for every
    // buffer to fill
    wait (stalled);
    repeat (200) @(posedge clk);

    // Upset of the waiting end marker, deposited between two edges
    @(negedge clk);
    if (`UPSET_BIT !== 1'b1)
      report("bench: no end marker waiting at input 2's head during the stall");
    if (inject) begin
      `UPSET_BIT = ~`UPSET_BIT;
      flipped = 1;
      flip_cycle = cycle;
    end
    repeat (50) @(posedge clk);
    resumed = 1;

    while (out_event < EVENTS && cycle < LIMIT)
      @(posedge clk);
    repeat (100) @(posedge clk);

    if (out_event < EVENTS)
      report($sformatf("%0d of %0d events out after %0d cycles", out_event, EVENTS, cycle));
    if (inject && upset_cycles == 0)
      report("the upset of the waiting end marker was not reported on upset");
    $display("events out %0d of %0d, upset injected at cycle %0d (-1: none), cycles with upset reported %0d",
             out_event, EVENTS, flip_cycle, upset_cycles);
    if (failures == 0)
      $display("MERGE UPSET PASS");
    else
      $display("MERGE UPSET FAIL %0d mismatches", failures);
    $finish;
  end

endmodule
