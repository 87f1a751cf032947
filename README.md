# Cursa-EVB

Cursa-EVB is the trigger-matching event builder of a 32-channel drift-tube TDC
readout ASIC in IHP SG13G2. Hits from 32 channels are SEC-DED coded into eight
channel-buffer SRAMs, triggers open time windows, eight matcher groups and a
32-way merge tree pass each window's hits earliest first, and a packer frames
them into events in a ninth SRAM that the chip's serializer drains over a
32-bit valid/ready stream. Configuration and status are on AXI4-Lite. The core
runs at 120.24 MHz, the AXI4-Lite port at 60.12 MHz. The block is one flat
level, `cursa_evb`, in an L-shaped outline around the serializer's notch. A
second revision, `cursa_evb_narrow`, is the same netlist in an outline 125.6
um narrower.

![Finished layout of run full7, cells coloured by unit as its key shows, filler grey](runs/routed.png)

![Narrow revision, run narrow2: the base's routed database in the narrow outline with the displaced cells placed again and routed, before timing repair (setup -1.99 ns), coloured as above](runs/narrow.png)

## Targets and results

The table gives each target of the specification against its measured
figure, with the run and commit behind it. Timing is at the slow corner with
the 5% derate and 0.25 ns setup uncertainty; sign-off figures use its own
extraction. Two RTL states appear: the RTL of commit a1acbdf (the DR-20 votes,
runs full8 and full8c) and the RTL of this commit, which adds the rule for
hits out of time order (DR-21) and the shorter merge path (DR-19) and has
run through placement only. Run records are in `runs/`, the table of runs in
`runs/README.rst`.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Whole sign-off, base | SIGNOFF PASS | full8 from an empty work area: SIGNOFF FAIL on three items (setup, removal, clock slew), 26 of 28 checks passing; full8c, the ECO stage again with a repair for each: SIGNOFF FAIL on one item, 27 of 28 checks passing, because its reset delay cell cost the recovery in capture (the repair is narrowed in e517f22, not yet run) | full8c, 3dc7002; full8, a1acbdf | open |
| Setup, core clock 8.3167 ns | met | full8c sign-off +0.0546 ns; full8 -0.017 ns (one path); this commit's RTL placed +0.043 ns | full8c; full8; CI placement, 84fa788 | met at a1acbdf's RTL |
| Hold, removal and recovery, every corner and mode | met | full8c: hold +0.0293 ns (fast), removal of `rst_n` +0.2246 ns (capture, fast), recovery -0.447 ns (capture, slow, 16 endpoints behind the reset delay cell); full8: removal -0.015 ns, recovery +0.173 ns | full8c; full8 | open (recovery) |
| Clock slew at register pins | at most 150 ps (typical) | full8c 108.74 ps, 0 pins over; full8 208 ps on 2 of 18,984 pins | full8c; full8 | met |
| Routing, DRC, LVS, antenna, IR drop, electrical | clean | full8c: routing, DRC (3 of 3), LVS (10 of 10), antenna, IR (2 of 2) and electrical (28 of 28) pass | full8c | met |
| Utilization | 45 to 55% placed | 54.0% at this commit's RTL; 56.3% final in full8 (band 45 to 65%) | CI placement, 84fa788; full8 | met |
| Size | ceiling 176,000 logic cells (planned 88,000, estimate 32,000) | 97,105 logic cells at this commit's RTL; 87,201 at a1acbdf | size check on 84fa788; full8 | met |
| Readout rate | at least 250 words per kcycle | 250 | CI bench, 84fa788 | met |
| Merge rate | at least 1000 hits per kcycle | 1000 | CI bench, 84fa788 | met |
| First-hit latency | at most 13 cycles | 9 to 11 in the sign-off runs; 13 in `first_hit_refill` and random seed 3 (15 and 14 before the shorter path); 14 with six expired heads on one channel and 17 with two on every channel of a group (`make miss-first-hit-expired`) | CI bench, 84fa788; runs/dr19_path.rst | open (DR-19) |
| Testbench | every run passes | 12 of 12 sign-off runs; random seeds 59 of 60 (1 to 60) pass, seed 45 fails; worst first hit 13 cycles (seed 3) | CI, 84fa788; runs/random_seeds.rst, 3d10732 | open (seed 45) |
| Coverage | 90% of lines and branches | 1101 of 1101 lines, 481 of 481 branches | CI, 84fa788 | met |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 18 of 20 (90%) | CI, 84fa788 | met, five survivors listed |
| Own scripts on the final views | pass | floorplan check, pin report, clock report, scan shift through 8 chains, unknown outputs after reset: all pass on full8c's views (and on full8's) | full8c; full8 | met |
| Narrow revision | SIGNOFF PASS, pins and SRAMs in place | narrow2: the 2,589 cells of the strip placed again, routed with 0 violations, 59.7% of the narrow core; setup -1.990 ns (TNS -136) on the flow's extraction, hold +0.079 / +0.029 ns; the repair stopped on EST-0104; `make check-narrow` passes (north 864, south 3, west 22 and notch 34 pins equal, 98 east pins moved 125.6 um west, nine SRAMs in place); the sign-off groups frozen, placement, grid, antenna, macros, size, structure and equiv pass; timing, routing, DRC, LVS and views not run | narrow2 on full8's database, runs/narrow_trials.rst | open |

