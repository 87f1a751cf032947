.. ============================================================================
.. seed45.rst  Lost hit of random seed 45 in the floor rule
.. ============================================================================

========================================
Lost hit of random seed 45
========================================

1 Failure
=========

The random run with seed 45 failed on the RTL of commit a1acbdf, with the
bench built as ``make miss-first-hit-refill`` builds it and run at 8.3167 ns:

::

   random configuration: offset 99 width 19 latency 32 orbit 3564
   random configuration: offset 116 width 20 latency 12 orbit 3564
   BENCH FAIL word 4970 expected 6a6be8d4 actual 766bf082 (hit of event 16)

The expected word is the hit of channel 21 at coarse 863, fine 8, which the
block never sent. Event 16 has the window from 848 to 867 and lies in the
second round of the run.

2 Cause
=======

A trace of group 5 was made with display statements in a scratch copy of the
matcher, which is not committed. Channel 21 is channel 1 of the group. The
cycles below are counted from the first clock edge of the run.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Group 5
     - Channel 21
   * - 8850
     - Window 765 current, window 813 arrives as pending
     - ``rp`` 52, head 769, marks clear
   * - 8852 to 8854
     - Three pops of channel 21 on consecutive cycles
     - The future mark is taken at 53 (a head at 769 that has just moved)
       and is not cleared, because the next head has also just moved
   * - 8856
     - 
     - Mark of window 813 taken exactly at 55 (head 863)
   * - 8857
     - Window 765 closes, ``F`` stays 725
     - ``rp`` stays 55, future mark 53 behind it
   * - 8867
     - Every head clean, ``F`` takes 773 (floor of window 813)
     - 
   * - 8868
     - Window 813 closes as the last one, ``F`` takes 773 again
     - ``rp`` takes the future mark 53, whose word is 769
   * - 8925
     - Window 848 arrives
     - Head 769 lies below ``F`` and reads as an orbit later, so it is never
       discarded and the channel is done at once

The word at 769 lies below the floor 773, so every compare places it almost
an orbit in the future. While the group is idle it is not below the
threshold, so it is not discarded, and the floor keeps following the
threshold's floor. Window 848 then takes the head as after the window, the
channel counts as done, and the hit at 863 behind it is lost without a flag.

Both floor loads of the unit design, section 5.4, rule 12 went wrong: the
load from clean heads at cycle 8867 and the load at the close at cycle 8868.
Each assumed that every word a channel can still read lies at or after the
new floor, but a future mark may be taken early (rules 4 and 5) and the
channel rewinds to it at the last close.

3 Fix
=====

No floor is loaded, at a close or from clean heads, while any channel holds a
set mark behind its read pointer. A mark lies behind when it is further from
the write pointer than ``rp``. Each ``cursa_matcher_channel`` forms this term
(``mark_behind``) over every set mark, the pending windows' marks and the
future mark, and ``cursa_matcher_group`` holds both loads with it.

A first version compared only the mark that ``oldest`` reads, the first
pending window's mark, else the future mark. That passes both tests below,
but by the reasoning of rule 12 it leaves a case open. An early future mark
can outlast a pending mark that a head below its start clears and that is
then taken again exactly, and a clean load in that state raises the floor
above the word of the future mark. No run shows that case, and the branch
keeps the wider compare (commit 6b42cbf).

The directed test ``test=floor_rewind`` makes the same situation in a short
run. A heavy window A0 holds the merge tree, so window B waits in the queue
and reaches the groups while window A is read. The target channel's words in
A are read after the idle threshold has passed them and are popped on
consecutive cycles once B has arrived. B lies far enough after A that its
floor lies above those words, and window C must still find the target's
later hit. The case is reproduced in the groups of region BC only (groups 3,
4 and 5), so the test uses channels 21, 12, 18 and 19. On the RTL of commit
a1acbdf it fails with ``BENCH FAIL word 130 expected 6a0a656e actual
c0000003 (hit missing from event 3)``, the hit of channel 21 at 83. A trace
of group 5 in that run shows both loads, as in seed 45. The floor rises from
7 to 26, the floor of B, from clean heads one cycle before B closes, and B
then closes as the last window. The hit on another channel in B keeps B open
after the heads return, so that the load from clean heads is reached.

4 Results
=========

The results before and after the fix are given below. The test runs of
commit a1acbdf used the testbench of this branch, and its mutant run used an
export of that commit with its own testbench.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of a1acbdf
     - RTL of 6b42cbf
   * - ``test=floor_rewind``
     - fails, word 130
     - passes
   * - ``test=random +seed=45``
     - fails, word 4970
     - passes
   * - ``test=random``, seeds 1 to 60
     - 55 pass, 5 fail (3, 11, 15, 27, 45)
     - 56 pass, 4 fail (3, 11, 15, 27)
   * - ``signoff run --only lock,design,bench,coverage``
     - not run
     - bench 16 of 16, coverage 3 of 3, lock not applicable
   * - ``make check-upset``
     - not run
     - 16 of 16 runs pass
   * - ``make check-merge-upset``
     - not run
     - passes
   * - ``signoff run --only mutants``
     - 28 of 30, control 18 of 20
     - 28 of 30, control 18 of 20
   * - Logic cells, buffers and ties aside (``make synth FLOW_CORES=2``,
       then ``signoff run --only size``)
     - 87,201
     - 91,236
   * - Registers
     - 18,984
     - 18,984

The sign-off run took 10.8 s of RTL simulation for its 12 bench runs, and
its figures are unchanged (250 words and 1000 hits per kcycle, first hit 11
cycles). Commit a1acbdf was synthesized from an export of that commit. The
fix costs 4,035 logic cells (4.6%), about 126 a channel, for the three
seven-bit subtractions and two compares of each channel's ``mark_behind``.
The registers are unchanged, and the size check passes. The README's 88,005
cells belong to the reviewed RTL of run full3 and were not rebuilt.

The other failing seeds fail in the same way on both RTLs. Seed 3 is the
first-hit miss of DR-19 (14 cycles). Seeds 11 and 27 share the configuration
with offset 53, width 29, latency 45 and orbit 512, and both fail at a hit of
channel 23 at 495 that the reference model takes as too new for its group's
floor (a trace of the model). Seed 15 fails with ``HIT_DROP_COUNT reads 0,
expected 6 to 700``. The RTL does not yet drop hits out of time order
(DR-21, ``make miss-hits-out-of-order``), which explains seeds 11 and 27, and
most likely seed 15, whose drops were not traced.

Both mutant runs draw the same mutants and leave the same four survivors:
23 (the AXI synchronizer's output without a reset), control 103 (a mark
taken at a stale head) and two in the ``less_than`` tree of
``range_low_below_floor`` (27 in group 0, control 104 in group 3). The last
two survive on commit a1acbdf too and have no test yet.

5 Not run
=========

Gate-level simulation and the flow beyond synthesis were not run on this
change. The Murphi models leave the floor of rule 12 out (unit design,
section 5.4), so they were not changed and ``make model`` was not run. The
testbench's comment was rewrapped after the sign-off and mutant runs, with
no change to the code. The held-mark-only
version of the fix was not run against the random seeds. The port bound of
the interface description, section 6, now carries an exception for a group
that closes a window with a mark behind a read pointer, and no bound has
been derived for how long such a group keeps its older floor.
