.. ============================================================================
.. dr19_review.rst  Review cases of the early idle threshold (DR-19)
.. ============================================================================

==================================================
Review of the early idle threshold of DR-19
==================================================

1 Change under review
=====================

Commit 15deca5 brings trial (a) of the record "First-hit trials of design
review DR-19" into the trigger unit. In the last cycle of a crossing whose
pin register holds no trigger, with the queue empty, the idle threshold is
the next crossing's start. With no window in the dispatch register it goes
straight to the window bus register, one stage ahead of the dispatch
register. The next start and its floor are registered from the BX count a
cycle apart, and the term ``next_ready`` withholds the early threshold when
``fc_bcr`` or a load that changes the configuration copy came in the two
cycles before. The RTL before the change is that of commit 1766553.

Every case below is a directed run of ``tb/cursa_evb_tb.sv`` named
``review19_<case>``, checked word by word against the reference model,
whose own checks include the first-hit limit of 13 cycles, one hit word a
cycle within an event and the 19-cycle rewind. ``make review-rev19`` builds
the bench against a copy of ``rtl/`` and runs every case on its own.
``REVIEW19_REF=1766553`` builds the RTL of that commit, and
``REVIEW19_EDIT=tests/cases/review19/next_ready_removed.sed`` the RTL with
``next_ready`` tied to 1, which must differ from the source.

2 Results
=========

The table gives each case with its outcome on 1766553, on 15deca5 and on
15deca5 without ``next_ready``. A case stops at its first miss, and a hit
count is that of the event that the case checks.

.. list-table::
   :header-rows: 1
   :widths: 14 34 14 14 14

   * - Case
     - Probes
     - 1766553
     - 15deca5
     - Without ``next_ready``
   * - ``first_hit``
     - Idle matcher, trigger in each phase, groups 0 and 7: an expired head
       before four in-window hits on every channel, an expired head before
       one hit, and four expired heads sent late on channel 0 alone so that
       they are written around the crossing end that forms the threshold
     - pass, worst 13 cycles
     - pass, worst 11 cycles
     - pass, worst 11 cycles
   * - ``rewind_gap``
     - Five windows 8 crossings apart on groups 1 and 4, every channel a hit
       a crossing, trigger phases moved between rounds (latency 4), then an
       idle gap and a sixth window
     - **fail**, 20 cycles
     - **fail**, 20 cycles
     - **fail**, 20 cycles
   * - ``rewind_ontime``
     - The same with latency 30 and offset 50, so every hit is in time
     - **fail**, idle cycles in event 5
     - **fail**, the same
     - **fail**, the same
   * - ``discard_sweep``
     - DR-2: trigger swept over seven edges across a crossing boundary,
       hits at the start written early and about 40 crossings late, alone
       and behind a window that holds the dispatch register at the
       crossing end
     - pass, 21 of 21 hits in all 14 events
     - pass, the same
     - pass, the same
   * - ``full_buffer``
     - Offset 50, channels 9 and 25 take a hit every edge for 100 crossings
       and drop while the threshold frees entries
     - pass, 92 drops, window A flagged with no hit left, B clean with 6
       hits
     - pass, the same
     - pass, the same
   * - ``reset``
     - Core reset in each phase in mid-traffic, a hit at the first edge
       after it, then an event after alignment; AXI reset alone with the
       copy at offset 44, width 6 and latency 12 and late hits around the
       reload
     - pass
     - pass
     - pass
   * - ``bcr_move``
     - ``fc_bcr`` that moves the count from BX 63 to 68 to 0, 160 hits of the
       new count on groups 0, 2, 5 and 7 from the third edge after it
     - **fail** from BX 65
     - **fail** from BX 65
     - **fail** from BX 63
   * - ``bcr_guard``
     - The same from BX 64 alone
     - pass, 160 of 160
     - pass, 160 of 160
     - **fail**, 128 of 160, no flag
   * - ``load_phase``
     - Width and latency raised, offset raised and lowered, latency
       lowered, each answered in every phase over three rounds, with hits
       one crossing inside the old lateness bound around each load
     - pass, 7 of 7 hits in all 12 events
     - pass, the same
     - pass, the same

