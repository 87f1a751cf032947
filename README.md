# Cursa-EVB

Cursa-EVB is the trigger-matching event builder of a 32-channel drift-tube TDC
readout ASIC in IHP SG13G2. Hits from 32 channels are SEC-DED coded into eight
channel-buffer SRAMs, triggers open time windows, eight matcher groups and a
32-way merge tree pass each window's hits earliest first, and a packer frames
them into events in a ninth SRAM that the chip's serializer drains over a
32-bit valid/ready stream. Configuration and status are on AXI4-Lite. The core
runs at 120.24 MHz, the AXI4-Lite port at 60.12 MHz. The block is one flat
level, `cursa_evb`, in an L-shaped outline around the serializer's notch.

![Finished layout of run full7, built by make signoff from an empty work area (reviewed RTL, two repair rounds after the first detailed route, antenna rounds, the ECO stage's one buffer, filler), cells coloured by unit as its key shows, filler grey](runs/routed.png)

## Targets and results

The base revision passes the whole sign-off (**SIGNOFF PASS**) at the RTL
of commit f0105e8: run full7 ran `make signoff FLOW_CORES=8` in a fresh clone
of commit e46ca33 with an empty work area, from RTL to GDS, the ECO stage, the
whole `signoff run` and the project's own scripts, and every step passed in 4
hours 1 minute (`runs/full7.rst`). The table gives each target of the
specification against its measured figure, the run and commit that made it,
and whether it is met. Timing is at the slow corner with the 5% derate, 0.25
ns setup uncertainty and 0.35 ns on the paths between the two clocks;
sign-off figures use its own extraction. The narrow revision,
`cursa_evb_narrow`, is built by `make narrow` as a stage on the base's
finished database (`runs/narrow_trials.rst`). It is not signed off
(section "Closed and open").

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Core clock, placed | 8.3167 ns (120.24 MHz) | reviewed RTL: +0.102 ns after the placement repair in the flow mode (scan enable free), all four modes passing the flow checks; frozen RTL: +0.07 ns | CI placement, 7b0ec89; place12, 3d780fd | met |
| Core clock, after the tree and at global route | as above | full5 (whose global route run full6 kept): -0.131 ns (TNS -1.4) after the tree's repair, -0.180 ns (TNS -0.8) after the repair at global route, on the estimate with layer capacitances fitted to the routed extraction; the first detailed route then read -0.406 ns on extraction | full5, full6 | nearly met |
| Core clock, routed | as above | full7 (and eco6t) sign-off: setup +0.0060 ns, worst of every mode and corner; full6 sign-off: +0.0066 ns (57 of 57 items); the route stage's two rounds read -0.406, -0.048 and +0.007 ns on the flow's extraction; full5 read -0.124 ns with one round | full7, e46ca33; full6; eco6t | met |
| Hold at all corners | no violation | full7 (and eco6t) sign-off: +0.0140 ns (removal at `rst_n`'s synchronizer, capture, fast; register to register +0.0296 ns); full6 sign-off: +0.0133 ns, met at the slow, typical and fast corners in every mode | full7, e46ca33; full6 | met |
| Electrical (slew, load, fanout) | within Liberty's and the SDC's limits | full7 (and eco6t) sign-off: passes (28 of 28 items), after the ECO stage buffered the one load within its 2% margin; full6 sign-off: one load over, `_260094_/Y` (`sg13g2_nor2_2`) at 300.2 fF against 300 fF at the slow corner, which the ECO stage of 476f9d0 buffered in eco6t; every SRAM pin within its limits (35 SRAM pins buffered by the route stage); full5 had 2 SRAM slew and 5 SRAM load misses | full7, e46ca33; full6 | met |
| Clock trees | fanout 8, SRAM clocks early, trees balanced | full7 final (the same figures as full6), with the sign-off's parasitics (clock report): `clk` and `axi_clk` register means 0.049 ns apart (slow) and 0.035 ns (fast), within the bound of 0.166 ns; SRAM clock pins 0.64 to 0.94 ns ahead of the mean register clock (slow); the sign-off's clocks check passes (24 of 24 items) | full7, e46ca33; full6 | met |
| Routing | no overflow, no DRC | full7: global route overflow 0; every detailed route 0 violations; antenna rounds (32, 64 and 2 diodes in the route stage, 2 in the ECO stage) left no net over the rule; sign-off: antenna, routing (6 of 6) and drc (the kit's main rules, 590, 3 of 3) pass; `signoff run --only drc` with every extra deck (862 rules) gives 0 markers on the same GDS (drc6, on eco6t's GDS, which differs from full7's only in record dates; 243 minutes; `runs/full7.rst`, section 5); density was not checked by the command | full7, e46ca33; drc6 | met |
| Sign-off, whole run | SIGNOFF PASS | full7, by `make signoff` from an empty work area: SIGNOFF PASS, 28 passed (53 minutes at 8 cores, `runs/full7.rst`); eco6t by hand: the same; full6 as run: SIGNOFF FAIL on one load, every other check passing | full7, e46ca33; eco6t; full6 | met |
| Netlist against RTL (rtl) | pass | passes on the synthesized netlist of commit f0105e8 once the matcher's one-hot selects, whose bit 0 synthesis holds inverted, are listed as moved registers (`[[retimed]]`, with the reason); without that entry 7,799 registers differed | so-rtl3, b1c8ad0; full6 | met: passes on full6's final netlist (7 of 7 items, 52 of 62,246 compare points on random cycles) |
| Utilization | 50% at RTL freeze | placed: 50.1% of the placeable L (frozen RTL), 49.7% (reviewed RTL); final: 56.4% (cell area 2,335,000 of 4,140,777 um2), within the final band of 45 to 65% | place12, 3d780fd; CI placement, 7b0ec89; full6 | met |
| Outline | L about 1.6 times as wide as tall | 3140 by 1900 um, notch 600 by 200 um | place12 | met (ratio 1.65) |
| Pins by edge, 86.4% rule | as the floorplan states | every pin on its edge, channel order kept; the pin report and the floorplan check pass on full6's final database | pin report, full6 | met |
| Size | estimate 32,000 logic cells (requirements); planned 88,000 (trial synthesis at `OPEN_WINDOWS` = 2); ceiling 176,000 (the specification's `cells`) | 88,005 logic cells (reviewed RTL), buffers and ties aside | size, full3; the full7 sign-off passes size | met against the ceiling |
| Readout rate | at least 250 words per kcycle | 250 | bench, full6 | met |
| Merge rate | at least 1000 hits per kcycle | 1000, with no idle cycle inside an event after a rewind | bench, full6 | met |
| First-hit latency | at most 13 cycles | 11 in the sign-off runs (13 in the merge run); 15 with four in-window hits behind an expired head on every channel of a group and 14 in random seed 3, both listed misses (`make miss-first-hit-refill`, DR-19) | bench, full6; miss target, 3afe4ff | met in the sign-off runs; open for DR-19 |
| Testbench | every run passes | 12 of 12 runs (16 of 16 items); gatesim 24 of 24 on the synthesized and the final netlist | full6 | met |
| Coverage | 90% of lines and branches | 1020 of 1020 lines, 435 of 435 branches | coverage, 7b0ec89; the full6 sign-off passes coverage | met |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 19 of 20 in control, after four testbench cases for the survivors 8, 26, 27 and control 95 | so-tb2, 777f704 (the testbench of b573b22); the full6 sign-off passes mutants | met; survivor 23 (the AXI synchronizer's output never reset) changes no output by the reasoning under "Known weaknesses", which is not proven; control 103 survives |
| Own scripts on the final views | pass | on full7's final database, run by `make signoff` (and before on full6's and eco6t's): floorplan check at the final stage (56.4%), pin report, scan shift through all 8 chains (0 wrong, 0 unknown), unknown outputs after reset, and the clock report all pass | full7, e46ca33; full6; eco6t | met |

## Closed and open

Closed: the specification and interface description, the review table, the
two Murphi models, the RTL of every unit with `OPEN_WINDOWS` 2, the
self-checking testbench with its reference model, coverage and mutants over
their bars, the constraints of the three modes, the flow from RTL to GDS with
its own hooks and the ECO stage, the project's own scripts, the CI checks,
and the whole sign-off of the base revision by `make signoff` from an empty
work area (run full7).

Open:

- Review case DR-19: the first hit takes 15 cycles against 13 with four
  in-window hits behind an expired head on every channel of a group, and 14
  in random seed 3 (`make miss-first-hit-refill`; `first-hit-refill` in
  `signoff/pending`).
- Review case DR-21: the RTL does not yet drop and count hits out of time
  order (`make miss-hits-out-of-order`, outside CI).
- The narrow revision: its stage (`make narrow`), the pin and SRAM
  comparisons with the base and its sign-off configuration
  (`signoff/cursa_evb_narrow.toml`) exist, but no run of `signoff run` on
  it has ended, and its views have not been built. The hand-off views of
  the base are built by `make views` (run views1, `runs/views1.rst`).
- A whole `make signoff` at the RTL of commit badf3ba, which adds the voted
  bits of DR-20 to the RTL of run full7.

## Known weaknesses

Known weaknesses: the first-hit latency has no margin. A group that holds an
expired head with in-window hits behind it on every channel needs a refill
read for each channel before its first select, and takes 15 cycles (DR-19);
random seed 3 takes 14. The interface description, section 2, now requires the
block to drop and count hits too new for a group's floor and hits that arrive
more than offset, width and latency after their time (DR-21). The reference
model holds the rule and `test=hit_too_new` and `test=hit_late` test it (`make
miss-hits-out-of-order`), but the RTL does not implement it yet, so such hits
are still stored, can be misordered or fall below the floor, and go without a
flag. Mutant 23 leaves the output of the trigger unit's AXI-active
synchronizer without a reset. Its first stage still resets, so the output
clears at the first clock edge of any reset that spans an edge, and a reset
shorter than a cycle in test mode only delays by one edge a copy of registers
that still hold their defaults; no bench run sees it, and the mutants check's
proof gave no verdict on it. Control mutant 103 lets a channel take a mark at
a stale or empty head; such a mark would lie at or before the true one and
change only how many words are read again after a rewind, which is not proven
and which no bench run sees. An upset of one channel's copy of the send and
close can corrupt that channel's part of up to two events. The ECO stage used
to look up each candidate load's driver by its name in the database, which
missed the 28 flip-flop outputs whose names hold brackets. It now finds each
driver through the timer's pin (`flow/eco_loads.tcl`), and stops with an error
on a name that neither holds; on full7's ECO source all 206 candidates are
found, the 28 among them (probe8, `runs/full7.rst`, section 6). That lookup
has not yet run inside a whole ECO stage.

## RTL freeze and the changes after it

The RTL was frozen at the commit tagged `rtl-freeze`. The changes since then
each answer a case of the plan's second review (`doc/design_review.rst`) and
carry a directed test that fails on the frozen RTL:

| Case | Change | Test |
|---|---|---|
| DR-11 | The first select after a rewind waits up to 17 cycles, until every channel holds enough words, so no idle cycle falls inside an event; the gap between events after a rewind is at most 19 cycles | `test=overlap,rewind_refill` |
| DR-20 | End bits, link valids and credit returns of the merge tree and packer, the groups' output valid and end bit, the window valid in the dispatch register and both bus stages, and the header request with its `no_window` bit held in three voted copies and repaired while they wait | `make check-merge-upset`, `make check-upset` |
| DR-21 | Each group compares times from a floor below every time it holds, exact over a whole orbit, so a readout backlog longer than half an orbit loses no hit | `test=orbit,orbit_backlog` |
| DR-22 | A double-error word dropped while its group tracks no window flags the group's next window | `test=errors,ecc_double_head` |
| DR-23 | At most 0.10 ns between the two clock pins, added to the uncertainty of the paths between the clocks (constraints only) | sign-off slack |

Case DR-19 (expired heads with in-window hits behind them on every channel of
a group, first hit 15 cycles) is open. The case of four channels that each
hold one expired head already met the limit (`test=merge,first_hit_discard`,
11 cycles).

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make test

It runs `signoff run signoff/cursa_evb.toml --only
lock,design,bench,coverage,mutants`, takes the design through synthesis,
floorplan, power grid, pin placement and placement with the flow's own checks,
runs `signoff run --early` on the placed database, and runs the project's
floorplan check, pin report and unknown-output simulation, each on the real
views and on a bad input that must fail, the merge tree's upset test
(`make check-merge-upset`) and the upsets of the event-alignment bits in the
whole block (`make check-upset`). The checks run side by side (`make -j 6`):
the function checks beside synthesis and placement, and the checks of the
placed database beside each other. On a clean clone of commit 52f662d with an
empty HOME, `.ci/run` passed in 1107 s (18.4 minutes), `make check-upset`'s
15 upset runs among its checks, with other runs busy on the machine.

| Target | What it does |
|---|---|
| `make synth` | Synthesis into `build/cursa_evb/results/1_2_yosys.v` |
| `make floorplan` | L outline, scan flip-flops, SRAMs, keep-outs, power grid and pins |
| `make place` | Timing-driven placement, scan chains, repair and legal placement, then the flow checks |
| `make cts` | Clock trees, early SRAM clocks, tree balance, setup and hold repair |
| `make route` | Global route with antenna repair and timing repair, detailed route; then, in the same session, antenna diodes and two rounds of extraction (scaled to the sign-off's RC corners), repair (buffers at SRAM pins over their limits, slew and load, hold, bounded setup, hold; the nets that a round makes timed on their global route, the unchanged cells locked) and a detailed route of the changes, then antenna rounds if a miss is left |
| `make finish` | Filler, final database `6_final.odb`, final report, GDS `6_final.gds` |
| `make eco` | In `build/cursa_evb/eco/`: extraction of the filled database in a session of its own; then, only if it shows a setup or hold miss, or a slew or load within 2% of its limit, a buffer at the driver of each such load, setup and hold repair where they miss, a detailed route of the changes from the stored route, antenna rounds and filler; then the final report and GDS |
| `make signoff` | `make eco`, the whole `signoff run` on the ECO stage's layout, and the project's scripts on the final views; fails if any fails |
| `make test` | The CI checks above |
| `make check-upset` | One upset of each voted bit that keeps the groups and the packer on one event, in the whole block against the reference model, and a control run (`runs/upset_runs.rst`) |
| `make miss-hits-out-of-order` | The directed cases of the rule for hits out of time order (DR-21), `test=hit_too_new` and `test=hit_late`; they fail until the rule's RTL is in the design, so they are outside CI |
| `make miss-first-hit-refill` | The listed misses of the first-hit limit (DR-19 and random seed 3); fails on the design as it stands, so it is outside CI |
| `make model` | The two Murphi models of the matcher (outside CI) |
| `make narrow` | In `build/cursa_evb_narrow/`: the narrow outline, rows and east pins on the base's ECO database, the grid built again, the cells in the strip placed again, far clock sinks buffered, a detailed route of the changed nets with antenna rounds and filler, then up to two rounds of the ECO stage's extraction and repair, the final report and GDS (`NARROW_BASE` may name another base work area, which is only read) |
| `make narrow-trials` | The trials of how many cells to place again, from the outline to global route (`runs/narrow_trials.rst`) |
| `make check-narrow` | Pin comparison of the two revisions, SRAM places against the base, and the floorplan check on the narrow outline, each also on a bad input that must fail |
| `make signoff-narrow` | `make narrow`, the whole `signoff run` of `signoff/cursa_evb_narrow.toml`, the checks above and the project's scripts on the narrow revision's final views; fails if any fails. `make signoff` is unchanged and builds the base alone |

Each flow stage saves its database under `build/cursa_evb/results/` and is
redone only when the content of its inputs changes (`flow/stamp.sh`). A whole
`make signoff FLOW_CORES=8` from an empty work area took 4 hours 1 minute
in run full7 (`runs/full7.rst`), with the machine's other
cores busy; the route stage is 87 minutes of it and the whole `signoff run`
53. A work area that keeps its stages reruns only those whose inputs
changed.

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
