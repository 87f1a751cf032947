# Cursa-EVB

Cursa-EVB is the trigger-matching event builder of a 32-channel drift-tube TDC
readout ASIC in IHP SG13G2. Hits from 32 channels are SEC-DED coded into eight
channel-buffer SRAMs, triggers open time windows, eight matcher groups and a
32-way merge tree pass each window's hits earliest first, and a packer frames
them into events in a ninth SRAM that the chip's serializer drains over a
32-bit valid/ready stream. Configuration and status are on AXI4-Lite. The core
runs at 120.24 MHz, the AXI4-Lite port at 60.12 MHz. The block is one flat
level, `cursa_evb`, in an L-shaped outline around the serializer's notch.

![Placed layout, cells coloured by unit](runs/placed.png)

## Targets and results

The design is **not signed off**. The table gives each target of the
specification against its measured figure, the run and commit that made it,
and whether it is met. Placed figures use placement parasitics and ideal
clocks at the slow corner. The routed run (route1) carries the netlist of an
earlier commit, from before the matcher's timing rework.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Core clock, placed | 8.3167 ns (120.24 MHz), slow corner | func WNS 0.00 ns, TNS 0.00 (worst path +0.10 ns) after the flow's setup repair at placement; capture -1.71 ns on 7 paths from `axi_rst_n`; flow mode, with the scan enable free, -1.71 ns | place9, 99d28c3 | met in func; open in capture |
| Core clock, after the tree | as above | flow mode WNS -0.488 ns, TNS -6.1 ns after a repair of 3000 moves; fast corner +2.597 ns | cts7, 2970929 | open |
| Core clock, routed | as above | WNS -7.80 ns at global route, repair after the tree bounded | route1, cb6e928 netlist | open; not rerun on the reworked matcher |
| AXI4-Lite clock | 16.6334 ns | within the core clock's paths | place7 | open with the core clock |
| Uncertainty, derate, port delays | 0.25 / 0.05 ns, 5%; ch 3.3, fc 4.2, ro 3.7, AXI 7.5 ns | in the SDC from the mean clock arrival; sign-off early check passes | early, cb6e928 | met in constraints |
| Hold at fast and slow corners | no violation | +0.059 ns slow, +0.031 ns fast after the tree; -0.46 ns at global route in route1, where repair was off | cts7, route1 | open until routed |
| Clock trees | fanout 8, SRAM clocks early, trees balanced | skew between the trees' means 0.006 ns slow; SRAM pins 0.70 to 0.80 ns early; clk registers spread from 3.20 to 4.06 ns | cts7, 2970929 | open: spread inside clk |
| Utilization | 50% at RTL freeze | 52.3% of the placeable L | place9, 99d28c3 | within the 45 to 55% band; RTL not frozen |
| Outline | L about 1.6 times as wide as tall | 3140 by 1900 um, notch 600 by 200 um | place9 | met (ratio 1.65) |
| Pins by edge, 86.4% rule | as the floorplan states | every pin on its edge, channel order kept | floorplan check, pin report, place9 | met |
| Routing | no overflow, no DRC | overflow 0; detailed route ended with 0 violations; 24 antennas after it, repaired, and the second routing was stopped before the stage wrote its database | route1 | open: no routed database or GDS exists |
| Static IR drop | 3% per rail | not run | | open |
| Size | about 32,000 cells; sign-off bar 96,000 logic cells | 99,219 logic cells, counted as the size check counts | size, a42f57e | open (`signoff/pending`); the specification's 64,000 planned cells is twice the requirements' figure |
| Readout rate | at least 250 words per kcycle | 250 | bench, a42f57e | met |
| Merge rate | at least 1000 hits per kcycle | 1000 | bench, a42f57e | met |
| First-hit latency | at most 13 cycles | 10 without older heads to discard; 13 with one channel writing a hit every cycle up to the window start (merge run); at most 13 over random seeds 1 to 40 | bench, a42f57e | met, the merge run at the limit |
| Testbench | every run passes | 11 of 12; overlap fails | bench, a42f57e | open |
| Coverage | 90% of lines and branches | 1041 of 1041 lines, 424 of 424 branches over ten runs | coverage, 99d28c3 | not judged while a run fails |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 over ten runs | mutants, 99d28c3 | not judged while a run fails |
| Sign-off on the placed views | pass | size fails; crossings, structure, macros, grid, placement, equiv and rtl pass | placed views of cb6e928 | open |
| Scan shift, unknown outputs, pins, clock trees | own scripts pass | pass on the placed and clock-tree databases; each fails on its bad input | placed and tree views of cb6e928 | open on the final database |
| Gate-level simulation, layout checks, DRC, LVS, power | pass | not run | | open |

