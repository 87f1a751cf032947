#!/usr/bin/env python3
# ============================================================================
# views_readback.py  Hand-off views as their readers see them
# ============================================================================
#
# Bad input: tests/cases/views/drop_port.sed removes ro_valid from a Liberty
# model, which the port comparison with the netlist then reports.

import argparse
import re
import sys
import tomllib

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"


def rows(path, kinds):
    """Tab-separated rows of a session's dump, each kind with its field count."""
    found = {kind: [] for kind in kinds}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] not in kinds or len(fields) != kinds[fields[0]] + 1:
                sys.exit(f"views_readback: unparsed line in {path}: {line.strip()}")
            found[fields[0]].append(fields[1:])
    return found


def outline_from_def(path):
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                return [(numbers[index] / dbu, numbers[index + 1] / dbu) for index in range(0, len(numbers), 2)]
    sys.exit(f"views_readback: no DIEAREA in {path}")


def polygon_area(points):
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def inside(points, x, y):
    """Point in or on a rectilinear outline."""
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if x0 == x1 and min(y0, y1) <= y <= max(y0, y1) and abs(x - x0) < 1e-6:
            return True
        if y0 == y1 and min(x0, x1) <= x <= max(x0, x1) and abs(y - y0) < 1e-6:
            return True
        if x0 == x1 and min(y0, y1) <= y < max(y0, y1) and x0 > x:
            crossings += 1
    return crossings % 2 == 1


def on_edge(points, box):
    x0, y0, x1, y1 = box
    for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
        if ax == bx and (abs(x0 - ax) < 1e-6 or abs(x1 - ax) < 1e-6) and min(ay, by) <= y0 <= max(ay, by):
            return True
        if ay == by and (abs(y0 - ay) < 1e-6 or abs(y1 - ay) < 1e-6) and min(ax, bx) <= x0 <= max(ax, bx):
            return True
    return False


# ============================================================================
# Checks
# ============================================================================

def check_lef(path, outline, netlist_ports, failures):
    found = rows(path, {"macro": 4, "pin": 8, "obs": 5, "liberty": 3})
    if len(found["macro"]) != 1:
        failures.append(f"LEF: {len(found['macro'])} macros, not 1")
        return {}
    name, kind, width, height = found["macro"][0]
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    if kind != "BLOCK" or float(width) != max(xs) or float(height) != max(ys):
        failures.append(f"LEF: {name} is {kind} {width} by {height}, the die {max(xs)} by {max(ys)}")

    pins = {}
    for pin, direction, use, layer, *box in found["pin"]:
        entry = pins.setdefault(pin, {"direction": direction, "use": use, "shapes": []})
        entry["shapes"].append((layer, [float(value) for value in box]))
    for pin, entry in pins.items():
        layers = {layer for layer, _ in entry["shapes"]}
        if entry["use"] in ("POWER", "GROUND"):
            if layers != {SUPPLY_LAYER}:
                failures.append(f"LEF: supply {pin} on {sorted(layers)}, not {SUPPLY_LAYER} alone")
            continue
        if pin not in netlist_ports:
            failures.append(f"LEF: pin {pin} is no port of the netlist")
            continue
        if entry["direction"] != netlist_ports[pin].upper():
            failures.append(f"LEF: {pin} is {entry['direction']}, {netlist_ports[pin]} in the netlist")
        if not layers <= set(SIGNAL_LAYERS):
            failures.append(f"LEF: {pin} on {sorted(layers)}")
        if not any(on_edge(outline, box) for _, box in entry["shapes"]):
            failures.append(f"LEF: {pin} has no shape on the outline")
    for port in netlist_ports:
        if port not in pins:
            failures.append(f"LEF: no pin for port {port}")
    libraries = {}
    for library, cell, pin in found["liberty"]:
        if cell != name:
            failures.append(f"LEF and Liberty in OpenROAD: {library} models {cell}, the LEF {name}")
        libraries.setdefault(library, set()).add(pin)
    signal = {pin for pin, entry in pins.items() if entry["use"] not in ("POWER", "GROUND")}
    for library, library_pins in libraries.items():
        for pin in sorted(signal ^ library_pins):
            failures.append(f"LEF and Liberty in OpenROAD: {pin} in only one of the LEF and {library}")
    if not libraries:
        failures.append("LEF and Liberty in OpenROAD: no Liberty read")
    supplies = sorted(pin for pin, entry in pins.items() if entry["use"] in ("POWER", "GROUND"))
    if not supplies:
        failures.append("LEF: no supply pins")

    area = polygon_area(outline)
    covered = {}
    for layer, *box in found["obs"]:
        x0, y0, x1, y1 = [float(value) for value in box]
        if not all(inside(outline, x, y) for x, y in ((x0, y0), (x1, y0), (x0, y1), (x1, y1), ((x0 + x1) / 2, (y0 + y1) / 2))):
            failures.append(f"LEF: obstruction on {layer} at {box} reaches outside the outline")
        covered[layer] = covered.get(layer, 0.0) + (x1 - x0) * (y1 - y0)
    for layer in SIGNAL_LAYERS:
        if abs(covered.get(layer, 0.0) - area) > 1e-4 * area:
            failures.append(f"LEF: obstruction on {layer} covers {covered.get(layer, 0.0):.0f} of {area:.0f} um2")
    for layer in covered:
        if layer not in SIGNAL_LAYERS + ["OVERLAP"]:
            failures.append(f"LEF: obstruction on {layer}")
    return {"pins": len(pins), "supplies": supplies, "obstructed": sorted(covered), "libraries": sorted(libraries)}


