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

![Finished layout of run full16 (RTL of cc71650, row C 140 um above the notch) after its route stage and final report, before an ECO stage, cells coloured by unit as its key shows, filler grey](runs/routed.png)

![Narrow revision, run narrow2: the base's routed database in the narrow outline with the displaced cells placed again and routed, before timing repair (setup -1.99 ns), coloured as above](runs/narrow.png)

## Targets and results

The table gives each target of the specification against its measured
figure, with the run and commit behind it. Timing is at the slow corner with
the 5% derate and 0.25 ns setup uncertainty; sign-off figures use its own
extraction. The RTL of this commit (that of commit a09ea25) carries the
mends of the faults found at the ports (the table "RTL freeze and the
changes after it") on top of fix (a) of DR-19, and forms each head's offset
and each channel's full test beside the select and the pick. Its layout,
run full17, reached global route from an empty work area
(`runs/full17.rst`). Run full16 laid out the RTL of commit cc71650, which
differs from this commit's only in those adders (proven equivalent), with
row C 140 um above the notch, through its route stage and final report
(`runs/full16.rst`). The last layout that went through the ECO stage and
`make signoff` is run full15e, of the RTL of commit 8d14ee4 with row C 60 um
above the notch and the flow of commit 93f6ed5 (`runs/full15e.rst`), whose
ECO stage this commit keeps unchanged. Run records are in `runs/`, the
table of runs in `runs/README.rst`.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Whole sign-off, base | SIGNOFF PASS | not signed off. At full15e (RTL of 8d14ee4) every check passed in every item but slack (setup -0.305 ns), with no verdict from routing, levels, goals, faults and record before that landing; no sign-off run of full16 or full17 | full15e, 93f6ed5 | open |
| Setup, core clock 8.3167 ns | met | full17 (RTL of a09ea25): -0.279 ns after the clock tree's repair, -0.889 ns at global route before its repair (full16 -1.567), -0.801 ns (177 endpoints, group 4's run count the worst) after the route stage's first repair, where the stage was stopped (full16 -0.688); full16 (RTL of cc71650, row C at 140 um): -0.518 ns after the route stage's second repair and -0.296 ns (TNS -1.0) at the final report, worst group 6's output payload, against -0.591 ns at full15's final report; full15e: -0.305 ns at sign-off on group 6's read address, which has +0.27 ns or more at full16's global route | full17, full16, full15e | open |
| Hold, removal and recovery, every corner and mode | met | full15e (RTL of 8d14ee4): met: worst hold or removal +0.051 ns (`capture`, fast, `rst_n` to group 3); removal from `axi_rst_n` to the AXI reset synchronizer +0.172 ns (slow), +0.113 (typical), +0.072 (fast), against -0.403 ns at full15 | full15e, 93f6ed5 | met |
| Clock slew at register pins; port skew | at most 150 ps (typical); port skew at most 0.5 ns | full15e (RTL of 8d14ee4): the clocks check passes (24 of 24 items besides its pending item, port skew of both clocks within 0.5 ns); the ECO stage's extraction puts `axi_clk`'s registers at 3.892 to 4.463 ns against a mean of 4.179 (slow), the AXI reset synchronizer on a chain of 42 buffers from the port, against 5.06 ns at full15 | full15e, 93f6ed5 | met |
| Routing, DRC, LVS, antenna, IR drop, electrical | clean | full15e (RTL of 8d14ee4): drc, lvs, antenna and electrical pass; 0 router violations after each detailed route, the ECO stage's included; power passes; ir passes (2 of 2 items besides its pending item); sign-off's routing check had given no verdict when this commit landed | full15e, 93f6ed5 | met but for the routing check's verdict |
| Utilization | 45 to 62% placed (the project's band; the outline is the die-area limit) | 61.4% (2,540,519 um2 of cells) | full17 placement, a09ea25 | met |
| Size | ceiling 176,000 logic cells (planned 88,000, estimate 32,000) | sign-off size check passes | full15, 84552c4 | met |
| Die area | at most 5,966,000 um2 | 5,966,000 um2 | full12 (outline unchanged) | met |
| Readout rate | at least 250 words per kcycle | 250 | ci14 bench | met |
| Merge rate | at least 1000 hits per kcycle | 1000 | ci14 bench | met |
| First-hit latency | at most 13 cycles | 25 in the sign-off run `overflow,hit_too_new,hit_late,hit_too_new_middle,held_floor_young`, 8 to 13 in the others; at most 14 behind a run of expired heads of one time on one channel, but 15 when the run arrives in the last three crossings before the trigger (at most 13 with 8 to 24 heads in `make check-port-faults`, 10 to 12 with 12 to 24 after an `fc_bcr` that moves the count) and 8 behind a group full of them; 15 with two expired heads on every channel of a group (`make miss-first-hit-expired`) | run so-f15 at 8d14ee4, port cases at 91a7257 and 8d14ee4; the 15 cycles at e4ef3be | open (DR-19) |
| Testbench | every run passes | 16 of 16 sign-off bench items (run so-func18 at b2fb008, RTL of a09ea25); `make check-port-faults` 33 of 33 at b2fb008 (seed 1), the 5 cases `bcr_full_*` of the overflow record also seeds 2 to 6 at cc71650; `make check-order`, `check-flags`, `check-upset`, `check-merge-upset`, `check-floor-rewind`, `check-resets` and `check-unknowns` pass at cc71650, whose RTL is proven equivalent to a09ea25's; gate-level runs of a final netlist last ran in the full15e sign-off; listed misses under Closed and open | so-func18; make targets at cc71650 and b2fb008 | met for the sign-off bench |
| Coverage | 90% of lines and branches | passes (3 of 3 items, lines 99.85%) | so-func18 at b2fb008 | met |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 18 of 20 (90%) | so-func18 at b2fb008 | met |
| Own scripts on the final views | pass | not reached at full15e (the session's landing came before `make signoff`'s steps after the sign-off run); full8c's views passed them all | full8c | not run at this RTL |
| CI time | under 25 minutes | 4403 s for the CI run of commit fcff424 | CI of fcff424 | open |
| Narrow revision | SIGNOFF PASS, pins and SRAMs in place | not run at this RTL; narrow2 (full8's database) missed setup by 1.99 ns before its repair (`runs/narrow_trials.rst`) | narrow2 | open |

## Closed and open

Closed: the specification, interface description and review table, the two
Murphi models, the RTL of every unit at `OPEN_WINDOWS` 2 with the votes of
DR-20, the rule for hits out of time order (DR-21) and fix (a) of DR-19,
the self-checking testbench with its reference model and coverage over its
bar, the constraints of the three modes, the flow from RTL to GDS with its
ECO stage, the project's own scripts and the CI checks. Of the faults found
by cases at the ports, these are mended, each with its case in `make
check-port-faults` (or `make check-resets`), which fails on the RTL before
the mend: a late hit behind a drained channel (`late_order`), a
double-error word read while its group is idle and dropped then or after a
window arrives (`ecc_idle_double`, `ecc_idle_read_late`), the AXI reset of
the registers that the core reads and the entry gate enables (`make
check-resets`), a short power-up reset whose copy loaded the registers
before their reset values (`power_up_short_reset`), a late hit next to the
aligning `fc_bcr` after a core reset (`reset_late_hit`,
`reset_aligned_write`), an `fc_bcr` that moves the count
(`bcr_move_ontime`), a load that raises the offset (`raise_held`,
`raise_alone`), and first hits behind runs of expired heads of one time
(`first_hit_expired` with 8 to 24 heads, `first_hit_expired_full`,
`dr19_late_expired`, and `first_hit_expired_moved` after an `fc_bcr` that
moves the count), hits held across a floor expiry after a readout held off
for two orbits (`expiry_held`, `expiry_held_offset`), hits of both counts
at an `fc_bcr` that moves the count while events are in flight
(`bcr_flight_new`, `bcr_flight_new_offset`, `bcr_flight_idle`), and hits
of the count before a restart that wait in the input buffers
(`bcr_input_held`, `bcr_input_full`), and drops at a full channel buffer
across an `fc_bcr` that moves the count, each recorded against its own
count (`bcr_full_new_30`, `_120`, `_200`, `_400` and `bcr_full_old`), also
out of time order over the four channels of a group and at the last
crossing before the restart floor (`bcr_full_unordered`,
`bcr_full_orbit_end`).
`bcr_late_new`, a late hit of the new
count in a window that starts before the restart, passes on the RTL before
these mends as well. `make model` passes at commit 0540109 and was not run
at this RTL.

Open, each with its row in `signoff/pending` and its make target:

- First-hit latency (DR-19): 25 cycles in the sign-off run
  `overflow,hit_too_new,hit_late,hit_too_new_middle,held_floor_young`,
  where a channel that writes a hit in every cycle keeps a backlog of expired heads of different times, and 15
  cycles with two expired heads on every channel of a group (`make
  miss-first-hit-expired`), against 13. Each such head costs one refill
  through the group's single read port after the window arrives.
- Review cases that fail on the RTL as it stands: `review45_idle_floor`
  (`make review-seed45`), `review21_wrapped_close` (`make review-dr21`),
  `review6_realign_flight` and `review6_pending_order` (`make
  review-rev6`), `review19_rewind_gap` and `review19_rewind_ontime` (`make
  review-rev19`). The causes are in `runs/seed45.rst`,
  `runs/dr21_review.rst`, `runs/dr19_review.rst`, `runs/realign_fixes.rst`
  and `runs/rewind_fixes.rst`.
- The base's sign-off. The last layout through `make signoff`, run
  full15e (`runs/full15e.rst`, RTL of 8d14ee4), missed setup by 0.305 ns
  on group 6's read address, which the placement had spread along a south
  band 240 um high. Row C now stands 140 um above the notch. Run full16
  (`runs/full16.rst`) of that floorplan brought the read address to +0.27
  ns at global route and gave -0.296 ns at its final report, on group 6's
  output payload, whose offset adder sat behind the select. Run full17
  (`runs/full17.rst`), of this commit's RTL with that adder beside the
  select, has reached global route (-0.889 ns before its repair, against
  -1.567 ns for full16), and its route stage, stopped after its first
  repair, stood at -0.801 ns on 177 endpoints, worse than full16's -0.688
  ns on 39, with group 4's run count in channel BC the worst. Its finish and
  ECO stages, `make signoff` and the release runs have not run.
- The narrow revision `cursa_evb_narrow` (`runs/narrow_trials.rst`). Its
  stage, its sign-off configuration and the pin and SRAM comparisons exist,
  but no run of the stage with the repair of its ECO rounds has finished,
  and there are no views, no whole `signoff run` and no release run of it.

## Known weaknesses

Mutants that survive the function checks at b2fb008 (run so-func18): 22
(a pipe stage of a channel's pointer decision without reset, taken as
equivalent), 28 (a decoder-valid term of `push_bad` stuck at 0), 29 (one
node of `range_low_below_floor` inverted) and control mutants 92 (a run
stop of the run skip) and 99 (a group's `hold` inverted
in the admission register of group 7). Survivors 22, 28 and 29 are argued
in `runs/mutants_e4ef3be.rst`, where they are numbered 22, 26 and 27.
Survivors 1 and 11 of run so-f15 are caught by `discard_in_time_channel26`
and `bcr_input_stream` (`runs/mutants_restart.rst`). A survivor in the
logic of `ahead_high_next` of group 3, one node of `less_than()`
inverted, is caught by `bcr_full_unordered` and `bcr_full_orbit_end`
(`runs/mutants_ahead_high.rst`). An upset of one channel's copy of the send
and close can
corrupt that channel's part of up to two events. The group bounds and
`floor_hold` of the admission rule are single flip-flops. The floor's F + 8
bound holds only while the floor was loaded recently
(`runs/dr21_cost.rst`). The early idle threshold of DR-19 depends on its
guard against `fc_bcr` (`next_ready`), which only `review19_bcr_guard` of
`make review-rev19` sees; the sign-off bench passes without it
(`runs/dr19_review.rst`). The cases of `make review-rev19` ran on the RTL
only, not on a netlist.

A double-error word read while its group is idle and dropped after a
window arrives is never read again after a rewind, so the later windows
rely on the bound of the drop, which also flags windows that start after
the word's time, up to the BX count at the drop plus 3, although they do
not lose it. A write whose last handshake comes within a setup time of the
assertion of `axi_rst_n` can leave a register partly written until its
reset value arrives two edges later (45 bits, listed as notes by `make
check-resets`), and a read as `rst_n` falls can return a mix of old and
cleared counter bits; both are stated in the interface description,
section 9. After every core reset the reference model allows the
incomplete flag for about offset + latency crossings, whatever the offset.
The reference model places a hit held back by a count restart by its
scheduled crossing, which `review6_realign_flight` reads as a fault. A
late hit of the new count taken from the edge after a restart is held by
every window of the new count that covers its time, also one that starts
before the restart (`bcr_late_new`). Restarts must lie at least 600 cycles
apart (interface description, section 3), and `ch_ready` may fall for 3 to
8 cycles after a restart. The restart cases run at `OPEN_WINDOWS` 2
only, since the bench is built at that size. The windows of the count
before a restart complete at edge `k + 10` at the earliest, as the last
hit of that count taken from an input buffer reaches a group's fence in
that edge with no cycle to spare, and the bit that tells the trigger unit
so (`old_written`) is a single flip-flop. While a group reads windows of
the count before a restart it still compares stale words with the
threshold, which only a single-bit ECC correction right after the restart
can reach, and no case covers it. The random run can leave the placement
bound of section 6, because a stream held for a few hundred cycles under a
short orbit lets a backlog of events grow (`+test=random +seed=11`, orbit
512). Once a trigger is sampled beyond that bound while an earlier trailer
is surely not yet written, the reference model lets every event not yet
read out, and every event whose trigger comes before the block has been
quiet for 600 cycles, lack hits without a flag. The hits of those events
are then checked for order only, and their overflow flag is free. The
dispatch bound of section 6 cannot be seen at the ports, so the model does
not test it. The backlog events of `expiry_held` are
dispatched later than section 6 allows and are checked by the model alone.
The discard of words held across a floor wrap tells a threshold past the
wrapped floor by the dispatch bound of section 6, so an idle group that
waits for a trigger dispatched later than the bound may discard that
trigger's hits. A channel that keeps a word read as later than the idle
threshold although it lies before it holds its later hits behind that word
out of time order, and each of them is then read an orbit late, for as long
as hits keep coming. The floor wrap is the only way into that state found
so far, and the discard above closes it. The record of the new count's
drops orders them from the restart floor (`L + 3 - admit_span`), so drops
of times at or after that floor, made while windows of the count before
are still read almost an orbit after the restart, would be ordered
wrongly, and a double-error bound taken after a restart
flags every window of the count before that is still read. A new count's
too-new drop recorded while windows of the count before are read stands
for the span from the first new window's start to `admit_top`.
Width 0 is supported (empty events), so section 6 gives no lower bound on
it.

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
| Power-up copy | The core loads its copy of the configuration only while a synchronized valid bit of the registers, cleared by the AXI reset, is set | `power_up_short_reset` (`make check-port-faults`) |
| Count restart | Every `fc_bcr` that aligns or moves the BX count restarts it with an epoch bit on stored words, windows and the idle threshold; hits from the next edge on are tested against the new count, and hits of the count before that still wait in the input buffers are written with its epoch and bounds | `reset_late_hit`, `reset_aligned_write`, `bcr_move_ontime`, `bcr_input_held`, `bcr_input_full` (`make check-port-faults`) |
| Restart in flight | A close that leaves the last window of the count before a restart takes the floor of the idle threshold at BX 0 of the new count; an idle group keeps its held words at a restart while a trigger of the old count waits, and tests against the threshold only the words of its own epoch | `bcr_flight_new`, `bcr_flight_new_offset`, `bcr_flight_idle`, `bcr_late_new` (`make check-port-faults`) |
| Offset raise | An idle group whose floor lies at or after the new idle threshold's floor steps back to it in the edge that brings the threshold | `raise_held`, `raise_alone` (`make check-port-faults`) |
| Idle double error | Every double-error discard keeps the ECC bound, with or without a window tracked | `ecc_idle_read_late` (`make check-port-faults`) |
| Held words | An idle group whose floor is wrapped or expired discards every head once its threshold has reached the floor at the wrap plus an orbit | `expiry_held`, `expiry_held_offset` (`make check-port-faults`) |
| Runs of expired heads | A discarded head whose run of one time holds five or more words skips the run in one step, after scan reads in free read cycles; a head below the idle threshold ends the future mark | `first_hit_expired`, `first_hit_expired_full`, `dr19_late_expired` (`make check-port-faults`) |
| Run skip in every count | A scan word lengthens a run only when its epoch bit equals the epoch of the reference | `first_hit_expired_moved` with 12, 16 and 24 heads (`make check-port-faults`) |
| Overflow record by count | Each group's record of dropped times holds drops of the reference's count; drops of the new count while windows of the count before are read go into a record of their own that replaces it when the reference turns, and the double-error bound carries the epoch of its count | `bcr_full_new_30`, `bcr_full_new_120`, `bcr_full_new_200`, `bcr_full_new_400`, `bcr_full_old`, `bcr_full_unordered`, `bcr_full_orbit_end` (`make check-port-faults`) |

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
| `make check-port-faults` | Directed cases at the ports, each of which failed on the RTL before its mend |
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
