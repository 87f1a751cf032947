.. ============================================================================
.. dr19_path.rst  First-hit path after design review DR-19
.. ============================================================================

=============================================
First-hit path after design review DR-19
=============================================

1 Change
========

The first hit of a trigger took 15 cycles against the limit of 13 when every
channel of a group held an expired head with four in-window hits behind it,
and 14 in random seed 3. The matcher needs one refill read per channel
through the group's single read port before its first select, so the fix
shortens the fixed part of the path after the select instead. Two register
stages were removed at commit b8d33fa:

- the link stage ``u_region_link`` (``cursa_merge_link``) between region node
  0 in the north band and the root, so that both region nodes feed the root
  directly;
- the packer's word register, so that port A of the readout FIFO is written
  from the root's output register through the packer's framing logic in the
  cycle of the decision.

The credit depths follow the new round trips. A region node to the root is
now 2 cycles instead of 4, and a group to the root stays at 3. The root's
input buffers therefore go from 4 to 3 entries and the region nodes start
with 3 credits instead of 4. The root to the packer keeps 2 entries and 2
credits, because the removed register lay after the packer's pop. The normal
case now writes the first hit in cycle 8 instead of 10, and the dense case of
the unit design, section 6, in cycle 11 instead of 13.

2 Cells
=======

The figures below come from ``make place FLOW_CORES=4``, once on the change
(commit b8d33fa) and once on an export of the parent commit a1acbdf, each in
its own work area. Logic cells are counted from the synthesis report,
buffers and ties aside.

.. list-table::
   :header-rows: 1

   * - Figure
     - a1acbdf
     - b8d33fa
   * - Flip-flops after synthesis
     - 18,984
     - 18,701
   * - Logic cells after synthesis
     - 87,201
     - 87,297
   * - Placed design area, SRAMs included (um2)
     - 3,415,404
     - 3,402,574

By count of the RTL, 293 flip-flops go: 54 in the link stage, 33 in the
packer's word register, 50 in each of the root's four input buffers for the
entry removed, and 6 in the region nodes' credit counters. Synthesis shows
283 fewer. The logic cell count rose by 96, which is within the spread of the
synthesis from one netlist to the next.

3 Placed timing
===============

The setup slack after the placement repair is read from the repair table in
``logs/3_5_place_dp.log`` of each run (columns Iter, Removed, Resized,
Inserted, Cloned, Pin swaps, Area, WNS, StTNS, EnTNS, Viol, Worst endpoint).
The parent commit's lines come first.

::

      0* | 0 |  0 |  0 | 0 |  0 | +0.0% | -0.241 | -169.5 | -4.4 | 201 | u_region_1.g_input\[2\].u_buffer.head_plain\[34\]$_DFFE_PN0N_/D
   final | 0 | 27 | 26 | 0 | 13 | +0.0% |  0.100 | -166.7 |  0.0 |   0 | u_group_3.u_matcher.g_channel\[2\].u_channel.at_fence$_DFF_PN1_/D

      0* | 0 |  0 |  0 | 0 |  0 | +0.0% | -0.440 | -170.3 | -4.8 |  28 | u_group_4.u_matcher.floor\[0\]$_DFFE_PN0P_/D
   final | 0 |  9 |  8 | 0 | 10 | +0.0% |  0.104 | -166.7 |  0.0 |   0 | u_group_5.u_matcher.read_addr\[1\]$_DFFE_PN0P_/D

Before repair the change starts 0.2 ns worse, on a path inside group 4's
matcher that the change does not touch, and ends 4 ps better. Both runs pass
the flow's checks in all four modes.

The paths through the changed stages were read with OpenSTA on each
``3_place.odb`` with its ``3_place.sdc``, the slow Liberty of the cells and
the SRAM, the platform's wire parasitics (``estimate_parasitics
-placement``), ideal clocks and ``scan_en`` at 0, as the flow repairs:
``report_checks -through``, ``-from`` and ``-to`` on ``u_root``,
``u_region_0``, ``u_region_link``, ``u_packer`` and the pins ``A_*`` of
``u_readout_fifo.u_buffer.u_sram``. The worst setup slack of each group of
paths is listed below.