## Closed and open

Closed: the specification, interface description and review table, the two
Murphi models, the RTL of every unit at `OPEN_WINDOWS` 2 with the votes of
DR-20 and the rule for hits out of time order (DR-21), the self-checking
testbench with its reference model, coverage and mutants over their bars, the
constraints of the three modes, the flow from RTL to GDS with its ECO stage,
the project's own scripts and the CI checks. `make model` passes at commit 3d10732. Run full7 passed the whole
sign-off at the RTL of commit f0105e8 (`runs/full7.rst`).

Open, each with its row in `signoff/pending` and its make target:

- First-hit latency (DR-19). The shorter merge path brings the case of four
  in-window hits behind an expired head on every channel to 13 cycles, but a
  group that discards several expired heads after the window arrives still
  needs one read of its single read port for each (`make
  miss-first-hit-expired`).
- Two review cases of the seed 45 fix (`make review-seed45`,
  `runs/seed45.rst`). `review45_first_hit` writes its first hit after 15
  cycles, because a rewind gives back 41 words that the group discards
  through its single read port, and `review45_idle_floor` loses 10 of 16
  hits, flagged, under an idle floor that a channel of late hits holds back.
  The lost hit of seed 45 itself (`make miss-floor-rewind`) is fixed.
- Three review cases of the DR-21 rule (`make review-dr21`,
  `runs/dr21_review.rst`): a realigning `fc_bcr` drops hits as late without
  a flag, a close while the floor is wrapped drops the next event's hits
  with a flag, and the second edge after the first `fc_bcr` stores hits
  unaligned.
- The base's whole sign-off. Run full8c, the ECO stage of 3dc7002 on run
  full8's layout, fails only the recovery of `rst_n` in capture (-0.447 ns),
  because its delay cell went before the whole reset net
  (`runs/full8c.rst`). The narrowed repair (e517f22) has not run, and no
  whole `make signoff` has run at the RTL of this commit. The release run of
  both revisions has not run.
- The narrow revision `cursa_evb_narrow` (`runs/narrow_trials.rst`). Its
  stage, its sign-off configuration and the pin and SRAM comparisons exist,
  but the displaced cells land up to 1.1 mm from their base places and the
  routed database misses setup by 1.99 ns, and the repair in the ECO
  sessions stopped on EST-0104 (`narrow-setup` in `signoff/pending`). No
  views, no whole `signoff run` and no release run of both revisions.

## Known weaknesses