def check_liberty(path, netlist_ports, quiet_ports, failures):
    found = rows(path, {"library": 3, "port": 4, "arc": 4})
    corners = [corner for corner, _, _ in found["library"]]
    for corner, library, cells in found["library"]:
        if cells != "1":
            failures.append(f"Liberty {corner}: {cells} cells")
    summary = {}
    for corner in corners:
        ports = {name: (direction, clock) for c, name, direction, clock in found["port"] if c == corner}
        arcs = [(source, target, role) for c, source, target, role in found["arc"] if c == corner]
        for port, direction in netlist_ports.items():
            if port not in ports:
                failures.append(f"Liberty {corner}: no pin {port}")
            elif ports[port][0] != direction:
                failures.append(f"Liberty {corner}: {port} is {ports[port][0]}, {direction} in the netlist")
        for port in ports:
            if port not in netlist_ports:
                failures.append(f"Liberty {corner}: pin {port} is no port of the netlist")
        clocks = sorted(port for port, (_, clock) in ports.items() if clock == "1")
        for clock in clocks:
            roles = {role for source, target, role in arcs if target == clock and source == "-"}
            if roles != {"min clock tree path", "max clock tree path"}:
                failures.append(f"Liberty {corner}: {clock} has no insertion delay arcs")
        timed = {source for source, _, _ in arcs} | {target for _, target, _ in arcs}
        silent = sorted(port for port in ports if port not in timed and port not in clocks)
        for port in silent:
            if port not in quiet_ports:
                failures.append(f"Liberty {corner}: {port} has no arc")
        for port in quiet_ports:
            if port in timed:
                failures.append(f"Liberty {corner}: {port} has arcs, though constant or unread")
        summary[corner] = {"pins": len(ports), "arcs": len(arcs), "clocks": clocks, "silent": len(silent)}
    return summary


def check_flat(label, path, failures):
    found = rows(path, {"unannotated": 1, "floating": 1, "sdc_message": 1, "check": 1, "worst": 2, "port": 4})
    if [value for (value,) in found["unannotated"]] != ["0"]:
        failures.append(f"{label}: unannotated drivers {found['unannotated']}")
    for (message,) in found["sdc_message"]:
        failures.append(f"{label}: SDC: {message}")
    for (line,) in found["check"]:
        failures.append(f"{label}: check_setup: {line}")
    worst = {side: float(value) for side, value in found["worst"]}
    ports = {name: direction for name, direction, _, _ in found["port"]}
    return worst, ports


# Ports that the sign-off configuration allows to be constant or unread, and
# the static test ports that the func constraints hold by case analysis
def quiet_ports(config_path, sdc_path):
    with open(config_path, "rb") as file:
        config = tomllib.load(file)
    names = set()
    for entry in config.get("allow", []):
        if entry.get("what") in ("constant_output", "unread_input"):
            names.update(entry["names"])
    with open(sdc_path) as file:
        for line in file:
            match = re.match(r"set_case_analysis \S+ \[get_ports \{(\S+)\}\]", line)
            if match:
                names.add(match.group(1))
    return names


