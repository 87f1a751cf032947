.. ============================================================================
.. realign_fixes.rst  Fixes of the fc_bcr and reset review cases
.. ============================================================================

==============================================
Fixes of the fc_bcr and reset review cases
==============================================

1 Cases
=======

Six directed review cases of ``fc_bcr`` and the core reset failed on the RTL
of commit 0540109 and stood as listed misses. Each was run alone with the
bench built as the Makefile builds it and traced with the probes
``tests/cases/realign/write_probe.sv`` and
``tests/cases/realign/group_probe.sv``, which are added to the bench's
sources and print the arbiters' picks, the admission bounds and each
group's floor, threshold and heads (``+probe_from``, ``+probe_to``,
``+probe_group``). Edges below are the bench's, and ``k`` is the edge that
samples ``fc_bcr``. The cases and their first miss on 0540109 are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Case
     - Probes
     - First miss on 0540109
   * - ``review21_aligned_write``
     - A hit on every channel in the second edge after the first ``fc_bcr``
     - 24 of 32 hits, word 25
   * - ``review6_core_reset``
     - Core reset in mid-traffic, then the aligning ``fc_bcr`` with hits at
       ``k - 1`` to ``k + 3``
     - Event 0 with no hits, word 1
   * - ``review21_realign``
     - ``fc_bcr`` moves the count to 0 from 1000, 200 and 78, idle groups,
       hits on time from ``k + 1``
     - Overflow flag missing, word 95 (94 of 128 hits)
   * - ``review19_bcr_move``
     - ``fc_bcr`` moves the count from BX 63 to 68, hits of BX 0 and 1 from
       ``k + 3``
     - 144 of 160 hits from BX 65, word 469
   * - ``review6_realign_flight``
     - ``fc_bcr`` moves the count from 1000 and from 2 while on-time hits of
       the old count are on their way
     - Event with no hits, word 1
   * - ``review6_realign_early``
     - Two moves four edges apart with event A in flight and the stream held
     - Word 231 of event A

2 Aligned bit of a hit
======================

``review21_aligned_write`` and ``review6_core_reset`` have one cause. The
write arbiter stored the aligned bit of its window bus stage as it stood at
the pick, and that bit reaches the group at edge ``k + 3``. A hit
transferred at ``k + 2`` and picked at once was stored unaligned and later
discarded without a flag, so the channel that each group served first lost
its hit::

  probe 32: bcr 0 pin 0 bx 0 aligned 1 | g0 bus 0 pop 0001 enc 0/0 al 0 ...
  probe 33: bcr 0 pin 0 bx 1 aligned 1 | g0 bus 1 pop 0010 enc 1/0 al 0 ...
  probe 34: bcr 0 pin 0 bx 1 aligned 1 | g0 bus 1 pop 0100 enc 1/0 al 1 ...

The same lag works the other way in ``review6_core_reset``. The hits at
``k - 1`` and ``k`` still carry a time from before ``fc_bcr`` (coarse
1073), wait in the skid buffers behind the other channels and are picked
from ``k + 4`` on, when the stage bit is already 1. They are stored aligned and untested,
because the admission test starts only at ``k + 8``. Against the new
threshold (3524) they read as lying ahead, so each stays as its channel's
head, and the window of BX 0 finds every channel done::

  group 0 264: bx 4 | al 11 floor 3492 ... clean 1111 disc 0000 pres 1111 | hd 1073 1073 1073 1073 ...

The interface description, section 3, sets the bit with the aligning
``fc_bcr`` and never matches a hit accepted while it is clear, and section
2 stores a hit only where its group can place it in time order. Both are
RTL faults.

The fix (commit 9d0d614) gives each skid entry the aligned bit of its own
transfer. The trigger unit sends ``aligned_next``, the aligned bit or'ed
with the ``fc_bcr`` pin register, on the window bus beside the aligned bit.
The channel input writes each entry's bit at the edge after the hit from the
group's stage copy, which is 1 from edge ``k + 2``, and the arbiter stores
the bit of the channel it picks. A hit transferred at ``k + 2`` or later is
stored aligned and one transferred earlier never is, however long it waits.
The interface description, section 3, now gives that edge.

3 Stale bounds after a realignment
==================================

