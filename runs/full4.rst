.. ============================================================================
.. full4.rst  make signoff from an empty work area, with the route stage's repair
.. ============================================================================

======================================================
Run full4: make signoff with the route stage's repair
======================================================

Run full4 is ``make signoff FLOW_CORES=8`` in a checkout of commit cf05284
(the RTL of f0105e8, the flow of eebd5d1 and 6db2ac2) with an empty work
area, started at 06:05:19. Beside it the machine ran a CI run at 8 threads
(06:05 to 06:48), the net-capacitance extractions of section 7 (1 or 2
threads each), a global-route trial at 6 threads (section 6), a repair
trial and two extraction checks at 4 threads (sections 4 and 6), and from
09:40 a second CI run.

1 Stages
========

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (min)
     - Figures
   * - Synthesis
     - 5.5
     - same netlist as run full3
   * - Floorplan and placement
     - 16.4
     - 
   * - Flow checks (flow, func, shift, capture)
     - 8.1
     - all four pass
   * - Clock trees and repair
     - 12.9
     - setup -0.131 ns (TNS -1.4), hold +0.035 ns slow, +0.030 ns fast, as in run full3
   * - Global route and repair
     - 21.5
     - overflow 0; setup -0.163 ns (TNS -1.6), hold +0.060 ns slow, +0.016 ns fast; 358 antenna diodes, 2,884 hold buffers
   * - First detailed route
     - 52.0
     - 0 violations
   * - Route stage's hook: extraction, repair, detailed route of the changes, antenna rounds
     - 69.3
     - section 2
   * - Filler, final report, GDS
     - 11.7
     - 
   * - ECO stage (extraction and report in a session of its own), final report, GDS
     - 12.9
     - setup -0.446 ns (TNS -3.1), hold +0.052 ns slow, +0.025 ns fast
   * - Sign-off and own scripts
     - see section 3
     - 

From the empty work area to the ECO stage's GDS took 3 hours 31 minutes
(06:05:19 to 09:36:06); the first detailed route was 7 minutes slower in
run full3, with more jobs beside it. Synthesis, placement, the tree and the
global route gave exactly run full3's figures.

2 The route stage's hook
========================

After the first detailed route the hook wrote ``5_2_route_first.odb`` and
extracted it, scaled to the sign-off's corners::

   [INFO FLW-0302] route_first slow: setup WNS -1.665 TNS -129.3, hold WNS -0.046 TNS -0.046 ns
   [INFO FLW-0302] route_first fast: setup WNS 3.005 TNS 0.0, hold WNS -0.095 TNS -0.243 ns
   [INFO ANT-0002] Found 14 net violations.

run full3's sign-off read -1.665 ns, TNS -129.2 ns and hold -0.046 ns slow on
the same routes. The repair on that extraction then ran in the same
session::

   [INFO RSZ-0034] Found 40 slew violations.
   [INFO RSZ-0035] Found 24 fanout violations.
   [INFO RSZ-0036] Found 70 capacitance violations.
   [INFO RSZ-0038] Inserted 57 buffers in 126 nets.
   [INFO RSZ-0032] Inserted 96 hold buffers.
       final |       0 |     112 |        0 |      0 |     0 |    +0.0% |   -0.072 |     -242.2 |       -0.1 |      3 | u_group_4.u_matcher.out_payload\[37\]$_DFF_PN0_/D
   [INFO FLW-0310] repair: 294 instances new, moved or resized, 687 nets to route again

The detailed route of the 687 nets, in the session that held the routes,
ended with 0 violations and no DRT-1010. It left 25 nets over the antenna
rule; the first round (61 diodes) left 3, the second (3 diodes) none::

   route_detail_finish: 2 antenna round(s) after the repair's detailed route

