.. ============================================================================
.. full3.rst  Reviewed RTL through make signoff
.. ============================================================================

==========================================
Run full3: reviewed RTL to GDS
==========================================

Run full3 took the RTL of the review fixes (commit f0105e8, the same RTL as
7b0ec89) from an empty work area as ``make signoff`` at 8 threads
(``FLOW_CORES=8``), in a checkout of its own, started at 00:23. The checkout
was moved to later commits while the run went on, each before the stage that
reads what it changed: 7556fbe before global route (antenna rounds out of the
route stage), and 069ceb2, 13800d5 and 0939915 before the end of the first
detailed route (timing repair in the route stage's own session on extracted
parasitics scaled to the sign-off's corners, antenna diodes routed with it,
and an ECO stage that only extracts and reports). The stages before global
route read none of the files that those commits changed. Other jobs shared
the machine's 15 cores for most of the run (ECO trials, read-back tests, a
sign-off of run full2's layout and two CI runs).

The repair after the first detailed route stopped at once: the stock
detailed-route step unsets ``HOLD_SLACK_MARGIN``, which it does not count as
one of its variables, and the repair read it (commit eebd5d1 gives the repair
a variable of its own). ``make signoff`` therefore failed after 3 hours 23
minutes, at 03:46, with the first detailed route written
(``5_2_route_first.odb``, 0 violations). The layout was then finished by
hand from that database, with no repair after the route: filler, the final
report and the GDS (``make do-5_3_fillcell do-5_route do-5_route.sdc
do-finish do-gds`` in the run's work area, 12 minutes), and the whole
``signoff run`` on it (``-j 10 --record``, commit a266f37's configuration).
So run full3 gives no wall time for ``make signoff``.

1 Stages
========

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (min)
     - Figures
   * - Synthesis
     - 7.2
     - 
   * - Floorplan and placement
     - 22.5
     - flow checks pass in the flow, func, shift and capture modes
   * - Flow checks
     - about 10
     - 
   * - Clock trees and repair
     - 17.1
     - after repair: setup -0.131 ns (TNS -1.4), hold +0.035 ns slow, +0.030 ns fast; ``clk`` mean 0.277 ns ahead of ``axi_clk``; SRAM clock pins 0.75 to 0.91 ns ahead of the mean register clock
   * - Global route and repair
     - 48.7
     - overflow 0; setup -0.163 ns (TNS -1.6), hold +0.060 ns slow, +0.016 ns fast; 358 antenna diodes, 2,884 hold buffers

The global route's figures, from the stage report::

   [INFO FLW-0302] grt slow: setup WNS -0.163 TNS -1.6, hold WNS 0.060 TNS 0.000 ns
   [INFO FLW-0302] grt fast: setup WNS 2.681 TNS 0.0, hold WNS 0.016 TNS 0.000 ns
   [INFO FLW-0303] grt slow: clk mean 3.673 (3.139 to 4.230, 18789 registers), axi_clk mean 3.821 (3.769 to 3.936, 114 registers), skew between means -0.148 ns
   [INFO FLW-0304] grt slow: SRAM clock pins lead the mean register clock by 0.654 to 0.881 ns, mean 0.771, 18 pins
   Metal2          375007        211850           56.49%             0 /  0 /  0
   Metal3          699194        383626           54.87%             0 /  0 /  0

2 First detailed route
======================

Pin access, 7 passes and the guide-tile passes ended with 0 violations after
about 85 minutes at 8 threads (started at 02:19). Its extraction scaled to
the sign-off's corners, from the repair trial of section 4::

   [INFO FLW-0302] route_first slow: setup WNS -1.576 TNS -119.6, hold WNS -0.051 TNS -0.051 ns
   [INFO FLW-0302] route_first fast: setup WNS 3.006 TNS 0.0, hold WNS -0.071 TNS -0.124 ns
   [INFO FLW-0303] route_first slow: clk mean 3.374 (2.889 to 3.805, 18789 registers), axi_clk mean 3.356 (3.308 to 3.546, 114 registers), skew between means 0.018 ns
   [INFO ANT-0002] Found 14 net violations.

The finish stage's own report (nominal extraction) read setup -0.826 ns,
TNS -23.9 ns, and hold -0.049 ns slow and -0.098 ns fast.

3 Sign-off of the finished layout
=================================

``signoff run signoff/cursa_evb.toml -D results=build/cursa_evb/results
-D layout=build/cursa_evb/results -j 10 --record``, started at 04:03. The
tool's lines, without the pending-row notes::

   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 100 s
   PASS  structure    7 of 7 items passed, 117 s
   PASS  bench        16 of 16 items passed, 168 s
   FAIL  antenna      0 of 1 items passed, 325 s
         fail nets: 14 nets break an antenna rule: net41279 on Metal4 at place41288/A (ratio 416.82, at most 200.00), ...
   PASS  equiv        6 of 6 items passed, 434 s
   PASS  coverage     3 of 3 items passed, 460 s
   PASS  crossings    6 of 6 items passed, 611 s
   PASS  placement    3 of 3 items passed, 759 s
   PASS  grid         7 of 7 items passed, 911 s
   PASS  gatesim      24 of 24 items passed, 1039 s
   PASS  macros       7 of 7 items passed, 1138 s
   PASS  parasitics   3 of 3 items passed, 1519 s
   OPEN  electrical   10 of 28 items passed, 1530 s
         fail slew/func/slow_1p08V_125C: 98 pins over; worst _272739_/B1 3.714 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 82 pins over; worst u_window_bus.q[62]$_DFF_PN0_/Q 806.1 fF (at most 600)
   PASS  corners      15 of 15 items passed, 1553 s
   PASS  power        4 of 4 items passed, 1553 s
   OPEN  slack        46 of 57 items passed, 1554 s
         fail setup/func/slow_1p08V_125C: -1.6648 ns (at least 0), u_group_4.u_matcher.g_channel[3].u_channel.head_present$_DFF_PN0_/Q
              to u_group_4.u_matcher.g_channel[3].u_channel.mark_set$_DFFE_PN0P_/D; 440 of 38500 endpoints miss, by 129.2 ns in all
         fail hold/func/slow_1p08V_125C: -0.045991 ns, u_group_6.u_write.u_stages.q[7]$_DFF_PN0_/Q to u_group_6.u_buffer.u_sram/A_DIN[6]; 1 endpoint
         fail hold/func/fast_1p32V_m40C: -0.097613 ns, ...g_entry[1].word[1]$_DFF_PN0_/Q to u_group_0.u_matcher.out_payload[1]$_DFF_PN0_/D; 40 endpoints
   PASS  mutants      2 of 2 items passed, 1795 s

The kernel's out-of-memory killer stopped the run at 04:43 (its Python
process held 13 GB, beside a repair trial, a CI run and the DRC decks of the
stopped sign-off of run full2, whose processes had gone on). DRC, LVS, rtl,
ir, routing and the timing audits (clocks, sdc, constrained, exceptions) had
not ended, so the run wrote no ``report.json`` and no record
(``runs/signoff.csv``). A second run at 6 cores took rtl, lvs, clocks, sdc,
constrained and exceptions (section 6); DRC, ir and routing were not run
again.

The worst setup path is one of the slew misses: the flip-flop ``head_present``
drives 408 fF (2.08 ns), a ``buf_1`` on the path drives 319 fF and a
``nand2_1`` 384 fF (3.68 ns), routed loads that the repair at global route
did not see. The repair after the detailed route exists for these; its trial
(section 4) found 40 slew, 24 fanout and 64 load misses on the same database.


4 Repair trial on the first route
=================================

The route stage's repair, as commit eebd5d1 has it, ran in a session of its
own on a copy of ``5_2_route_first.odb`` (4 threads, beside the sign-off).
Its repair reached -0.050 ns on the scaled extraction, with 3 endpoints
left::

   [INFO RSZ-0038] Inserted 56 buffers in 120 nets.          (40 slew, 24 fanout, 64 load misses)
   [INFO RSZ-0051] Resized 106 instances: 106 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0033] No hold violations found.                 (88 hold buffers before)
   [INFO FLW-0310] repair: 282 instances new, moved or resized, 662 nets to route again