.. list-table::
   :header-rows: 1

   * - Paths
     - a1acbdf (ns)
     - b8d33fa (ns)
   * - Worst of the design
     - +0.103
     - +0.106
   * - Into the root node
     - +0.149 (root buffer's own occupancy to ring entry)
     - +0.125 (group 6 ``out_blank`` to root ``out_packed``)
   * - Region node 0 to the root
     - +5.641 to the link stage, +1.184 from it
     - +0.629
   * - Root credit return to region node 0
     - not measured
     - +2.788
   * - Root to the FIFO's port A (``A_MEN``, ``A_WEN``)
     - +6.070 (from the packer's register)
     - +1.901
   * - Root to the FIFO's port A data (``A_DIN``)
     - not measured
     - +2.135
   * - Hold at the FIFO's port A pins
     - -0.393 (before hold repair)
     - +0.115

The region 0 output now crosses rows A and B unregistered. Its worst path
starts at ``u_region_0.out_packed[25]``, which drives 0.156 pF at 0.98 ns of
slew, and still keeps 0.63 ns. The path into the root that binds starts at
group 6's output register and runs through the root's earliest-of-four
compare. On the parent the same path read +0.193 ns and the worst one ended
inside the root. At the FIFO's port A the slack is measured with ideal
clocks. After the tree the SRAM clock pins arrive 0.64 to 0.94 ns ahead of
the register clock (run full7), which leaves about 1.0 ns on ``A_MEN`` and
``A_WEN`` and eases their hold. No stage had to be put back.

4 First-hit latency
===================

Every figure below is the worst first-hit latency that the testbench prints
(``first hit: worst``) or the latency of the failing event named in ``BENCH
FAIL``, built as the Makefile builds the bench. The sign-off runs were also
run through ``signoff run signoff/cursa_evb.toml --only
lock,design,bench,coverage -j 2 --out build/so-fn``.

.. list-table::
   :header-rows: 1

   * - Case
     - a1acbdf
     - b8d33fa
   * - ``test=workload``
     - 11
     - 9
   * - ``test=merge,first_hit_discard`` (dense channel)
     - 13
     - 11
   * - ``test=first_hit_refill``, 3 hits behind each head
     - 11
     - 9
   * - ``test=first_hit_refill``, 4 to 6 hits behind each head
     - 15 (stops at 4)
     - 13
   * - ``test=random +seed=3``
     - 14
     - 13
   * - ``test=random``, seeds 1 to 30, worst of the passing seeds
     - 13 (seeds 2, 18 and 22)
     - 13 (seed 3), 11 for every other seed
   * - ``test=dr19_late_expired``, 2 expired heads
     - 12
     - 10
   * - ``test=dr19_late_expired``, 4 expired heads
     - 14
     - 12
   * - ``test=dr19_late_expired``, 6 expired heads
     - not reached
     - 14
   * - ``test=dr19_two_expired``
     - 19
     - 17

The sign-off bench passes with ``first_hit_refill`` and random seed 3 in its
runs, and gives ``bench_first_hit_cycles`` 9 (workload),
``bench_merge_hits_per_kcycle`` 1000 and ``bench_readout_words_per_kcycle``
250, with 100% of lines and branches covered. Its twelve runs simulate in
8.7 s together. Seed 1 has left the sign-off runs, because a run takes one
seed and twelve runs is the limit. ``make check-merge-upset`` passes both runs
on the 3-entry root buffers. With the buffer's end bit made a single
flip-flop in a copy of the RTL, its upset run fails on misaligned events, so
the bench still sees the fault. ``make check-upset`` passes all 16 runs. No
upset target named a removed flip-flop.

5 Cases that still exceed 13 cycles
===================================

A head that must be discarded after the window arrives, and every refill
read that the first select then waits for, costs the group's one read port
about a cycle. The normal case leaves five cycles, so a group that needs more
reads than that still exceeds the limit. The interface description allows these:

- Several hits of one channel in the crossing just before the window start.
  A channel that is alone in its group may send one hit a cycle and up to
  ``offset + width + latency - 2`` crossings late, so it can hold many hits
  at ``S - 1``. The idle threshold reaches ``S`` only with the window, so
  each is discarded after the arrival. ``test=dr19_late_expired`` gives one
  cycle per hit, 14 cycles with six. Eight were not run, because the
  reference model stops the run at the first miss.
- Two or more expired heads on every channel of a group, each with four
  in-window hits behind it (``test=dr19_two_expired``, 17 cycles with two).

Both directed cases fail and are listed in ``signoff/pending`` under
``first-hit-expired``, run by ``make miss-first-hit-expired`` outside CI.
Meeting them needs a fifth prefetch entry per channel or a second read a
cycle, which changes the matcher.

6 Mutants
=========

``signoff run signoff/cursa_evb.toml --only lock,design,bench,mutants -j 2``
was run on the change (commit 0748fc7, 16 minutes) and on the parent
a1acbdf (13 minutes), and again with bench and coverage once the check
below was in the testbench (run so-mut2, 16 minutes, lines and branches
still 100%). All pass the bars.

.. list-table::
   :header-rows: 1

   * - Draw
     - a1acbdf
     - 0748fc7
     - so-mut2
   * - All (at least 85%)
     - 28 of 30, survivors 23 and 27
     - 27 of 30, survivors 23, 26 and 31
     - 28 of 30, survivors 23 and 26
   * - Control (at least 70%)
     - 18 of 20, survivors 103 and 104
     - 17 of 20, survivors 101, 103 and 104
     - 17 of 20, survivors 101, 103 and 104

Mutant 26 of the change is mutant 27 of the parent. Mutant 31
(``in_time_drop`` stuck at 0 in group 0) delays a first select by one cycle
after a discard. On the parent it took ``test=merge,first_hit_discard`` to
14 cycles, and on the change to 12, within the limit. ``test=merge`` now
checks that each of its four dense-channel events writes its first hit
within the 11 cycles that the specification, section 2.4, gives for that
case. The design gives 11 and the mutant 12, so it is caught again.

Control mutant 101 (``'!test_arrive' stuck at 1`` in a channel's
``test_idle``) was caught by ``test=random +seed=1`` alone, and that run left
the sign-off runs for seed 3. With the mutant, seed 1 still fails on the new
RTL (word 1066 of event 6). It has no better test yet.

7 Not run
=========

The flow was not run beyond placement, so the clock tree, routing and the
sign-off's timing on extracted parasitics have not seen the unregistered
region 0 link or the FIFO's port A path. Gate-level simulation and equivalence
were not run. Random seeds 11, 15 and 27 fail before and after the change
with the same messages (seeds 11 and 27 on a wrong hit word in event 2, seed
15 on ``HIT_DROP_COUNT`` reading 0), which points at the rule for hits out
of time order whose RTL is still missing. They were not investigated here.
