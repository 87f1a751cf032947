.. ============================================================================
.. full5.rst  make signoff with the fitted estimate and the hybrid repair
.. ============================================================================

=================================================================
Run full5: make signoff with fitted layer values and hybrid repair
=================================================================

Run full5 is ``make signoff FLOW_CORES=8`` in a checkout of main with an
empty work area, started at 12:13 at commit 08a45b7 (the RTL of f0105e8).
It is the first run of three flow changes made after run full4: layer
capacitances fitted to the extraction for the global route's estimate
(fcf23a2), absolute extraction factors (74fc933), and an ECO stage that
writes its database before extracting (3e20a2c). Before the route stage
began, the checkout moved to commit eb9b0e2, whose route stage gives the
repair an estimate for the nets that it makes (25a3f2f, section 2) and keeps
margins on it (27704be); no stage that had run by then has an input that
changed. The testbench cases of commits ce0a0bb to 777f704 came in before
the sign-off. Beside the run, the machine ran the kit's extra rule decks on
run full4's GDS (two klayout jobs, section 5), four repair trials at 4
threads and a testbench session at 3 jobs.

1 Stages
========

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (min)
     - Figures
   * - Synthesis
     - 5.3
     - same netlist as run full4
   * - Floorplan and placement
     - 16
     - 
   * - Flow checks (flow, func, shift, capture)
     - 8
     - all four pass
   * - Clock trees and repair
     - 11.6
     - setup -0.131 ns (TNS -1.4), hold +0.035 ns slow, +0.030 ns fast, as in run full4
   * - Global route and repair
     - 24.3
     - overflow 0; setup -0.180 ns (TNS -0.8), hold +0.050 ns slow, -0.008 ns fast; 93 buffers for 46 slew and 57 load misses, 790 hold buffers, 324 antenna diodes
   * - First detailed route
     - about 38
     - 0 violations
   * - Route stage's hook (second attempt)
     - about 79
     - section 2
   * - Filler, final report, GDS
     - 11
     - 
   * - ECO stage, final report, GDS
     - 12
     - setup -0.124 ns (TNS -0.3), hold +0.047 ns slow, +0.028 ns fast

The global route matched the grt-fit trial on run full4's tree
(``runs/full4.rst``, section 6) to the last digit. With the fitted layer
values its repair met the long nets' loads, so the first detailed route
read far better than run full4's on extraction::

   full4  [INFO FLW-0302] route_first slow: setup WNS -1.665 TNS -129.3, hold WNS -0.046 TNS -0.046 ns
   full5  [INFO FLW-0302] route_first slow: setup WNS -0.406 TNS -9.0, hold WNS 0.032 TNS 0.000 ns

2 The route stage: stop on EST-0104 and restart
===============================================

The route stage of commit eb9b0e2 ran ``estimate_parasitics
-global_routing`` and the extraction, then ``repair_antennas``, then the
repair. The first repair pass after the antenna diodes stopped the stage
after 44 minutes::

   [INFO GRT-0015] Inserted 32 diodes.
   [ERROR EST-0104] inconsistent parasitics state
   Error: detail_route.tcl, 73 EST-0104

The hook had written ``5_2_route_first.odb`` before. Two trials on it at 4
threads, through the flow's ``run`` target, tried the two orders:

* estimate, extraction, then ``repair_antennas``: the diodes went in (32)
  without an error;
* ``repair_antennas`` first (32 diodes), then the estimate, the extraction
  and a repair_design pass with the stage's margins, then
  ``estimate_parasitics -placement`` and ``repair_antennas`` again (49
  diodes): every step passed.

So the error comes from the repair after diodes that went in under the
estimate, and commit 6e83599 puts the diodes first and runs the antenna
rounds on the placement estimate. The route stage then ran again from the
run's own ``5_1_grt.odb``: its stamp was written for the route inputs of
6e83599, the global route was kept, since none of its inputs changed, and
``make signoff`` went on from the detailed route at 14:08.

The hook of the restarted stage, on the extraction of the first route with
the nets that the repair makes estimated from their global route::

   [INFO RSZ-0034] Found 23 slew violations.
   [INFO RSZ-0035] Found 20 fanout violations.
   [INFO RSZ-0036] Found 72 capacitance violations.
   [INFO RSZ-0038] Inserted 106 buffers in 110 nets.
   [INFO RSZ-0032] Inserted 90 hold buffers.
   [INFO RSZ-0094] Found 83 endpoints with setup violations.
       final |       0 |      40 |       15 |      0 |     0 |    +0.0% |    0.053 |     -241.8 |        0.0 |      0 | u_group_4.u_matcher.read_addr\[3\]$_DFFE_PN0P_/D
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0310] repair: 286 instances new, moved or resized, 562 nets to route again

The detailed route of those nets ended with 0 violations. It left 32 nets
over the antenna rule, and the three rounds inserted 69, 3 and 1 diodes,
after which no net was over the rule. The whole route stage took 1 hour 57
minutes, and the run reached the ECO stage's GDS at 16:35, 4 hours 22
minutes after its start, 44 minutes of which went to the stopped route
stage. The ECO stage's own extraction::

   [INFO FLW-0302] eco_before slow: setup WNS -0.124 TNS -0.3, hold WNS 0.047 TNS 0.000 ns
   [INFO FLW-0302] eco_before fast: setup WNS 2.957 TNS 0.0, hold WNS 0.028 TNS 0.000 ns
   [INFO FLW-0303] eco_before slow: clk mean 3.374 (2.881 to 3.795, 18789 registers), axi_clk mean 3.322 (3.273 to 3.508, 114 registers), skew between means 0.052 ns

