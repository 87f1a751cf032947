#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py  Scan shift through every chain, gate-level Icarus
# ============================================================================
#
# Bad input: tests/cases/scan_shift_sim/stuck_enable.tcl ties the scan enable
# of one flip-flop in chain 2 low, so chain 2 must fail on that copy:
#   GOOD_ODB=build/cursa_evb/results/6_final.odb BAD_ODB=/tmp/stuck_enable.odb \
#     openroad -no_init -exit tests/cases/scan_shift_sim/stuck_enable.tcl
#   python3 scripts/scan_shift_sim.py --odb /tmp/stuck_enable.odb --work /tmp/stuck_enable

import argparse
import json
import os
import random
import re
import subprocess
import sys

from ihp_models import cell_models

CHAINS = 8
PERIOD_NS = 50.0
COMPARED_BITS = 256
PHYSICAL_CELLS = "sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp"


# ============================================================================
# Database: netlist, ports and chains
# ============================================================================

def write_netlist(odb_path, work):
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as stream:
        stream.write(f"read_db {odb_path}\n")
        stream.write(f"write_verilog -remove_cells {{{PHYSICAL_CELLS}}} {work}/netlist.v\n")
    command = ["openroad", "-no_init", "-no_splash", "-exit", script]
    return subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


# Chains and ports, run inside openroad -python
def dump(odb_path, work):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()

    def driver_of(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    # Clock edge of a register: walk back to a port through buffers,
    # inverters and clock gates, counting inversions
    def falling_edge(inst):
        inverted = False
        net = inst.findITerm("CLK").getNet()
        for _ in range(64):
            if net is None or any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
                return inverted
            driver = driver_of(net)
            if driver is None:
                return inverted
            cell = driver.getInst()
            if "inv" in cell.getMaster().getName():
                inverted = not inverted
            pin = next((cell.findITerm(name) for name in ("A", "CLK") if cell.findITerm(name)), None)
            if pin is None:
                return inverted
            net = pin.getNet()
        return inverted

    # Next scan flip-flop or scan output behind a net, through buffers and
    # inverters, with the number of inversions on the way
    def next_stop(net):
        queue, seen = [(net, False)], set()
        while queue:
            current, inverted = queue.pop(0)
            if current is None or current.getName() in seen:
                continue
            seen.add(current.getName())
            for bterm in current.getBTerms():
                if bterm.getName().startswith("scan_out["):
                    return ("port", bterm.getName(), inverted)
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                master = inst.getMaster().getName()
                if pin == "SCD":
                    return ("flop", inst, inverted)
                if pin == "A" and re.match(r"sg13g2_(buf|dlygate|inv)", master):
                    output = inst.findITerm("X") or inst.findITerm("Y")
                    queue.append((output.getNet(), inverted ^ master.startswith("sg13g2_inv")))
        return None

    chains = []
    for index in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        chain = {"index": index, "flops": [], "edges": [], "inverted": False, "end": None}
        net = bterm.getNet() if bterm else None
        while net is not None and len(chain["flops"]) < 1000000:
            stop = next_stop(net)
            if stop is None:
                break
            chain["inverted"] ^= stop[2]
            if stop[0] == "port":
                chain["end"] = stop[1]
                break
            inst = stop[1]
            chain["flops"].append(inst.getName())
            chain["edges"].append("fall" if falling_edge(inst) else "rise")
            net = inst.findITerm("Q").getNet()
        chains.append(chain)

    ports = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        ports.append([bterm.getName(), bterm.getIoType()])

    with open(os.path.join(work, "chains.json"), "w") as stream:
        json.dump({"chains": chains, "ports": ports}, stream)


# ============================================================================
# Testbench
# ============================================================================

def latency(edges):
    """Cycles from driving scan_in after a rising edge to its bit at scan_out
    before a rising edge, counted in half cycles along the chain."""
    time = 0.1
    for edge in edges:
        if edge == "rise":
            time = int(time) + 1.0
        else:
            time = int(time - 0.5) + 1.5
    cycle = 0
    while cycle + 0.9 < time:
        cycle += 1
    return cycle


def testbench(work, ports, cycles, patterns):
    inputs, outputs = set(), set()
    for name, direction in ports:
        (inputs if direction == "INPUT" else outputs).add(name.split("[")[0])

    held = {"test_mode": "1'b1", "scan_en": "1'b1", "rst_n": "1'b1", "axi_rst_n": "1'b1",
            "clk": "clock", "axi_clk": "clock", "scan_in": "scan_in"}
    zero = "'0"
    connections = [f"    .{name}({held.get(name, zero)})" for name in sorted(inputs)]
    connections += [f"    .{name}({'scan_out' if name == 'scan_out' else ''})" for name in sorted(outputs)]

    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", "  reg clock = 1'b0;",
             f"  reg [{CHAINS - 1}:0] scan_in = '0;", f"  wire [{CHAINS - 1}:0] scan_out;"]
    for chain, pattern in enumerate(patterns):
        bits = "".join(str(bit) for bit in reversed(pattern))
        lines.append(f"  reg [{cycles - 1}:0] pattern_{chain} = {cycles}'b{bits};")
    lines += ["  integer cycle;", "", "  cursa_evb dut (", ",\n".join(connections), "  );", "",
              f"  always #{PERIOD_NS / 2} clock = !clock;", "",
              "  initial begin",
              f"    #{PERIOD_NS / 2};",
              "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
              "      #5;"]
    for chain in range(CHAINS):
        lines.append(f"      scan_in[{chain}] = pattern_{chain}[cycle];")
    lines += [f"      #{PERIOD_NS - 10};",
              '      $display("SHIFT %0d %b", cycle, scan_out);',
              "      #5;", "    end", "    $finish;", "  end", "endmodule"]
    path = os.path.join(work, "scan_shift_tb.v")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return path


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--work", default="build/scan_shift_sim")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--dump", action="store_true", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.dump:
        dump(args.odb, args.work)
        return 0

    if not os.path.exists(args.odb):
        print(f"scan_shift_sim: {args.odb} not found")
        print("scan_shift_sim: FAIL")
        return 1
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    for stale in ("chains.json", "netlist.v", "sim.log"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))

    # Netlist and chains from the database
    command = ["openroad", "-python", "-exit", os.path.abspath(__file__),
               "--odb", os.path.abspath(args.odb), "--work", work, "--dump"]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if not result.returncode:
        result = write_netlist(os.path.abspath(args.odb), work)
    if result.returncode or not os.path.exists(os.path.join(work, "netlist.v")):
        print(result.stdout[-3000:])
        print("scan_shift_sim: the database could not be read")
        print("scan_shift_sim: FAIL")
        return 1
    with open(os.path.join(work, "chains.json")) as stream:
        facts = json.load(stream)
    chains = facts["chains"]

    # Patterns, long enough to fill the longest chain and then be compared
    generator = random.Random(args.seed)
    latencies = [latency(chain["edges"]) for chain in chains]
    cycles = max(latencies) + COMPARED_BITS
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in chains]

    # Build and run
    bench = testbench(work, facts["ports"], cycles, patterns)
    models = cell_models(work)
    binary = os.path.join(work, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", binary, "-s", "scan_shift_tb",
                       bench, os.path.join(work, "netlist.v")] + models
    result = subprocess.run(compile_command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode:
        print(result.stdout[-3000:])
        print("scan_shift_sim: the netlist did not compile")
        print("scan_shift_sim: FAIL")
        return 1
    result = subprocess.run(["vvp", "-n", binary], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, cwd=work)
    with open(os.path.join(work, "sim.log"), "w") as stream:
        stream.write(result.stdout)
    samples = {}
    for line in result.stdout.splitlines():
        match = re.match(r"SHIFT (\d+) ([01xzXZ]+)$", line)
        if match:
            samples[int(match.group(1))] = match.group(2)[::-1]

    # Compare each chain after its own length
    failures = 0
    print(f"{'Chain':<6}{'Clock edges':<14}{'Flip-flops':>11}{'Latency':>9}{'Compared':>10}{'Wrong':>7}{'Unknown':>9}  Result")
    for chain, shift, pattern in zip(chains, latencies, patterns):
        index = chain["index"]
        wrong = unknown = compared = 0
        for cycle in range(shift, cycles):
            got = samples.get(cycle, "x" * CHAINS)[index]
            want = pattern[cycle - shift] ^ int(chain["inverted"])
            compared += 1
            if got not in "01":
                unknown += 1
            elif int(got) != want:
                wrong += 1
        edges = "rising" if set(chain["edges"]) <= {"rise"} else \
            f"{chain['edges'].count('fall')} falling"
        complete = chain["end"] == f"scan_out[{index}]" and chain["flops"]
        passed = complete and compared >= COMPARED_BITS and not wrong and not unknown
        failures += not passed
        verdict = "pass" if passed else ("FAIL" if complete else f"FAIL (ends at {chain['end']})")
        print(f"{index:<6}{edges:<14}{len(chain['flops']):>11}{shift:>9}{compared:>10}{wrong:>7}{unknown:>9}  {verdict}")
    print(f"scan_shift_sim: {'PASS' if not failures else f'FAIL ({failures} chains)'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
