.. ============================================================================
.. seed45_review.rst  Review cases of the floor rule change for seed 45
.. ============================================================================

==============================================
Review of the floor rule change for seed 45
==============================================

1 Change under review
=====================

Random seed 45 loses a hit of channel 21 on commit a1acbdf. A future mark
is taken early, on a word of the current window whose flags still refer to
the previous future time, and stays set because every later head of the
channel has reached the future time. At the close of the last tracked
window the floor of that window is loaded and the channel rewinds to the
early mark. The word there lies below the new floor, reads as an orbit
later, is never discarded, and the channel counts as done for every later
window.

The change (commits d803304 and 6b42cbf) adds one condition to both floor
loads of the unit design, section 5.4, rule 12. A channel is not clean while
any of its set marks, the future mark included, lies further behind its
write pointer than its read pointer, and no floor is loaded at a close while
any channel holds such a mark. The cases below were run with the
testbench of this record on the RTL of a1acbdf and on the RTL of the change
at 6b42cbf (merge commits 4db32b5 and 3d78bb3, the second with the
documents of b0cd08d and the same RTL).

2 Results
=========

Every case is a directed run of ``tb/cursa_evb_tb.sv`` named
``review45_<case>``, checked word by word against the reference model.
``make review-seed45`` runs them all and fails if any fails. The table
gives each case, what it probes and its outcome on both commits. Figures are
the bench's own lines.

.. list-table::
   :header-rows: 1
   :widths: 14 34 12 12 28

   * - Case
     - Probes
     - a1acbdf
     - Change
     - Figure
   * - ``floor_lag``
     - A future mark taken early in window A stays behind the read pointer
       for all of window B, so the floor is held at A's floor. Orbit 110,
       B 9 to 12 crossings after A, hits of window D on channel 2.
     - pass
     - **fail**
     - B 10 and 11 crossings after A: event 2 (D) has 0 of 3 hits and no
       flag, trailer ``c0000002``
   * - ``first_hit``
     - A trigger 30 cycles or more after a close whose rewind to an early
       future mark gives back 44 words (floor withheld)
     - **fail**
     - **fail**
     - 20 cycles to the first hit, limit 13, on both
   * - ``rewind_gap``
     - Six windows, each overlapping the next, a hit in every crossing on
       one channel, so every close rewinds back (DR-11)
     - pass
     - pass
     - gap at most 18 cycles (limit 19), no idle cycle within an event
   * - ``idle_edge``
     - Idle discard against a trigger in the pipeline (DR-2), each phase,
       while the rewound words are discarded
     - pass
     - pass
     - 9 triggers, every hit at the window start kept
   * - ``full_buffer``
     - The early future mark pins channel 0 while it takes a hit every
       cycle
     - pass
     - pass
     - window over the drops flagged, the next one clean with 4 hits
   * - ``reset``
     - Core reset in mid-window while the floor is withheld, then an event
       after alignment
     - pass
     - pass
     - 4 of 4 hits, first hit 10 cycles
   * - ``double_error``
     - Double error on the word at the mark of B, read again after the
       rewind
     - pass
     - pass
     - ECC flag on A, B and the next event, 4 of 4 hits after
   * - ``idle_floor``
     - Idle floor with no window tracked while one channel takes a hit
       every cycle, 30 crossings late (orbit 110, offset 24)
     - **fail**
     - **fail**
     - floor up to 134 crossings behind the BX count; event 0 has 0 of 16
       hits and no flag, on both

The run of ``make review-seed45`` on commit 3d78bb3 ends with::

    review45_floor_lag: FAIL
    review45_first_hit: FAIL
    review45_rewind_gap: pass
    review45_idle_edge: pass
    review45_full_buffer: pass
    review45_reset: pass
    review45_double_error: pass
    review45_idle_floor: FAIL

3 Floor held one window back
============================

The change withholds both floor loads for as long as the early mark
exists, and that can be the whole of the next window. The case
``floor_lag`` uses offset 24, width 20, latency 1 and orbit 110, so the floor
margin ``M`` is 29. Window A starts at BX 10 and window B at BX 20. The
sequence below is taken from group 0 in the second sub-case, on the change.

#. Edge 668: B reaches the matcher while channel 0 holds words of A at BX
   12, read before B arrived.
#. Edge 677: channel 0 has just popped entry 4, and its future mark is
   taken at entry 5 (BX 12), because the word's flag still compares with
   the start of A plus one. The future time is BX 21.
#. Edge 679: A closes. The read pointer of channel 0 stays at entry 8 (BX
   30), the mark of B, and the future mark at entry 5 lies behind it. The
   floor stays at 91, the floor of A.
