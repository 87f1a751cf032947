.. ============================================================================
.. full_pass.rst  First full pass from RTL to GDS and sign-off
.. ============================================================================

==========================================
First full pass to GDS
==========================================

Run full1 took the RTL of commit f2de5b6 from a clean work area through every
flow stage to GDS with ``make finish`` (8 threads), in a checkout of its own
so that later RTL changes could not touch it. That netlist has the matcher of
the timing rework, before the cell cuts and the first-hit and overlap fixes
of section 5, so the routed layout is of a netlist older than the frozen RTL.

1 Stages
========

The stage times and the figures that each stage's report gives are listed
below. Timing is at the slow corner with the 5% derate and 0.25 ns setup
uncertainty; the placed figure uses placement parasitics and ideal clocks,
the tree and global-route figures the flow's estimates, and the routed figure
the extraction of the first detailed route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS / TNS (ns)
     - Hold WNS slow / fast (ns)
     - Other
   * - Synthesis
     - 8.5 min
     -
     -
     - 98,761 logic cells (size check)
   * - Floorplan and placement
     - 26 min, and 10 for the flow checks
     - func +0.11 / 0; capture +0.11 / 0
     -
     - flow checks pass in all four modes
   * - Clock trees and repair
     - about 13 min (its log was overwritten by a stopped restart)
     - -0.106 / -0.4
     - +0.030 / -0.138 (one endpoint)
     - 1,353 hold and 5,287 clock cells
   * - Global route
     - 17 min
     - -1.964 / -274.8
     - -0.106 / -0.309
     - overflow 0; 201 antenna nets, 0 after five rounds (304 diodes)
   * - First detailed route
     - 69 min
     - -1.955 / -79.2 (extracted)
     - -0.071 / -0.009 (extracted)
     - 0 router violations; 9 antenna nets
   * - Antenna rounds
     - 56 min (route stage 125 min in all)
     -
     -
     - 1 net after the first round, 0 after the second
   * - Fill, extraction, GDS
     - 15 min
     - -1.955 / -80.7 (extracted)
     - -0.071 / -0.009 (extracted)
     - static drop 1.20% (VDD) and 1.30% (VSS) in the flow's own report, fed over all top straps

The capture-mode paths from ``axi_rst_n`` into the core's ECC injection arm,
which missed by 1.71 ns at place9, start at the AXI reset synchronizer's
second stage since commit f2de5b6 and meet timing (+0.11 ns placed).

2 Routed timing
===============

The worst routed paths all end at one group's window-end register. The sum
that forms the end drives its next stage through an ``sg13g2_xnor2_1`` on
0.24 pF of routed wire, with a slew of 3.0 ns::

   2    0.238    3.025    2.409    7.508 ^ _235778_/Y (sg13g2_xnor2_1)
   ...
                                  -1.955   slack (VIOLATED)

The route stage skips its own repair (``SKIP_INCREMENTAL_REPAIR``), so slew
and load misses on routed nets that the placement estimate saw as short are
mended only after routing. The ECO stage (``make eco``, section 3) starts
with ``repair_design`` for that reason. The RTL of section 5 computes the
window end once in the trigger unit, so this path is not in the frozen
netlist.

After extraction the ``clk`` tree's mean register arrival is 0.248 ns later
than the ``axi_clk`` tree's at the slow corner (0.109 ns at the fast one),
where the tree step had balanced them within 15 ps on placement estimates.
The SRAM clock pins lead the mean ``clk`` register by 0.64 to 0.75 ns.

3 ECO stage
===========

``flow/eco.tcl`` reads the filled database, extracts it, and runs
``repair_design``, a hold pass, a setup pass of at most
``ECO_SETUP_ITERATIONS`` moves and a second hold pass, each closed by an
incremental global route. The wires of every net at a new, moved or resized
instance are then destroyed and routed again, followed by the antenna rounds,
fill and a second extraction. Buffer removal, gate cloning and pin swaps are
left out, because they change nets without moving an instance.

