.. ============================================================================
.. random_seeds.rst  Random seeds 1 to 60 on the RTL with DR-21 and DR-19
.. ============================================================================

========================================
Random seeds 1 to 60
========================================

The bench was built as the Makefile's listed-miss targets build it (kit cell
and SRAM models, C++ without optimization) at commit 3d10732, whose RTL adds
the rule for hits out of time order (DR-21) and the shorter merge path
(DR-19) to that of run full8, and each of ``+test=random +seed=1`` to
``+seed=60`` ran once at ``+period_ns=8.3167``.

Of the 60 seeds, 59 pass. Seed 45 fails on the lost hit of the floor fault
(``BENCH FAIL word 4970 expected 6a6be8d4 actual 766bf082 (hit of event
16)``, ``runs/seed45.rst``). Seeds 3, 11, 15 and 27, which failed on the RTL
of commit a1acbdf (seed 3 at 14 cycles of first hit, the others on hits out
of time order), pass.

The worst first hit of each seed that printed one is counted below.

.. list-table::
   :header-rows: 1

   * - Worst first hit (cycles)
     - Seeds
   * - 8
     - 4
   * - 9
     - 5
   * - 10
     - 20
   * - 11
     - 15
   * - 13
     - 1 (seed 3)

The other 15 seeds had no trigger that met the conditions of the first-hit
figure, or stopped at their failure (seed 45).