The table compares the two runs at each point, setup at the slow corner
on the flow's own extraction.

.. list-table::
   :header-rows: 1

   * - Point
     - full4 (ns)
     - full5 (ns)
   * - Global route, after its repair
     - -0.163
     - -0.180
   * - First detailed route
     - -1.665 (440 failing endpoints)
     - -0.406 (83 endpoints under the repair's 0.05 ns margin)
   * - Route stage's repair, own view
     - -0.072
     - +0.053
   * - ECO stage
     - -0.446 (TNS -3.1)
     - -0.124 (TNS -0.3)

5 The kit's extra rule decks on run full4's GDS
===============================================

``signoff run --only drc`` (4 jobs, its own output folder) ran the kit's
main and extra rules on run full4's final GDS from 12:13, while this run
went on. Each extra deck runs flat on one thread. The signoff process was
stopped by mistake at 14:03, together with run full5's first sign-off
attempt; the klayout jobs that it had started ran on, and their own reports
give:

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Time (min)
     - Markers
   * - extra1
     - LU.a
     - 26
     - 0
   * - extra2
     - LU.d
     - 38
     - 0
   * - extra3
     - LU.d1
     - 38
     - 0
   * - extra5
     - metal rules of the maximal set
     - 20
     - M2.d 100,948, M3.d 18,319, M4.d 7,336 (minimum area, section 3 of ``runs/full4.rst``), no other rule
   * - extra0
     - NW, PWB, NBL and the rest of the maximal set
     - stopped by SIGTERM after 246
     - 0 on the 16 n-well, p-well block and buried-layer rules that it finished
   * - extra4
     - LU.c, LU.c1
     - not ended after 290 (still running when this was written)
     - none yet

So no deck has reported a marker other than the minimum-area ones, which
run full5's routing check no longer finds; the n-well deck's remaining
rules and the latch-up spacing rules LU.c and LU.c1 have no result on any
run. Run full5's sign-off leaves these decks out (``signoff/cursa_evb.toml``,
section "Rule decks").

3 Sign-off
==========

The sign-off ran at 8 cores from 16:36 to 17:38 (61 minutes), with the
kit's extra rule decks left out. Its lines, as the run printed them::

   PASS  bench        16 of 16 items passed, 126 s
   PASS  gatesim      24 of 24 items passed, 737 s
   OPEN  electrical   19 of 28 items passed, 1367 s
   OPEN  slack        55 of 57 items passed, 1379 s
           fail setup/func/slow_1p08V_125C: -0.12377 ns (at least 0), u_group_4.u_matcher.g_channel[1].u_channel.head_present$_DFF_PN0_/Q to u_group_4.u_matcher.out_payload[37]$_DFF_PN0_/D; 7 of 38500 endpoints miss, by 0.2932 ns in all
   PASS  lvs          10 of 10 items passed, 1618 s
   PASS  drc          3 of 3 items passed, 1691 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1763 s
   PASS  rtl          7 of 7 items passed, 1951 s
   PASS  ir           2 of 2 items passed, 2882 s
   FAIL  routing      6 of 7 items passed, 3739 s
           fail pending/*: nothing fails under the pending row cursa_evb:routing: remove the row
   SIGNOFF FAIL cursa_evb (not signed off): 25 passed; failed: routing; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed: design, size, structure, equiv, crossings,
antenna, placement, coverage, grid, power, parasitics, corners, macros,
exceptions, clocks, constrained, sdc and goals. The routing check's own
items all pass, so the minimum-area misses of run full4 are gone; its
failure is the stale pending row, which is now removed, and with it the
same lines give OPEN. The record check wrote its 16 figures to
``runs/signoff.csv`` for later runs to compare against.

The worst path starts at a channel's ``head_present`` in group 4 and runs
through ``fanout48174``, a ``buf_1`` that the route stage's repair added
(it is not in ``5_1_grt.odb``), whose net routed to 152 fF (0.76 ns)::

   4  152.2218    0.9619    0.7634    4.7641 ^ fanout48174/X (sg13g2_buf_1)

So the repair's estimate of the nets it makes still reads low for some of
them, though far less than in run full4 (637 fF on a ``buf_1``). The
electrical misses are all on SRAM pins, which the repair left: two data
inputs over 0.5952 ns at the slow corner (worst 0.6057 ns) and five data
outputs over 64 fF at slow (worst 76.9 fF) and three at typical.

4 Own scripts on the final views
================================

``make signoff`` ran the project's own scripts after the sign-off, on the
ECO stage's ``6_final.odb``::

   floorplan_check: PASS      (utilization 56.4%, cell area 2,334,737 of 4,140,777 um2, band 45 to 65)
   pin_report: PASS
   clock_report: PASS         (trees 0.052 ns apart slow, 0.036 fast, bound 0.166; SRAM clock pins 0.637 to 0.940 ns early at slow)
   scan_shift_sim: PASS       (chains 0 to 5 of 3,131 or 3,132 flip-flops, chains 6 and 7 of 57; 0 wrong, 0 unknown)
   xcheck_sim: PASS           (synthesized netlist)

``make signoff`` then failed on the sign-off's verdict alone. The second
``make signoff`` command, which kept every stage up to the global route,
ran from 14:08 to 17:48 (3 hours 40 minutes); from the run's start at
12:13 to its end took 5 hours 35 minutes, with the stopped route stage and
its first sign-off attempt in it. So no ``make signoff`` has yet run from
an empty work area to its end in one command.
