#!/usr/bin/env python3
# ============================================================================
# reset_reach.py  Reset assertion paths into another clock's registers
# ============================================================================

import argparse
import collections
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
LIBERTY = [
    os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"),
    os.path.join(KIT, "sg13g2_sram", "lib", "RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"),
]

Cell = collections.namedtuple("Cell", "kind inputs outputs clocks asyncs enables")

# ============================================================================
# Liberty
# ============================================================================


def pin_names(expression):
    return set(re.findall(r"[A-Za-z_]\w*", expression))


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        heads = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
        for index, head in enumerate(heads):
            end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
            body = text[head.end():end]
            inputs, outputs, clocks, enables = set(), set(), set(), set()
            pins = list(re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
            for number, pin in enumerate(pins):
                stop = pins[number + 1].start() if number + 1 < len(pins) else len(body)
                section = body[pin.end():stop]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", section)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.add(pin.group(1))
                elif direction.group(1) == "output":
                    outputs.add(pin.group(1))
                if re.search(r"\bclock\s*:\s*\"?true|clock_gate_clock_pin\s*:\s*true", section):
                    clocks.add(pin.group(1))
                if re.search(r"clock_gate_enable_pin\s*:\s*true", section):
                    enables.add(pin.group(1))
            asyncs = set()
            if "clock_gating_integrated_cell" in body:
                kind = "gate"
            elif re.search(r"\bff\s*\(", body):
                kind = "flop"
                clocks = pin_names(re.search(r"clocked_on\s*:\s*\"([^\"]+)\"", body).group(1))
                for attribute in ("clear", "preset"):
                    found = re.search(attribute + r"\s*:\s*\"([^\"]+)\"", body)
                    if found:
                        asyncs |= pin_names(found.group(1))
            elif re.search(r"\blatch\s*\(", body):
                kind = "latch"
            elif clocks:
                kind = "macro"
            else:
                kind = "logic"
            cells[head.group(1)] = Cell(kind, inputs, outputs, clocks, asyncs, enables)
    return cells


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r"\\(\S+)(\s*\[\d+\])?|([A-Za-z_][\w$]*)(\s*\[\d+\])?|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([.(){},;])")


def net_list(tokens, widths):
    nets = []
    for name, select, constant in tokens:
        if constant:
            nets.append(None)
        elif select:
            nets.append(name + "[" + select.strip()[1:-1] + "]")
        elif name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            nets.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
        else:
            nets.append(name)
    return nets


