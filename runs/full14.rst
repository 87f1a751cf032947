.. ============================================================================
.. full14.rst  Run full14: layout of the nine port mends
.. ============================================================================

========================================
Run full14
========================================

Run full14 is ``make signoff SIGNOFF_NARROW=0 SIGNOFF_RELEASE=`` at commit
c60632d, from an empty work area, started at 15:46. Synthesis, floorplan,
placement and the clock tree ran at ``FLOW_CORES=8``. The run was stopped
as its route stage began and started again at ``FLOW_CORES=12``, which kept
the results of the earlier stages by their stamps and ran the route stage
and everything after it at 12 threads. The RTL is that of run full13
(commit e4ef3be) with the nine port mends. The discard of words held across
a floor wrap (commit 91a7257) came after it and is not in this layout.

1 Timing by stage
=================

Every stage up to global route repeated run full13 exactly: the same
placement repair, the same clock tree and the same global route, although
global route ran at 12 threads here and at 8 there. Timing at the slow
corner, from the flow's own reports (``FLW-0302``), was as follows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns), TNS
     - Hold WNS (ns), slow and fast
   * - Placement, before and after repair
     - -0.718 and +0.040 in the repair's table
     - not reported
   * - Clock tree, after repair
     - -0.200, TNS -3.0
     - +0.034 and +0.029
   * - Global route, after repair
     - -0.265, TNS -1.1
     - +0.041 and +0.026
   * - Route stage, first extraction
     - -0.825, TNS -77.4
     - -0.183 and -0.095
   * - Route stage, after the first repair
     - -0.155, TNS -3.4
     - +0.037 and +0.016
STAGE_ROWS

The first detailed route took 70 minutes at 12 threads (4215 s) and ended
with no violation, and the detailed route after the first repair, which
routed 1,119 nets again, ended with none too.
STAGE_TEXT
