// ============================================================================
// cursa_evb_upset.sv   One upset of an event-alignment bit in the bench
// ============================================================================

// The flip-flops come from a target file in tests/cases/upset/, one for the
// single flip-flops and one for a copy of each voted register, so that the
// same runs serve both. The bits seen at the unit boundaries have the same
// names in both.
`define UPSET_TEXT(path) `"path`"

module cursa_evb_upset;

  localparam int GROUP = `UPSET_GROUP;

  string name;
  bit    hit_passes;
  bit    marker_passes;

  initial
    if (!$value$plusargs("upset=%s", name))
      name = "none";

  assign hit_passes    = cursa_evb_tb.dut.group_valid[GROUP] && !cursa_evb_tb.dut.group_word[GROUP][44];
  assign marker_passes = cursa_evb_tb.dut.group_valid[GROUP] && cursa_evb_tb.dut.group_word[GROUP][44];

  function automatic void landed(string path, bit value);
    $display("upset %s: %s inverted from %0b at edge %0d", name, path, value, cursa_evb_tb.cycle);
    cursa_evb_tb.upset_done = 1;
  endfunction

  // Each bit is inverted between two edges, in the first cycle after the
  // bench arms the upset in which the bit holds the value named. An added
  // window waits until every event is written out.
  bit idle;

  assign idle = cursa_evb_tb.upset_armed == 2;

  always @(negedge cursa_evb_tb.clk) begin
    if (cursa_evb_tb.upset_armed > 0 && !cursa_evb_tb.upset_done) begin
      case (name)

        // Group output register
        "group_valid_set":
          if (!cursa_evb_tb.dut.group_valid[GROUP]) begin
            `UPSET_GROUP_VALID = 1'b1;
            landed(`UPSET_TEXT(`UPSET_GROUP_VALID), 0);
          end
        "group_valid_clear":
          if (hit_passes) begin
            `UPSET_GROUP_VALID = 1'b0;
            landed(`UPSET_TEXT(`UPSET_GROUP_VALID), 1);
          end
        "group_end_set":
          if (hit_passes) begin
            `UPSET_GROUP_END = 1'b1;
            landed(`UPSET_TEXT(`UPSET_GROUP_END), 0);
          end
        "group_end_clear":
          if (marker_passes) begin
            `UPSET_GROUP_END = 1'b0;
            landed(`UPSET_TEXT(`UPSET_GROUP_END), 1);
          end

        // Window valid: trigger unit, window bus stage, group's bus stage
        "window_source_set":
          if (idle && !cursa_evb_tb.dut.win_valid) begin
            `UPSET_WINDOW_SOURCE = 1'b1;
            landed(`UPSET_TEXT(`UPSET_WINDOW_SOURCE), 0);
          end
        "window_source_clear":
          if (cursa_evb_tb.dut.win_valid) begin
            `UPSET_WINDOW_SOURCE = 1'b0;
            landed(`UPSET_TEXT(`UPSET_WINDOW_SOURCE), 1);
          end
        "window_bus_set":
          if (idle && !cursa_evb_tb.dut.group_win_valid) begin
            `UPSET_WINDOW_BUS = 1'b1;
            landed(`UPSET_TEXT(`UPSET_WINDOW_BUS), 0);
          end
        "window_bus_clear":
          if (cursa_evb_tb.dut.group_win_valid) begin
            `UPSET_WINDOW_BUS = 1'b0;
            landed(`UPSET_TEXT(`UPSET_WINDOW_BUS), 1);
          end
        "window_stage_set":
          if (idle && !`UPSET_STAGE_VALID) begin
            `UPSET_WINDOW_STAGE = 1'b1;
            landed(`UPSET_TEXT(`UPSET_WINDOW_STAGE), 0);
          end
        "window_stage_clear":
          if (`UPSET_STAGE_VALID) begin
            `UPSET_WINDOW_STAGE = 1'b0;
            landed(`UPSET_TEXT(`UPSET_WINDOW_STAGE), 1);
          end

        // Window valid in the matcher's input register
        "window_input_set":
          if (idle && !`UPSET_WINDOW_INPUT) begin
            `UPSET_WINDOW_INPUT = 1'b1;
            landed(`UPSET_TEXT(`UPSET_WINDOW_INPUT), 0);
          end
        "window_input_clear":
          if (`UPSET_WINDOW_INPUT) begin
            `UPSET_WINDOW_INPUT = 1'b0;
            landed(`UPSET_TEXT(`UPSET_WINDOW_INPUT), 1);
          end

        // Header request and its no_window bit
        "header_set":
          if (!cursa_evb_tb.dut.header_valid) begin
            `UPSET_HEADER = 1'b1;
            landed(`UPSET_TEXT(`UPSET_HEADER), 0);
          end
        "header_clear":
          if (cursa_evb_tb.dut.header_valid) begin
            `UPSET_HEADER = 1'b0;
            landed(`UPSET_TEXT(`UPSET_HEADER), 1);
          end
        "header_no_window_set":
          if (cursa_evb_tb.dut.header_valid && !cursa_evb_tb.dut.header_no_window) begin
            `UPSET_NO_WINDOW = 1'b1;
            landed(`UPSET_TEXT(`UPSET_NO_WINDOW), 0);
          end

        default: begin
          $display("BENCH FAIL unknown upset %s", name);
          $finish;
        end
      endcase
    end
  end

endmodule

bind cursa_evb_tb cursa_evb_upset u_upset ();
