# Cursa-EVB

Cursa-EVB is the trigger-matching event builder of a 32-channel drift-tube TDC
readout ASIC in IHP SG13G2. Hits from 32 channels are SEC-DED coded into eight
channel-buffer SRAMs, triggers open time windows, eight matcher groups and a
32-way merge tree pass each window's hits earliest first, and a packer frames
them into events in a ninth SRAM that the chip's serializer drains over a
32-bit valid/ready stream. Configuration and status are on AXI4-Lite. The core
runs at 120.24 MHz, the AXI4-Lite port at 60.12 MHz. The block is one flat
level, `cursa_evb`, in an L-shaped outline around the serializer's notch.

![Finished layout of run full5 (reviewed RTL, repair after the first detailed route, antenna rounds, filler), cells coloured by unit, filler grey](runs/routed.png)

## Targets and results

The design is **not signed off**. The table gives each target of the
specification against its measured figure, the run and commit that made it,
and whether it is met. The frozen RTL (tag `rtl-freeze`, commit 9c02dd7) went
to a finished layout in run full2. The RTL of the review fixes (commit
7b0ec89, unchanged up to f0105e8; section "RTL freeze and the changes after
it") went through `make signoff` from an empty work area in run full5
(commits 08a45b7 to 6e83599, `runs/full5.rst`), with timing repair after the
first detailed route in the route stage's own session, and through the whole
sign-off (section "Sign-off of run full5"). Timing is at the slow corner with
the 5% derate, 0.25 ns setup uncertainty and 0.35 ns on the paths between
the two clocks; sign-off figures use its own extraction (capacitance times
1.12 at the slow corner, 0.88 at the fast one).

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Core clock, placed | 8.3167 ns (120.24 MHz) | reviewed RTL: +0.102 ns after the placement repair in the flow mode (scan enable free), all four modes passing the flow checks; frozen RTL: +0.07 ns | CI placement, 7b0ec89; place12, 3d780fd | met |
| Core clock, after the tree and at global route | as above | full5: -0.131 ns (TNS -1.4) after the tree's repair (as in full3 and full4), -0.180 ns (TNS -0.8) after the repair at global route, on the estimate with layer capacitances fitted to the routed extraction; the first detailed route then read -0.406 ns on extraction, where full4's read -1.665 ns | full5 | nearly met |
| Core clock, routed | as above | full5 sign-off: setup -0.124 ns in func and capture, 7 endpoints, TNS -0.293 ns, after the route stage's repair (+0.053 ns in its own view); the worst path runs through a `buf_1` that the repair added (152 fF routed, 0.76 ns); full4 read -0.446 ns | full5 | open (`runs/full5.rst`, section 3) |
| Hold at all corners | no violation | full5 sign-off: met at the slow, typical and fast corners in every mode | full5 | met |
| Clock trees | fanout 8, SRAM clocks early, trees balanced | full5 final, with the sign-off's parasitics (clock report): `clk` and `axi_clk` register means 0.052 ns apart (slow) and 0.036 ns (fast), within the bound of 0.166 ns; SRAM clock pins 0.64 to 0.94 ns ahead of the mean register clock (slow); the sign-off's clocks check passes (24 of 24 items) | full5 | met |
| Routing | no overflow, no DRC | full5: global route overflow 0, 324 diodes; first detailed route 0 violations; the route stage's repair rerouted 562 nets (0 violations) and three antenna rounds (69, 3 and 1 diodes) left no net over the rule; sign-off: antenna, routing (its items) and drc (the kit's main rules) pass; the kit's extra rule decks were left out (`runs/full5.rst`, section 5) | full5 | met, except the extra rule decks, which have no result |
| Sign-off, whole run | SIGNOFF PASS | SIGNOFF FAIL as run, only because the routing row of `signoff/pending` had nothing left under it; with that row removed, the same lines give OPEN on slack and electrical (section "Sign-off of run full5") | full5 | open (`signoff/pending`) |
| Netlist against RTL (rtl) | pass | passes on the synthesized netlist of commit f0105e8 once the matcher's one-hot selects, whose bit 0 synthesis holds inverted, are listed as moved registers (`[[retimed]]`, with the reason); without that entry 7,799 registers differed | so-rtl3, b1c8ad0; full5 | met: passes on full5's final netlist (7 of 7 items, 52 of 62,246 compare points on random cycles) |
| Utilization | 50% at RTL freeze | placed: 50.1% of the placeable L (frozen RTL), 49.7% (reviewed RTL); final: 56.4% (cell area 2,334,737 of 4,140,777 um2), within the final band of 45 to 65% | place12, 3d780fd; CI placement, 7b0ec89; full5 | met |
| Outline | L about 1.6 times as wide as tall | 3140 by 1900 um, notch 600 by 200 um | place12 | met (ratio 1.65) |
| Pins by edge, 86.4% rule | as the floorplan states | every pin on its edge, channel order kept; the pin report and the floorplan check pass on full5's final database | pin report, full5 | met |
| Size | about 32,000 cells; sign-off bar 96,000 logic cells | 88,005 logic cells (reviewed RTL) | size, full3 | met against the bar; the specification's 64,000 planned cells is twice the requirements' figure |
| Readout rate | at least 250 words per kcycle | 250 | bench, full5 | met |
| Merge rate | at least 1000 hits per kcycle | 1000, with no idle cycle inside an event after a rewind | bench, full5 | met |
| First-hit latency | at most 13 cycles | 11 in the sign-off runs (13 in the merge run); 15 with four in-window hits behind an expired head on every channel of a group and 14 in random seed 3, both listed misses (`make miss-first-hit-refill`, DR-19) | bench, full3; miss target, 3afe4ff | met in the sign-off runs; open for DR-19 |
| Testbench | every run passes | 12 of 12 runs (16 of 16 items); gatesim 24 of 24 on the synthesized and the final netlist | full5 | met |
| Coverage | 90% of lines and branches | 1020 of 1020 lines, 435 of 435 branches | coverage, 7b0ec89 | met |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 19 of 20 in control, after four testbench cases for the survivors 8, 26, 27 and control 95 | so-tb2, 777f704 (the testbench of b573b22); the full5 sign-off passes mutants | met; survivor 23 (the AXI synchronizer's output never reset) changes no output by the reasoning under "Known weaknesses", which is not proven; control 103 survives |
| Own scripts on the final views | pass | on full5's final database, run by `make signoff`: floorplan check at the final stage (56.4%), pin report, scan shift through all 8 chains (0 wrong, 0 unknown), unknown outputs after reset, and the clock report (trees 0.052 ns apart at slow, 0.036 ns at fast; SRAM clock pins 0.64 to 0.94 ns early) all pass | full5 | met |

### Sign-off of run full5

`make signoff FLOW_CORES=8` started from an empty work area at 12:13 at
commit 08a45b7. The checkout moved to eb9b0e2 before the route stage and to
6e83599 after the route stage stopped on EST-0104, and the stage ran again
from the run's own global route (`runs/full5.rst`, section 2). The run
reached the ECO stage's GDS at 16:35 and then ran the whole `signoff run`
at 8 cores, with the kit's extra rule decks left out (`decks.extra_rules =
false`, with the reason in `signoff/cursa_evb.toml`). Its lines:

- Pass: design, size, structure, bench (16 of 16 items), equiv, crossings,
  antenna, placement, coverage, gatesim (24 of 24), grid, power,
  parasitics, corners, macros, lvs (10 of 10), drc (3 of 3, the kit's main
  rules), mutants and rtl (7 of 7, on the final netlist).
- Open, on `signoff/pending`: slack (setup -0.124 ns in func and capture at
  the slow corner, 7 endpoints, TNS -0.293 ns; hold met everywhere) and
  electrical (SRAM pins only: 2 slew misses on data inputs at the slow
  corner, 5 load misses on data outputs at the slow corner and 3 at
  typical).
- Routing: every item of the check passes; it failed only on the
  `signoff/pending` row of run full4's minimum-area misses, which had
  nothing left under it and is now removed.
- Pass also: ir (2 of 2), exceptions (3 of 3), clocks (24 of 24),
  constrained (26 of 26) and sdc (30 of 30) in every mode and corner, and
  goals (3 of 3).
- N/A: lock (the work area had no lock to compare), record (its 16 figures
  went to `runs/signoff.csv`, the first whole run to write it), levels,
  faults, frozen and rebuilt.
- Verdict as run: `SIGNOFF FAIL cursa_evb (not signed off): 25 passed;
  failed: routing; open: slack, electrical`.

The sign-off took 61 minutes (16:36 to 17:38), and the project's own
scripts followed and passed (table above). The second `make signoff`
command ran from 14:08 to 17:48; the whole run, with its stopped route
stage, took 5 hours 35 minutes.

Closed: the specification and interface description, the review table, the
two Murphi models, the RTL of every unit at full size with `OPEN_WINDOWS` 2,
the self-checking testbench with its reference model, every run passing, with
coverage and mutants over their bars; the constraints of the three modes; the
flow from RTL to GDS with its own hooks; the sign-off configuration; the
project's own scripts; and the CI checks.

Open: setup at the slow corner (-0.124 ns, 7 endpoints) and the SRAM pins'
slew and load misses of run full5. The route stage's repair times the nets
that it makes on their global route, with the fitted layer values, and
ended at +0.053 ns in its own view; the worst routed path runs through a
`buf_1` that it added, whose net routed to 152 fF. A last repair on the
routed database needs a detailed route from a stored route, which stops on
DRT-1010 (`runs/full3.rst`, section 4). The kit's extra rule decks have no
result on run full5, and only part of one on run full4 (`runs/full5.rst`,
section 5). Review case DR-19 is open. Each stands in `signoff/pending` or
in `runs/`.

Known weaknesses: the first-hit latency has no margin. A group that holds an
expired head with in-window hits behind it on every channel needs a refill
read for each channel before its first select, and takes 15 cycles (DR-19);
random seed 3 takes 14. Hits too new for a group's floor are not dropped with
a flag, and a hit that arrives more than offset, width and latency after its
time can fall below the floor (interface description, section 6). Mutant 23
leaves the output of the trigger unit's AXI-active synchronizer without a
reset. Its first stage still resets, so the output clears at the first clock
edge of any reset that spans an edge, and a reset shorter than a cycle in
test mode only delays by one edge a copy of registers that still hold their
defaults; no bench run sees it, and the mutants check's proof gave no verdict on
it. Control mutant 103 lets a channel take a mark at a stale or empty head;
such a mark would lie at or before the true one and change only how many
words are read again after a rewind, which is not proven and which no bench
run sees. The group's output register, the window valid on the window bus and
the trigger unit's header request are still single flip-flops that keep the
groups on one event (DR-20). An upset of one channel's copy of the send and
close can corrupt that channel's part of up to two events.

### RTL freeze and the changes after it

The RTL was frozen at the commit tagged `rtl-freeze`. The changes since then
each answer a case of the plan's second review (`doc/design_review.rst`) and
carry a directed test that fails on the frozen RTL:

| Case | Change | Test |
|---|---|---|
| DR-11 | The first select after a rewind waits up to 17 cycles, until every channel holds enough words, so no idle cycle falls inside an event; the gap between events after a rewind is at most 19 cycles | `test=overlap,rewind_refill` |
| DR-20 | End bits, link valids and credit returns of the merge tree and packer held in three voted copies and repaired while they wait | `make check-merge-upset` |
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
views and on a bad input that must fail, and the merge tree's upset test
(`make check-merge-upset`).

| Target | What it does |
|---|---|
| `make synth` | Synthesis into `build/cursa_evb/results/1_2_yosys.v` |
| `make floorplan` | L outline, scan flip-flops, SRAMs, keep-outs, power grid and pins |
| `make place` | Timing-driven placement, scan chains, repair and legal placement, then the flow checks |
| `make cts` | Clock trees, early SRAM clocks, tree balance, setup and hold repair |
| `make route` | Global route with antenna repair and timing repair, detailed route; then, in the same session, antenna diodes, extraction scaled to the sign-off's RC corners and timing repair with the unchanged cells locked (the nets that the repair makes timed on their global route), a detailed route of the changed nets, and antenna rounds if a miss is left |
| `make finish` | Filler, final database `6_final.odb`, final report, GDS `6_final.gds` |
| `make eco` | Extraction and report of the filled database, final report and GDS in `build/cursa_evb/eco/` (it changes nothing: the repair is in the route stage) |
| `make signoff` | `make eco`, the whole `signoff run` on the ECO stage's layout, and the project's scripts on the final views; fails if any fails |
| `make test` | The CI checks above |
| `make miss-first-hit-refill` | The listed misses of the first-hit limit (DR-19 and random seed 3); fails on the design as it stands, so it is outside CI |
| `make model` | The two Murphi models of the matcher (outside CI) |

Each flow stage saves its database under `build/cursa_evb/results/` and is
redone only when the content of its inputs changes (`flow/stamp.sh`). A whole
`make signoff` has not yet run end to end. Run full3, started as `make
signoff` at 8 threads from an empty work area with other jobs on the
machine, took 7.2 minutes for synthesis, 22.5 for floorplan and placement
and about 10 for the flow checks, 17.1 for the clock trees, 48.7 for global
route with its repair and about 85 for the first detailed route; it stopped
there (`runs/full3.rst`). Its layout was finished by hand in 12 minutes, and
its whole `signoff run` at 10 cores is timed in `runs/full3.rst`.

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