The first-hit figures of ``first_hit`` in cycles, by layout and trigger
phase, compare as follows on group 0.

.. list-table::
   :header-rows: 1

   * - Layout
     - 1766553, phase 0, 1, 2
     - 15deca5, phase 0, 1, 2
   * - Expired head and four hits on every channel
     - 13, 12, 11
     - 11, 10, 9
   * - Expired head and one hit on every channel
     - 9, 9, 8
     - 8, 8, 8
   * - Four late expired heads on channel 0
     - 12, 12, 11
     - 11, 10, 8

The sign-off bench's DR-19 cases give on the same builds
``first_hit_refill`` 11 cycles (13 on 1766553), ``dr19_late_expired`` 15
(its first miss, 14 on 1766553) and ``dr19_two_expired`` 15 (17), as the
trial record states. ``review6_rewind_pair`` keeps its worst rewind at 15
cycles (16) and ``review45_rewind_gap`` at 18 (18), and both pass.

3 The guard against fc_bcr and loads
====================================

Without ``next_ready`` the first crossing end after an ``fc_bcr`` that moves
the count sends out the floor of the next start of the old count. In
``bcr_move`` from BX 63 the trace of ``tests/cases/review19/floor_probe.sv``
reads as follows. The probe was added to the bench's sources on the edited
RTL and run with ``+move_from=63 +probe_from=0 +probe_to=100000``::

    probe 280: bx 0 phase 2 bcr_pin 0 early 1 thr 3525 ifloor 3556 | g0 thr_q 23 thr_floor 3555 floor 3555 ...
    probe 283: bx 1 phase 2 bcr_pin 0 early 1 thr 3526 ifloor 3494 | g0 thr_q 3525 thr_floor 3556 floor 3492 load 1 clean 1111 ...
    probe 284: bx 2 phase 0 bcr_pin 0 early 0 thr 3526 ifloor 3494 | g0 thr_q 3525 thr_floor 3493 floor 3556 load 0 clean 1110 ...
    probe 288: bx 3 phase 1 bcr_pin 0 early 0 thr 3527 ifloor 3495 | g0 thr_q 3526 thr_floor 3494 floor 3556 load 0 clean 0000 disc 0001 ...
    probe 329: bx 17 phase 0 bcr_pin 0 early 0 thr 3541 ifloor 3509 | g0 thr_q 3540 thr_floor 3508 floor 3508 load 1 clean 1111 ...

The threshold 3525 is right, but its floor 3556 is that of BX 64 of the old
count instead of 3492. Group 0 loads it because every channel is clean at
that moment. Against that floor the threshold lies 3533 crossings on and a
hit of BX 0 only 8, so every new hit reads as below the threshold and is
discarded, the group is not clean again while the hits keep coming, and
the floor stays at 3556 for 45 cycles. The event loses 80 of 160 hits
without a flag. From BX 64 the loss is 32 hits (``bcr_guard``). With
``next_ready`` the early threshold waits for the second crossing end, whose
floor is formed from the new count, and both moves keep every hit. The
logs of the other cases are the same line for line without the guard. The
loads of ``load_phase`` and ``reset`` exercise the term for the
configuration copy, but no case was found in which it changes an output.

4 Failures on both commits
==========================

``bcr_move`` from BX 65 to 68 loses hits of the new count on every RTL, and
no flag is set. The floor that the groups hold before the move lies 7 to 4
crossings before BX 0, close to the new hits, and this matches the
realigning ``fc_bcr`` that the open DR-21 review cases already list. Its
path was not traced here. The hits kept out of 160 for each count before
the move, each run alone with ``+move_from``, are given below. The two
commits lose the same number in total but differ at BX 65 and 68.

