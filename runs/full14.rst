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
   * - Route stage, second repair (its own estimate)
     - +0.050, 0 endpoints failing
     - not reported
   * - Finish, final report
     - +0.213, TNS 0.0
     - +0.008 and +0.028

The first detailed route took 70 minutes at 12 threads (4215 s) and ended
with no violation. The first repair changed 551 instances and routed 1,119
nets again, the second 92 instances and 196 nets, and each detailed route
after them ended with no violation. Two antenna rounds left no net or pin
violation. The route stage took 3 hours 19 minutes. The finish stage's
final report, on its own extraction of the filled database, read:

.. code-block:: text

   [INFO FLW-0301] final cells: other 131876 fill 421735 antenna 575 hold 1645 clock 6064
   [INFO FLW-0302] final slow: setup WNS 0.213 TNS 0.0, hold WNS 0.008 TNS 0.000 ns
   [INFO FLW-0302] final fast: setup WNS 2.727 TNS 0.0, hold WNS 0.028 TNS 0.000 ns
   Worstcase IR drop: 1.06e-02 V
   Percentage drop  : 0.89 %

Setup and hold are met in the flow's own report of the functional mode, so
the ECO stage would have had nothing to repair there.
The layout picture ``runs/routed.png`` is of ``6_1_fill.odb``, made by
``scripts/layout_image.py``.

2 Not run
=========

The session ended after the finish stage, so the ECO stage, the
sign-off's record and release runs, the capture and shift timing, the
narrow revision and the views were not reached at this RTL, and nothing of
this run is signed off. The RTL of commit 91a7257 and after, with the
discard of words held across a floor wrap, was not laid out. It adds per
group a 12-bit floor register, two flip-flops, a 14-bit difference and a
13-bit difference with its compare.
