#!/usr/bin/env python3
# ============================================================================
# xcheck_sim.py  Control outputs known after reset, four-state netlist
# ============================================================================
#
# Bad input: tests/cases/xcheck_sim/axi_reset_lost.sed takes the reset off
# every AXI-domain flip-flop, so the AXI ready and valid outputs must stay
# unknown:
#   sed -f tests/cases/xcheck_sim/axi_reset_lost.sed build/cursa_evb/results/1_2_yosys.v > /tmp/axi_reset_lost.v
#   python3 scripts/xcheck_sim.py --netlist /tmp/axi_reset_lost.v --work /tmp/axi_reset_lost

import argparse
import os
import re
import subprocess
import sys

from ihp_models import cell_models

# Control and status outputs, each checked in every core cycle from the end
# of the AXI reset, the later of the two
CONTROL_OUTPUTS = [
    "ch_ready", "ro_valid",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp",
    "s_axi_arready", "s_axi_rvalid", "s_axi_rresp",
]

TESTBENCH = r"""
`timescale 1ns/10ps
module xcheck_tb;

  // Clocks, rising edges aligned
  reg clk = 1'b0;
  reg axi_clk = 1'b0;
  always #4.15835 clk = !clk;
  always #8.3167 axi_clk = !axi_clk;

  // Stimulus
  reg          rst_n = 1'b0;
  reg          axi_rst_n = 1'b0;
  reg  [799:0] ch_data = '0;
  reg  [31:0]  ch_valid = '0;
  reg          fc_trigger = 1'b0;
  reg          fc_bcr = 1'b0;
  reg          fc_ecr = 1'b0;
  reg          ro_ready = 1'b0;
  reg  [7:0]   s_axi_awaddr = '0;
  reg          s_axi_awvalid = 1'b0;
  reg  [31:0]  s_axi_wdata = '0;
  reg  [3:0]   s_axi_wstrb = '0;
  reg          s_axi_wvalid = 1'b0;
  reg          s_axi_bready = 1'b0;
  reg  [7:0]   s_axi_araddr = '0;
  reg          s_axi_arvalid = 1'b0;
  reg          s_axi_rready = 1'b0;

  wire [7:0]   scan_out;
  wire [31:0]  ch_ready;
  wire [31:0]  ro_data;
  wire         ro_valid;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire [1:0]   s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire [31:0]  s_axi_rdata;
  wire [1:0]   s_axi_rresp;
  wire         s_axi_rvalid;

  cursa_evb dut (
    .clk (clk), .axi_clk (axi_clk), .rst_n (rst_n), .axi_rst_n (axi_rst_n),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (8'd0), .scan_out (scan_out),
    .ch_data (ch_data), .ch_valid (ch_valid), .ch_ready (ch_ready),
    .fc_trigger (fc_trigger), .fc_bcr (fc_bcr), .fc_ecr (fc_ecr),
    .ro_data (ro_data), .ro_valid (ro_valid), .ro_ready (ro_ready),
    .s_axi_awaddr (s_axi_awaddr), .s_axi_awvalid (s_axi_awvalid), .s_axi_awready (s_axi_awready),
    .s_axi_wdata (s_axi_wdata), .s_axi_wstrb (s_axi_wstrb), .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready), .s_axi_bresp (s_axi_bresp), .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready), .s_axi_araddr (s_axi_araddr), .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready), .s_axi_rdata (s_axi_rdata), .s_axi_rresp (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid), .s_axi_rready (s_axi_rready)
  );

  // Sampled just before each core edge, once both resets have ended
  integer cycle = 0;
  reg     checking = 1'b0;
  integer words = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (ro_valid === 1'b1 && ro_ready === 1'b1)
      words <= words + 1;
  end
  always @(negedge clk) begin
    #4.0;
    if (checking)
      $display("SAMPLE %0d %b %b %b %b %b %b %b %b %b", cycle,
               ch_ready, ro_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
               s_axi_arready, s_axi_rvalid, s_axi_rresp);
  end

  task automatic core_cycles(input integer count);
    repeat (count) @(posedge clk);
    #1.0;
  endtask

  // One hit on a channel, held until it is taken or 16 cycles pass
  task automatic hit(input integer channel, input [11:0] coarse);
    integer wait_cycles;
    ch_data[25 * channel +: 25] = {coarse, 5'd3, 8'd20};
    ch_valid[channel] = 1'b1;
    wait_cycles = 0;
    @(posedge clk);
    while (ch_ready[channel] !== 1'b1 && wait_cycles < 16) begin
      @(posedge clk);
      wait_cycles = wait_cycles + 1;
    end
    #1.0;
    ch_valid[channel] = 1'b0;
  endtask

  task automatic axi_read(input [7:0] address);
    integer wait_cycles;
    @(posedge axi_clk);
    #1.0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    wait_cycles = 0;
    @(posedge axi_clk);
    while (s_axi_arready !== 1'b1 && wait_cycles < 16) begin
      @(posedge axi_clk);
      wait_cycles = wait_cycles + 1;
    end
    #1.0;
    s_axi_arvalid = 1'b0;
    wait_cycles = 0;
    while (s_axi_rvalid !== 1'b1 && wait_cycles < 16) begin
      @(posedge axi_clk);
      wait_cycles = wait_cycles + 1;
    end
    @(posedge axi_clk);
    #1.0;
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_write(input [7:0] address, input [31:0] data);
    integer wait_cycles;
    @(posedge axi_clk);
    #1.0;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    wait_cycles = 0;
    @(posedge axi_clk);
    while ((s_axi_awvalid || s_axi_wvalid) && wait_cycles < 16) begin
      if (s_axi_awready === 1'b1)
        s_axi_awvalid = 1'b0;
      if (s_axi_wready === 1'b1)
        s_axi_wvalid = 1'b0;
      @(posedge axi_clk);
      wait_cycles = wait_cycles + 1;
    end
    #1.0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    wait_cycles = 0;
    while (s_axi_bvalid !== 1'b1 && wait_cycles < 16) begin
      @(posedge axi_clk);
      wait_cycles = wait_cycles + 1;
    end
    @(posedge axi_clk);
    #1.0;
    s_axi_bready = 1'b0;
  endtask

  integer index;
  integer aligned_cycle;
  initial begin
    // Both resets for ten core cycles, released 2 ns after a shared edge;
    // the AXI reset ends at the second axi_clk edge after that
    core_cycles(10);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (2) @(posedge axi_clk);
    #0.5;
    checking = 1'b1;
    $display("RESET_END %0d", cycle);

    // Quiet, then alignment, hits for the window 20 to 27 in their own
    // crossings and a trigger at crossing 60, with the readout taking every word
    core_cycles(40);
    axi_read(8'h00);
    axi_write(8'h08, 32'd8);
    axi_read(8'h14);
    ro_ready = 1'b1;
    fc_bcr = 1'b1;
    core_cycles(1);
    fc_bcr = 1'b0;
    aligned_cycle = cycle;
    while (cycle < aligned_cycle + 60)
      core_cycles(1);
    for (index = 0; index < 8; index = index + 1) begin
      core_cycles(2);
      hit(index % 4, 12'd20 + index);
      hit(4 + index, 12'd21 + index);
    end
    while (cycle < aligned_cycle + 180)
      core_cycles(1);
    fc_trigger = 1'b1;
    core_cycles(1);
    fc_trigger = 1'b0;
    core_cycles(150);
    axi_read(8'h58);
    core_cycles(20);
    $display("WORDS %0d", words);
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", default="build/xcheck_sim")
    args = parser.parse_args()

    if not os.path.exists(args.netlist):
        print(f"xcheck_sim: {args.netlist} not found")
        print("xcheck_sim: FAIL")
        return 1
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    bench = os.path.join(work, "xcheck_tb.v")
    with open(bench, "w") as stream:
        stream.write(TESTBENCH.lstrip())

    # Build and run
    binary = os.path.join(work, "xcheck.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", binary, "-s", "xcheck_tb",
               bench, os.path.abspath(args.netlist)] + cell_models(work)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode:
        print(result.stdout[-3000:])
        print("xcheck_sim: the netlist did not compile")
        print("xcheck_sim: FAIL")
        return 1
    result = subprocess.run(["vvp", "-n", binary], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, cwd=work)
    with open(os.path.join(work, "sim.log"), "w") as stream:
        stream.write(result.stdout)

    # Unknown bits by output
    samples = []
    words = None
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["SAMPLE"] and len(fields) == 2 + len(CONTROL_OUTPUTS):
            samples.append((int(fields[1]), fields[2:]))
        elif fields[:1] == ["WORDS"]:
            words = int(fields[1])
    if not samples or words is None:
        print(result.stdout[-3000:])
        print("xcheck_sim: the simulation did not finish")
        print("xcheck_sim: FAIL")
        return 1

    failures = 0
    print(f"{'Output':<16}{'Bits':>5}{'Cycles':>8}{'Unknown':>9}{'First unknown':>15}  Result")
    for position, name in enumerate(CONTROL_OUTPUTS):
        unknown = [cycle for cycle, values in samples if re.search(r"[xXzZ]", values[position])]
        width = len(samples[0][1][position])
        first = str(unknown[0]) if unknown else "-"
        failures += bool(unknown)
        print(f"{name:<16}{width:>5}{len(samples):>8}{len(unknown):>9}{first:>15}  {'FAIL' if unknown else 'pass'}")
    print(f"readout words taken: {words}")
    print(f"xcheck_sim: {'PASS' if not failures else f'FAIL ({failures} outputs)'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
