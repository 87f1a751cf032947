.. ============================================================================
.. full15.rst  Run full15: layout of the restart mends
.. ============================================================================

========================================
Run full15
========================================

Run full15 is ``make eco FLOW_CORES=12`` at commit 8d14ee4, from an empty
work area, started at 02:12, and carried on by ``make signoff FLOW_CORES=13
SIGNOFF_NARROW=0 SIGNOFF_RELEASE=`` from 06:25 the next session. Its RTL
carries every port mend of run full14, the discard of words held across a
floor wrap (commit 91a7257), the run skip in every count (commit da4950b),
the hits of the count before a restart kept in the input buffers (branch
hR4) and the floor and held words at a restart while events are in flight
(branch hR3). Commits after 8d14ee4 up to 84552c4 change documents, cases,
the reference model, ``design.json`` and the synthesis stamp only, so the
layout is that of the RTL of 84552c4. The stages through the clock tree
were kept by their stamps. The route stage had no stamp, so it ran again
from global route, which repeated the first session's figures exactly at 13
threads.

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
   * - Route stage, first extraction
     - -0.860, TNS -70.3
     - -0.825, TNS -77.4
     - -0.143 and -0.141
   * - Route stage, after the first repair
     - -0.858, TNS -4.6
     - -0.155, TNS -3.4
     - +0.139 and +0.027
   * - Finish, final report
     - -0.591, TNS -0.7
     - +0.213, TNS 0.0
     - +0.127 and +0.030
   * - ECO stage, its own extraction before and after
     - -0.925 and -0.301, TNS -1.3
     - not run
     - +0.139 and +0.031
   * - ECO stage, final report
     - -0.101, TNS -0.2
     - not run
     - +0.127 and +0.030

Global route ended with no overflow (Metal2 66.6%, Metal3 67.1% of their
adjusted capacity). Synthesis took 11.5 minutes, global placement 25,
placement repair and legalization 14, the clock tree 21, global route 48
minutes and the route stage 3 hours at 13 threads. The first detailed route
took 45 minutes and ended with no violation. The first repair changed 562
instances and 1,181 nets, the second 78 instances and 180 nets, and three
antenna rounds (33, 3 and 1 nets) left none. The finish stage took 20
minutes and the ECO stage 74, with its one round of repair.

2 Paths
=======

The worst endpoint after placement, after global route, after each repair
of the route stage and in the ECO stage's first extraction is
``u_group_6.u_matcher.read_addr[6]``, the read address of group 6's channel
buffer. Its path runs from ``read_en`` through 26 cells, and the repair made
no move on it (``RSZ-0062``, -0.826 ns left). In an STA of ``5_1_grt.odb``
with placement parasitics it ran from the register at x 1230 um to cells at
x 1790 to 1875 um and back to the address register, and an
``sg13g2_a221oi_1`` at x 1875 um drove 240 um of wire to a buffer, with 1.17
ns of output slew and 0.99 ns of delay. The layout picture shows why: the
placement spread group 6 over three parts of the core, along the south edge,
at the east side and next to group 2 at the north.

.. code-block:: text

   _414767_/Y (sg13g2_a221oi_1)   slew 1.174   delay 0.992   (1.641 ns slew at the ECO's extraction)

The ECO stage's slow-driver repair (``flow/eco_drivers.tcl``) put a buffer
at that gate's output and at one other ``sg13g2_a221oi_1`` with 0.91 ns of
slew, which took the ECO's own figure from -0.925 to -0.301 ns, and the
final report's to -0.101 ns. The ECO stage runs one round, so what is
left was not repaired again. A register after the pick of the read
address, or a fence that keeps each group's logic together, would take the
path out of reach of the placement.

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

5 Sign-off
==========

``make signoff`` ran ``signoff run --record`` on the ECO stage's database
at 13 threads from 11:55 (output ``build/signoff``). The table gives each
check's verdict.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
   * - lock, design, size, antenna, grid, placement, macros, electrical, corners, drc, lvs, exceptions, constrained, sdc
     - pass
   * - bench, coverage, mutants
     - pass (16 of 16, 3 of 3, and 2 of 2 with the cases of runs/mutants_restart.rst)
   * - slack
     - open (pending row): 52 of 57, see below
   * - rtl, structure, crossings, equiv, power, ir
     - error: Yosys stops reading the written netlist
   * - gatesim
     - error on the final netlist (12 of 13 items pass)
   * - parasitics
     - fail: 10 of 145,772 loaded nets without parasitics at each corner
   * - clocks
     - open (pending row): 20 of 24, port skew of ``axi_clk``

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.30057 ns (at least 0), u_group_6.u_matcher.read_scan$_DFF_PN0_/Q
        to u_group_6.u_matcher.read_addr[2]$_DFFE_PN0P_/D; 11 of 42962 endpoints miss, by 1.313 ns in all
   fail removal/capture/slow_1p08V_125C: -0.40265 ns (at least 0), axi_rst_n to u_axi_reset.stage_2$_DFF_PN0_/RESET_B;
        2 of 20793 endpoints miss
   ERROR equiv: yosys exited with 1: final.v:486843: ERROR: Cannot add cell `\clock_band_east_north'
        because a signal with the same name was already created at final.v:64035

The setup miss is the read address of group 6 of section 2, at sign-off's
extraction, in the functional and capture modes. The removal miss is the
AXI reset synchronizer in capture, where the tester drives ``axi_rst_n``
and the ECO's delay cell of ``flow/eco_drivers.tcl`` sits before
``stage_1`` and ``stage_2``. It misses by 0.33 to 0.40 ns at every corner.
Hold passes in every mode and corner. The clocks check fails on the port
skew of ``axi_clk`` alone: the clock pins of the AXI reset synchronizer's two
stages arrive at 5.03 and 5.06 ns against a mean of 4.20 ns (slow corner),
0.839 ns in ``func`` and 0.866 ns in ``capture``, against 0.5.

The errors and the parasitics failure have one cause. The banded clock tree
of ``flow/cts_prepare.tcl`` (run full12 on) names each band's clock gate and
tie cell the same as the nets it creates (``clock_band_east_north`` and
``clock_band_east_north_open``, ten names in all). Verilog gives a cell and
a wire one name space, so Yosys stops on the netlist that sign-off writes,
and the SPEF entries of those nets match no pin. The same ten nets renamed
with a suffix in a copy of ``6_final.odb`` (the database otherwise
untouched) gave ``signoff run --only equiv`` PASS (6 of 6 items) and ``--only power,ir``
PASS (4 of 4 and 2 of 2, 188.7 mW).
Commit 7734766 puts that renaming into ``flow/eco_extract.tcl``, so
that the next ``make signoff`` redoes the ECO stage with it. It has not run
in the flow.

6 Not run
=========

The sign-off run had given no verdict yet on routing, frozen, rebuilt,
levels, goals, faults and record when the session ended, and the steps of
``make signoff`` after it (floorplan, pins, clock report, scan shift and the
X check on the final database) were not reached. The release run, the
narrow revision and the views were not run at this RTL. The sign-off's checks that stopped on the netlist were not judged, so
nothing of this run is signed off.