Mutants 4 (an admission unit's idle input stuck at 1), 24 (the trigger
unit's AXI-active synchronizer output without a reset), 27, and control 102
and 105 survive; 27 and 105 sit in the compare of the too-new drop range with
the floor, which no case aims at (`runs/mutants_survivors.rst`). An upset of
one channel's copy of the send and close can corrupt that channel's part of
up to two events. The group bounds and `floor_hold` of the admission rule
are single flip-flops. The floor's F + 8 bound holds only while the floor was
loaded recently (`runs/dr21_cost.rst`).

## RTL freeze and the changes after it

The RTL was frozen at the commit tagged `rtl-freeze`. Each change since then
answers a case of the review table (`doc/design_review.rst`) and carries a
directed test that fails without it.

| Case | Change | Test |
|---|---|---|
| DR-11 | The first select after a rewind waits up to 17 cycles, until every channel holds enough words; the gap between events after a rewind is at most 19 cycles | `test=overlap,rewind_refill` |
| DR-19 | Region node 0 feeds the root without a link stage, and the root writes the readout FIFO without the packer's word register; normal first hit 8 cycles instead of 10 | `test=random,first_hit_refill +seed=3`, `test=merge` |
| DR-20 | End bits, link valids and credit returns of the merge tree and packer, the groups' output valid and end bit, the window valid and the header request held in three voted copies | `make check-merge-upset`, `make check-upset` |
| DR-21 | Times compared from a floor exact over a whole orbit; hits that a group cannot place in time order dropped, counted and, when too new, flagged, by the admission unit beside each group | `test=orbit,orbit_backlog`, `test=overflow,hit_too_new,hit_late`, `make check-order` |
| DR-22 | A double-error word dropped while its group tracks no window flags the group's next window | `test=errors,ecc_double_head` |
| DR-23 | At most 0.10 ns between the two clock pins (constraints only) | sign-off slack |
| Seed 45 | The future mark is held only while every pending mark is set, so no close leaves an early mark behind the read pointer | `make miss-floor-rewind`, `test=random +seed=1` to `80` |

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make test

It runs `signoff run signoff/cursa_evb.toml --only
lock,design,bench,coverage,mutants`, takes the design through synthesis and
placement with the flow's own checks, runs `signoff run --early` on the
placed database, and runs the floorplan check, pin report and unknown-output
simulation (each also on a bad input that must fail), `make
check-merge-upset`, `make check-upset`, `make check-order` and `make
check-flags`, side by side (`make -j 6`). `make check-flags` runs the cases
of the two flags that the interface description allows without requiring
them (an ECC flag after a rewind, the incomplete flag after an offset raised
and lowered), each also on a copy of the RTL with a fault from
`tests/cases/flags/` that must fail on the model's check of that flag. On a clean clone of commit 84fa788 with an empty HOME,
`.ci/run` passed in 1566 s with other runs busy on the machine.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | The flow's stages into `build/cursa_evb/results/`, each redone only when the content of its inputs changes |
| `make eco` | Extraction of the finished database in a session of its own, then, where it shows a miss, repair (loads near their limit, register clock pins over 0.15 ns slew, a delay cell after each reset input, setup repair, a buffer at each slow driver on a failing path, hold repair), detailed route of the changes, antenna rounds, filler, final report and GDS |
| `make signoff` | Both revisions in one command: `make eco`, then the base's `signoff run --release --record` beside `make narrow`, the project's scripts on the base's final views, the narrow revision's `signoff run --release --record` with its comparisons and scripts, and the views of both; fails if any step fails (`SIGNOFF_NARROW=0` runs the base alone, `SIGNOFF_RELEASE=` without the release bars) |
| `make signoff-narrow` | The narrow stage and its checks alone, on the base's finished database |
| `make narrow` | The narrow revision as a stage on the base's finished database in `build/cursa_evb_narrow/`: outline, rows and east pins, the grid built again, the cells of the strip placed again, far clock sinks buffered, detailed route, antenna rounds and filler, then rounds of the base's ECO stage (`runs/narrow_trials.rst`) |
| `make check-narrow` | Pin comparison of the two revisions, SRAM places against the base and the floorplan check on the narrow outline, each also on a bad input that must fail |
| `make views` | Hand-off views of each revision into `build/views/` (`runs/views1.rst`) |
| `make test` | The CI checks above |
| `make model` | The two Murphi models of the matcher |
| `make miss-*`, `make review-*` | The listed misses and review cases above; they fail on the design as it stands |

A whole `make signoff FLOW_CORES=8` from an empty work area took 3 hours 50
minutes in run full8, the route stage 1 hour 44 minutes of it.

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
