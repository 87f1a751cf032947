#!/usr/bin/env python3
# ============================================================================
# clock_report.py  Clock tree insertion, skew between trees, SRAM offset
# ============================================================================
#
# Bad input: tests/cases/clock_report/late_sram_clock.tcl puts four delay
# cells ahead of one SRAM's clock pins in a copy of the clock-tree database,
# so that SRAM's offset must fall outside its window:
#   GOOD_ODB=build/cursa_evb/results/4_cts.odb BAD_ODB=/tmp/late_sram_clock.odb \
#     openroad -no_init -exit tests/cases/clock_report/late_sram_clock.tcl
#   python3 scripts/clock_report.py --odb /tmp/late_sram_clock.odb --work /tmp/late_sram_clock

import argparse
import os
import statistics
import subprocess
import sys

SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
CLOCKS = {"clk": 8.3167, "axi_clk": 16.6334}
CORNERS = {
    "slow": ("slow_1p08V_125C", "sg13g2_stdcell_slow_1p08V_125C.lib", f"{SRAM}_slow_1p08V_125C.lib"),
    "fast": ("fast_1p32V_m40C", "sg13g2_stdcell_fast_1p32V_m40C.lib", f"{SRAM}_fast_1p32V_m55C.lib"),
}

# Mean arrivals of the two trees within 2% of the core period, the share
# of the period that sign-off allows port registers about their mean, since
# clk and axi_clk paths are timed single-cycle at that period and the chip
# delivers both clocks with equal latency.
TREE_SKEW_NS = 0.02 * CLOCKS["clk"]

# SRAM clock pins against the mean clk register arrival, at the slow corner,
# planned early by about 0.5 ns. A pin later than the mean eats into the
# read's 0.9 ns and adds to an input hold of up to 1.03 ns; more than 1 ns
# early takes that time from the address and enable paths, which need up to
# 0.85 ns of setup at the macro.
SRAM_OFFSET_NS = (-1.0, 0.0)

# A port net with more sinks than this has no tree yet
TREE_FANOUT = 32

SESSION = r"""
read_db {odb}
read_liberty {cell_lib}
read_liberty {sram_lib}
{parasitics}
foreach {{name period}} {{{clocks}}} {{
  create_clock -name $name -period $period [get_ports $name]
}}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {{clk axi_clk}}]
set_propagated_clock [all_clocks]

foreach name {{clk axi_clk}} {{
  set port_net [[[ord::get_db_block] findBTerm $name] getNet]
  puts "PORT_SINKS $name [llength [$port_net getITerms]]"
  foreach pin [all_registers -clock $name -clock_pins] {{
    set master [get_property [get_cells -of_objects $pin] ref_name]
    puts "ARRIVAL $name $master [get_full_name $pin] [get_property $pin arrival_max_rise]"
  }}
}}
"""


def parasitics_commands(spef):
    """Sign-off's SPEF of the corner if there is one, else extraction on a
    routed database, else placement estimates."""
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    if spef and os.path.exists(spef):
        return f"read_spef {os.path.abspath(spef)}\nputs \"PARASITICS {os.path.abspath(spef)}\""
    return ("if {[[[[ord::get_db_block] findBTerm clk] getNet] getWire] ne \"NULL\"} {\n"
            "  define_process_corner -ext_model_index 0 X\n"
            f"  extract_parasitics -ext_model_file {platform}/IHP_rcx_patterns.rules\n"
            "  puts \"PARASITICS extracted\"\n"
            "} else {\n"
            f"  source {platform}/setRC.tcl\n"
            "  estimate_parasitics -placement\n"
            "  puts \"PARASITICS placement\"\n"
            "}")


