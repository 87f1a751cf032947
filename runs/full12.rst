.. ============================================================================
.. full12.rst  Run full12: the port mends and the banded clock tree
.. ============================================================================

========================================
Run full12
========================================

Run full12 is ``make signoff FLOW_CORES=14 SIGNOFF_NARROW=0
SIGNOFF_RELEASE=`` at commit 8a50a94, with synthesis and placement run
first by ``make place FLOW_CORES=14`` in the same work area from 02:28. It
carries the mends of the late hit order, the idle double error, the AXI
reset crossing and the entry gate enables, and the clock tree by band of
``runs/cts_band.rst``. The stages after placement started at 02:52.

1 Placement and the mends left out
==================================

Three placements of the merged mends were measured with the floorplan
check (``scripts/floorplan_check.py``) or the synthesis report.

.. list-table::
   :header-rows: 1

   * - RTL
     - Measure
     - Figure
   * - 0540109 (main)
     - synthesis chip area with SRAMs
     - 3,889,910 um2
   * - with the count restart, the offset-raise floor step and the other
       mends
     - synthesis chip area with SRAMs
     - 4,012,258 um2 (+122,348)
   * - with the offset-raise floor step and the other mends, without the
       count restart
     - placed utilization
     - 55.2% (2,283,720 um2 of cells), FAIL against 55%
   * - the mends of this run (8a50a94)
     - placed utilization
     - 54.5% (2,256,934 um2 of cells, 120,200 cells)

The count restart (an epoch bit on every hit, window and threshold, and
tests against the bounds of BX 0 from edge k + 1) passes
``reset_late_hit``, ``reset_aligned_write`` and ``bcr_move_ontime`` and
four review cases on the bench, at about 3,900 generic cells in a yosys
synthesis of the changed units. The offset-raise floor step passes
``raise_held`` and ``raise_alone`` with an admission unit that grows from
935 to 1,105 generic cells a group. Both were taken out, and their cases
stay in ``make miss-port-faults``.

Placement at 14 threads ended at -0.122 ns (TNS -0.4) after its repair,
against +0.100 ns for the placement with the floor step at 12 threads.

2 Timing by stage
=================

The run's timing by stage, slow corner unless marked, was as follows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Note
   * - Placement, after repair
     - -0.122
     - TNS -0.4
   * - Clock tree, after repair
     - -0.522 (TNS -30.9)
     - hold +0.057 (slow) and +0.031 (fast), 1,022 hold buffers
   * - Global route, after repair
     - -1.716 (TNS -97.0)
     - flow's report after hold repair (801 buffers) and 356 antenna
       diodes; -0.503 at the end of its setup repair. A global route of the
       same database in a session of its own read -0.419 at
       ``u_group_2.u_matcher.out_payload[37]``
   * - Route stage, first extraction
     - -2.663 (TNS -338.7)
     - hold -0.101 (slow) and -0.136 (fast); the repair started at -3.087
       on ``scan_en`` into the scan enable of a trigger queue clock gate
   * - Route stage, after its first repair
     - -0.568 (TNS -7.6)
     - hold +0.043 and +0.006; 0 router violations
   * - Final report of the flow
     - -0.213 (TNS -0.5)
     - flow's extraction after the route stage's second repair, antenna
       rounds and filler; hold +0.016 and +0.012
   * - ECO stage, before (own extraction)
     - -0.612 (TNS -2.4)
     - hold +0.042 and +0.007
   * - ECO stage, after
     - -0.313 (TNS -1.3)
     - hold +0.042 and +0.007; all misses in group 7's channel 1

3 Clock tree
============

The register clock of ``clk`` at the slow corner, from the flow's report
(``FLW-0303``), against run full11:

.. list-table::
   :header-rows: 1

   * - Stage
     - full11 (one tree)
     - full12 (five bands)
   * - Clock tree (placement parasitics)
     - 3.567 to 4.538 ns, mean 3.897
     - 3.982 to 4.423 ns, mean 4.200
   * - Global route
     - not recorded
     - 3.899 to 4.838 ns, mean 4.297
   * - Route stage, first extraction
     - not recorded
     - 3.413 to 4.083 ns, mean 3.733
   * - Final report of the flow
     - 2.83 to 3.98 ns
     - 3.350 to 3.994 ns, mean 3.641

In the final report the registers lie within -0.29 and +0.35 ns of the
mean, against the 0.5 ns of the port skew check; in run full11 they lay
within -0.77 and +0.38 ns. The port skew check itself counts only the
registers on port paths, and did not run on this layout. The two flip-flops of the AXI reset
synchronizer at the west edge are clocked about 1 ns after the other
``axi_clk`` registers, as in earlier runs.

4 ECO stage and sign-off
========================

The ECO stage's own extraction, which matched sign-off within 0.001 ns
on run full11c, read more than the flow's final report::

   [INFO FLW-0302] eco_before slow: setup WNS -0.612 TNS -2.4, hold WNS 0.042 TNS 0.000 ns
   [INFO FLW-0302] eco_before fast: setup WNS 2.805 TNS 0.0, hold WNS 0.007 TNS 0.000 ns
   [INFO FLW-0332] eco: repair for setup slow -0.612 ns, 15 register clock pins over 0.15 ns slew, 4 reset pins without their delay cell

Every failing path ends in channel 1 of group 7, whose cells the
placement at 14 threads spread into the south-east corner (x 2,850 to
3,110 um, y 0 to 550 um), far from the rest of the group: drivers there
reached 1.53 ns of slew (``_321289_/Y``, a ``sg13g2_nor2_2``), and an
entry register of that channel saw 0.449 ns of clock slew. The placement's
repair had started from -3.300 ns at
``u_group_7.u_matcher.g_channel[1].u_channel.write_select[0]``, against
-0.585 ns at 12 threads. The stage's setup repair ended at -0.559 ns, and
it buffered 6 slow drivers and gave one far load a repeater.

After the repair's detailed route, one antenna round and filler, the stage
read at 05:40::

   [INFO FLW-0302] eco_after slow: setup WNS -0.313 TNS -1.3, hold WNS 0.042 TNS 0.000 ns
   [INFO FLW-0302] eco_after fast: setup WNS 2.805 TNS 0.0, hold WNS 0.007 TNS 0.000 ns
   [INFO FLW-0303] eco_after slow: clk mean 3.747 (3.427 to 4.113, 20288 registers), axi_clk mean 4.079 (3.762 to 5.017, 117 registers), skew between means -0.332 ns

The record run of the sign-off had just started when the session ended,
so no sign-off figure exists for this layout. The next layout needs the
placement of group 7's channel 1 looked at first (a run at 8 threads, or
a region for the group), since its paths carry every remaining miss.

5 Not run
=========

The record run of the sign-off, the project's scripts on the final views,
the release runs and the narrow revision did not run on this layout. The
whole run cannot pass as it stands: the bench's first-hit figure fails the
goal ``bench_max_first_hit_cycles`` (38 cycles against 13, row
``cursa_evb:goals:bench_max_first_hit_cycles`` of ``signoff/pending``).
Run at 14 threads, its placement differs from one at 8 or 12 threads.

