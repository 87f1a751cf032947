.. ============================================================================
.. rewind_fixes.rst  Rewind, one-hit-a-cycle and floor review cases
.. ============================================================================

==================================================
Rewind, one-hit-a-cycle and floor review cases
==================================================

1 Cases
=======

Six directed review cases of ``tb/cursa_evb_tb.sv`` fail on the RTL of
commit 0540109 and stand as listed misses. Each was run alone with the
bench built with the Makefile's ``VERILATE_BENCH`` options and
``+period_ns=8.3167``, and traced with ``tests/cases/rewind/group_probe.sv``.
That probe prints the select, fetch, marks, floor and admission state of
the group named by ``+probe_group`` once a cycle, and
``tests/cases/rewind/event_probe.sv`` prints the hits and flags of every
event when a run ends, also after a miss. Both are added to the bench's
sources of a separate build and never to ``rtl/``. The cases and their
first miss on 0540109 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Case
     - Target
     - First miss on 0540109
   * - ``review19_rewind_gap``
     - ``review-rev19``
     - Event 13 starts 20 cycles after the last hit of event 12 (limit 19)
   * - ``review19_rewind_ontime``
     - ``review-rev19``
     - Event 5, 4 cycles between hit words
   * - ``review6_pending_order``
     - ``review-rev6``
     - Event 4, 2 cycles between hit words
   * - ``review45_first_hit``
     - ``review-seed45``
     - First hit of event 2 after 15 cycles (limit 13)
   * - ``review45_idle_floor``
     - ``review-seed45``
     - Window B has 7 of 16 hits and window C none, both flagged overflow
   * - ``review21_wrapped_close``
     - ``review-dr21``
     - Event 1 has 0 of 16 hits, flagged overflow

2 Causes
========

2.1 Early marks after a pending window arrives
----------------------------------------------

``review19_rewind_gap``, ``review6_pending_order`` and the third round of
``review19_rewind_ontime`` share one cause. When a window arrives as
pending, each word already held in a prefetch queue takes the flag of the
old future time (the last tracked start plus one) as its ``reached`` flag
for the new window, which over-states it for every word between the two
starts. The pending mark is taken at the first such word and is never
cleared, because the words behind it were read after the arrival, carry
exact flags and have reached the start. At the close the channel rewinds
to the early mark and discards the words before the start again, one
refill read each through the group's single read port.

In ``review19_rewind_gap`` event 13 (start 413) reaches group 1 at edge
1441 while event 12 (start 405) is read, and the marks of channels 0 to 3
are taken at entries 126, 126, 125 and 125, whose words lie at 411 and
410::

    1441: bus 1 ... rp 126 125 125 125 t 411 410 410 410 mk 0000
    1443: bus 0 ... rp 126 126 126 125 t 411 411 411 410 mk 1111 126 126 125 125
    1468: close 1 ... rp 4 4 4 4
    1472: early 0001 disc 0001 rp 126 126 125 125 t 411 ...

The close at edge 1468 leaves 10 words to discard. The first-select wait
reaches its cap of 17 cycles at edge 1485 while channels 2 and 3 still
refill, the first select goes at edge 1487, and the event has idle cycles
at edges 1491 to 1493 and 1498 to 1499. The model does not check one hit a
cycle in event 13, because two of its hits are accepted after the window
is complete, and the testbench's own gap check reports the 20 cycles. The
late hits play no part in the gap. ``review19_rewind_ontime`` meets the
same arrival in its third round (marks at 431 and 430 against the start
433, 10 discards after the close at edge 1558), and
``review6_pending_order`` in event 4 (marks of channels 0, 1 and 3 at 139,
140 and 141 against the start 142, six discards after the close at edge
687).

The interface description, section 4, gives one hit a cycle within an
event and at most 19 cycles between overlapping events, with the rewind to
the second window's start. The RTL rewinds to a mark before that start, so
this is an RTL fault. The 19 cycles leave room for the refill of four
empty queues and no discard, so no count of the wait meets both limits
while the marks are early.

2.2 Cap of the first-select wait between windows apart
------------------------------------------------------

In the first two rounds of ``review19_rewind_ontime`` the sixth window
starts 16 crossings after the fifth and does not overlap it. Every channel
stops at its first word after the fifth window, so the pending mark stays
clear, and after the close at edge 598 the group discards 16 words (edges
602 to 617) before it reads one word of the window for each channel. The
wait counted those cycles and reached its cap at edge 615, so the first
select went with one word a channel and the event sent four hits and then
waited three cycles. The 19-cycle bound of the interface description,
section 4, applies only between overlapping windows, while one hit a cycle
applies to every event. This is an RTL fault.

2.3 Words given back before a first hit
---------------------------------------

