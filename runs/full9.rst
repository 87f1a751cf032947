.. ============================================================================
.. full9.rst  Run full9: cut off after its route stage
.. ============================================================================

========================================
Run full9
========================================

Run full9 was ``make signoff FLOW_CORES=8`` from an empty work area at
commit 89d88d6, the RTL with the shorter first-hit path of DR-19 (c) and
without fix (a). It started at 01:05 and stopped at about 03:00, when the
machine was shut down. Its work area was lost with the machine, so the
figures below are those read from its logs while it ran. The ECO stage and
the sign-off had not started.

The run's timing by stage, slow corner unless marked, was as follows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Note
   * - Placement, after repair
     - +0.043
     - same as the CI placement of 84fa788
   * - Clock tree, after repair
     - -0.110
     -
   * - Global route
     - -0.501
     - endpoint ``u_root.out_packed[7]``, on the path shortened by DR-19 (c);
       hold at the fast corner -0.113
   * - Detailed route
     - not read
     - 0 violations at about 02:50

Nothing of run full9 decided a change of the flow. Its global-route miss
lies on the root's output path, which the ECO stage repairs, as it did in
run full7.
