.. ============================================================================
.. full3.rst  Reviewed RTL through make signoff
.. ============================================================================

==========================================
Run full3: reviewed RTL to GDS
==========================================

Run full3 took the RTL of the review fixes (commit f0105e8, the same RTL as
7b0ec89) from an empty work area through ``make signoff`` at 8 threads
(``FLOW_CORES=8``), in a checkout of its own, started at 00:23. The checkout
was moved to later commits while the run went on, each before the stage that
reads what it changed: 7556fbe before global route (antenna rounds out of the
route stage), and 069ceb2, 13800d5 and 0939915 before the end of the first
detailed route (timing repair in the route stage's session on extracted
parasitics scaled to the sign-off's corners, antenna diodes routed with it,
and an ECO stage that only extracts and reports); b1c8ad0 and 3afe4ff before
the ``signoff run`` (the rtl check's listed select registers, and a bench
test that the sign-off runs do not call). The stages before global route
read none of the files that those commits changed. Other jobs shared the
machine's 15 cores for most of the run (ECO trials, read-back tests, a
sign-off of run full2's layout and a CI run).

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