Its detailed route, which read the first route back from the file, stopped
on 66 DRT-1010 errors in the first tenth of its first pass, on tie nets to
SRAM pins and on port nets (``s_axi_arready``, ``s_axi_awready``,
``s_axi_rdata[29]``, ``scan_out[0]``, ``ro_data[7]``) as in run full2's
first trial::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3139.2, 918.12) end=(3139.68, 918.54), layer Metal3 on net s_axi_arready

A first route read back from its file thus cannot take a detailed route
here, while run full2's database after its in-session antenna rounds could
(``runs/full2.rst``, section 6). Each of the 66 nets has a wire segment that
ends on a pin with an extension point and meets a perpendicular segment of
the same layer at its other end, the router reading the two as one diagonal
(``s_axi_arready``: a 0.48 um stub to the port and a 0.42 um jog on
Metal3). That shape is on 2,599 nets of the first route, nearly every SRAM
tie net among them, and the error stopped the route in its first tenth, so
the 66 are those that it reached. Rerouting all such nets is what gave run
full2's trial over a million violations.

A second trial (3 threads) ran the same repair and destroyed, besides the
wires of the changed nets, those of the 2,349 nets that had that shape after
the repair. Its detailed route stopped the same way, on 55 nets in the
first fifth of its first pass, SRAM tie nets and ``ro_data[14]`` among them,
some of whose wires it had destroyed and was routing afresh. So the error
comes from the router's incremental mode at those off-grid SRAM and port pin
accesses, not only from wires stored by an earlier session. The antenna
rounds of run full2, which ran in the session of the first route, met none.
The repair in the route stage's own session has not yet run.

5 Own scripts on the final views
================================

On ``6_final.odb`` of this run, with the sign-off's parasitics for the
clock report::

   floorplan_check: PASS      (utilization 56.3%, cell area 2,331,303 of 4,140,777 um2, band 45 to 65)
   pin_report: PASS
   scan_shift_sim: PASS       (chains 0 to 5 of 3,131 or 3,132 flip-flops, chains 6 and 7 of 57; 0 wrong, 0 unknown)
   xcheck_sim: PASS           (synthesized netlist)
   clock_report: PASS         (trees 0.019 ns apart slow, 0.008 fast; SRAM clock pins 0.70 to 0.93 ns early)

6 Second sign-off run
=====================

``signoff run ... -j 6 --only rtl,lvs,clocks,sdc,constrained,exceptions
--out build/signoff-rest``, started at 05:08:

- rtl: PASS, 7 of 7 items, on the final netlist (63 of 62,246 compare
  points decided on random cycles).
- lvs: PASS, 10 of 10 items.
- clocks, sdc, constrained, exceptions: no verdict. The capture-mode audit
  at the slow corner was still running when the machine was shut down, and
  its work area went with the machine, so none of these four items has a
  result on run full3. Run full2's finished database passed clocks, sdc and
  constrained (``full2.rst``, section 7).
