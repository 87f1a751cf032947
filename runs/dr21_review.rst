.. ============================================================================
.. dr21_review.rst  Review runs of the DR-21 admission rule
.. ============================================================================

=========================================
DR-21 admission review runs
=========================================

1 Cases
=======

The admission rule of the unit design, sections 4, 5.2, 5.4 and 5.10, drops
hits that a group cannot place in time order. Its cases were attacked with
the directed tests below, each checked against the reference model and, where
the interface description fixes the outcome, against exact hit counts, flags
and ``HIT_DROP_COUNT``. ``make review-dr21`` builds the bench and runs them
all, and fails if any fails.

.. list-table::
   :header-rows: 1

   * - Test ``review21_...``
     - What it probes
   * - ``late_bound``
     - Offset 1, a hit at the window start ``D - 2`` late in the last crossing
       the window takes, behind a second skid entry with the other three
       channels busy, groups 0 and 3, every phase, 72 rounds, plus one hit
       ``D + 3`` late a round
   * - ``offset_zero``
     - The same with offset 0, so the hit is ``D - 1`` late
   * - ``top_bound``
     - Orbit 600, hits on time in every phase with the arbiter idle in all
       groups, hits ``D + 3`` and ``L - 5`` late (dropped) and ``D - 2`` late
       (kept)
   * - ``realign``
     - ``fc_bcr`` while aligned moves the BX count to 0 from 1000, 200 and 78,
       hits on time on every channel in the first crossings of the new count
   * - ``first_bcr``
     - First ``fc_bcr`` after a core reset with the unaligned idle floor -2 to
       8 crossings after the new count, hits from the fourth edge on
   * - ``lowered_sum``
     - ``D`` lowered from 624 to 64 with a hit 300 late on its way at 28 edges
       from 14 before the write response to 13 after it (case 3 of the
       directed cases, trigger after the raise's countdown)
   * - ``raised_sum``
     - ``D`` raised from 64 to 624 with a hit 300 late at 17 edges from 0 to
       64 after the write response (case 5)
   * - ``keep_sum``
     - Offset 40 and width 108 loaded as 140 and 8, hits 100 late in every
       fourth edge around the load (case 7)
   * - ``aged_edges``
     - Floor held by a stalled stream on orbit 240, hits kept below ``F + L``,
       dropped at ``F + L`` and dropped after expiry
   * - ``wrapped_close``
     - A group closes its window while its floor is wrapped and then takes the
       next window's floor
   * - ``discard``
     - Hits exactly at the start of a window that finds the matcher idle,
       taken from three edges before the trigger to five after it, in every
       phase (design review DR-2 with the admission in)
   * - ``axi_reset``
     - AXI reset alone restores offset 40 from 600 while hits 300 late
       arrive around it
   * - ``full_too_new``
     - ``aged_edges`` with a full channel buffer that also receives a too-new
       hit, counted once
   * - ``core_reset``
     - Core reset with floors aged and hits on their way, a hit in the first
       edge after the reset, then alignment and traffic
   * - ``first_hit``
     - A dense channel up to the window start and two windows a crossing apart
       in each phase (first-hit latency and one hit a cycle after a rewind)
   * - ``aligned_write``
     - Every channel takes a hit in the second edge after the first ``fc_bcr``
   * - ``raise_between``
     - Offset raised and lowered with no trigger between, then a trigger inside
       the raise's countdown

2 Results
=========

The testbench of commit 2117405 was built on three forms of the RTL. Run
rv-main uses the RTL of main at a1acbdf, which has no admission. Run
rv-dr21c uses the RTL of h-dr21c at 70adb59 (admission of 4eae79c), merged
into this branch, and gives the same results as the earlier 072e6fc. Run
rv-written uses the RTL of 072e6fc with the input register of
``cursa_admission`` bypassed, which puts the bounds at the cycles of the
unit design, section 5.10. That patch was applied in the build folder only
and is not part of the repository. The results are listed below.

.. list-table::
   :header-rows: 1

   * - Test
     - rv-main
     - rv-written
     - rv-dr21c
   * - ``late_bound``, ``offset_zero``, ``top_bound``
     - fail (no rule)
     - pass
     - pass
   * - ``realign``
     - pass
     - fail, 102 of 128 hits
     - fail, 94 of 128 hits
   * - ``first_bcr``, ``keep_sum``, ``discard``, ``core_reset``,
       ``first_hit``
     - pass
     - pass
     - pass
   * - ``lowered_sum``, ``raised_sum``, ``axi_reset``, ``aged_edges``,
       ``full_too_new``
     - fail (no rule)
     - pass
     - pass
   * - ``wrapped_close``
     - pass
     - fail, 0 of 16 hits
     - fail, 0 of 16 hits
   * - ``aligned_write``
     - fail, 24 of 32 hits
     - fail, 24 of 32 hits
     - fail, 24 of 32 hits
   * - ``raise_between``
     - fail (model)
     - fail (model)
     - fail (model), pass with the corrected model (section 4)

The twelve runs of the sign-off bench list, ``orbit_change``,
``hit_too_new``, ``hit_late`` and random seeds 2, 4 and 5 pass on 072e6fc
and on 70adb59, with ``first_hit_cycles`` 11 in the workload and 13 in the
merge run, ``merge_hits_per_kcycle`` 1000 and ``readout_words_per_kcycle``
250.
``review21_first_hit`` reports 13 cycles on rv-main and rv-dr21c.

3 Failures of the admission rule
================================

3.1 Realignment
---------------

A ``fc_bcr`` that moves the BX count leaves the aligned bit set, so nothing
restarts the admission. The bounds of the old count reach the arbiters for
four cycles after the ``fc_bcr`` edge ``k`` in groups 0 to 2 and six cycles in
groups 3 to 7 (three and five in rv-written). A hit of BX 0 or 1 picked then
lies outside ``admit_low`` 936 to ``admit_top`` 1003 (jump from BX 1000), is
dropped as late because the floor is young, is counted and flags nothing.
In rv-dr21c every crossing-0 hit but those of channels 3, 7 and 11 was
dropped, and the crossing-1 hit of channel 0 in groups 3 to 7::

  BENCH FAIL word 95 expected c005e000 actual c005e000 (overflow flag missing)

The jumps from 200 and 78 (old idle floor at BX 6, which the new count reads
as aged) give the same 94 hits. The interface description, section 2, keeps
a hit that is on time and gives no band after a realignment. The fix is
either to hold ``group_aligned`` low after every ``fc_bcr`` until bounds from
the new count have reached every arbiter, or to state a band and let the
model accept flagged drops there.

3.2 Close while the floor is wrapped
------------------------------------

In ``wrapped_close``, group 7 holds four hits of event A behind 280 earlier
words of the other groups, so with the stream stalled it closes A only after
the release. A temporary monitor bound to ``cursa_admission`` (build folder
only) showed the state of group 7 on orbit 240, floor BX 176::

  edge 602 state 0 -> 1 floor 176 top 173
  edge 611 state 1 -> 3 floor 176 top 176
  edge 624 state 3 -> 2 floor 85 top 180
  edge 840 state 2 -> 0 floor 163 top 12

The group closes A while wrapped and takes B's floor (BX 85). Its age of 95
is 8 or more, so the state steps to expired and stays there until the group
is idle and takes the idle floor, 216 cycles later. All 16 hits of channel
29 for B are dropped (``HIT_DROP_COUNT`` 16) and B comes out empty with the
overflow flag. The unit design, section 5.10, intends this, because a floor
taken at a close while wrapped may lie an orbit behind. The interface
description, section 2, keeps these hits, since B's floor lies 95 crossings
behind and never reached ``L + 5``. The two documents disagree, and a busy
group can stay expired for as long as it tracks windows. The model accepts
the drops because their flag is set.

4 Other findings
================

``aligned_write`` fails on main as well, so it does not come from the rule.
A hit taken in the second edge after the first ``fc_bcr`` is matched by the
model, but the arbiter writes the aligned bit of its window bus stage, which
rises later. The channel that each group picks first is stored unaligned and
discarded without a flag, 8 of 32 hits.

``raise_between`` showed a fault of the model. The trigger lies inside the
countdown of a raise that was lowered again before any trigger, and the RTL
flags it incomplete (``d0001001``) as the interface description, section 7,
requires. The model compared each trigger's offset only with the previous
trigger's, saw no raise, and rejected the flag. The same error was in the
expected outcome of case 3 of the directed cases, which listed a clean
trailer, and it alone made ``test=hit_bound_lowered`` fail at 70adb59::

  BENCH FAIL word 3 expected c0002000 actual d0002000 (incomplete flag unexpected)

The model now follows the copy through every register write between two
triggers and starts a countdown at each load that raises the offset. With
it, both cases pass on the RTL of 89d88d6: ``hit_bound_lowered`` with the
incomplete flag in all 17 rounds and in the last round, and
``raise_between`` with the flag. ``raise_between`` first checks that a
lowering after the raise's countdown has run out flags nothing, and it runs
in ``make check-flags`` with a copy of the RTL whose countdown also starts
at a lowering, which must fail on that trigger.

With offset 0, the interface description, section 2, lets the block drop a
hit ``D - 1`` late, yet such a hit at the window start still lies inside the
window's acceptance. The argument that a late hit is late for every window
holds only from ``D``. The drop was not seen, because the picks measured in
``offset_zero`` (rv-written, 36 probes) came two to six edges after the
transfer edge, short of the eight cycles of the unit design, so the bounds'
BX count never led the transfer's by more than one crossing.

Case 7 of the directed cases says that the frozen RTL loses channel 17's
hits. ``keep_sum`` passes on main, so that outcome was not reproduced.

The model allows every drop near an aged or expired floor as long as the
overflow flag is set. A design that expired too early or dropped every hit
after a realignment with the flag set would pass it. ``aged_edges`` and
``wrapped_close`` check the counts exactly for that reason.

5 Margins of the unit design, section 5.10
==========================================

The register in ``cursa_admission`` moves the group's bounds and floor state
to the arbiter in cycle ``c + 4`` (no row-crossing stages) and ``c + 6``
(two stages), one cycle after the cycle table. The floor, ``floor_idle`` and
``floor_hold`` reach the matcher as before. Each margin is given below with
and without the register, derived from the cycle table, not measured.

.. list-table::
   :header-rows: 1

   * - Margin
     - As written
     - With the register
     - Holds
   * - Floor below the lateness bound of a word that has not shown yet
     - 6 crossings
     - 5 crossings, floors formed up to 7 cycles after the bounds' count
     - yes
   * - Start of ``floor_hold`` against the first floor of the new copy
     - both in ``c + 4``
     - both in ``c + 4``
     - yes, no spare cycle in either form
   * - Last hit tested under the old sum shows in ``write_pointer``
     - by ``c + 10``, 10 cycles before the hold ends in ``c + 20``
     - by ``c + 11``, 9 cycles before
     - yes
   * - Top bound of a hit on time, two stages, picked at ``X + 1``
     - bounds from ``X - 4``, safe to ``X - 6``, 2 cycles
     - from ``X - 5``, 1 cycle
     - yes
   * - Lateness bound of a hit ``D - 2`` late, no stages, picked at ``X + 8``
     - bounds from ``X + 5``, safe to ``X + 6``, 1 cycle
     - from ``X + 4``, 2 cycles
     - yes
   * - BX count behind a hit's bounds against its transfer's
     - ``X - 4`` to ``X + 5``, within two crossings
     - ``X - 5`` to ``X + 4``, within two crossings
     - yes, the bands of the interface description, section 2, stand

6 Commands and what was not run
===============================

The runs were made with these commands::

  make review-dr21
  build/review/obj/evb_tb +test=review21_realign +realign_from=78
  build/review/obj/evb_tb +test=review21_wrapped_close +depth=10 +released=150

Each test runs in under 30 seconds. Only functional RTL simulation with
Verilator was run. No gate-level simulation, sign-off, coverage or mutant
run includes the new tests. The close of ``wrapped_close`` falls in the
wrapped band only for the merge tree's present depths. The rv-written
results rest on a bypassed register in a copy of the RTL, not on an
implementation of the unit design.