In ``review45_first_hit`` the close of B, the last tracked window, rewinds
channel 0 of group 0 from entry 49 to its future mark at entry 8, as the
unit design, section 5.4, rule 6, requires. The 41 words lie in B after
the future time and are by then below the idle threshold. Group 0 discards
them, and 13 words of channel 1, through its one read port at one word a
cycle in all, from edge 1047 to 1101. Window C arrives at edge 1094 with
eight words still to discard, so the first select goes at edge 1102 and
the hit is written 15 cycles after the trigger::

    1094: act 00 bus 1 ... disc 0001 ... rp 41 52 0 0 wp 50 53 1 1
    1102: act 01 ... send 1 ... rp 49 52 0 0

The interface description, section 4, gives 13 cycles for a trigger that
finds no earlier event pending and a complete window, with no exception
for words given back by a rewind, and the RTL misses it. The discard rate
is set by the single read port, so the only fixes are large: a second read
port, or reads that bring several words a cycle. This is the open case of
design review DR-19.

2.4 Idle floor held back by late hits
-------------------------------------

In ``review45_idle_floor`` channel 0 takes a hit every cycle 30 crossings
late, more than the offset of 24, so every head lies below the idle
threshold and is discarded. ``clean[0]`` is then never 1 while the group
is idle, the floor does not follow the threshold, and the floor state of
``u_admission`` ages, wraps and expires twice::

    365: bx 92 ... disc 0001 floor 97 thr 67 clean 1110 adm 01
    398: bx 103 ... floor 97 thr 78 clean 1110 adm 10
    408: bx 106 ... floor 52 thr 82 clean 1111 adm 00
    626: bx 69 ... floor 63 thr 44 clean 1110 adm 10

While the floor is expired every hit of the group is dropped as too new,
and windows B and C lose their hits with the overflow flag. The interface
description, section 6, excludes hits more than ``offset`` late only from
its 600-cycle bound on the floor, and section 2 says that a too-new drop
can only occur while the group holds a window for most of an orbit. The
hits are in the kept band of section 2, so the input is allowed and the
RTL does not meet section 2. The rule of ``clean`` asked more than the
floor needs, since a head below the threshold but at or after the
threshold's floor is ordered exactly under the new floor, and so is every
later word of its channel. This is an RTL fault.

With that fixed (section 3), B and C keep all their hits, and the case
stops on the first hit of C. Channel 0 still holds 14 late words before
C's start when C arrives at edge 692, discards them one a cycle to its
fence at edge 706, and the first hit is written 23 cycles after the
trigger. That is again the open case of DR-19 (record "First-hit trials of
design review DR-19", section 3: a channel alone may send one hit a cycle
up to ``offset + width + latency - 2`` crossings late).

2.5 Close while the floor is wrapped
------------------------------------

In ``review21_wrapped_close`` group 7 closes window A while its floor
state is wrapped and then takes the floor of B, 95 crossings behind the BX
count. The state machine of ``cursa_admission`` read an age of 8 or more
in the wrapped state as the old floor passing ``L + 8`` and stepped to
expired::

    602: ... adm 01 age -3
    611: ... adm 11 age 0
    624: ... floor 85 ... adm 10 age 95

The group stayed expired until it was idle and dropped the 16 hits of
channel 29 for B. A floor that moves while wrapped is never older than the
floor it replaces, which lies at most ``L + 4`` crossings behind, so an
age of 8 or more after a move is its true age. The interface description,
section 2, keeps these hits, so this is an RTL fault. The unit design,
section 5.10, stated the same rule as the RTL.

3 Fixes
=======

The fixes are listed below in the order of their commits. The commits,
and 7d3045f for 995cef0, update the specification and the unit design
where they stated the old rule.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Cause
     - Commit
     - Change
   * - Close while wrapped (2.5)
     - be0bdac
     - ``cursa_admission`` registers whether the floor in its input
       register has changed (``input_moved``). In the wrapped state a moved
       floor with ``A >= 8`` takes the next state of a young floor.
   * - Cap between windows apart (2.2)
     - 995cef0, 7d3045f
     - ``cursa_matcher_group`` sets ``hold_apart`` at a close when the next
       start has reached the closing window's end, and on arrival at an
       idle group. While it is set, a cycle in which a channel discards
       does not advance the hold count.
   * - Early marks (2.1)
     - 3ceeff4
     - Each ``cursa_matcher_channel`` tests its head against the pending
       start in a ``cursa_window_test`` of its own, and a head that is not
       bad takes and clears the pending mark by that result instead of its
       flag.
   * - Idle floor (2.4)
     - aa3d161
     - While no window is tracked, a channel whose head is neither bad nor
       unaligned and has reached the threshold's floor counts as clean for
       the floor load.
   * - Words given back (2.3)
     - none
     - A second read port or wider reads, not built

The cell counts below come from ``yosys -m slang`` with ``synth -flatten``
of the changed module alone (``OPEN_WINDOWS`` of 2), one thread, and count
the generic gates of that step, not mapped SG13G2 cells. Each figure is a
single run, so a difference of a few tens of cells lies within the spread
of the logic optimization.