def run_corner(odb, parasitics, corner, work):
    name, cell_lib, sram_lib = CORNERS[corner]
    spef = os.path.join(parasitics, f"{name}.spef") if parasitics else None
    script = SESSION.format(
        odb=os.path.abspath(odb),
        cell_lib=os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib", cell_lib),
        sram_lib=os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib", sram_lib),
        parasitics=parasitics_commands(spef),
        clocks=" ".join(f"{name} {period}" for name, period in CLOCKS.items()))
    path = os.path.join(work, f"clock_{corner}.tcl")
    with open(path, "w") as stream:
        stream.write(script)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "3", path],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, f"clock_{corner}.log"), "w") as stream:
        stream.write(result.stdout)
    facts = {"sinks": {}, "flops": {}, "srams": {}, "parasitics": None, "failed": result.returncode != 0}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["PORT_SINKS"]:
            facts["sinks"][fields[1]] = int(fields[2])
        elif fields[:1] == ["PARASITICS"]:
            facts["parasitics"] = fields[1]
        elif fields[:1] == ["ARRIVAL"] and len(fields) == 5:
            _, clock, cell, pin, arrival = fields
            if cell == SRAM:
                facts["srams"][pin] = (clock, float(arrival))
            else:
                facts["flops"].setdefault(clock, []).append(float(arrival))
    return facts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--parasitics", help="folder of sign-off's CORNER.spef files")
    parser.add_argument("--work", default="build/clock_report")
    args = parser.parse_args()

    if not os.path.exists(args.odb):
        print(f"clock_report: {args.odb} not found")
        print("clock_report: FAIL")
        return 1
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    misses = []
    results = {}
    for corner in CORNERS:
        facts = run_corner(args.odb, args.parasitics, corner, work)
        results[corner] = facts
        if facts["failed"] or not facts["flops"]:
            misses.append(f"{corner}: timing session failed, see {work}/clock_{corner}.log")
            continue
        for clock in CLOCKS:
            if facts["sinks"].get(clock, 0) > TREE_FANOUT:
                misses.append(f"{corner}: {clock} drives {facts['sinks'][clock]} pins from its port, no clock tree")
            if not facts["flops"].get(clock):
                misses.append(f"{corner}: no registers on {clock}")

    # Without a tree the arrivals mean nothing: report the insertion and stop
    treeless = any("no clock tree" in miss or "session failed" in miss for miss in misses)

    # Insertion delay of each tree
    print(f"{'Corner':<7}{'Clock':<9}{'Registers':>10}{'Min ns':>9}{'Mean ns':>9}{'Max ns':>9}{'Spread ns':>11}")
    for corner, facts in results.items():
        for clock in CLOCKS:
            arrivals = facts["flops"].get(clock, [])
            if arrivals:
                print(f"{corner:<7}{clock:<9}{len(arrivals):>10}{min(arrivals):>9.3f}{statistics.mean(arrivals):>9.3f}"
                      f"{max(arrivals):>9.3f}{max(arrivals) - min(arrivals):>11.3f}")
    print(f"parasitics: {results['slow']['parasitics'] or 'none read'}")
    if treeless:
        for miss in misses:
            print(f"miss: {miss}")
        print(f"clock_report: FAIL ({len(misses)} misses)")
        return 1

    # Skew between the trees
    print(f"\nskew between trees, clk mean less axi_clk mean, bound +-{TREE_SKEW_NS:.3f} ns")
    for corner, facts in results.items():
        if all(facts["flops"].get(clock) for clock in CLOCKS):
            skew = statistics.mean(facts["flops"]["clk"]) - statistics.mean(facts["flops"]["axi_clk"])
            inside = abs(skew) <= TREE_SKEW_NS
            print(f"  {corner:<6}{skew:>8.3f} ns  {'pass' if inside else 'FAIL'}")
            if not inside:
                misses.append(f"{corner}: skew between trees {skew:.3f} ns, bound +-{TREE_SKEW_NS:.3f}")

    # SRAM clock pins against the mean of their clock's registers
    low, high = SRAM_OFFSET_NS
    print(f"\nSRAM clock pins less the mean register arrival of their clock, "
          f"window {low:.2f} to {high:.2f} ns at the slow corner")
    print(f"  {'Pin':<48}{'Slow ns':>9}{'Fast ns':>9}  Result")
    slow = results["slow"]
    for pin in sorted(slow["srams"]):
        clock, arrival = slow["srams"][pin]
        offset = arrival - statistics.mean(slow["flops"][clock]) if slow["flops"].get(clock) else None
        fast = results["fast"]
        fast_offset = None
        if pin in fast["srams"] and fast["flops"].get(clock):
            fast_offset = fast["srams"][pin][1] - statistics.mean(fast["flops"][clock])
        inside = offset is not None and low <= offset <= high
        fast_text = f"{fast_offset:>9.3f}" if fast_offset is not None else f"{'-':>9}"
        print(f"  {pin:<48}{offset if offset is not None else float('nan'):>9.3f}{fast_text}  {'pass' if inside else 'FAIL'}")
        if not inside:
            misses.append(f"{pin}: offset {offset:.3f} ns outside {low:.2f} to {high:.2f}")
    if len(slow["srams"]) != 18:
        misses.append(f"{len(slow['srams'])} SRAM clock pins found, 18 expected")

    for miss in misses:
        print(f"miss: {miss}")
    print(f"clock_report: {'PASS' if not misses else f'FAIL ({len(misses)} misses)'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
