.. ============================================================================
.. full7.rst  Run full7: make signoff from an empty work area, in one command
.. ============================================================================

========================================
Run full7
========================================

Run full7 is ``make signoff FLOW_CORES=8`` in a fresh clone of commit
e46ca33, with ``build`` linked to an empty folder, started at 00:50:38 and
ended at 04:51:40 with exit status 0: 14,462 s, 4 hours 1 minute, in one
command. No stage, stamp or result came from another run. The RTL is that of
runs full5 and full6 (f0105e8). Beside it, the machine ran the kit's extra
rule decks on trial eco6t's GDS at 4 threads (section 5), the scan shift and
unknown-output simulations on eco6t's views and probe7 (``runs/full6.rst``,
section 6); the load was 9 to 14 threads on 15 cores.

Its verdicts, as ``make signoff`` printed them::

   == verdicts
   pass  flow to GDS and ECO
   pass  signoff
   pass  floorplan and utilization
   pass  pins
   pass  clock trees
   pass  scan shift
   pass  control outputs after reset
   make signoff rc=0 end Tue Dec 22 04:51:40 UTC 2026 wall 14462 s

1 Stages
========

End times are the dates of each stage's results; stage times are the
flow's own ``Elapsed time`` lines where it prints them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (min)
     - Figures (slow corner, flow's extraction unless stated)
   * - Synthesis
     - 4.5 (to 00:55)
     - 
   * - Floorplan, power grid, pins
     - 0.6
     - 
   * - Placement
     - 9.2 (to 01:05)
     - 
   * - Flow checks (flow, func, shift, capture)
     - about 5
     - all four pass
   * - Clock trees
     - 7.5 (to 01:18)
     - 
   * - Global route with its repair
     - 16.1 (to 01:34)
     - overflow 0 on every layer; wire length 9,908,805 um
   * - First detailed route
     - 28.9 (1,731 s)
     - 0 violations after 4 iterations (85, 44, 1, 0); -0.406 ns (TNS -9.0)
   * - Route stage's hook: antenna rounds, two rounds of extraction,
       repair and detailed route
     - 57.9 (3,471 s; stage ends 03:01)
     - -0.048 ns after round 1, +0.007 ns after round 2 (the ECO stage's
       first extraction); every detailed route ends with 0 violations;
       antenna rounds 32, 64 and 2 diodes, then 0 nets over the rule
   * - Filler, final report, GDS
     - 8 (to 03:09)
     - 
   * - ECO stage: extraction in its own session
     - 2
     - ``eco_before slow: setup WNS 0.007``, hold +0.048 ns
   * - ECO stage: repair, detailed route, antenna, filler, extraction
     - 29.5
     - section 2
   * - ECO stage: final report, GDS
     - 8 (to 03:49:30)
     - 
   * - Sign-off (``signoff run``, 8 cores)
     - 53 (to 04:42:30)
     - section 3
   * - Own scripts
     - 9 (to 04:51:40)
     - section 4

Every database up to the placement has the same SHA-1 as run full5's; the
global route's database differs in its bytes while its log differs from run
full5's only in paths and run times, and the route stage's database
(``5_2_route``, ``30b571c12047a7c94170``) has the same SHA-1 as run full6's.
So the route stage gave run full6's layout again at the same thread count.

2 ECO stage
===========

The extraction in its own session read +0.007 ns and, within the 2% margin,
one load: the stage's lines::

   [INFO FLW-0332] eco: repair for load within -0.1% of its limit
   [INFO FLW-0333] _260094_/Y: 300.2 fF against 300, buffered at 1009.44 820.26
   [INFO FLW-0334] repair_loads: 1 nets buffered

The same 28 flip-flop outputs as in trial eco6t were not found by name
(FLW-0335; ``runs/full6.rst``, section 6). The detailed route from the
stored route read 942, 915, 909, 9 and 0 violations; one antenna round found
1 net and inserted 2 diodes, then 71, 8, 1 and 0 violations, and 0 nets over
the rule. The extraction after the stage::

   [INFO FLW-0302] eco_after slow: setup WNS 0.006 TNS 0.0, hold WNS 0.049 TNS 0.000 ns
   [INFO FLW-0302] eco_after fast: setup WNS 2.960 TNS 0.0, hold WNS 0.030 TNS 0.000 ns
   [INFO FLW-0303] eco_after slow: clk mean 3.373 (2.877 to 3.795, 18789 registers), axi_clk mean 3.324 (3.276 to 3.510, 114 registers), skew between means 0.049 ns
   [INFO FLW-0304] eco_after slow: SRAM clock pins lead the mean register clock by 0.638 to 0.942 ns, mean 0.769, 18 pins

The final DEF (past its header) and the final netlist have the same SHA-1
as trial eco6t's; the two GDS files differ only in the dates of their
library and structure records (a comparison of every other GDS record gave
the same digest). So run full7's layout is trial eco6t's, now built by
``make signoff`` from committed files.

3 Sign-off
==========

``signoff run signoff/cursa_evb.toml -D results=build/cursa_evb/results -D
layout=build/cursa_evb/eco/results -j 8 --record --out build/signoff``, from
03:49:30 to 04:42:30::

   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  placement    3 of 3 items passed, 92 s
   PASS  bench        16 of 16 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  antenna      1 of 1 items passed, 326 s
   PASS  coverage     3 of 3 items passed, 390 s
   PASS  grid         7 of 7 items passed, 492 s
   PASS  gatesim      24 of 24 items passed, 645 s
   PASS  macros       7 of 7 items passed, 715 s
   PASS  power        4 of 4 items passed, 996 s
   PASS  parasitics   3 of 3 items passed, 1233 s
   PASS  electrical   28 of 28 items passed, 1234 s
   PASS  corners      15 of 15 items passed, 1241 s
   PASS  slack        57 of 57 items passed, 1241 s
   PASS  rtl          7 of 7 items passed, 1293 s
   PASS  crossings    6 of 6 items passed, 1323 s
   PASS  lvs          10 of 10 items passed, 1352 s
   PASS  drc          3 of 3 items passed, 1365 s
   PASS  mutants      2 of 2 items passed, 1439 s
   PASS  ir           2 of 2 items passed, 2271 s
   PASS  exceptions   3 of 3 items passed, 2789 s
   PASS  clocks       24 of 24 items passed, 2791 s
   PASS  constrained  26 of 26 items passed, 2791 s
   PASS  sdc          30 of 30 items passed, 2792 s
   PASS  routing      6 of 6 items passed, 3178 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS cursa_evb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The record it wrote is the same, figure for figure, as the committed
``runs/signoff.csv`` (trial eco6t's): setup 0.005972 ns, hold 0.013973 ns,
power 166.975 mW, cell area 2,335,030 um2, wire length 7,444,040 um.

Worst setup and hold per mode and corner, from the slack check's items (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow
     - +0.0060 (``u_group_2.u_matcher`` channel 2 entry word to ``out_payload[37]``)
     - +0.0486 (``u_group_4.u_write.u_stages.q[16]`` to its SRAM's ``A_DIN[15]``)
   * - func
     - typical
     - +2.215 (``ro_ready`` to the readout FIFO's stage)
     - +0.0392
   * - func
     - fast
     - +2.954
     - +0.0296 (``u_group_0.u_input_2`` entry to ``occupied[0]``'s scan data pin)
   * - shift
     - slow
     - +36.205
     - +0.0485
   * - shift
     - typical
     - +37.598
     - +0.0392
   * - shift
     - fast
     - +38.330
     - +0.0296
   * - capture
     - slow
     - +0.0060
     - +0.0486
   * - capture
     - typical
     - +2.215
     - +0.0392
   * - capture
     - fast
     - +2.954
     - +0.0296

The recorded hold figure, 0.0140 ns, is the capture mode's removal check
at the fast corner (``rst_n`` to the reset synchronizer's ``RESET_B``); the
register-to-register hold of that mode and corner is +0.0296 ns.

4 Own scripts
=============

On the final database ``build/cursa_evb/eco/results/6_final.odb``, in the
same command: the floorplan check at the final stage (outline 3140 by 1900
um, 116,702 standard cells, cell area 2,335,026 of 4,140,777 um2 placeable,
56.4% within 45 to 65%, no cell in a keep-out, 9 of 9 SRAMs placed as
planned), the pin report, the clock report (skew between the tree means
0.049 ns slow and 0.035 ns fast against 0.166 ns; SRAM clock pins 0.638 to
0.942 ns ahead at the slow corner, within -1.00 to 0.00 ns), the scan shift
simulation through all 8 chains (0 wrong, 0 unknown) and the unknown-output
simulation on the synthesized netlist (no control output unknown after
reset, 17 readout words taken) all passed.

5 Extra rule decks on the final GDS
===================================

The sign-off of section 3 ran the kit's main rules (590 KLayout rules, 0
markers); ``signoff/cursa_evb.toml`` leaves the extra decks out
(``[decks]``, with its reason). Run drc6 ran them on trial eco6t's GDS,
which section 2 shows to be this run's GDS but for record dates:
``signoff run signoff/cursa_evb.toml --only drc -D layout=<eco6t's results>
-j 4`` from a clone of e46ca33 whose configuration had the ``[decks]`` key
removed, from 00:50:51 to 04:53:40 (14,564 s), beside run full7::

   PASS  drc          3 of 3 items passed, 14564 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   deck | pass | ran 862 KLayout rules

Each of its nine marker databases (main front and back end, wells, and the
six extra decks) holds 0 items. Density was not checked by the command, and
the SRAMs are checked as black boxes.

6 The ECO stage's lookup of drivers
===================================

The ECO stage lists the loads within its 2% margin from the timer's check
and held each driver to its cell's limit after a lookup by name in the
database. That lookup missed the 28 flip-flop outputs whose names hold
brackets, which the database keeps escaped, and warned with FLW-0335 for
each. The candidates are now listed by ``load_candidates`` in
``flow/eco_loads.tcl``, which finds each driver through the timer's pin
(``sta::sta_to_db_pin``) and stops on a name that has no pin.

Probe8 ran that procedure in the flow's session on this run's ECO source
(``5_3_eco_source.odb``) with the stage's own slow and fast extraction, as
the stage reads them, and compared each candidate with the old lookup::

   PROBE bracket u_window_bus.q[47]$_DFF_PN0_/Q 441.5 fF of 600 (73.6%)
   PROBE bracket u_group_5.u_write.encode_hit[2]$_DFF_PN0_/Q 410.2 fF of 600 (68.4%)
   PROBE candidates 206, found by name 178, found only through the timer 28, worst 100.1% of its cell limit

Every candidate is found, the 28 among them (26 on the window bus, 2 in
write stages), and the worst of the 28 is at 73.6% of its limit. The worst
of all 206 is ``_260094_/Y`` at 100.1%, the load that the stage buffered.
The new lookup has not run inside a whole ECO stage yet.
