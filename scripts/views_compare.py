#!/usr/bin/env python3
# ============================================================================
# views_compare.py  Liberty model against flat timing at the ports
# ============================================================================
#
# Bad input: tests/cases/views/drop_port.sed removes ro_valid from a Liberty
# model; the top level around that model then has no timing for the port
# and the comparison fails.

import argparse
import re
import sys

WRAPPER_TOP = "views_model_top"
WRAPPER_INSTANCE = "u_block"

# Port groups of the integration notes, first match wins. A clock port's
# slack is that of every path its tree clocks, the resets' only bound in func
# is a set_max_delay that ignores clock latency, which no Liberty arc holds,
# and func holds the test control constant, so none of these is compared.
NOT_COMPARED = ("resets", "clocks", "test control")
GROUPS = [
    ("channel inputs", r"ch_data\[|ch_valid\["),
    ("channel outputs", r"ch_ready\["),
    ("fast commands", r"fc_"),
    ("readout stream inputs", r"ro_ready$"),
    ("readout stream outputs", r"ro_data\[|ro_valid$"),
    ("AXI4-Lite inputs", r"s_axi_(awaddr|awvalid|wdata|wstrb|wvalid|bready|araddr|arvalid|rready)"),
    ("AXI4-Lite outputs", r"s_axi_(awready|wready|bresp|bvalid|arready|rdata|rresp|rvalid)"),
    ("resets", r"rst_n$|axi_rst_n$"),
    ("scan inputs", r"scan_in\["),
    ("scan outputs", r"scan_out\["),
    ("test control", r"test_mode$|scan_en$"),
    ("clocks", r"clk$|axi_clk$"),
]


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return None


# ============================================================================
# Inputs of the two sessions
# ============================================================================

def module_header(netlist):
    """Name and port declarations of the first module of a netlist."""
    name = None
    declarations = []
    with open(netlist) as file:
        for line in file:
            if name is None:
                match = re.match(r"\s*module\s+(\S+)\s*\(", line)
                if match:
                    name = match.group(1)
                continue
            if re.match(r"\s*(input|output|inout)\b", line):
                declarations.append(line.strip())
            elif declarations:
                break
    if name is None or not declarations:
        sys.exit(f"views_compare: no module header in {netlist}")
    return name, declarations


def write_wrapper(netlist, out):
    cell, declarations = module_header(netlist)
    ports = [re.sub(r";$", "", line).split()[-1] for line in declarations]
    with open(out, "w") as file:
        file.write(f"// Top level around the Liberty model of {cell}, written by scripts/views_compare.py\n")
        file.write(f"module {WRAPPER_TOP} ({', '.join(ports)});\n")
        for line in declarations:
            file.write(f"  {line}\n")
        connections = ",\n    ".join(f".{port}({port})" for port in ports)
        file.write(f"  {cell} {WRAPPER_INSTANCE} (\n    {connections});\n")
        file.write("endmodule\n")


# The func constraints with every port delay at 0 from the clock edge at
# the port, so that both sessions time the same arcs from the same edge
def write_sdc(sdc, out):
    reference = re.compile(r" -reference_pin \[get_pins \{[^}]*\}\]")
    delay = re.compile(r"^(set_(input|output)_delay) -?[0-9.]+ ")
    count = 0
    with open(sdc) as source, open(out, "w") as file:
        file.write(f"# {sdc} with every port delay at 0, written by scripts/views_compare.py\n")
        for line in source:
            if line.startswith(("current_design", "#")):
                continue
            if delay.match(line):
                line = delay.sub(r"\1 0.0000 ", reference.sub("", line))
                count += 1
            elif "-reference_pin" in line:
                sys.exit(f"views_compare: reference pin left in {line.strip()}")
            file.write(line)
    if count == 0:
        sys.exit(f"views_compare: no port delay in {sdc}")


# ============================================================================
# Arcs of the model by port group
# ============================================================================

# Setup and hold at the pin, and clock to output at the specification's
# 10 fF, worst over each group's bits and both edges
def liberty_arcs(path, load=0.010):
    text = open(path).read()
    figures = {}
    for chunk in text.split('    pin("')[1:]:
        port = chunk[:chunk.index('"')]
        group = group_of(port)
        for timing in re.findall(r"timing\(\) \{(.*?)\n      \}", chunk, re.S):
            kind = re.search(r"timing_type : (\w+);", timing).group(1)
            clock = re.search(r'related_pin : "([^"]+)";', timing)
            clock = clock.group(1) if clock else ""
            entry = figures.setdefault((group, clock), {})
            if kind in ("setup_rising", "hold_rising"):
                values = [float(value) for value in re.findall(r'_constraint\(scalar\) \{\s*values\("([^"]+)"\)', timing)]
                name = kind.split("_")[0]
                entry[name] = max([entry.get(name, -1e9)] + values)
            elif kind == "rising_edge":
                for table in re.findall(r'cell_(?:rise|fall)\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)', timing):
                    loads = [float(value) for value in table[0].split(",")]
                    delays = [float(value) for value in table[1].split(",")]
                    index = max(i for i in range(len(loads) - 1) if loads[i] <= load)
                    delay = delays[index] + (delays[index + 1] - delays[index]) * (load - loads[index]) / (loads[index + 1] - loads[index])
                    entry["out_min"] = min(entry.get("out_min", 1e9), delay)
                    entry["out_max"] = max(entry.get("out_max", -1e9), delay)
    return figures


