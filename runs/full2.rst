.. ============================================================================
.. full2.rst  Frozen netlist through the flow with the full1 fixes
.. ============================================================================

==========================================
Run full2: frozen netlist to GDS
==========================================

Run full2 took the frozen RTL (commit 9c02dd7, tag ``rtl-freeze``, before the
review fixes of section 4) from an empty work area through ``make signoff``
at 8 threads, in a checkout of its own at commit 9ab9519 and, from the clock
tree on, at commit 786c9e1. Those commits carry the flow fixes that run full1
called for (``runs/full_pass.rst``, section 6): the skew between the clock
pins on the paths between the clocks, repair at global route with a bound on
its setup moves, a target for the tree balance that allows for the 0.248 ns
that extraction moved the ``clk`` tree in full1, a buffer for clock sinks far
from their driver, and an ECO stage that legalizes only the cells it changed.

1 Clock tree trials
===================

The first attempt (commit 9ab9519) buffered every clock net that reached
further than 400 um from its driver and had a register among its loads. That
caught 40 nets, trunk nets among them, and spread the ``clk`` register
arrivals far more than the tree builder had::

   [INFO FLW-0216] 40 clock nets over 400 um buffered
   [INFO FLW-0302] tree slow: setup WNS -1.565 TNS -1731.6, hold WNS -1.499 TNS -573.039 ns
   [INFO FLW-0303] tree slow: clk mean 3.943 (3.576 to 5.424, 18862 registers), ...

The run was stopped in its timing repair. Commit 786c9e1 moves only the far
registers, gates and macros of a net onto a buffer of their own and leaves the
tree buffers among the loads where they are. The net that gave full1 its
clock slew miss, ``clknet_9_150_0_clk_regs`` (one register 980 um from its
driver on the tree step's database), is among the nets so treated.

.. list-table::
   :header-rows: 1

   * - Tree step
     - Nets buffered
     - ``clk`` arrivals, slow (ns)
     - Hold WNS after the tree, slow (ns)
   * - full1 (no sink buffering)
     - 0
     - 3.217 to 4.056, mean 3.449
     - -0.411
   * - full2, first attempt (whole nets)
     - 40
     - 3.576 to 5.424, mean 3.943
     - -1.499
   * - full2 (far sinks only)
     - 17
     - 3.423 to 4.274, mean 3.749
     - -0.494

2 Stages
========

The stage times and figures are listed below. Timing is at the slow corner
with the 5% derate, 0.25 ns setup uncertainty and 0.35 ns on the paths
between the clocks. The tree and global-route figures use the flow's
estimates; the routed figure uses an extraction of the first detailed route's
database (``5_2_route_first.odb``) with the flow's RCX rules.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS / TNS (ns)
     - Hold WNS slow / fast (ns)
     - Other
   * - Synthesis
     - 7.6 min
     -
     -
     - 88,758 logic cells (size check)
   * - Floorplan and placement
     - 24 min, and 12 for the flow checks
     - +0.059 after the placement repair
     -
     - flow checks pass in all four modes
   * - Clock trees and repair
     - 19 min
     - -0.268 / -3.1
     - +0.031 / +0.028
     - 2,129 hold and 5,731 clock cells
   * - Global route and its repair
     - 39 min
     - -0.072 / -0.4
     - +0.026 / +0.006
     - overflow 0; 17 buffers for 3 load misses; 0 antenna nets after 296 diodes
   * - First detailed route
     - about 70 min, with four other jobs on the machine
     - -0.384 / -29.8 (extracted)
     - -0.092 / -0.072 (extracted)
     - 0 router violations; 18 antenna nets

The repair at global route, new in this run, took setup from -0.341 to
-0.041 ns on its own estimate in 1,503 moves and mended the hold that the
scan paths showed there. Extraction moved the ``clk`` tree 0.358 ns later
than the ``axi_clk`` tree against the global-route estimate, so the target of
0.20 ns left the trees 0.049 ns apart once routed, against 0.248 ns in full1::

   [INFO FLW-0303] grt slow: clk mean 3.701 (3.172 to 4.196, 18862 registers), axi_clk mean 4.010 (...), skew between means -0.309 ns
   [INFO FLW-0303] drt slow: clk mean 3.320 (2.834 to 3.806, 18862 registers), axi_clk mean 3.271 (...), skew between means 0.049 ns

The worst routed setup paths end at clock-gate enables in group 4's matcher
and at the root's output register, 0.38 ns short::

   u_group_4.u_matcher.g_channel[2].u_channel.g_entry[2].u_gate.u_gate/SCE (sg13g2_slgcp_1)   10.40   10.78   -0.38 (VIOLATED)
   u_root.out_packed[19]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   10.90   11.29   -0.38 (VIOLATED)

3 ECO stage
===========

The ECO script now locks every instance that a repair pass left alone while
the new and resized ones are legalized, and reroutes the clock nets of
changed instances as well as their signal nets. A trial on the first detailed
route's database (4 threads, beside the run) repaired hold with 47 buffers
and setup to +0.001 ns with 15 resized cells, and changed 109 instances::

   [INFO FLW-0310] eco: 109 instances new, moved or resized, 221 nets rerouted

Locking did not cure the DRT-1010 errors that stopped full1's ECO stage. The
detailed route again reported 63 of them while reading the database, on 61
nets that the ECO had not touched. Nearly all are the tie cells' nets to SRAM
mask and BIST pins, with two port nets (``ro_data[22]``, ``scan_out[2]``),
whose wiring from the first detailed route reads back with a short diagonal
segment at the SRAM's pin row::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2130.72, 1301.505) end=(2132.16, 1312.5), layer Metal2 on net net502
   net502: u_group_2.u_buffer.u_sram B_BIST_BM[26]; u_group_2.u_buffer.u_sram_503 L_LO (sg13g2_tielo)

The same coordinates appear in full1's log, so the cause lies in how the
router writes those connections, not in the ECO's moves. The next step is to
destroy those nets' wires too before the ECO's detailed route, as is done for
the nets at changed cells. The trial's detailed route was still in its pin
access when this record was written.

4 What did not run
==================

``make signoff`` had ended the route stage (its three antenna rounds took 96
minutes and left 1 antenna net) and was writing the finish stage's final
report when the run was stopped, so the finish stage's GDS, the ECO
stage, the whole ``signoff run`` and the project's scripts on the final views
did not run, and its wall time is not recorded. ``signoff/pending`` then still
carried full1's sign-off figures. The DRC deck, the clock report and the
floorplan check at the final stage are still to be run on this layout.

The netlist-against-RTL check (``rtl``) was run on this run's synthesized
netlist with ``-D final=1_synth`` and fails as on full1's (8,128 of 18,779
registers' next states differ, 398 netlist registers without a partner, the
first being the matcher's selects that reset to 1 and are held inverted by
synthesis). Gate-level simulation of the same netlist passes every bench run
(gatesim, 24 of 24 items).