Closed: the specification and interface description, the review table, the
two Murphi models, the RTL of every unit at full size with `OPEN_WINDOWS` 2,
the self-checking testbench with its reference model, the constraints of the
three modes, the flow from RTL to GDS with its own hooks (clock trees with
early SRAM clocks and balanced trees, repair, global and detailed routing,
antenna repair, filler), the sign-off configuration for the full run, the
project's own scripts, and the CI checks.

Open: the capture-mode paths from `axi_rst_n` into the core's ECC injection
arm (-1.71 ns placed); the routed and final views of the current netlist and
every check on them (the one routed run, route1, carried an older netlist and
was stopped before its routed database was written); the logic cell count,
3,219 above the size bar after the matcher's timing rework; a bench run that
fails on the RTL and stands in `signoff/pending` with its figures (an idle
cycle within an event and a rewind of 12 cycles under two loaded channels of
one group); coverage and mutants, which need every run passing.

Known weaknesses: random bench seeds 2 to 40 fail in 20 of 39 cases at commit a42f57e, each on a timing rule (an idle cycle within an event, a rewind of 11 to 16 cycles) and none on a word or a first hit. After a rewind a group may leave up to 2 idle cycles within
an event (found by a cycle model of the read port; the overlap run sees one).
Three bench variants, kept outside the committed runs, fail on the RTL: an
idle cycle within an event with consecutive-crossing triggers and sparse hits
on three channels; a first hit of 14 cycles with two dense in-window channels
in one group; and hits written after a window's fence taken into that event
out of time order. A readout stall longer than about half an orbit is outside
the specification. The clk tree spreads 0.85 ns, because the tree builder
routes branches across the SRAM rows. An upset of one channel's copy of the
send and close can corrupt that channel's part of up to two events.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make test

It runs `signoff run signoff/cursa_evb.toml --only
lock,design,bench,coverage,mutants`, takes the design through synthesis,
floorplan, power grid, pin placement and placement with the flow's own checks,
runs `signoff run --early` on the placed database, and runs the project's
floorplan check, pin report and unknown-output simulation, each on the real
views and on a bad input that must fail.

| Target | What it does |
|---|---|
| `make synth` | Synthesis into `build/cursa_evb/results/1_2_yosys.v` |
| `make floorplan` | L outline, scan flip-flops, SRAMs, keep-outs, power grid and pins |
| `make place` | Timing-driven placement, scan chains, repair and legal placement, then the flow checks |
| `make cts` | Clock trees, early SRAM clocks, tree balance, setup and hold repair |
| `make route` | Global route with antenna repair, detailed route |
| `make finish` | Filler, final database `6_final.odb`, final report, GDS `6_final.gds` |
| `make signoff` | `make finish`, the whole `signoff run`, and the project's scripts on the final views; fails if any fails |
| `make test` | The CI checks above |
| `make model` | The two Murphi models of the matcher (outside CI) |

Each flow stage saves its database under `build/cursa_evb/results/` and is
redone only when the content of its inputs changes (`flow/stamp.sh`). A run
of `make signoff` has not yet been made from a clean checkout; the stages
took 10 minutes (synthesis), 2 (floorplan), 25 (placement), 12 to 40 (clock
tree and repair), 20 (global route) and 96 (detailed route) in runs place7,
cts6 and route1.

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`.
`make model` needs Debian's `rumur`.

## Documents

- `doc/specification.rst`: the design, clocking, floorplan and budgets
- `doc/interface.rst`: ports, word formats, registers and timing at the ports
- `doc/units.rst`: units, their ports and the matcher's rules
- `doc/design_review.rst`: faults found in the plan and the tests that cover them
- `doc/model.rst`: the Murphi models
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
