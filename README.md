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

![Finished layout of run full12 before its ECO stage, cells coloured by unit as its key shows, filler grey](runs/routed.png)

![Narrow revision, run narrow2: the base's routed database in the narrow outline with the displaced cells placed again and routed, before timing repair (setup -1.99 ns), coloured as above](runs/narrow.png)

## Targets and results

The table gives each target of the specification against its measured
figure, with the run and commit behind it. Timing is at the slow corner with
the 5% derate and 0.25 ns setup uncertainty; sign-off figures use its own
extraction. The RTL of this commit carries the mends of the late hit order,
the idle double error, the AXI reset crossing and the entry gate enables on
top of fix (a) of DR-19. Run full12 took it from an empty work area with
the clock tree by band (`runs/cts_band.rst`) at commit 8a50a94, whose later
commits change the bench's first-hit cases and documents only
(`runs/full12.rst`). Figures marked full11c are of the RTL before the mends
(commit 0540109). Run records are in `runs/`, the table of runs in
`runs/README.rst`.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Whole sign-off, base | SIGNOFF PASS | not run at this RTL (SIGNOFF FAIL at full11c on slack and port skew, 26 checks passing); the bench's first-hit figure now fails the goal `bench_max_first_hit_cycles` (38 against 13) | full11c; full12 | open |
| Setup, core clock 8.3167 ns | met | -0.313 ns (TNS -1.3) after the ECO stage on its own extraction (-0.213 ns in the flow's final report), every miss in channel 1 of group 7, which the placement at 14 threads spread into the south-east corner; sign-off not run (`runs/full12.rst`); -0.111 ns func and -0.389 ns capture at full11c | full12, 8a50a94 | open |
| Hold, removal and recovery, every corner and mode | met | hold +0.042 ns (slow) and +0.007 ns (fast) after the ECO stage; recovery in capture -0.0997 ns at full11c, not measured since | full12; full11c | open (recovery) |
| Clock slew at register pins; port skew | at most 150 ps (typical); port skew at most 0.5 ns | `clk` registers within -0.29 and +0.35 ns of their mean in the flow's final report (3.350 to 3.994 ns), against 0.5; port skew itself not measured at this RTL (0.537 and 0.686 ns at full11c) | full12; full11c | open (not signed off) |
| Routing, DRC, LVS, antenna, IR drop, electrical | clean | 0 router violations in full12's route stage; the checks passed at full11c and were not run at this RTL | full12; full11c | not run at this RTL |
| Utilization | 45 to 55% placed | 54.5% (2,256,934 um2 of cells) | full12 placement; ci14 | met |
| Size | ceiling 176,000 logic cells (planned 88,000, estimate 32,000) | sign-off size check passes at full11c (202,230 synthesized cells with buffers) | full11c | met at full11c |
| Die area | at most 5,966,000 um2 | 5,966,000 um2 | full12 (outline unchanged) | met |
| Readout rate | at least 250 words per kcycle | 250 | ci14 bench | met |
| Merge rate | at least 1000 hits per kcycle | 1000 | ci14 bench | met |
| First-hit latency | at most 13 cycles | 38 in the sign-off runs (`overflow,hit_too_new,hit_late`), 15 in random seed 3, 8 to 11 in the others; 15 to 31 behind 8 to 24 expired heads on one channel and 502 behind a group full of them (`make miss-port-faults`, `make miss-first-hit-expired`) | bench of ff00f60; ci14 | open (DR-19) |
| Testbench | every run passes | 16 of 16 sign-off bench items; `make check-port-faults` 2 of 2; listed misses under Closed and open | ci14 | met for the sign-off bench |
| Coverage | 90% of lines and branches | 100% of lines and branches | ci14 | met |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 18 of 20 (90%) | ci14 | met, six survivors listed |
| Own scripts on the final views | pass | not run at this RTL; full8c's views passed them all | full8c | not run at this RTL |
| CI time | under 25 minutes | 1478 s beside run full12 at 14 threads | ci14, 5016255 | met |
| Narrow revision | SIGNOFF PASS, pins and SRAMs in place | not run at this RTL; narrow2 (full8's database) missed setup by 1.99 ns before its repair (`runs/narrow_trials.rst`) | narrow2 | open |

## Closed and open

Closed: the specification, interface description and review table, the two
Murphi models, the RTL of every unit at `OPEN_WINDOWS` 2 with the votes of
DR-20, the rule for hits out of time order (DR-21) and fix (a) of DR-19,
the self-checking testbench with its reference model, coverage and mutants
over their bars, the constraints of the three modes, the flow from RTL to
GDS with its ECO stage, the project's own scripts and the CI checks. Of the
faults found by cases at the ports, these are mended, each with its case:
a late hit behind a drained channel comes out of time order no more
(`late_order`), a double-error word read while its group is idle flags
every window that can hold its time (`ecc_idle_double`), the AXI reset
reaches the registers that the core reads only at `axi_clk` edges, and the
entry clock gates of the channel inputs no longer take `rst_n` into their
enable (`make check-resets` for both). `make model` passes at commit
0540109 and was not run at this RTL.

Open, each with its row in `signoff/pending` and its make target:

- First-hit latency (DR-19). The bench counts every trigger that finds the
  previous trailer taken at the port, so the sign-off runs read 38 cycles
  (`overflow,hit_too_new,hit_late`) and 15 (random seed 3) against 13, the
  goal `bench_max_first_hit_cycles`. After a window closes, a group reads
  and discards again the words between that window's start and the next,
  one a cycle through its single read port, and a trigger that comes during
  that work waits for it. Directed cases read 15, 19, 23 and 31 cycles
  behind 8, 12, 16 and 24 expired heads on one channel and 502 behind a
  group whose four buffers are full of them (`make miss-port-faults`, `make
  miss-first-hit-expired`). The bound is about 520 cycles (estimated).
- Faults at the ports that remain (`make miss-port-faults`, row
  port-faults): hits held across a floor expiry are matched one orbit later
  (`expiry_held`); a load that raises the offset discards heads and new
  hits while the idle threshold lies behind the floor (`raise_held`,
  `raise_alone`); a late hit next to the aligning `fc_bcr` after a core
  reset keeps its channel out of later events, and hits from edge k + 1 are
  missing (`reset_late_hit`, `reset_aligned_write`); an `fc_bcr` that moves
  the count drops the on-time hits that follow it (`bcr_move_ontime`).
  Mends of the offset raise (a floor step back in idle groups) and of the
  last two (a count restart with an epoch bit on every hit and window) pass
  their cases on the bench and were taken out again for area: with the
  first, the placed design reads 55.2% utilization against the 55% bar,
  and with the second as well synthesis gave 122,000 um2 more than the RTL
  of main, about 3,900 generic cells of it the count restart
  (`runs/full12.rst`). A
  discard of every head of an idle group with an expired floor passed
  `expiry_held` but lost a hit of `hit_too_new_moved` (`make check-order`).
- Review cases that fail on the RTL as it stands (`make review-seed45`,
  `make review-dr21`, `make review-rev6`, `make review-rev19`; the causes are
  in `runs/seed45.rst`, `runs/dr21_review.rst`, `runs/dr19_review.rst`,
  `runs/realign_fixes.rst` and `runs/rewind_fixes.rst`). Trial fixes for
  eight of them are kept in history (merge 897dba9) and were taken out for
  area (55.8% placed).
- The base's whole sign-off: see run full12 (`runs/full12.rst`) for the
  first layout with the banded clock tree (`runs/cts_band.rst`) and the
  mends above. The release runs have not run.
- The narrow revision `cursa_evb_narrow` (`runs/narrow_trials.rst`). Its
  stage, its sign-off configuration and the pin and SRAM comparisons exist,
  but no run of the stage with the repair of its ECO rounds has finished,
  and there are no views, no whole `signoff run` and no release run of it.

## Known weaknesses

Mutants 4 (an admission unit's idle input stuck at 1), 24 (the trigger
unit's AXI-active synchronizer output without a reset, a synchronizer that
the AXI reset's own synchronizer has made redundant), 27 and 33 (a
channel's `threshold_known` term stuck at 0), and control mutants 105 (a
channel's `usable` stuck at 1 in its mark logic) and 106 survive in the
mutants check of CI run ci14, which passes with 26 of 30 at the bar of 26;
27 and 106 sit in the compare of the too-new drop range with the group's
floor (`range_low_below_floor`), which no case aims at
(`runs/mutants_survivors.rst`, whose numbering of section 4 is of an
earlier draw). No case was written for 33 and 106 yet. An upset of one channel's copy of the send
and close can corrupt that channel's part of up to two events. The group
bounds and `floor_hold` of the admission rule are single flip-flops. The
floor's F + 8 bound holds only while the floor was loaded recently
(`runs/dr21_cost.rst`). The early idle threshold of DR-19 depends on its
guard against `fc_bcr` (`next_ready`), which only `review19_bcr_guard` of
`make review-rev19` sees; the sign-off bench passes without it
(`runs/dr19_review.rst`). The cases of `make review-rev19` ran on the RTL
only, not on a netlist.

A double-error word read while its group is idle but dropped only after a
window arrives takes no mark, so windows after the first can miss it
without a flag; windows that start after the word's true time, up to the
BX count at the drop, are flagged although they do not lose it. A write
whose last handshake comes within a setup time of the assertion of
`axi_rst_n` can leave a register partly written until its reset value
arrives two edges later (45 bits, listed as notes by `make check-resets`),
and a read as `rst_n` falls can return a mix of old and cleared counter
bits; both are stated in the interface description, section 9. The
reference model takes a hit at edge k + 1 after the aligning `fc_bcr` as
optional, and a late hit near alignment as either kept or dropped, so
`reset_aligned_write` and `reset_late_hit` rest on their own checks. The
backlog events of `expiry_held` are dispatched later than section 6 allows
and are checked by the model alone. Width 0 is supported (empty events),
so section 6 gives no lower bound on it.

## RTL freeze and the changes after it

The RTL was frozen at the commit tagged `rtl-freeze`. Each change since then
answers a case of the review table (`doc/design_review.rst`) or a case at
the ports, and carries a directed test that fails without it.

| Case | Change | Test |
|---|---|---|
| DR-11 | The first select after a rewind waits up to 17 cycles, until every channel holds enough words; the gap between events after a rewind is at most 19 cycles | `test=overlap,rewind_refill` |
| DR-19 | Region node 0 feeds the root without a link stage, and the root writes the readout FIFO without the packer's word register; normal first hit 8 cycles instead of 10 | `test=random,first_hit_refill +seed=3`, `test=merge` |
| DR-19, fix (a) | The trigger unit registers the next crossing's start and floor ahead of the crossing's end and, after a crossing that sampled no trigger, gives it to idle groups as the threshold for discarding expired heads, two cycles before the window; `first_hit_refill` 11 cycles instead of 15 | `test=random,first_hit_refill +seed=3`, `test=merge,first_hit_discard,mutant_discard_in_time`, `make review-rev19` (`review19_bcr_guard` for the guard against `fc_bcr`) |
| DR-20 | End bits, link valids and credit returns of the merge tree and packer, the groups' output valid and end bit, the window valid and the header request held in three voted copies | `make check-merge-upset`, `make check-upset` |
| DR-21 | Times compared from a floor exact over a whole orbit; hits that a group cannot place in time order dropped, counted and, when too new, flagged, by the admission unit beside each group | `test=orbit,orbit_backlog`, `test=overflow,hit_too_new,hit_late`, `make check-order` |
| DR-22 | A double-error word dropped while its group tracks no window flags every window that starts at or before the BX count of the drop plus 3, until the start or the idle threshold has passed it | `test=errors,ecc_double_head`, `ecc_idle_double` (`make check-port-faults`) |
| DR-23 | At most 0.10 ns between the two clock pins (constraints only) | sign-off slack |
| Seed 45 | The future mark is held only while every pending mark is set, so no close leaves an early mark behind the read pointer | `make check-floor-rewind`, `test=overlap,rewind_refill,refill_order,floor_rewind`, `test=random +seed=1` to `80` |
| Late hit order | A channel at its fence offers no head to the select, so a hit written after the window became complete is left out instead of coming after later times | `late_order` (`make check-port-faults`) |
| AXI reset | The registers that the core reads, and the request toggles, take the AXI reset at an `axi_clk` edge, two stages after `axi_rst_n` falls; the upset flag reaches the core through a synchronizer | `make check-resets` |
| Gate enables | The entry clock gates of the channel inputs open on the take alone, without `rst_n` | `make check-resets` |

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make test

It runs `signoff run signoff/cursa_evb.toml --only
lock,design,bench,coverage,mutants`, takes the design through synthesis and
placement with the flow's own checks, runs `signoff run --early` on the
placed database, and runs the floorplan check, pin report and unknown-output
simulation (each also on a bad input that must fail), the reset reach check
on the synthesized netlist (`make check-resets`, also on a copy of it
edited by `tests/cases/reset_reach/config_reset_at_once.sed`, which must
fail), `make check-merge-upset`,
`make check-upset`, `make check-order`, `make check-flags` and `make
check-port-faults`, side by side (`make -j 6`). `make check-flags` runs the cases
of the two flags that the interface description allows without requiring
them (an ECC flag after a rewind, the incomplete flag after an offset raised
and lowered), each also on a copy of the RTL with a fault from
`tests/cases/flags/` that must fail on the model's check of that flag. On a clean clone of commit 5016255 with an empty HOME,
`.ci/run` passed in 1478 s (run ci14), while run full12 ran its clock tree
and global route at 14 threads on the same machine.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | The flow's stages into `build/cursa_evb/results/`, each redone only when the content of its inputs changes |
| `make eco` | Extraction of the finished database in a session of its own, then, where it shows a miss, repair (loads near their limit, register clock pins over 0.15 ns slew, a delay cell after each reset input, setup repair, a buffer at each slow driver on a failing path, hold repair), detailed route of the changes, antenna rounds, filler, final report and GDS |
| `make signoff` | Both revisions in one command: `make eco`, then the base's `signoff run --record` beside `make narrow`, the project's scripts on the base's final views, the base's `signoff run --release`, the narrow revision's record and release runs with its comparisons and scripts, and the views of both; fails if any step fails (`SIGNOFF_NARROW=0` runs the base alone, `SIGNOFF_RELEASE=` leaves the release runs out). The `signoff` command writes `runs/signoff.csv` only in a run without the release bars, and the release run compares its figures with it |
| `make signoff-narrow` | The narrow stage and its checks alone, on the base's finished database |
| `make narrow` | The narrow revision as a stage on the base's finished database in `build/cursa_evb_narrow/`: outline, rows and east pins, the grid built again, the cells of the strip placed again, far clock sinks buffered, detailed route, antenna rounds and filler, then rounds of the base's ECO stage (`runs/narrow_trials.rst`) |
| `make check-narrow` | Pin comparison of the two revisions, SRAM places against the base and the floorplan check on the narrow outline, each also on a bad input that must fail |
| `make views` | Hand-off views of each revision into `build/views/` (`runs/views1.rst`) |
| `make test` | The CI checks above |
| `make check-resets` | Lists every `clk` register that the assertion of `axi_rst_n` reaches with no clock edge between, and every clock-gate enable that a reset port reaches through logic; fails on any |
| `make check-port-faults`, `make miss-port-faults` | Directed cases at the ports: those that pass on this RTL, and the open ones listed under Closed and open, which fail |
| `make model` | The two Murphi models of the matcher |
| `make miss-*`, `make review-*` | The listed misses and review cases above; they fail on the design as it stands |

In run full11, `make signoff FLOW_CORES=8` took 142 minutes from an empty
work area to the end of filler, the ECO stage 38 minutes and the base's
record run 50 minutes beside the narrow stage (`runs/full11.rst`). A whole
run from an empty work area took 3 hours 50 minutes in run full8. In run
full12, at 14 threads with CI running beside it for 25 minutes, synthesis
to the end of filler took 158 minutes.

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