An ``fc_bcr`` that moves the count leaves the aligned bit set, so nothing
restarts the admission. The trigger unit forms the bounds from the new
count from edge ``k + 1``, and they reach the arbiters at ``k + 4`` in
groups 0 to 2 and ``k + 6`` in groups 3 to 7. Picks before then are tested
against the old count and hits of BX 0 and 1 are dropped as late, without a
flag (``review21_realign`` from BX 1000)::

  probe 3090: bcr 0 pin 0 bx 0 aligned 1 | g0 ... enc 0/1 al 1 admit 1 low 935 top 1002 ...
  probe 3092: bcr 0 pin 0 bx 1 aligned 1 | g0 ... enc 0/1 al 1 admit 1 low 3500 top 3 ...

``review19_bcr_move`` adds a second step. From BX 65 the lower bound of the
old count lies at BX 1 or later, so the first picks drop the hits of BX 0.
For three cycles after the new top bound arrives, the admission then still
holds the idle floor of the old count, which lies 4 to 7 crossings before
the new BX 0 (BX 3557 from BX 65). ``F + 8`` becomes the lower bound and
drops the same hits again (``low 1 top 3`` in group 0 from edge 288). The
interface description, section 2, keeps every hit that is ``D - 2`` or less
late and gives a band only after the aligning ``fc_bcr``, so both cases are
RTL faults.

The fix (commit c30d9b8) holds the order test back after every move. The
trigger unit marks a move (``count_moved``, ``fc_bcr`` at any cycle but
the first of a crossing of BX 0), and a register in each group takes it
straight from the pin register, without a bus stage. A voted count then
keeps the arbiter's enable at 0 for ``5 + WRITE_STAGES`` more cycles, until
bounds and floor of the new count have reached it. Picks from ``k + 2`` to
``k + 7`` (``k + 9`` with two row-crossing stages) are not tested, the same
band as after the aligning ``fc_bcr``, which the interface description,
section 2, now states for a move too. A pick at ``k + 1`` is still tested
against the old count. The path from the ``fc_bcr`` pin register to the
eight group registers is a new single-cycle path across the die, and its
timing has not been checked.

Two other forms were tried on copies of the RTL in the build folder. With
the group register fed through one more register stage, as a bit on the
window bus would be, ``review19_bcr_move`` passes but ``review21_realign``
drops the hits picked at ``k + 2`` and has 120 of 128 hits. A forced floor
load from the first threshold after the move, added beside the hold,
changed neither case, so it is not in the fix.

4 Words and windows of the old count
====================================

``review6_realign_flight`` and ``review6_realign_early`` still fail. Both
need a group to tell words of the old count from those of the new one, and
the stored word has no bit for that (design review DR-21).

In ``review6_realign_flight`` an idle group still holds on-time hits of
the old count (BX 995 to 1000) when the count moves to 0. The group takes
the floor of the new threshold, against which those words read as lying
about a thousand crossings ahead, so they are never discarded and each stays
as its channel's head::

  group 0 3093: bx 1 | ... floor 928 ... thr 3524 tfloor 3492 ... pres 1111 | hd 995 995 995 995 ...
  group 0 3095: bx 2 | ... floor 3492 load 1 ... clean 1111 disc 0000 pres 1111 | hd 995 996 995 996 ...

The window of BX 0 to 7 then ends every channel at once, and the event has
no hits and no flag (word 1, on 0540109 and with both fixes). The move from
BX 2 adds hits of the old count at BX 0 and 1, which no time test can tell
from the new window's own. Without the hits of the old count
(``+old_hits=0``) the case passes with the realignment hold, with 80 of 80
hits after each move, and fails on 0540109 with 72 of 80, so the hits of
the old count are what remains.

In ``review6_realign_early`` event A (window 5 to 12 of the old count) is
still being read when the hits of BX 11 and 12 of the new count arrive. The
groups take them into A behind A's own hits of BX 12::

  230  hit ch 5  bx 12 fine 5  (old count)
  231  hit ch 4  bx 11 fine 3  (new count)
  232  hit ch 5  bx 11 fine 3  (new count)
  233  hit ch 6  bx 12 fine 6  (old count)

The interface description, section 4, places a hit in a window by its
coarse time modulo ``L``, so it lets such hits count for A, while the
reference model keeps each orbit's hits to the triggers of that orbit. Under
the first reading A is out of time order, which section 4 forbids, and
under the second it holds four hits that are not its own.

