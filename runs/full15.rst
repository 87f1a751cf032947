.. ============================================================================
.. full15.rst  Run full15: layout of the restart mends
.. ============================================================================

========================================
Run full15
========================================

Run full15 is ``make eco FLOW_CORES=12`` at commit 8d14ee4, from an empty
work area, started at 02:12. Its RTL carries every port mend of run full14,
the discard of words held across a floor wrap (commit 91a7257), the run
skip in every count (commit da4950b), the hits of the count before a
restart kept in the input buffers (branch hR4) and the floor and held words
at a restart while events are in flight (branch hR3). Commits after 8d14ee4
change documents, cases and ``design.json`` only, so the stamps of the
flow's stages hold for them. The run was stopped with the session in its
route stage, and the stages up to global route are kept by their stamps for
the next ``make signoff``.

1 Timing by stage
=================

Timing at the slow corner is from the flow's own reports (``FLW-0302``) and
the repair tables, as in run full14.

.. list-table::
   :header-rows: 1

   * - Stage
     - full15 setup WNS (ns), TNS
     - full14 setup WNS (ns), TNS
     - full15 hold WNS (ns), slow and fast
   * - Placement, before and after repair
     - -0.948 and -0.529, TNS -178.3
     - -0.718 and +0.040
     - not reported
   * - Clock tree, after repair
     - -0.285, TNS -6.9
     - -0.200, TNS -3.0
     - +0.057 and +0.025
   * - Global route, before and after repair
     - -1.439 and -0.457, TNS -8.0
     - -0.265, TNS -1.1 after repair
     - +0.034 and +0.024

Global route ended with no overflow (Metal2 66.6%, Metal3 67.1% of their
adjusted capacity). Synthesis took 11.5 minutes, global placement 25,
placement repair and legalization 14, the clock tree 21 and global route 50 minutes.

2 Paths
=======

The worst endpoint after placement, after global route and in the global
route repair's last line is ``u_group_6.u_matcher.read_addr[6]``, the
read address of group 6's channel buffer, which the repair left at
-0.436 ns (80 endpoints failing in its own view). At placement its path
ran from ``read_en`` through 26 cells, among them an ``a221oi_1`` of 0.985
ns, in an STA of ``3_place.odb`` in the functional mode with placement
parasitics. Before the global route repair the worst endpoints were in the
root's packed output (-1.439 ns), the matcher's output payload and fences,
and ``u_group_3.u_write.drop_valid``, whose pick the stall of the
restart mend now precedes. The route stage had started its first detailed
route when the run was stopped. Whether the route stage's repairs and the
ECO stage close the -0.457 ns, or the read address and the arbiter's pick
need a register, is open.

3 Area
======

The placed cells take 2,470,560 um2, 59.7% of the placeable area, against
2,395,828 um2 (57.9%) in run full13, and the floorplan check passes at its
bar of 60%. The restart mends add 79 flip-flops (an old bit on each of the
64 input entries, one registered stall term a group, one bit in the trigger
unit and six copies of the floor state in groups 0 to 2). The other
placement checks passed on ``3_place.odb``: ``scripts/pin_report.py`` and
``signoff run --early`` (lock, exceptions, constrained and sdc pass,
SIGNOFF PARTIAL as an early run gives).

4 Function checks at 8d14ee4
============================

The function checks ran on a checkout of 8d14ee4 beside the layout. Run
so-f15 is ``signoff run --only lock,design,bench,coverage,mutants -j 8``
(``make check-function``), the other rows are the project's own targets
and, for seeds 2 to 6, the port cases' bench binary run by hand.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, bench, coverage (so-f15)
     - pass: 14 of 14, 16 of 16, 3 of 3 (lines 99.8%, branches 99.5%)
   * - mutants (so-f15)
     - fail: 25 of 30 (83.3%) against 85%, control 17 of 20 (85%)
   * - ``make check-port-faults``, seeds 1 to 6
     - 26 of 26 cases pass on every seed
   * - ``check-order``, ``check-flags``, ``check-resets``, ``check-floor-rewind``
     - pass, with the flag copy failing as it must
   * - ``check-unknowns``, ``check-upset``, ``check-merge-upset``
     - pass
   * - ``+test=random +seed=11``
     - fails (word 6521 of event 2), also on the RTL of da4950b before the
       restart mends

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2117 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
         note: survivor 1 (all): rtl/cursa_matcher_channel.sv:370: ... behind_stale (Yosys's $and, pin B, bit 2 of 4)
         note: survivor 11 (all): rtl/cursa_group.sv:215: u_group_6.old_all[4] inverted in 'old_all - 8'd1' ...

Survivor 1 makes a stale head that the idle discard should drop at a pop
wait for the next cycle's test, and survivor 11 keeps the old bounds and
the stall for one more cycle when a single old hit of channel 2 or 3
waits. Both move a cycle that no case measures. A trial (run so-mut5) with
the restart cases chained into two of the sign-off runs caught control
mutant 94 but neither survivor, and was not kept, since ``design.json`` is
an input of the synthesis stamp. The check stays open in the pending row
``cursa_evb:mutants``.

5 Not run
=========

The route stage, finish, ECO stage, the sign-off's record and release
runs, the capture and shift timing, the narrow revision and the views were
not reached at this RTL. Nothing of this run is signed off.