5 Next run
==========

The RTL of the review fixes (commit 7b0ec89 and later) has replaced the
frozen RTL, so the next full run takes that netlist through the same flow.
The ECO stage is to finish on the routed database, and ``make signoff`` is to
run to its end for a wall time and a ``--record`` of the sign-off figures.

6 ECO trials on the finished database
=====================================

The finish stage had written ``6_1_fill.odb`` and ``6_final.odb`` before it
was stopped. The ECO trials went on from there, each in a work area of its
own, while run full3 took the reviewed RTL through the flow.

Trial 2 (commit 7556fbe's ECO script, 6 threads) took ``6_1_fill.odb`` as the
ECO stage does. Its repair mended what extraction showed, on its own
estimate::

   [INFO FLW-0302] eco_before slow: setup WNS -0.378 TNS -32.6, hold WNS -0.092 TNS -0.195 ns
   [INFO RSZ-0038] Inserted 53 buffers in 44 nets.            (4 slew, 31 fanout, 10 load misses)
   [INFO RSZ-0032] Inserted 45 hold buffers.
   [INFO RSZ-0051] Resized 14 instances: 14 up, 0 up match, 0 down, 0 VT   (setup to 0.000)
   [INFO FLW-0310] eco: 114 instances new, moved or resized, 230 nets rerouted
   [INFO FLW-0311] eco: 4064 more nets with an extension point rerouted

Every one of the 66 nets that had stopped the first trial with DRT-1010 has a
wire with an extension point (``POINT_EXT`` in the wire's encoding), so the
script destroyed the wires of all 4,064 such nets as well: the port nets and
the nets on SRAM pins. The detailed route then met no DRT-1010, but after
14 minutes of pin access its first pass ended with over a million
violations, and the trial was stopped::

   [INFO DRT-0199]   Number of violations = 1045234.
   Short                0      1  40496      3 377761      3  75694      1 116723
   Min Area             0      0 297907      0  58367      0  20774      0    468

Two tests then read the same ``6_1_fill.odb`` back, removed the filler and
ran one pass of detailed route with no change, the second with an empty
incremental global route before it (4 threads each). Both found 904
violations (688 Metal1 spacing, 211 Metal2, 5 Metal3) and no DRT-1010, after
21 minutes of pin access and an 18-minute pass. So the stored database
after the route stage's antenna rounds reads back, and the million
violations came from the 4,064 destroyed nets. Whether the first trial's
DRT-1010 errors came from its source (the first detailed route, which had
not been through a round) or from its changes was not separated.

From commit 069ceb2 on, timing repair on extracted parasitics runs in the
route stage's own session, right after the first detailed route, with the
same passes and the unchanged cells locked, and the router goes on from the
routes that it holds, as it did in this run's antenna rounds (660 violations
in the first pass of a round, all mended). The ECO stage only extracts,
reports and writes the final views. Run full3 is the first to use it.

7 Sign-off of the finished database
===================================

``signoff run --only layout,decks,timing`` judged the finish stage's
``6_final.odb`` and a GDS streamed from it (``make do-gds`` in the run's work
area), with the configuration of commit b1c8ad0, 6 cores. This layout had no
repair after its detailed route. The run was stopped after 100 minutes, with
``exceptions``, ``routing`` and ``drc`` still running, to free the cores for
run full3, so it wrote no ``report.json``. The tool's lines::

   PASS  placement    3 of 3 items passed, 157 s
   PASS  antenna      1 of 1 items passed, 272 s
   PASS  grid         7 of 7 items passed, 716 s
   PASS  power        4 of 4 items passed, 1106 s
   PASS  parasitics   3 of 3 items passed, 1971 s
   OPEN  electrical   16 of 28 items passed, 1972 s
         fail slew/func/slow_1p08V_125C: 24 pins over; worst _195810_/A0 2.955 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 32 pins over; worst u_window_bus.q[30]$_DFF_PN0_/Q 783.4 fF (at most 600)
   OPEN  slack        44 of 57 items passed, 1988 s
         fail setup/func/slow_1p08V_125C: -0.88282 ns (at least 0), u_group_6.u_matcher.out_payload[12]$_DFF_PN0_/Q
              to u_root.out_packed[19]$_DFF_PN0_/D; 983 of 38646 endpoints miss, by 294.2 ns in all
         fail hold/func/slow_1p08V_125C: -0.10125 ns (at least 0), ... to ...g_entry[1].word[3]$_DFF_PN0_/SCD; 4 of 38644 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.063665 ns (at least 0), u_group_1.u_write.encode_addr[3]$_DFF_PN0_/Q
              to u_group_1.u_buffer.u_sram/A_ADDR[3]; 22 of 38644 endpoints miss
         fail removal/capture/fast_1p32V_m40C: -0.023369 ns (at least 0), rst_n to u_core_reset.synced_n$_DFF_PN0_/RESET_B
   PASS  corners      15 of 15 items passed, 1988 s
   PASS  macros       7 of 7 items passed, 2254 s
   PASS  lvs          10 of 10 items passed, 2614 s
   PASS  ir           2 of 2 items passed, 4214 s
   PASS  constrained  26 of 26 items passed, 5990 s
   FAIL  clocks       24 of 25 items passed, 5990 s
         fail pending/*: nothing fails under the pending row cursa_evb:clocks: remove the row
   PASS  sdc          30 of 30 items passed, 5991 s

The clock slew miss of run full1 is gone: every clock item passed, and only
the stale pending row failed. Setup at sign-off (-0.883 ns) was far below
the flow's nominal extraction of the same database (-0.378 ns). The kit's
extraction rules are nominal only, and the sign-off takes their capacitance
times 1.12 at the slow corner and 0.88 at the fast one. The flow's
extraction scaled the same way (commit 6db2ac2) read -0.883 ns, TNS
-298.9 ns, and hold -0.101 ns slow and -0.063 ns fast on this database. A
first trial that scaled resistance as well, by 1.11 and 0.89 (commit
0939915), read -0.859 ns.