def write_arcs(libraries, path):
    with open(path, "w") as file:
        file.write("group\tclock\tcorner\tsetup_ns\thold_ns\tclock_to_output_min_ns\tclock_to_output_max_ns\n")
        for corner, library in libraries:
            for (group, clock), entry in sorted(liberty_arcs(library).items(), key=lambda item: str(item[0])):
                if not clock:
                    continue
                cells = [f"{entry[key]:.3f}" if key in entry else "" for key in ("setup", "hold", "out_min", "out_max")]
                file.write("\t".join([group or "", clock, corner] + cells) + "\n")


# ============================================================================
# Comparison
# ============================================================================

def read_ports(path):
    ports = {}
    worst = {}
    checks = []
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                ports[fields[1]] = (fields[2], slack(fields[3]), slack(fields[4]))
            elif fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
            elif fields[0] == "check":
                checks.append(fields[1])
            elif fields[0] in ("unannotated", "floating", "sdc_message"):
                pass
            else:
                sys.exit(f"views_compare: unparsed line in {path}: {line.strip()}")
    if not ports:
        sys.exit(f"views_compare: no ports in {path}")
    return ports, worst, checks


def slack(text):
    if text.upper() in ("INF", "1E+30", "1.0E+30") or abs(float(text)) > 1e20:
        return None
    return float(text)


def compare(args):
    failures = []
    table = {}
    for corner, flat_path, model_path in args.corner:
        flat, _, _ = read_ports(flat_path)
        model, _, _ = read_ports(model_path)
        for port, (direction, flat_setup, flat_hold) in sorted(flat.items()):
            group = group_of(port)
            if group is None:
                failures.append(f"{port}: in no port group")
                continue
            if group in NOT_COMPARED:
                continue
            if port not in model:
                failures.append(f"{corner}: {port} has no timing through the model")
                continue
            model_direction, model_setup, model_hold = model[port]
            if model_direction != direction:
                failures.append(f"{corner}: {port} is {model_direction} in the model, {direction} in the netlist")
            for check, flat_slack, model_slack in (("setup", flat_setup, model_setup),
                                                   ("hold", flat_hold, model_hold)):
                key = (group, check, corner)
                entry = table.setdefault(key, {"ports": 0, "worst": None, "port": "", "flat": None, "unmatched": []})
                if flat_slack is None and model_slack is None:
                    continue
                if flat_slack is None or model_slack is None:
                    entry["unmatched"].append(port)
                    side = "the model" if model_slack is None else "the netlist"
                    failures.append(f"{corner} {check}: {port} has no timing through {side}")
                    continue
                entry["ports"] += 1
                difference = model_slack - flat_slack
                if entry["worst"] is None or abs(difference) > abs(entry["worst"]):
                    entry["worst"] = difference
                    entry["port"] = port
                if entry["flat"] is None or flat_slack < entry["flat"]:
                    entry["flat"] = flat_slack
                if abs(difference) > args.bound:
                    failures.append(f"{corner} {check}: {port} {model_slack:.4f} ns through the model, "
                                    f"{flat_slack:.4f} flat, {difference:+.4f} apart")
        for port in model:
            if port not in flat:
                failures.append(f"{corner}: {port} in the model but not in the netlist")

    with open(args.table, "w") as file:
        file.write("group\tcheck\tcorner\tports\tworst_difference_ns\tport\tflat_worst_slack_ns\tunmatched\n")
        for (group, check, corner), entry in sorted(table.items(), key=lambda item: ([name for name, _ in GROUPS].index(item[0][0]), item[0][1], item[0][2])):
            worst = "" if entry["worst"] is None else f"{entry['worst']:+.4f}"
            flat_worst = "" if entry["flat"] is None else f"{entry['flat']:.4f}"
            unmatched = " ".join(entry["unmatched"][:4]) + (" ..." if len(entry["unmatched"]) > 4 else "")
            file.write(f"{group}\t{check}\t{corner}\t{entry['ports']}\t{worst}\t{entry['port']}\t{flat_worst}\t{unmatched}\n")
            print(f"{group:24} {check:5} {corner:16} {entry['ports']:4} ports  model - flat {worst:>8}  {entry['port']}"
                  + (f"  timed on one side only: {unmatched}" if unmatched else ""))

    for failure in failures[:40]:
        print("FAIL", failure)
    if failures:
        print(f"views_compare: {len(failures)} failures")
        return 1
    print("views_compare: pass")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    prepare = commands.add_parser("prepare")
    prepare.add_argument("--netlist", required=True)
    prepare.add_argument("--sdc", required=True)
    prepare.add_argument("--wrapper", required=True)
    prepare.add_argument("--compare-sdc", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--corner", nargs=3, action="append", required=True,
                       metavar=("CORNER", "FLAT_TSV", "MODEL_TSV"))
    check.add_argument("--bound", type=float, required=True,
                       help="largest difference of a port's slack, model less flat, in ns")
    check.add_argument("--liberty", nargs=2, action="append", default=[], metavar=("CORNER", "LIBERTY"))
    check.add_argument("--arcs", help="table of the model's arcs by port group")
    check.add_argument("--table", required=True)
    args = parser.parse_args()

    if args.command == "prepare":
        write_wrapper(args.netlist, args.wrapper)
        write_sdc(args.sdc, args.compare_sdc)
        return 0
    if args.arcs:
        write_arcs(args.liberty, args.arcs)
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