.. list-table::
   :header-rows: 1

   * - Module
     - Commit
     - Cells
     - Flip-flops
     - Change, eight groups
   * - ``cursa_admission``
     - 0540109
     - 935
     - 120
     -
   * - ``cursa_admission``
     - be0bdac
     - 966
     - 121
     - +248
   * - ``cursa_matcher_group``
     - 0540109
     - 9,605
     - 1,349
     -
   * - ``cursa_matcher_group``
     - 995cef0
     - 9,838
     - 1,350
     - +1,864
   * - ``cursa_matcher_group``
     - 3ceeff4
     - 10,244
     - 1,350
     - +3,248
   * - ``cursa_matcher_group``
     - aa3d161
     - 10,476
     - 1,350
     - +1,856

Of the 406 cells of 3ceeff4, 95 fall in each channel (1,472 to 1,567
cells). Together the four fixes add 9.1% to a group and about 7,200 cells
to the block in these units. At the groups' share of the trial synthesis
(about 68,000 logic cells, specification section 6), 9.1% is about 6,000
cells, and the placed trial of fix (a) (commit 5a393c8) stood at 54.1%
utilization against 55% (record "First-hit trials of design review
DR-19"). The block must therefore be synthesized and placed again before
these fixes can land. The new compares lie on the path from the head registers
to the mark and floor registers, and none of it was timed.

4 Results
=========

The six cases compare as follows on the bench of 0540109 and on that of
aa3d161, which holds all four fixes.

.. list-table::
   :header-rows: 1
   :widths: 24 28 30 18

   * - Case
     - 0540109
     - aa3d161
     - Changed by
   * - ``review19_rewind_gap``
     - fail, 20 cycles
     - pass, worst gap 18 cycles (windows apart 34, not bounded)
     - 3ceeff4
   * - ``review19_rewind_ontime``
     - fail, event 5
     - pass, worst rewind 18 cycles over 24 pairs
     - 995cef0 and 3ceeff4
   * - ``review6_pending_order``
     - fail, event 4
     - pass, worst rewind 16 cycles over 24 pairs
     - 3ceeff4
   * - ``review45_first_hit``
     - fail, 15 cycles
     - fail, 15 cycles
     -
   * - ``review45_idle_floor``
     - fail, B 7 of 16 hits, C 0 of 3
     - fail, B 16 of 16 and C 3 of 3 without flags, first hit of C 23
       cycles
     - aa3d161
   * - ``review21_wrapped_close``
     - fail, 0 of 16 hits
     - pass, 16 of 16, ``HIT_DROP_COUNT`` 0, also released at S + 144,
       147, 153 and 156
     - be0bdac

With 995cef0 alone ``review19_rewind_ontime`` streams events 5 and 11 and
stops at event 13 on the cause of section 2.1. A first form of that fix,
in which every discard stopped the count, moved the misses of all three
cases of section 2.1 to the rewind bound (25, 25 and 21 cycles) on
0540109 and was not kept.

The 47 cases of ``make review-dr21``, ``review-seed45``, ``review-rev6``
and ``review-rev19`` were run on their own on the RTL of 0540109, of
0540109 with be0bdac's ``cursa_admission`` alone, of 0540109 with
995cef0's ``cursa_matcher_group`` alone, of 3ceeff4 and of aa3d161. They
give 12, 11, 12, 8 and 8 failures. Apart from the two cases of sections
2.3 and 2.4, the eight on aa3d161 are
``review21_realign``, ``review21_aligned_write``, ``review6_core_reset``,
``review6_realign_flight``, ``review6_realign_early`` and
``review19_bcr_move``, which keep their words. No case that passed on
0540109 fails on any of the fixes, and the worst first hit of
``review19_first_hit`` stays at 11 cycles.

The runs on the tree of aa3d161 are given below.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/cursa_evb.toml --only design,bench -j 2``
     - design 14 of 14, bench 16 of 16 (250 words and 1000 hits per
       kcycle, first hit 9 cycles), also on 7d3045f
   * - ``make check-order``
     - 6 of 6 pass
   * - ``make check-flags``
     - both cases pass, and both fail as they must on the faulty copies
   * - ``test=floor_rewind``, ``test=random +seed=45``
     - pass, as on 0540109
   * - ``test=random``, seeds 1, 2 and 4 to 11
     - pass, worst rewind 16 cycles, worst first hit 11 cycles
   * - ``test=dr19_late_expired``, ``test=dr19_two_expired``
     - fail at 15 cycles, as on 0540109

5 Not run
=========

The review cases ran on the built bench one by one, not through ``make``,
whose review targets build on one thread. No synthesis of the block,
placement, timing, netlist simulation, coverage, mutants or upset runs
(``make check-upset``) were run on the fixes. The Murphi models were not
run (``rumur`` is not installed here), and they hold neither the floor
state, nor the cap of the wait, nor the head test of the pending mark. The
interface description was not changed, although its exclusion of hits
more than ``offset`` late from the 600-cycle floor bound (section 6) may
no longer be needed after aa3d161. Every case ran at ``OPEN_WINDOWS`` of
2 only.
