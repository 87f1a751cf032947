.. ============================================================================
.. dr21_cost.rst  Cost and placed timing of the DR-21 rule
.. ============================================================================

=========================================
DR-21 cost and placed timing
=========================================

1 Design
========

The rule for hits out of time order adds ``cursa_admission`` to every group,
an admission test in each write arbiter, the bounds and the floor hold in the
trigger unit, the too-new record in each matcher and the stages that carry
the bounds to the write side (the unit design, sections 4, 5.2, 5.4, 5.8 and
5.10). As section 5.10 first stood, the unit registered its bounds from the
next state of the floor's age, which it formed from the matcher's floor and
a combinational ``floor_idle``. The matcher's floor load, the age, the next
state, the bounds and their wrap test then fell in one cycle.

The unit now registers all of its inputs first, floor and ``floor_idle``
included, so it works one cycle behind them with the floor and the bounds of
one cycle still paired. ``floor_idle`` comes from a register beside the
floor. The difference ``admit_top - F`` and ``F + 8`` are formed ahead of
that register, so the limits of the age tests, a compare and the pick of the
next state are all that lie behind it. The bounds reach the arbiter one
cycle later, and section 5.10 restates the cycle table and the margins. The
floor hold keeps its 16 cycles, and its margin falls from ten cycles to nine.

2 Cells
=======

The synthesized size of the whole block, from ``signoff run
signoff/cursa_evb.toml --only size -j 2 --out build/so-size`` on the
netlists of the flow's synthesis, is given below beside the figure recorded
before the rule.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Logic cells
     - Registers
     - Against the ceiling of 176,000
   * - Reviewed RTL, before the rule (size, run full3)
     - 88,005
     - not recorded here
     - 50%
   * - Rule's RTL, commit 4eae79c
     - 97,772
     - 20,929
     - 56%
   * - Rule's RTL, commit fa57390
     - 97,349
     - 20,561
     - 55%

The share of each unit comes from synthesis of that unit alone with Yosys
and ABC on the slow Liberty (``synth -flatten``, ``dfflibmap``, ``abc``),
once with the RTL of commit a1acbdf and once with that of commit 4eae79c
(the admission unit also at fa57390). Those runs are estimates, since they
are not optimized inside the block, and their sum (about 10,000 at fa57390)
exceeds the change of the whole netlist (9,344). The stages are counted from
the RTL.

.. list-table::
   :header-rows: 1

   * - Unit
     - Before
     - After
     - Count
     - Added
   * - ``cursa_admission`` at fa57390 (120 flip-flops)
     - none
     - 750
     - 8
     - 6,000
   * - ``cursa_write_arbiter``, no stages
     - 674
     - 931
     - 3
     - 771
   * - ``cursa_write_arbiter``, two stages
     - 801
     - 1,045
     - 5
     - 1,220
   * - ``cursa_matcher_group``
     - 8,597
     - 8,712
     - 8
     - 920
   * - ``cursa_trigger_unit``
     - 4,419
     - 4,885
     - 1
     - 466
   * - ``u_admission_stage``, ``u_admit_stages``, two more drop bits
     - 
     - 
     - 
     - 588 flip-flops

3 Placed timing
===============

Each run below is ``make place FLOW_CORES=4`` on this branch. The slack is
that of the flow's placement repair at the slow corner with placement
parasitics and ideal clocks, and an OpenSTA session in the func mode on the
placed database (``report_checks``, ``setRC.tcl`` and ``estimate_parasitics
-placement``). Run dr21-noreg is the RTL of commit 072e6fc with the unit's
input register taken out and ``floor_idle`` formed from the floor load, which
is section 5.10 as it first stood. That RTL is not committed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Before repair (ns)
     - After repair, OpenSTA (ns)
     - Worst path of the admission unit (ns)
     - Placed cells
   * - dr21-noreg
     - 072e6fc without the input register
     - -1.134 (``u_group_6.u_admission.group_top[10]``)
     - -0.64, TNS -1.26, 6 endpoints
     - -0.04 (``u_group_6.u_admission.group_low[1]``)
     - 119,422
   * - dr21-place1
     - 072e6fc
     - -0.365 (``u_group_3 ... at_fence``)
     - +0.10, TNS 0
     - +0.15 (``u_group_3.u_admission.group_top[3]``)
     - 118,349
   * - dr21-place2
     - 4eae79c
     - -0.520 (``u_group_2.u_matcher.group_floor[9]``)
     - +0.10, TNS 0
     - +0.10 (``u_group_7.u_admission.group_low[2]``)
     - 118,973
   * - dr21-place3
     - 41dc2d7
     - -0.473 (``u_group_4.u_write.drop_valid``)
     - +0.12, TNS 0
     - +0.62 (``u_group_6.u_admission.input_floor_eight[4]``)
     - 119,664
   * - dr21-place4
     - fa57390
     - -0.422 (``u_group_5.u_matcher.out_payload[36]``)
     - +0.08, TNS 0
     - +0.34 (``u_group_2.u_admission.group_low[0]``)
     - 118,698