.. list-table::
   :header-rows: 1

   * - RTL
     - 63
     - 64
     - 65
     - 66
     - 67
     - 68
   * - 1766553
     - 160
     - 160
     - 152
     - 140
     - 140
     - 144
   * - 15deca5
     - 160
     - 160
     - 144
     - 140
     - 140
     - 152
   * - Without ``next_ready``
     - 80
     - 128
     - 140
     - 136
     - 136
     - 152

``rewind_gap`` writes the first hit of event 13 20 cycles after the last hit
of event 12 (group 1, triggers in phases 2 and 0), against 18 for every
other pair. Four hits a crossing outrun the group's arbiter, and two hits of
event 13 are accepted after the count has passed the window's end plus the
latency, so the event may miss them. The interface description (section
4) states the 19-cycle bound for overlapping windows without a condition
on late hits, while the model's rewind check leaves out every event with a
late hit, so the two disagree here.

``rewind_ontime`` stops in its first round on the model's check of one hit a
cycle::

    BENCH FAIL hit word 255 (48088228) of event 5 taken at edge 635, 4 cycles after the previous hit word, expected one hit word a cycle (trigger at edge 428)

Event 5 is the sixth window, which does not overlap the fifth and waits
behind the five events before it, and its hits are all in time. The miss
is the same on every RTL, so it does not come from the change. The trace
of ``tests/cases/review19/select_probe.sv`` on 15deca5
(``+probe_from=600 +probe_to=640``) shows group 1 after the close of the
fifth window::

    select 605: track 1 bus 0 present 1000 keep 0000 ... disc 1000 unread 1111 held 0 0 0 1
    select 621: track 1 bus 0 present 1111 keep 1111 ... all 1 done 0 prep 0 credit 1 send 1 ... held 1 1 1 1
    select 625: track 1 bus 0 present 0111 keep 0111 ... all 0 done 0 prep 0 credit 1 send 0 ... held 2 1 1 0
    select 628: track 1 bus 0 present 1111 keep 1111 ... all 1 done 0 prep 0 credit 1 send 1 ... held 2 2 2 1

The fifth window closes at edge 598. The group discards the 16 words
between the two windows one a cycle through its read port (edges 602 to
617) and reads one word of the window on each channel (618 to 621). By
then the wait of the first select has run its 17 cycles from the close, so
the select goes with one word a channel and ``prepared`` still 0. Each
channel is then refilled one word a cycle in turn, and the group sends four
hits and waits three cycles from there on. The 17-cycle cap of the wait
(DR-11) counts the discards before the start as well as the refill reads,
so a window that must first discard many words after a close, 16 here,
does not stream one hit a cycle. The rewind gaps of the later rounds of
this case are not reached.

5 Documents
===========

Commit 15deca5 changes the RTL only. The specification (section 2.3) still
says that the threshold travels through the same dispatch and broadcast
registers as the windows, and the unit design (section 4) that the idle
threshold is the BX count less the offset while no aligned trigger waits.
Neither names the next crossing's start, the path that bypasses the
dispatch register, or the two cycles that ``fc_bcr`` and a load hold it
back. The first-hit figures of the specification (section 2.4) and of the
unit design (section 6) are those of 1766553.

6 Not tried
===========

The Murphi pipeline model holds the threshold of the current crossing in
its dispatch register and has no early path, so ``make model`` would check
the rule of 1766553 only, and it was not run (``rumur`` is not installed
here either). The bench was not run on a netlist, and no coverage, mutants
or random seeds were run on 15deca5. Not tried: a load of the orbit length
before a crossing end, the crossing end at the orbit wrap with a trigger in
the next crossing, ``fc_bcr`` in each phase of a move, a trigger queued
behind ``OPEN_WINDOWS`` events at the crossing end, an upset of
``next_moved``, and the late-channel layout of ``first_hit`` with six or
more heads, which ``dr19_late_expired`` covers. ``rewind_gap`` and
``rewind_ontime`` stop at their first miss, so group 4 is not reached in
either.
