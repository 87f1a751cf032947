# Cursa-EVB

Cursa-EVB is the trigger-matching event builder of a 32-channel drift-tube TDC
readout ASIC in IHP SG13G2. Hits from 32 channels are SEC-DED coded into eight
channel-buffer SRAMs, triggers open time windows, eight matcher groups and a
32-way merge tree pass each window's hits earliest first, and a packer frames
them into events in a ninth SRAM that the chip's serializer drains over a
32-bit valid/ready stream. Configuration and status are on AXI4-Lite. The core
runs at 120.24 MHz, the AXI4-Lite port at 60.12 MHz. The block is one flat
level, `cursa_evb`, in an L-shaped outline around the serializer's notch.

![Routed layout of run full1, cells coloured by unit](runs/routed.png)

## Targets and results

The design is **not signed off**. The table gives each target of the
specification against its measured figure, the run and commit that made it,
and whether it is met. The RTL is frozen at the commit tagged `rtl-freeze`
(section below). The one routed layout, run full1, carries the netlist of
commit f2de5b6, from before the last RTL changes; the frozen RTL has been
placed (place12) but not routed. Timing is at the slow corner with the 5%
derate and 0.25 ns setup uncertainty.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Core clock, placed | 8.3167 ns (120.24 MHz) | func +0.07 ns, capture +0.07 ns, TNS 0, after the placement repair (placement parasitics, ideal clocks); flow mode with the scan enable free -1.27 ns, on shift paths only | place12, 3d780fd (frozen RTL) | met at placement |
| Core clock, after the tree | as above | WNS -0.106 ns, TNS -0.4 ns after the tree and repair | full1, f2de5b6 | open |
| Core clock, routed | as above | WNS -1.955 ns, TNS -80.7 ns (extracted), on one group's window-end sum, whose routed net breaks the slew limit | full1, f2de5b6 | open; that sum is gone from the frozen RTL |
| Hold at fast and slow corners | no violation | -0.071 ns slow, -0.009 ns fast (extracted) | full1, f2de5b6 | open |
| Clock trees | fanout 8, SRAM clocks early, trees balanced | `clk` mean 0.248 ns after `axi_clk` once extracted (15 ps apart on the tree step's estimate); SRAM pins 0.64 to 0.75 ns ahead of the mean register clock; `clk` registers spread 2.77 to 3.28 ns | full1, f2de5b6 | open: balance after extraction |
| Routing | no overflow, no DRC | global route overflow 0; detailed route 0 violations; antenna nets 9 after the first detailed route, 0 after two rounds | full1, f2de5b6 | met in the router |
| ECO stage | last misses mended on the routed database | repair passes ran (262 instances changed); the detailed route stopped without a message after 59 DRT-1010 errors on non-orthogonal wires | full1, f2de5b6 | open |
| Sign-off, whole run | SIGNOFF PASS | not signed off. Pass: design, structure, equiv, crossings, grid, placement, macros, antenna, routing, corners, parasitics, power, ir, lvs, sdc, constrained, exceptions. Fail: slack (setup -2.58 ns at maximum RC, hold -0.057 ns, capture removal -0.020 ns), electrical (104 slew and 101 load misses), clocks (clock slew 254 ps on 4 pins), rtl (netlist against RTL), gatesim (the RTL's two bench misses of that commit, on both netlists). Open on that commit's RTL: size, bench, coverage, mutants, all met by the frozen RTL. DRC was still running 70 minutes into its deck when this table was written, so it is not judged. | full1, f2de5b6 | open (`signoff/pending`) |
| Utilization | 50% at RTL freeze | 50.1% of the placeable L (cell area 2,075,924 of 4,140,777 um2) | place12, 3d780fd | met |
| Outline | L about 1.6 times as wide as tall | 3140 by 1900 um, notch 600 by 200 um | place12 | met (ratio 1.65) |
| Pins by edge, 86.4% rule | as the floorplan states | every pin on its edge, channel order kept | floorplan check, pin report, place12 | met |
| Size | about 32,000 cells; sign-off bar 96,000 logic cells | 88,758 logic cells, counted as the size check counts | size, 3d780fd | met against the bar; the specification's 64,000 planned cells is twice the requirements' figure |
| Readout rate | at least 250 words per kcycle | 250 | bench, e23b21b | met |
| Merge rate | at least 1000 hits per kcycle | 1000 | bench, e23b21b | met |
| First-hit latency | at most 13 cycles | 10 without older heads to discard; 13 with one channel writing a hit every cycle up to the window start (merge run) | bench, e23b21b | met, the merge run at the limit |
| Testbench | every run passes | 12 of 12 (16 of 16 items) | bench, e23b21b | met |
| Coverage | 90% of lines and branches | 1046 of 1046 lines, 435 of 435 branches | coverage, e23b21b | met |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | mutants, e23b21b | met |
| Static IR drop | 3% per rail | 1.20% VDD, 1.30% VSS in the flow's final report (fed over all top straps); sign-off's figure in `runs/full_pass.rst` | full1, f2de5b6 | see sign-off |
| Own scripts on the final views | pass | scan shift through all 8 chains, unknown outputs after reset and the pin report pass; the clock report fails on the skew between the trees (0.259 ns against 0.166); the floorplan check fails on utilization, 57.9% with the tree and repair cells against its placement band of 45 to 55% | full1, f2de5b6 | open |

Closed: the specification and interface description, the review table, the
two Murphi models, the RTL of every unit at full size with `OPEN_WINDOWS` 2,
frozen; the self-checking testbench with its reference model, every run
passing, with coverage and mutants over their bars; the constraints of the
three modes; the flow from RTL to GDS with its own hooks and an ECO stage;
the sign-off configuration for the full run; the project's own scripts; and
the CI checks.

Open: the routed layout of the frozen netlist, and every layout check on it;
on run full1, setup (-2.58 ns), hold (-0.057 ns) and capture removal
(-0.020 ns), slew and load misses on routed nets, the clock slew of four
register clock pins, and the skew of 0.25 ns between the two trees that
extraction showed; the ECO stage's detailed route, which stopped; the
netlist-against-RTL check, which finds differences in the matcher's one-hot
select registers while gate-level simulation agrees with the RTL; and a
record of the sign-off figures (`runs/signoff.csv`). Each stands in
`signoff/pending` or in `runs/full_pass.rst`.

Known weaknesses: the first-hit latency has no margin, since a group reads one
word a cycle and a channel with more than three words older than the window
start still queued when the window arrives goes over 13 cycles. Random bench
seeds 2 to 40 fail in 20 of 39 cases on the frozen RTL, all on timing rules
(16 with an idle cycle within an event, 4 with a rewind of 11 to 16 cycles)
and none on a data word or a first hit. The rewind misses come from marks copied from a future mark that stays behind
the rising threshold. Three bench variants,
kept outside the committed runs, failed on an earlier RTL: an idle cycle
within an event with consecutive-crossing triggers and sparse hits on three
channels, a first hit of 14 cycles with two dense in-window channels in one
group, and hits written after a window's fence taken into that event out of
time order. Mutant 24 (the AXI synchronizer's output never reset) and mutant
26 (a bad head allowed to clear a mark) change no output that the
specification constrains. A hit or trigger that comes
`L - (width + latency + 8)` crossings or more after the start of a window
still held, which a long readout backlog can cause, is outside the
specification. An upset of one channel's copy of the send and
close can corrupt that channel's part of up to two events.

### RTL freeze

The RTL is frozen at the commit tagged `rtl-freeze`. A later RTL change needs
a reason from a report, a review finding or a failing test. The last changes
before the freeze, each with its reason, are listed in
`runs/full_pass.rst`, section 5.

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
| `make eco` | Timing repair on the filled database, incremental routing, fill, final report and GDS in `build/cursa_evb/eco/`, judged with `-D layout=build/cursa_evb/eco/results` (its detailed route stopped in run full1) |
| `make signoff` | `make finish`, the whole `signoff run`, and the project's scripts on the final views; fails if any fails |
| `make test` | The CI checks above |
| `make model` | The two Murphi models of the matcher (outside CI) |

Each flow stage saves its database under `build/cursa_evb/results/` and is
redone only when the content of its inputs changes (`flow/stamp.sh`). A whole
`make signoff` has not yet run end to end. Its parts took, in run full1 at 8
threads from an empty work area: synthesis 8.5 minutes, floorplan and
placement 26 (and 10 for the flow checks), clock trees about 13, global route
17, detailed route with two antenna rounds 125, fill, final report and GDS 15,
and the whole `signoff run` 73 minutes for every check but DRC, whose deck ran for more than 70 minutes; the ECO stage stopped in its detailed
route.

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