The repair of this flow stops at about +0.10 ns, which is why several runs
end there, and it read +0.020 ns at the end of run dr21-noreg, which the
OpenSTA session after detailed placement does not confirm. Without the
register the worst path of the unit starts at the matcher's read enable,
runs through the channel's clean term, the floor load and ``floor_idle``
into the unit's next state and ends at a bound:

.. code-block:: text

   Startpoint: u_group_6.u_matcher.read_en$_DFF_PN0_
   Endpoint: u_group_6.u_admission.group_low[1]$_DFF_PN0_
      0.336    0.336 v u_group_6.u_matcher.read_en$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      ...
      0.336    7.428 v _229184_/X (sg13g2_mux2_2)
      0.103    7.698 v u_group_6.u_admission.group_low[1]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
              -0.041   slack (VIOLATED)

The repair buffers on that net also load the matcher's own terms, and the
worst endpoint of the run, ``u_group_6.u_matcher.prepared_channel[0]`` at
-0.64 ns, shares them. With the register the unit's paths start at its own
input register. In run dr21-place2 the worst of them ran from
``input_floor`` through the difference and the signed compares:

.. code-block:: text

   Startpoint: u_group_7.u_admission.input_floor[0]$_DFF_PN0_
   Endpoint: u_group_7.u_admission.group_low[2]$_DFF_PN0_
      0.324    0.324 ^ u_group_7.u_admission.input_floor[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      ...
      0.704    7.375 v _223544_/X (sg13g2_mux2_1)
                0.104   slack (MET)

Commit 41dc2d7 formed the difference ahead of the register and left the
unit at +0.62 ns, but its six registered limits of 14 bits raised the placed
utilization to 55.3%, which fails the floorplan check's band of 45 to 55%.
Commit fa57390 registers the orbit and the span instead and forms the limits
behind the register. In run dr21-place4 the unit's worst path runs from
``input_orbit`` through a limit and its compare to a bound at +0.34 ns (+0.61
ns in group 7), and the block's worst endpoint is the matcher's merge word,
which had 0.10 ns in run full7:

.. code-block:: text

   Endpoint                                                  Required  Actual  Slack
   u_group_5.u_matcher.out_payload[36]$_DFF_PN0_/D            7.73    7.65    0.08 (MET)
   u_group_2.u_matcher.out_payload[37]$_DFF_PN0_/D            7.71    7.60    0.10 (MET)

The placed utilization of the placeable L, from ``scripts/floorplan_check.py``,
is given below.

.. list-table::
   :header-rows: 1

   * - Run
     - Cell area (um2)
     - Utilization
     - Floorplan check
   * - dr21-place2
     - 2,274,574
     - 54.9%
     - pass
   * - dr21-place3
     - 2,288,457
     - 55.3%
     - fail
   * - dr21-place4
     - 2,255,735
     - 54.5%
     - pass

The reviewed RTL placed at 49.7%. The rule leaves 0.5 point to the top of
the placed band, and the narrow revision will start near 58%.

4 Checks
========

Each restructuring of the unit was compared with the unit of commit 072e6fc
on 400,000 random cycles with Icarus Verilog (inputs in range, the floor
mostly an orbit behind the top bound so that every state is visited) with no
difference, and a copy with one limit off by one differed in 34,330 cycles.
That comparison is not kept in the repository. The DR-21 cases are given in
the DR-21 case list, section 4. The function checks of the final RTL are
listed below.

.. list-table::
   :header-rows: 1

   * - Check
     - Commit
     - Result
   * - ``signoff run signoff/cursa_evb.toml --only lock,design,bench,coverage
       -j 2 --out build/so-fn2``
     - fa57390
     - lock not applicable, design 14 of 14, bench 16 of 16 (195 s),
       coverage 1118 of 1118 lines and 487 of 487 branches
   * - The same in ``build/so-fn``
     - 4eae79c
     - design 14 of 14, bench 16 of 16, coverage 1124 of 1124 lines and 487
       of 487 branches
   * - ``+test=random +seed=N``, N from 1 to 30
     - 4eae79c and fa57390
     - 29 pass; seed 3 fails on the first-hit limit, 14 cycles (DR-19)
   * - ``make check-upset``
     - 4eae79c and fa57390
     - every run passes, the control run included
   * - ``make check-merge-upset``
     - 4eae79c
     - pass

Not run: clock tree, routing and the sign-off's timing of the rule's RTL, the
gate-level bench, mutants and equivalence of the new netlist. The placed
figures rest on placement parasitics and ideal clocks.
