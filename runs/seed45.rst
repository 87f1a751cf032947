.. ============================================================================
.. seed45.rst  Lost hit of random seed 45 in the floor rule
.. ============================================================================

========================================
Lost hit of random seed 45
========================================

1 Failure
=========

The random run with seed 45 fails on the RTL of commit 89d88d6, as it did on
that of a1acbdf, with the bench built as ``make miss-floor-rewind`` builds
it and run at 8.3167 ns:

::

   random configuration: offset 99 width 19 latency 32 orbit 3564
   random configuration: offset 116 width 20 latency 12 orbit 3564
   BENCH FAIL word 4970 expected 6a6be8d4 actual 766bf082 (hit of event 16)

The expected word is the hit of channel 21 at coarse 863, fine 8, which the
block never sent. Event 16 has the window from 848 to 867 and lies in the
second round of the run. The directed test ``test=floor_rewind`` makes the
same situation in a short run and fails with ``BENCH FAIL word 130 expected
6a0a656e actual c0000003 (hit missing from event 3)``.

2 Cause
=======

A probe of the future mark was bound into a scratch copy of
``cursa_matcher_channel`` at commit 89d88d6, which is not committed. It
prints the head's flags whenever the future mark's set bit changes and at
every close. Channel 21 is channel 1 of group 5, window A starts at 765 and
window B at 813. Edges are the probe's time over the clock period, rounded
up.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group 5
     - Channel 21
   * - 8855
     - A current, B pending
     - ``rp`` 52, head 769 read below the threshold (``below`` 1), flag
       for B 0, future flag 1, head just moved, so the future mark is set
       at 52
   * - 8856
     -
     - The threshold compare on the same head clears the future mark
   * - 8857
     -
     - ``rp`` 53, head 769, the same flags and just moved again: the future
       mark is set at 53 while the mark of B is clear
   * - before 8861
     -
     - The mark of B is taken exactly at 55 (head 863)
   * - 8861
     - A closes
     - ``rp`` takes 55, the future mark stays at 53 behind it
   * - 8872
     - B closes as the last window and the floor takes B's, 773
     - ``rp`` takes the future mark 53, whose word is 769
   * - 8924
     - Window 848 arrives
     - Head 769 lies below the floor and reads as an orbit later, so it is
       never discarded and the channel is done at once

A held word that was read below the idle threshold has its flag for a newly
arrived window cleared, but its future flag keeps the value it had against
the previous future time. A head that has just moved skips the threshold
compare, so the future mark is set on that flag alone, before the mark of the
pending window. When the pending mark is then taken at a later entry, the
close of A rewinds ``rp`` past the future mark. No later head clears it,
because every head from ``rp`` on has reached the future time. At the close
of B the channel rewinds to a word below the floor that the group has just
taken, and the hit at 863 behind that word is lost without a flag.

The floor of rule 12 (unit design, section 5.4) is right. The rule for the
marks let the future mark stand before a pending mark in the buffer. The
probe on ``test=floor_rewind`` shows the same flags on channel 21 at edge
380, with the future mark at entry 8 and the close of A leaving ``rp`` at
entry 10.

3 Fix
=====

The future mark is held only while every pending window's mark is set
(unit design, section 5.4, rule 4). In a cycle that leaves any pending mark
clear, the future mark is cleared too. The marks then lie in window order in
the buffer, no close leaves a set mark behind ``rp``, and the channel walks
over every marked entry again, so an early mark is cleared at the first head
below its time. The change is one condition in ``cursa_matcher_channel``
(commit dc44015). The future mark can never be late because of it, because
the first head that reaches the future time has reached every pending start
and sets every pending mark in the same cycle.

An earlier fix (commit 6b42cbf) withheld both floor loads while any channel
held a set mark behind its read pointer. It passed seed 45 but cost 4,035
logic cells, and in ``review45_floor_lag`` it held the floor one window back
for a whole window and lost three hits without a flag (record "Review of the
floor rule change for seed 45"). It is not in the RTL. The fix here leaves
the floor rule as it was.

4 Results
=========

The figures before and after the fix are given below. Every bench figure
comes from the bench built as the Makefile builds it, once from an export of
commit 89d88d6 and once from this branch.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit 89d88d6
     - This branch
   * - ``test=floor_rewind``
     - fails, word 130
     - passes, 1 hit in window C on each of channels 21, 12, 18 and 19
   * - ``test=random +seed=45``
     - fails, word 4970
     - passes
   * - ``test=random``, seeds 1 to 80
     - 74 pass; 45, 61, 63, 64, 79 and 80 fail on a missing hit
     - 80 pass, worst first hit 13 cycles (seed 3), worst rewind 16 cycles
   * - ``make review-seed45``
     - 6 of 8 pass; ``first_hit`` 18 cycles, ``idle_floor`` 6 of 16 hits
     - 6 of 8 pass; ``first_hit`` 15 cycles, ``idle_floor`` 6 of 16 hits
   * - ``make review-dr21``
     - 13 of 17 pass
     - 13 of 17 pass, the same four failures with the same words
   * - ``make check-order``, ``check-upset``, ``check-merge-upset``
     - not run
     - 5 of 5, 16 of 16, pass
   * - ``signoff run --only lock,design,bench,coverage``
     - not run
     - lock not applicable, design 14 of 14, bench 16 of 16 (250 words
       and 1000 hits per kcycle, first hit 9 cycles), coverage 1103 of 1103
       lines and 483 of 483 branches
   * - Logic cells, buffers and ties aside
     - 97,105
     - 97,036 (``make synth FLOW_CORES=1``, then ``signoff run --only
       size``)
   * - Registers
     - not taken
     - 20,278

The cell count of commit 89d88d6 is the README's figure of commit 84fa788,
whose RTL is the same. The branch was synthesized once, so the difference
of 69 cells lies within the spread of synthesis and shows only that the fix
costs almost nothing (about two gates a channel).

The case ``review45_floor_lag`` prints the same three hits in event 2 for B
at 9 to 12 crossings after A on both commits. ``review45_first_hit`` stops at
its first failure. The probe shows the close of B rewinding channel 0 from
entry 49 to the future mark at entry 8 with the fix, and to entry 5 without
it. The 41 words from entry 8 lie in B at or after the future time, so rule
6 must give them back, and the group discards them one a cycle through its
single read port before the first select of C. The first hit therefore still
misses 13 cycles, as in DR-19. In ``review45_idle_floor`` window B has 6 of
its 16 hits and the overflow flag on both commits, the idle floor held back
by a channel of late hits that the record "Review of the floor rule change
for seed 45" describes. Neither case involves a mark behind ``rp``.

5 Not run
=========

Mutants, gate-level simulation and the flow beyond synthesis were not run
on the fix. The Murphi models take marks at exact times, where no head
reaches the future time before a pending start, and they leave the floor
out (model description, section 4). They were not changed. ``make model``
was run on this branch, and its three runs found no error (protocol
9,296,128 states in 131 s, its drain run 4,129,470 in 110 s, pipeline
3,049,116 in 45 s). The probe build is not committed, and every
case ran at ``OPEN_WINDOWS`` of 2 only.
