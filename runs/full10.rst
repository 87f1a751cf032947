.. ============================================================================
.. full10.rst  Run full10: cut off in the repair of its route stage
.. ============================================================================

========================================
Run full10
========================================

Run full10 was ``make signoff FLOW_CORES=8`` from an empty work area at
commit 15deca5, the RTL with fix (a) of DR-19 (the early idle threshold
from registers). It started at about 03:07. At 06:41, before its sign-off
step, its clone was moved forward to commit ae58031, which changes only the
bench, the bench list of ``design.json``, make targets, ``signoff/pending``
and documents; no RTL, flow script or constraint. The run stopped in the
detailed route of its route stage's repair, after about 07:45, when the
machine was shut down. Its work area and logs were lost with the machine,
so the figures below are those read from its logs while it ran. The ECO
stage and the sign-off had not started.

The run's timing by stage, slow corner unless marked, was as follows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Note
   * - Synthesis
     -
     - 202,243 cells with buffers, filler and taps aside
   * - Placement, after repair
     - +0.106
     - as the placement of commit 5a393c8 (+0.100) within the seeds'
       spread
   * - Clock tree, after repair
     - -0.265
     - hold +0.032 (slow) and +0.027 (fast)
   * - Global route
     - -0.807 (TNS -6.6)
     - hold at the fast corner -0.001; after the global-route repair
       -0.329 at ``u_group_4.u_matcher.prepared_channel[1]``, the 589 hold
       buffers and the antenna diodes having lengthened the path
   * - Detailed route
     -
     - 0 violations at about 06:30
   * - Route stage, first extraction
     - -0.645 (TNS -38.5)
     - hold -0.074
   * - Route stage, after its first repair
     - -0.117 (TNS -0.3)
     - hold +0.058 (slow) and +0.027 (fast); its detailed route was at 274
       violations at 90% when the machine stopped

Nothing of run full10 decided a change of the flow. The misses that were
left after the route stage's first repair are of the size that the ECO
stage repaired in runs full7 and full8c. The run was started again as run
full11 at commit 0540109 on a new machine.