def read_netlist(path, cells):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)

    widths = {}
    for declared in re.finditer(r"^\s*(?:wire|input|output|inout)\s+\[(\d+):(\d+)\]\s+(\\\S+|\w+)\s*;", text, re.M):
        name = declared.group(3).lstrip("\\")
        widths[name] = (int(declared.group(1)), int(declared.group(2)))
    ports = {}
    for declared in re.finditer(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;", text, re.M):
        ports[declared.group(2).lstrip("\\")] = declared.group(1)

    instances = {}
    loads = collections.defaultdict(list)
    driver = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
    for found in pattern.finditer(text):
        master = found.group(1)
        if master in ("module", "wire", "input", "output", "assign") or master not in cells:
            if master not in ("module", "wire", "input", "output", "assign"):
                sys.exit(f"reset_reach: no Liberty model for {master}")
            continue
        name = found.group(2).lstrip("\\")
        pins = {}
        tokens = [(t.group(1) or t.group(3), t.group(2) or t.group(4), t.group(5), t.group(6))
                  for t in TOKEN.finditer(found.group(3))]
        position = 0
        while position < len(tokens):
            if tokens[position][3] == "." and position + 2 < len(tokens):
                pin = tokens[position + 1][0]
                depth = 0
                collected = []
                position += 2
                while position < len(tokens):
                    mark = tokens[position][3]
                    if mark == "(":
                        depth += 1
                    elif mark == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    elif mark is None:
                        collected.append(tokens[position][:3])
                    position += 1
                pins[pin] = net_list(collected, widths)
            position += 1
        instances[name] = (master, pins)
        cell = cells[master]
        for pin, nets in pins.items():
            for net in nets:
                if net is None:
                    continue
                if pin in cell.outputs:
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return ports, instances, loads, driver


# ============================================================================
# Analysis
# ============================================================================


def clock_root(net, instances, cells, driver, ports):
    seen = set()
    while net not in ports:
        if net in seen or net not in driver:
            return None
        seen.add(net)
        name, _ = driver[net]
        master, pins = instances[name]
        cell = cells[master]
        if cell.kind == "gate":
            net = pins[sorted(cell.clocks)[0]][0]
        elif cell.kind == "logic" and len(cell.inputs) == 1:
            net = pins[next(iter(cell.inputs))][0]
        else:
            return None
    return net


def output_nets(name, instances, cells):
    master, pins = instances[name]
    return [net for pin in cells[master].outputs for net in pins.get(pin, []) if net]


def reach(start, instances, cells, loads, through_resets):
    """Nets that the start net changes with no clock edge between, and the
    register pins that those nets meet, by instance."""
    reached = {start}
    hits = collections.defaultdict(set)
    queue = collections.deque([start])
    while queue:
        net = queue.popleft()
        for name, pin in loads.get(net, []):
            master, _ = instances[name]
            cell = cells[master]
            if cell.kind == "logic":
                passes = True
            elif cell.kind in ("flop", "latch") and pin in cell.asyncs:
                hits[name].add("reset")
                passes = through_resets
            elif cell.kind == "gate" and pin in cell.enables:
                hits[name].add("enable")
                passes = False
            elif pin in cell.clocks:
                hits[name].add("clock")
                passes = False
            else:
                hits[name].add("data")
                passes = False
            if passes:
                for out in output_nets(name, instances, cells):
                    if out not in reached:
                        reached.add(out)
                        queue.append(out)
    return reached, hits


def register_name(name, instances, cells):
    outputs = output_nets(name, instances, cells)
    if outputs and not re.match(r"_\d+_", outputs[0]):
        return outputs[0]
    return name.split("$")[0]


def first_stage(name, instances, cells, loads, clock_of):
    """A flip-flop whose output feeds one flip-flop of its clock, through
    buffers at most, and nothing else."""
    master, _ = instances[name]
    if cells[master].kind != "flop":
        return False
    targets = []
    queue = list(output_nets(name, instances, cells))
    while queue:
        net = queue.pop()
        for load, pin in loads.get(net, []):
            load_cell = cells[instances[load][0]]
            if load_cell.kind == "logic" and len(load_cell.inputs) == 1 and "buf" in instances[load][0]:
                queue.extend(output_nets(load, instances, cells))
            elif load_cell.kind == "flop" and pin not in load_cell.clocks | load_cell.asyncs:
                targets.append(load)
            else:
                return False
    return len(set(targets)) == 1 and clock_of(targets[0]) == clock_of(name)


def main():
    parser = argparse.ArgumentParser(description="Registers that a reset's assertion reaches with no clock edge between")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reset", required=True, help="reset port whose assertion is traced")
    parser.add_argument("--clock", required=True, help="clock port of the registers that must not be reached")
    parser.add_argument("--gate-resets", nargs="*", default=[],
                        help="reset ports that must not reach a clock-gate enable through logic alone")
    parser.add_argument("--liberty", nargs="*", default=LIBERTY)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    ports, instances, loads, driver = read_netlist(arguments.netlist, cells)
    for port in [arguments.reset, arguments.clock] + arguments.gate_resets:
        if port not in ports:
            sys.exit(f"reset_reach: no port {port} in {arguments.netlist}")

    roots = {}

    def clock_of(name):
        if name not in roots:
            master, pins = instances[name]
            clock_pins = sorted(cells[master].clocks)
            roots[name] = clock_root(pins[clock_pins[0]][0], instances, cells, driver, ports) if clock_pins else None
        return roots[name]

    failures = []

    # Reset assertion into the named clock's registers
    reached, hits = reach(arguments.reset, instances, cells, loads, through_resets=True)
    gated = {}
    for name, kinds in hits.items():
        if "enable" in kinds:
            gclk = output_nets(name, instances, cells)
            gated.update({net: name for net in gclk})
    for name, (master, pins) in instances.items():
        cell = cells[master]
        if cell.kind in ("flop", "macro") and name not in hits:
            for pin in cell.clocks:
                if pins.get(pin) and pins[pin][0] in gated:
                    hits[name].add("enable")

    stages = 0
    boundary = []
    for name in sorted(hits, key=lambda item: register_name(item, instances, cells)):
        kinds = hits[name]
        master, _ = instances[name]
        if cells[master].kind == "gate":
            continue
        label = register_name(name, instances, cells)
        if clock_of(name) == arguments.clock:
            if "reset" not in kinds and first_stage(name, instances, cells, loads, clock_of):
                stages += 1
                continue
            failures.append(f"{label} ({master}, {clock_of(name)}): {arguments.reset} reaches its "
                            + ", ".join(sorted(kinds)))
        elif "reset" not in kinds and not first_stage(name, instances, cells, loads, clock_of):
            boundary.append((name, label, master, kinds))

    # Registers of another clock that sample the assertion at one edge and
    # that the named clock's registers read through logic alone, by register
    sampled = collections.defaultdict(lambda: [0, set()])
    for name, label, master, kinds in boundary:
        _, downstream = reach(output_nets(name, instances, cells)[0], instances, cells, loads, through_resets=False)
        readers = {other for other in downstream if clock_of(other) == arguments.clock}
        if readers:
            entry = sampled[(re.sub(r"\[\d+\]$", "", label), clock_of(name))]
            entry[0] += 1
            entry[1] |= readers
    for (label, clock), (bits, readers) in sorted(sampled.items()):
        print(f"note: {label} ({bits} bit{'s' if bits > 1 else ''}, {clock}) samples {arguments.reset}'s assertion at one edge, "
              f"read by {len(readers)} {arguments.clock} registers")

    print(f"{arguments.reset} into {arguments.clock} registers: {len(reached)} nets reached, "
          f"{stages} synchronizer first stages")

    # Reset ports into clock-gate enables through logic alone
    for port in arguments.gate_resets:
        _, direct = reach(port, instances, cells, loads, through_resets=False)
        gates = sorted(name for name, kinds in direct.items() if "enable" in kinds)
        print(f"{port} into clock-gate enables through logic: {len(gates)}")
        for name in gates:
            failures.append(f"{name} ({instances[name][0]}): {port} reaches its enable through logic alone")

    for line in failures:
        print("FAIL " + line)
    print("RESET REACH " + ("FAIL" if failures else "PASS") + f" ({len(failures)} findings)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