A trial on the database of the first detailed route found 47 slew, 12 fanout
and 55 load misses (42 buffers), 21 hold endpoints (21 buffers), and took
setup from -1.955 to -0.916 ns. The rest sits on the net above, whose buffer
tree the resizer could not build from the global route::

   [WARNING RSZ-0075] makeBufferedNet failed for driver _235778_/Y
   [INFO FLW-0310] eco: 258 instances new, moved or resized, 515 nets rerouted

The trial was stopped before its detailed route. An earlier version that ran
the passes inside one incremental global route stopped with RSZ-0074 (a net
made by the hold pass had no route yet), which is why each pass now closes
its own.

The stage was then run on the filled database of full1 (6 threads). Its
repair passes gave the same picture as the trial (262 instances new, moved or
resized, 520 nets to reroute), but the detailed route reported 59 DRT-1010
errors on non-orthogonal wires while reading the database and then stopped
without a message 2.6 minutes into its first iteration::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2130.72, 1301.505) end=(2131.2, 1310.4), ...
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 20% with 0 violations.
   make: *** [Makefile:839: run] Error 1

The ECO stage has therefore not yet produced a database, and the sign-off of
section 4 judges the layout without it. The cause was not found in this run.

4 Sign-off
==========

``signoff run signoff/cursa_evb.toml -D results=build/full1/results -j 8``
was run on the final database and GDS of full1 (before the ECO stage), in
the checkout of commit f2de5b6, whose pending list still held that commit's
misses. The verdict of each check is given below with the tool's own lines.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or cause
   * - design, structure, equiv, crossings, grid, placement, macros, antenna,
       corners, parasitics, power, ir, lvs, sdc, constrained, exceptions,
       routing
     - pass
     - equiv compared with ``scan_en`` at 0; LVS treats the SRAMs as black
       boxes; ir fed at the 501 and 488 points of ``power.sources``
   * - size
     - open
     - 98,761 logic cells against 96,000 (88,758 in the frozen RTL)
   * - bench, coverage, mutants
     - open
     - the merge and overlap runs fail on the RTL of f2de5b6; both pass on the
       frozen RTL, where coverage and mutants pass too
   * - gatesim
     - fail
     - 20 of 24: the same two runs fail on the synthesized and the final
       netlist, from every start, exactly as on the RTL
   * - electrical
     - fail
     - 104 pins over the slew limit and 101 over the load limit at the slow
       corner (worst 4.67 ns and 713 fF)
   * - slack
     - fail
     - setup -2.58 ns at the slow corner, 1029 endpoints; hold -0.057 ns on
       SRAM data inputs; removal -0.020 ns in capture into the core reset
       synchronizer
   * - clocks
     - fail
     - clock slew 254 ps against 150 ps on 4 register clock pins at the typical
       corner
   * - rtl
     - fail
     - 11 of 106 outputs and 7,933 of 18,640 registers' next states differ
       from the RTL as read, first at the matcher's one-hot select registers;
       384 registers of the netlist have no partner in the RTL (such as
       ``head_select[0]``, ``mark_set``, ``stale_select[0]``), so synthesis
       recoded or merged them, likely by its state-machine recoding;
       gate-level simulation agrees with the RTL on every run
   * - drc
     - not judged
     - the kit's deck was still running on the 179 MB GDS, 70 minutes after it
       started, when this record was written
   * - record, faults, goals, levels
     - not reached
     - printed only once the run ends; ``runs/signoff.csv`` does not exist
       yet