Neither case is fixed. A fix needs a rule in the interface description for
what a move does to hits held in the buffers and to events in flight, for
example that it discards the first and flags the second, and a design change
that marks where the new count starts in each channel buffer. That changes
the architecture, so it goes to the design review first, as the
requirements ask.

5 Results
=========

Each form of the RTL was built with the bench as the Makefile builds it.
The cases and targets compare as follows. The review targets' cases were
run one by one with the built ``evb_tb``, as the targets run them.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - 0540109
     - 9d0d614 (aligned bit)
     - c30d9b8 (realignment hold)
   * - ``review21_aligned_write``
     - fail, 24 of 32
     - pass, 32 of 32
     - pass
   * - ``review6_core_reset``
     - fail, no hits
     - pass, 88 hits a round
     - pass
   * - ``review21_realign``
     - fail, 94 of 128
     - fail, 94 of 128
     - pass, 128 of 128 from 1000, 200 and 78
   * - ``review19_bcr_move``
     - fail from BX 65
     - fail from BX 65
     - pass, 160 of 160 from BX 63 to 68
   * - ``review6_realign_flight``
     - fail, no hits
     - fail, no hits
     - fail, no hits
   * - ``review6_realign_early``
     - fail, word 231
     - fail, word 231
     - fail, word 231
   * - ``review6_realign_flight +old_hits=0``
     - fail, 72 of 80
     - not run
     - pass, 80 of 80 from 1000 and from 2
   * - Cases of ``make review-dr21``
     - 14 of 17
     - 15 of 17
     - 16 of 17
   * - Cases of ``make review-rev6``
     - 9 of 13
     - 10 of 13
     - 10 of 13
   * - Cases of ``make review-rev19``
     - 6 of 9
     - 6 of 9
     - 7 of 9
   * - ``make check-order``, ``make check-flags``
     - not run
     - pass, pass
     - pass, pass
   * - ``make check-upset``
     - not run
     - not run
     - 16 of 16
   * - ``test=random``, seeds 1, 2, 4 to 8 and 45
     - not run
     - not run
     - pass
   * - Sign-off bench (``--only design,bench``)
     - not run
     - 14 of 14, 16 of 16
     - 14 of 14, 16 of 16

Both bench runs give 250 words and 1000 hits per kcycle and a worst first
hit of 9 cycles. The misses that remain in the review targets outside these
six cases are unchanged: ``review21_wrapped_close`` (no hits in event 1,
flagged), ``review6_pending_order`` (2 cycles between hit words of event
4), ``review19_rewind_gap`` (20 cycles) and ``review19_rewind_ontime``
(4 cycles between hit words of event 5).

6 Cost
======

Each changed module was synthesized alone with ``synth -flatten`` and
``stat`` in yosys, one thread, so the figures are generic cells before
mapping and give the order of the cost only.

.. list-table::
   :header-rows: 1

   * - Fix
     - Module
     - Before
     - After
     - Whole block
   * - Aligned bit
     - ``cursa_channel_input``
     - 100
     - 109
     - about 380 (32 inputs, 8 arbiters, 9 bus flip-flops)
   * - Aligned bit
     - ``cursa_write_arbiter`` (two stages)
     - 1,363
     - 1,373
     -
   * - Realignment hold
     - hold of one group
     -
     - 39
     - about 330 (8 groups and the move test, 14)

7 Commands and what was not run
===============================

The runs were made with these commands, the bench built as
``VERILATE_BENCH`` of the Makefile builds it, with the probes added where a
trace was taken::

  obj/evb_tb +test=review21_realign +period_ns=8.3167 +probe_from=3080 +probe_to=3110 +probe_group=3
  obj/evb_tb +test=review6_realign_flight +old_hits=0 +period_ns=8.3167
  make check-order
  make check-flags
  make check-upset
  signoff run signoff/cursa_evb.toml --only design,bench -j 2 --out build/so-benchB

The two trial forms of section 3 were built from edited copies of ``rtl/``
in the build folder and are not in the repository.

Only functional RTL simulation with Verilator was run. No synthesis of the
block, placement, timing, gate-level simulation, coverage or mutant run
includes the fixes, so the new path from the ``fc_bcr`` pin register to the
groups is untimed. The Murphi models have no aligned bit or ``fc_bcr`` and
were not run. ``make check-merge-upset`` was not run. Cases with a move while a trigger waits in the queue, a move during a
floor hold and a move in each phase of a crossing were not tried.