The hook's last report read setup -1.460 ns, TNS -1183.6 ns; section 4
shows that its second extraction was scaled wrongly. The ECO stage's
extraction of the same routes, in a session of its own::

   [INFO FLW-0302] eco_before slow: setup WNS -0.446 TNS -3.1, hold WNS 0.052 TNS 0.000 ns
   [INFO FLW-0302] eco_before fast: setup WNS 3.004 TNS 0.0, hold WNS 0.025 TNS 0.000 ns
   [INFO FLW-0303] eco_before slow: clk mean 3.355 (2.870 to 3.783, 18789 registers), axi_clk mean 3.335 (3.287 to 3.516, 114 registers), skew between means 0.020 ns
   [INFO FLW-0304] eco_before slow: SRAM clock pins lead the mean register clock by 0.696 to 0.931 ns, mean 0.759, 18 pins

Its fast corner is scaled 0.786 rather than 0.88 (section 4). The final
report, on the nominal extraction, read setup -0.045 ns.

3 Sign-off
==========

The ``signoff run`` of ``make signoff`` (8 cores, ``--out build/signoff``,
no ``--record``: commit 57d937a added it after this run started) on the ECO
stage's layout, from 09:36. Its lines, without the pending rows' texts and
with the electrical item's repeats for the shift and capture modes left
out::

   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  bench        16 of 16 items passed, 106 s
   FAIL  antenna      1 of 2 items passed, 202 s
           fail pending/*: nothing fails under the pending row cursa_evb:antenna: remove the row
   PASS  equiv        6 of 6 items passed, 301 s
   PASS  coverage     3 of 3 items passed, 338 s
   PASS  placement    3 of 3 items passed, 708 s
   PASS  grid         7 of 7 items passed, 804 s
   PASS  gatesim      24 of 24 items passed, 814 s
   PASS  macros       7 of 7 items passed, 1304 s
   PASS  crossings    6 of 6 items passed, 1382 s
   PASS  lvs          10 of 10 items passed, 1728 s
   PASS  rtl          7 of 7 items passed, 1788 s
   PASS  parasitics   3 of 3 items passed, 1874 s
   OPEN  electrical   10 of 28 items passed, 1875 s
           fail slew/func/slow_1p08V_125C: 82 pins over; worst place38788/A 4.041 ns (at most 2.507), place38787/A 4.015 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 61 pins over; worst fanout48244/X 637.2 fF (at most 300), fanout48237/X 633.5 fF (at most 300)
           fail slew/func/typ_1p20V_25C: 5 pins over; worst u_group_5.u_buffer.u_sram/A_DIN[24] 0.6387 ns (at most 0.476), u_group_4.u_buffer.u_sram/A_ADDR[5] 0.5199 ns (at most 0.476)
           fail capacitance/func/typ_1p20V_25C: 29 pins over; worst fanout48244/X 571.8 fF (at most 300), fanout48237/X 569.1 fF (at most 300)
           fail slew/func/fast_1p32V_m40C: 2 pins over; worst u_group_5.u_buffer.u_sram/A_DIN[24] 0.3908 ns (at most 0.38), u_group_4.u_buffer.u_sram/A_ADDR[5] 0.386 ns (at most 0.38)
           fail capacitance/func/fast_1p32V_m40C: 11 pins over; worst fanout48244/X 506.6 fF (at most 300), fanout48237/X 504.9 fF (at most 300)
   PASS  corners      15 of 15 items passed, 1882 s
   OPEN  slack        55 of 57 items passed, 1883 s
           fail setup/func/slow_1p08V_125C: -0.44581 ns (at least 0), u_group_4.u_matcher.g_channel[2].u_channel.g_entry[0].word[13]$_DFF_PN0_/Q
                to u_group_4.u_matcher.out_payload[37]$_DFF_PN0_/D; 22 of 38500 endpoints miss, by 3.049 ns in all
           fail setup/capture/slow_1p08V_125C: -0.44581 ns (at least 0), (the same path); 22 of 38498 endpoints miss, by 3.049 ns in all
   PASS  power        4 of 4 items passed, 2127 s
   PASS  mutants      2 of 2 items passed, 2299 s
   FAIL  routing      5 of 9 items passed, 3064 s
           fail rules/Metal_Spacing/Metal2: 22 in .../signoff/routing/violations.txt: _127873_ at 2664.012 493.290 um, _127873_ at 2664.025 493.290 um, net32996 at 2948.640 1264.432 um and 19 more
           fail rules/Min_Area/Metal2: 15718 in .../signoff/routing/violations.txt: _000270_ at 1817.280 776.580 um, _000270_ at 1840.805 806.400 um, _000270_ at 1867.200 803.460 um and 15715 more
           fail rules/Min_Area/Metal3: 2592 in .../signoff/routing/violations.txt: _000314_ at 333.600 569.100 um, _000350_ at 1744.800 168.420 um, _000362_ at 403.200 761.040 um and 2589 more
           fail rules/Min_Area/Metal4: 1047 in .../signoff/routing/violations.txt: _000443_ at 1836.000 142.800 um, _000486_ at 335.040 667.380 um, _000720_ at 119.520 635.880 um and 1044 more
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   PASS  ir           2 of 2 items passed, 3550 s
   PASS  exceptions   3 of 3 items passed, 3846 s
   PASS  constrained  26 of 26 items passed, 3847 s
   PASS  clocks       24 of 24 items passed, 3847 s
   PASS  sdc          30 of 30 items passed, 3849 s

At 11:34, when this record was written, the DRC had not ended: two of the
kit's extra rule decks had run for 103 minutes on one core each, and the
run was then stopped;
the project-level items (levels, goals, faults, record) come at the end of
the run. With no ``runs/signoff.csv`` yet, the record item cannot pass.

The routing check's minimum-area misses come from the flow, not the router:
the route stage extracted once more after its last detailed route (its
report after the repair), and the ECO stage extracted before writing its
database, and ``extract_parasitics`` drops the wires' patches, the metal
that the router adds for minimum area. The first route's DEF, written
before any extraction, has them (``NEW Metal2 ... RECT`` lines). Commit
3e20a2c runs the route stage's last detailed route after its extraction
and the ECO stage's write before it. The 22 Metal2 spacing misses were not
examined further.

Hold is met at every corner in every mode. The antenna check found no net
over the rule; its failing item is the pending row, which the pending list
of this commit no longer has. The worst setup path (from
``build/signoff/timing/func/slow_1p08V_125C/setup.rpt``)::

   Fanout  Cap (fF)   Slew     Delay    Time
        2  144.1717   0.2043   0.3761   7.9721 v place32262/X (sg13g2_buf_4)
        8  243.2131   1.2464   1.0713   9.0434 v fanout48202/X (sg13g2_buf_1)
                                       11.2934   data arrival time
                                       10.8476   data required time
                                       -0.4458   slack (VIOLATED)

``fanout48202`` is one of the buffers that the route stage's repair added
for fanout; so are ``fanout48244`` and ``fanout48237``, the worst load
misses (637 and 634 fF on a ``buf_1``, whose limit is 300 fF). The repair
reached -0.072 ns in its own view, on the extraction, whose view of the
nets that the repair made fell far short of their routes; the repair-est trial of section 6, on the fitted
estimate, saw those loads and added 108 buffers where this run's repair
added 57.

4 Extraction factors
====================

The route stage's report after its repair (-1.460 ns, TNS -1183.6 ns) and
the ECO stage's (-0.446 ns, TNS -3.1 ns) timed the same routes. Each net's
wire capacitance, read from the SPEF files with ``flow/net_caps.tcl``
(median over the nets of 20 fF and more):

- the route stage's first extraction, fast over slow: 0.7015, where 0.88 /
  1.12 = 0.7857 was meant;
- the ECO stage's slow over the route stage's first slow: 1.0000;
- the route stage's second slow over the ECO stage's slow: 1.2727.

``adjust_rc`` thus takes its factor against the extraction, not against the
values as they stand, and keeps the last factor across a new extraction.
The procedure of commit 6db2ac2 gave 1.12 and then 0.88/1.12, so its first
fast corner stood at 0.786 of the extraction, and its second extraction at
1.12/0.786 = 1.4255 at the slow corner. The flow's fast-corner figures
from that procedure (the check on run full2's database in commit 6db2ac2,
the repair trials on run full3's first route, and run full4's route and ECO
stages) are thus at 0.786; the first slow extraction of each session is
right. Commit 74fc933 gives the factors
absolute and sets them back to 1 after each call. ``flow/extract_check.tcl``
extracts twice in one session and fails unless the totals agree and fast
over slow is 0.7857. On this run's first route (4 threads)::

   extract_check: call 1 slow 1357.78 pF fast 952.52 pF          (procedure of 6db2ac2)
   extract_check: call 2 slow 1728.08 pF fast 1212.30 pF
   extract_check: FAIL, the second call's slow corner is 1.2727 times the first's
   extract_check: FAIL, the second call's fast corner is 1.2727 times the first's
   extract_check: FAIL, fast over slow is 0.7015, not 0.88/1.12 = 0.7857

and with the corrected procedure::

   extract_check: call 1 slow 1357.78 pF fast 1066.82 pF
   extract_check: call 2 slow 1357.78 pF fast 1066.82 pF
   extract_check: PASS

5 Own scripts on the final views
================================

The project's own scripts, run as ``make signoff`` runs them but in a folder
of their own while the sign-off went on (10:25 to 10:33), on the ECO
stage's ``6_final.odb``, with the sign-off's parasitics for the clock
report::

   floorplan_check: PASS      (utilization 56.4%, cell area 2,334,202 of 4,140,777 um2, band 45 to 65)
   pin_report: PASS
   clock_report: PASS         (trees 0.020 ns apart slow, 0.009 fast; SRAM clock pins 0.696 to 0.931 ns early at slow)
   scan_shift_sim: PASS       (chains 0 to 5 of 3,131 or 3,132 flip-flops, chains 6 and 7 of 57; 0 wrong, 0 unknown)
   xcheck_sim: PASS           (synthesized netlist)

6 Trials on this run's databases
================================

Global route with fitted layer capacitances (grt-fit)
-----------------------------------------------------

The global-route stage again from this run's ``4_cts.odb``, at 6 threads,
with the layer capacitances of section 7 (``flow/layer_rc.tcl``, commit
fcf23a2), 27.4 minutes::

   [INFO RSZ-0034] Found 46 slew violations.
   [INFO RSZ-0036] Found 57 capacitance violations.
   [INFO RSZ-0038] Inserted 93 buffers in 99 nets.
   [INFO RSZ-0094] Found 1669 endpoints with setup violations.
       final |       4 |     201 |      194 |      0 |   143 |    +0.1% |   -0.138 |     -257.7 |       -0.2 |      3 | u_group_2.u_matcher.out_payload\[37\]$_DFF_PN0_/D
   [INFO RSZ-0032] Inserted 790 hold buffers.
   [INFO FLW-0302] grt slow: setup WNS -0.180 TNS -0.8, hold WNS 0.050 TNS 0.000 ns
   [INFO FLW-0302] grt fast: setup WNS 2.860 TNS 0.0, hold WNS -0.008 TNS -0.008 ns

With the platform's values the same stage saw 0 slew and 0 load misses,
setup -0.163 ns and 2,884 hold buffers in all; here the repair met the
long nets' loads before any detailed route. A first trial with layer values
fitted to routed rather than global-route lengths (commit d8b652e) began
its setup repair at -1.758 ns with 2,927 failing endpoints, as it put
short nets at nearly twice their extracted capacitance; it was stopped.
Neither trial was routed.

Repair on the fitted estimate (repair-est)
------------------------------------------

The hook's repair on this run's first route in a session of its own (4
threads), with the global route's estimate at the fitted values in place of
the extraction: the estimate read setup -0.79 ns, TNS -87.2 ns, with 439
failing endpoints (the extraction: -1.665 ns, 440); the repair inserted 108
buffers for 21 slew, 24 fanout and 46 load misses and 59 hold buffers,
resized 108 cells, and ended with no failing endpoint in its view (337
instances changed, 733 nets to route again). It was not routed: a detailed
route started from a stored route stops on DRT-1010 (``runs/full3.rst``,
section 4). The repair in the route stage stays on the extraction.

7 Estimated against extracted capacitance
=========================================

``flow/net_caps.tcl`` wrote each net's wire capacitance at the slow corner
from the global route's estimate on ``5_1_grt.odb`` and from the route
stage's first extraction on ``5_2_route_first.odb`` (116,120 nets, the same
netlist). Routed over estimated, by routed capacitance:

.. list-table::
   :header-rows: 1

   * - Nets of (fF)
     - 0-5
     - 5-20
     - 20-50
     - 50-100
     - 100-200
     - 200 and more
     - all
   * - platform's layer values
     - 0.55
     - 0.82
     - 1.02
     - 1.30
     - 1.47
     - 1.56
     - 0.981
   * - fitted values
     - 0.71
     - 0.95
     - 0.98
     - 0.97
     - 1.01
     - 1.06
     - 0.954

So the estimate was right in total, but gave each class of nets over 50 fF
only 64 to 77% of its extracted load; such nets drive the worst routed
paths (``runs/full3.rst``,
section 3). The global route's length of each net on each layer came from
four more estimates, each with 1 fF/um on one layer
(``flow/layer_rc_unit.tcl``), and ``scripts/layer_cap_fit.py`` fitted one
value a layer::

   layer_cap_fit: 116120 nets, coefficient of determination 0.9687
     Metal2: 0.1203 fF/um (platform 0.1691) over 3,081,802 um of global route
     Metal3: 0.1718 fF/um (platform 0.1828) over 2,744,015 um of global route
     Metal4: 0.1836 fF/um (platform 0.1665) over 1,233,505 um of global route
     Metal5: 0.1951 fF/um (platform 0.0857) over 1,815,178 um of global route
   layer_cap_fit: PASS

The platform gives Metal5 less than half its extracted capacitance, and
long nets run mostly on Metal5. The script fails on a capacitance file
whose nets differ from the others' (seen with a file of 50 nets) and on an
unparsed line. ``flow/layer_rc.tcl`` holds the fitted values for the route
stage from commit fcf23a2; run full4 ran with the platform's.

8 Parasitics of the route stage's repair
========================================

In the route stage's session, the resizer had no source of estimates: its
log shows ``[WARNING EST-0027] no estimated parasitics. Using wire load
models.`` before each repair pass, so every net that the repair made was
timed at its pin loads only, while the extraction stood for the rest. Its
repair_design inserted 57 buffers in 126 nets, and the worst loads of
section 3 sit on such buffers.

A trial on this run's ``5_2_route_first.odb`` (4 threads, through the
flow's ``run`` target) ran ``estimate_parasitics -global_routing`` with
the fitted layer values of section 7, then the extraction and its SPEF
read-in as the stage runs them, then one repair pass:

* six probe nets read the same wire capacitance after the SPEF read-in as
  the extraction gave them (for example 29.2, 22.0 and 12.0 fF, where the
  estimate alone gave 26.9, 19.7 and 14.4 fF), and setup read -1.665 ns
  again at the slow corner, as with the extraction alone; so the SPEF
  read-in replaces the estimate of every net that it holds;
* no EST-0027 warning; repair_design found 40 slew, 24 fanout and 66 load
  misses and inserted 125 buffers in 125 nets;
* the first 31 of the nets that it made read 17.1 to 265.4 fF of wire in
  its view, 0.90 to 1.21 times what a fresh estimate of the whole layout
  gave them afterwards.

A second trial (hyb2) ran the stage's whole repair in this order on the
same database. It inserted 125 buffers for slew, fanout and load, 88 hold
buffers, then 28 buffers and 62 resized cells for setup, and ended with
setup 0.000 ns and hold +0.064 ns slow and +0.030 ns fast in its own view,
with 327 instances changed and 700 nets to route again. Its view still held
5 slew misses on SRAM inputs (worst 0.66 ns against 0.5952 ns) and 5 load
misses of at most 10 fF. It was not routed.

The route stage now runs ``estimate_parasitics -global_routing`` before
its extraction (``flow/route_detail_finish.tcl``), so that each net that the
repair makes or changes is estimated from its incremental global route and
every other net keeps its extraction.