Some of the tool's lines::

   FAIL  slack        44 of 57 items passed, 1467 s
           fail setup/func/slow_1p08V_125C: -2.5835 ns (at least 0), u_group_6.u_window_stage.q[27]$_DFF_PN0_/Q to u_group_6.u_matcher.window_end[7]$_DFFE_PN0P_/D; 1029 of 38229 endpoints miss, by 330.7 ns in all
           fail hold/func/slow_1p08V_125C: -0.057351 ns (at least 0), u_group_6.u_write.u_stages.q[2]$_DFF_PN0_/Q to u_group_6.u_buffer.u_sram/A_DIN[1]; 6 of 38226 endpoints miss, by 0.1076 ns in all
           fail removal/capture/fast_1p32V_m40C: -0.019767 ns (at least 0), rst_n to u_core_reset.stage_1$_DFF_PN0_/RESET_B; 2 of 18543 endpoints miss, by 0.03903 ns in all
   FAIL  electrical   10 of 28 items passed, 1438 s
           fail slew/func/slow_1p08V_125C: 104 pins over; worst _302411_/A 4.673 ns (at most 2.507), _302386_/Y 4.648 ns (at most 2.507)
   FAIL  clocks       21 of 24 items passed, 3256 s
           fail slew/func/typ_1p20V_25C: 254.23 ps (at most 150), u_group_0.u_matcher.window_start[19]$_DFFE_PN0P_/CLK; 4 of 18831 pins over
   FAIL  rtl          3 of 6 items passed, 4361 s
           fail outputs: 11 of 106 outputs differ from the RTL: s_axi_bvalid, s_axi_rvalid, s_axi_rdata[16], s_axi_rdata[17], s_axi_rdata[19] and 6 more
   PASS  lvs          10 of 10 items passed, 3034 s
   PASS  ir           2 of 2 items passed, 3740 s

Every check but drc had reported 72 minutes (4361 s) after the run
started.

Sign-off's setup figure (-2.58 ns) is worse than the flow's extraction
(-1.955 ns) because sign-off times the slow corner at maximum RC, 1.12 times
the nominal capacitance of the kit's extraction rules.

The project's own scripts on the same views gave the following results. The
scan shift simulation moved a pattern through all eight chains (3,119 or
3,120 flip-flops in each ``clk`` chain, 57 in each ``axi_clk`` chain) with no
wrong or unknown bit. The four-state simulation found no control output
unknown after reset. The pin report passed. The clock report failed on the
skew between the trees (0.259 ns against its bound of 0.166 ns), with every
SRAM clock pin 0.64 to 0.75 ns early at the slow corner. The floorplan check
failed on utilization, 57.9% of the placeable L (2,396,864 um2 of cells with
the tree, hold and antenna cells) against its placement band of 45 to 55%.

5 RTL after the run
===================

The following RTL changes came after the netlist of this run, each with its
reason, and the RTL was then frozen:

- Cell cuts (size check failed at 98,761 logic cells against 96,000): the
  window end and the half-orbit times reduced once in the trigger unit, the
  overflow test sharing a compare, the write arbiter's full test on the
  picked channel only, and the prefetch words' hit fields behind one clock
  gate each. The frozen netlist has 88,758 logic cells.
- First hit (bench run merge, 17 cycles against 13): the trigger is stamped
  on its way into the dispatch register, the idle threshold reaches the
  groups beside the window bus, and the idle discard also runs in the cycle
  a window reaches an idle group. The merge run now measures 13, and 10
  without older heads to discard.
- Overlap (bench run overlap, an idle cycle after a rewind): a held word takes
  a newly arrived pending window's ``reached`` flag cleared where its
  below-threshold flag is set. The worst rewind in that run is now 9 cycles.

The frozen RTL placed at 50.1% of the placeable L in the same outline with
functional and capture setup met (+0.07 ns after the placement repair); it
has not been routed.

6 Next run
==========

The frozen netlist goes through the same flow. Three changes follow from this
run: the route stage's own repair is to be turned on
(``SKIP_INCREMENTAL_REPAIR`` = 0), since the netlist now meets setup after
the tree and the electrical misses come from routed nets that nothing
repaired; the two trees are to be balanced with a margin for the 0.25 ns that
extraction moved them; and the ECO stage's detailed route is to be made to
run, starting from the DRT-1010 errors.