def instances(path):
    """Instances of a netlist, each with the nets on its pins."""
    found = {}
    start = re.compile(r"^ (\S+) (\\\S+ |\S+) \(")
    name = None
    with open(path) as file:
        for line in file:
            match = start.match(line)
            if match:
                name = match.group(2).strip()
                found[name] = line
            elif name is not None:
                found[name] += line
            if name is not None and line.rstrip().endswith(");"):
                name = None
    return found


# Every instance of the netlist, and each with both supplies in the
# netlist with supply pins
def check_supply_netlist(netlist, supply_netlist, supplies, failures):
    plain = instances(netlist)
    powered = instances(supply_netlist)
    if set(plain) != set(powered):
        failures.append(f"supply netlist: {len(powered)} instances, {len(plain)} in the netlist")
    header = open(supply_netlist).read(200000).split(";", 1)[0]
    for supply in supplies:
        if not re.search(rf"\b{supply}\b", header):
            failures.append(f"supply netlist: no port {supply}")
        bare = [name for name, text in powered.items() if f"({supply})" not in text]
        if bare:
            failures.append(f"supply netlist: {len(bare)} instances without {supply}, such as {bare[0]}")
    return len(powered)


def check_gds(path, cell, outline, failures):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = [top.name for top in layout.top_cells()]
    if tops != [cell]:
        failures.append(f"GDS: top cells {tops}, not {cell}")
        return
    box = layout.top_cells()[0].dbbox()
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    if (box.left, box.bottom, box.right, box.top) != (min(xs), min(ys), max(xs), max(ys)):
        failures.append(f"GDS: {cell} spans {box}, the die {min(xs)},{min(ys)} to {max(xs)},{max(ys)}")
    # TopMetal2 is 134/0 in the kit's layer map, and belongs to the chip
    layer = layout.find_layer(134, 0)
    if layer is not None and not layout.top_cells()[0].dbbox_per_layer(layer).empty():
        failures.append("GDS: shapes on TopMetal2")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True, help="dump of flow/views_read_lef.tcl")
    parser.add_argument("--liberty", required=True, help="dump of flow/views_read_liberty.tcl")
    parser.add_argument("--flat", nargs=2, action="append", required=True, metavar=("LABEL", "DUMP"),
                        help="dump of flow/views_ports.tcl on the netlist, its SPEF and a delivered SDC")
    parser.add_argument("--gds")
    parser.add_argument("--netlists", nargs=2, metavar=("NETLIST", "SUPPLY_NETLIST"))
    parser.add_argument("--signoff-config", required=True)
    parser.add_argument("--func-sdc", required=True)
    args = parser.parse_args()

    failures = []
    outline = outline_from_def(args.def_file)

    netlist_ports = None
    for label, path in args.flat:
        worst, ports = check_flat(label, path, failures)
        print(f"netlist, SPEF and SDC {label}: {len(ports)} ports, worst setup {worst['setup']:+.4f} ns, hold {worst['hold']:+.4f} ns")
        if netlist_ports is None:
            netlist_ports = ports
        elif ports != netlist_ports:
            failures.append(f"{label}: ports differ from {args.flat[0][0]}")

    lef = check_lef(args.lef, outline, netlist_ports, failures)
    print(f"LEF: {lef.get('pins')} pins, supplies {lef.get('supplies')}, obstructions on {lef.get('obstructed')}, "
          f"read in OpenROAD beside {lef.get('libraries')}")

    liberty = check_liberty(args.liberty, netlist_ports, quiet_ports(args.signoff_config, args.func_sdc), failures)
    for corner, figures in liberty.items():
        print(f"Liberty {corner}: {figures['pins']} pins, {figures['arcs']} arcs, clocks {figures['clocks']}, "
              f"{figures['silent']} constant, unread or static pins without arcs")

    if args.netlists:
        count = check_supply_netlist(*args.netlists, lef.get("supplies", []), failures)
        print(f"supply netlist: {count} instances, each on {lef.get('supplies')}")

    if args.gds:
        cell = re.search(r"^current_design (\S+)", open(args.func_sdc).read(), re.M).group(1)
        check_gds(args.gds, cell, outline, failures)
        print(f"GDS: top cell {cell}")

    for failure in failures[:40]:
        print("FAIL", failure)
    if failures:
        print(f"views_readback: {len(failures)} failures")
        return 1
    print("views_readback: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