#. Edges 680 to 873: B is current in group 0, which waits on credits with
   channel 1's last words. Channel 0 has nothing more to read, so no head
   clears the future mark, the channel is never clean, and the floor stays
   at 91 for 194 cycles.
#. Edges 817, 818 and 821: channel 2 reads its hits at BX 92, 93 and 94 for
   window D. They lie 1 to 3 crossings above the floor of 91 modulo 110,
   before the start of B, and are discarded as early.
#. Edge 836: D arrives. Event 2 is written with no hit and no flag.

The floor and the fate of channel 2's hits on both commits are compared in
the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - a1acbdf
     - Change
   * - Floor of group 0 while B is current
     - 101 (floor of B) from edge 685
     - 91 (floor of A) to edge 873
   * - BX 92 against the floor
     - 101 crossings above it, after B
     - 1 crossing above it, before B
   * - Event 2 (window D)
     - 3 of 3 hits
     - 0 of 3 hits, no flag

The model's lowest floor after the trailer of A is ``S(A) - M``, the bound
of the interface description, section 6, so it counts the three hits as
candidates for a too-new drop and asks for the overflow flag that the
missing hits lack. The interface description, section 2, says that a
too-new hit can only arrive while the group holds a window that started
``L - M`` crossings or more before. Here the group holds B, which started
72 crossings before, with ``L - M`` at 81. With the rule for hits out of
time order in the RTL the three hits would be dropped as too new and
flagged, which still loses them.

The documents of commit b9c0fc8 add an exception to the floor bounds of the
interface description, section 6: a group that closed a window while a
channel held a mark behind its read pointer keeps its older floor, and the
bound counts from the start of the window whose floor it holds. Counted
from the start of A, trigger D (90 crossings after it) lies beyond ``L -
M``, so under that exception the case is outside the supported inputs. The
exception depends on state that the ports do not show. Whether a close
leaves such a mark depends on the cycle in which a window reaches a group
(B at 9 or 12 crossings passes, at 10 or 11 fails), so a system cannot
keep its triggers inside the bound. The held floor is one window older, and
the bound shrinks by the spacing of the two windows, which a readout
backlog can make as long as the bound itself. Section 2 was not changed and
still excludes too-new hits in this case.

On the change, B at 10 and 11 crossings after A fails, and B at 9 and 12
passes (the loop stops at the first failure, so 11 and 12 were run from a
copy of the case that starts there). The early mark needs B to arrive in
the few cycles in which channel 0 pops its words of A back to back, and the
lost hits must lie an orbit above the held floor.

4 Misses on both commits
========================

Two cases fail on a1acbdf as well. They are not caused by the change, but
the change does not remove them.

``first_hit``: the close of B rewinds channel 0 from entry 49 to its early
future mark at entry 5 (edge 1032). The group then discards the 44 words
again, one a cycle as the refill allows. Window C arrives at edge 1084
with 12 words still to discard, and the first select waits for them. The
first hit is written 20 cycles after the trigger, which came 30 cycles or
more after the trailer of B. The first-hit figures of the
interface description, section 4, and the unit design, section 6, do not
allow for words given back by a rewind to an early mark.

``idle_floor``: channel 0 takes a hit every cycle 30 crossings late, more
than the offset and within the lateness bound. Each is discarded below the
idle threshold, so channel 0 is never clean and the floor does not follow
the threshold. With an orbit of 110 the floor falls to 134 crossings behind
the BX count (edge 452). The 16 fresh hits of window B on channels 1 to 3
are read against that floor and lost without a flag. The interface
description, section 6, excludes hits more than ``offset`` late from its
600-cycle bound, but section 2 then promises no too-new drop in this
situation, and the RTL has no too-new drop at all.

5 Runs and what was not run
===========================

The testbench was built with the sign-off's Verilator options as in the
Makefile (``VERILATE_BENCH``, two threads). The mechanisms in sections 3
and 4 were read from a probe of group 0 bound into a separate build outside
the repository. On commit 4db32b5 the twelve sign-off bench runs of
``design.json`` and ``+test=random +seed=45`` pass. Random seeds 40 to 79 were
run on both commits. On a1acbdf seeds 45, 61, 63, 64 and 79 fail on a hit
missing from an event, and on the change all 40 pass.

Not run: ``signoff run`` of any kind, coverage and mutants on the change,
gate-level simulation, and the Murphi models (which leave the floor out,
unit design, section 5.4). The cases use ``OPEN_WINDOWS`` of 2 only. The
sweep of ``floor_lag`` covers B at 9 to 12 crossings after A in phase 0
only.
