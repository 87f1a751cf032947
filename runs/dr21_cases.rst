.. ============================================================================
.. dr21_cases.rst  Directed cases for hits out of time order
.. ============================================================================

=========================================
DR-21 directed cases
=========================================

1 Scope
=======

The cases below test the rule of the interface description, section 2, by
which a hit that its group cannot place in time order is dropped, counted in
``HIT_DROP_COUNT`` and, when it is too new, flags the windows that may hold
it. Cases 1a and 1b cover hits too new for a floor held back by a stalled
stream, case 2 late hits that would lie below the floor, case 3 a lowered
lateness bound with hits on their way to the buffers, case 4 the aligned bit,
case 5 a raised bound, case 6 the first ``fc_bcr`` after a core reset and
case 7 a load that keeps the sum but raises the idle floor. The expected
words follow from the rule. Every case now runs as a directed test against
the reference model (section 4). The outcomes listed below for the first form
of the rule are derived from its rule, not simulated.

2 Common setup
==============

Every case starts from an idle block. It writes the configuration, waits 40
cycles (the 16 cycles after a load included), aligns with ``fc_bcr`` and
``fc_ecr`` at one edge so that the first event is number 0, and writes
``COUNTER_CLEAR``. ``S`` names a crossing, and every time below is a crossing
number counted from the alignment. A hit is presented in the first edge of
its own crossing unless a lateness is given, and ``ch_valid`` meets
``ch_ready`` at once, because no channel of the case takes more than one hit a
crossing. Hit words are written ``channel@BX``, with the fine time equal to
the channel number and the width as given, in the order of the event.

The word formats are those of the interface description, section 4. Trailer
flag bit 24 is overflow. ``HIT_DROP_COUNT`` is read at the end of each case
(address 0x48).

3 Cases
=======

3.1 Case 1a: too new, window straddling the orbit's top
-------------------------------------------------------

Configuration: offset 1, width 60, latency 16, orbit 240 (so ``M = 84`` and
``L - M = 156``). ``S`` has BX 20.

Stimulus:

- ``ro_ready`` is held at 0 from before ``S`` to the first edge of crossing
  ``S + 165``, then at 1.
- Channels 0, 2, 4 .. 30 (16 channels, two in each group) take one hit in
  every crossing ``S`` to ``S + 59``, width 1 (960 hits).
- Trigger A at ``S + 1`` (window ``S`` to ``S + 59``).
- Trigger B at ``S + 150`` (window ``S + 149`` to ``S + 208``).
- Channels 9 and 31 take one hit in every crossing ``S + 150`` to
  ``S + 160``, widths 100 to 110 and 200 to 210 in crossing order.
- Trigger C at ``S + 1200`` (BX 20), and one hit on channel 9 at ``S +
  1200``, width 50.

While the stream is stalled no group can close A, because each has 120 hit
words of A and at most 14 may have left it beyond the 515 words in the
readout FIFO. Every floor is therefore ``S - 84`` from A's arrival until the
stream drains, and ``F + L`` is ``S + 156`` (BX 176). B is tracked while the
stall lasts and reaches past the top of that orbit.

Expected:

.. list-table::
   :header-rows: 1

   * - Event
     - Words
   * - A
     - ``80000540``; 960 hit words in crossing order, channel order within a
       crossing, from ``40028001`` (0@20) and ``44028201`` (2@20) to
       ``7c09fe01`` (30@79); trailer ``c03c0000``
   * - B
     - ``80042a80``; ``52154964 7e155fc8 52156965 7e157fc9 52158966
       7e159fca 5215a967 7e15bfcb 5215c968 7e15dfcc 5215e969 7e15ffcd``
       (9@170, 31@170 .. 9@175, 31@175); trailer ``c100c001``
   * - C
     - ``80080500``; ``52028932`` (9@20); trailer ``c0001002``

``HIT_DROP_COUNT`` reads 10, the hits at ``S + 156`` to ``S + 160`` on both
channels, which lie at or after ``F + L``. The floor is aged from ``S + 150``,
so the hits at ``S + 150`` to ``S + 155`` are stored under the top bound
``F - 1``. It expires at ``S + 162`` and stays expired until the group takes
the idle threshold's floor after B. Groups 2 and 7 flag B, whose end they
reach after a too-new drop while their floors are aged, and take the span
from the idle threshold to the BX count as dropped times once they are idle
again. C starts long after that span and must be clean. On the frozen RTL,
B's trailer is ``c000c001`` and the counter reads 0, because the five late
crossings compare as lying at the floor and are discarded.

3.2 Case 1b: too new, flagged after the floor has moved up
----------------------------------------------------------

Configuration: offset 600, width 60, latency 16, orbit 1400 (``M = 84``,
``L - M = 1316``). ``S`` has BX 100.

Stimulus:

- ``ro_ready`` is held at 0 from before ``S`` to the first edge of crossing
  ``S + 1330``, then at 1.
- Channels 0, 2, 4 .. 30 take one hit in every crossing ``S`` to ``S + 59``,
  width 1.
- Trigger A at ``S + 600`` (window ``S`` to ``S + 59``).
- Channels 9 and 31 take one hit in every crossing ``S + 1310`` to
  ``S + 1320``, widths 100 to 110 and 200 to 210.
- Trigger C at ``S + 1900`` (window ``S + 1300`` to ``S + 1359``).
- Trigger E at ``S + 2600`` (window ``S + 2000`` to ``S + 2059``), and one
  hit on channel 9 at ``S + 2010``, width 50.

The floor is ``S - 84`` from A's arrival until the stream drains, so ``F +
L`` is ``S + 1316`` (BX 16). The stream drains A in about 330 crossings, and
the 600 cycles of the interface description, section 6, bring every floor to
the idle threshold by about ``S + 1860``, before C is sampled. C is the first
window that can hold the dropped hits.

Expected:

.. list-table::
   :header-rows: 1

   * - Event
     - Words
   * - A
     - ``8000af00``; 960 hit words from ``400c8001`` (0@100) to ``7c13fe01``
       (30@159); trailer ``c03c0000``
   * - C
     - ``80049600``; ``52014964 7e015fc8 52016965 7e017fc9 52018966
       7e019fca 5201a967 7e01bfcb 5201c968 7e01dfcc 5201e969 7e01ffcd``
       (9@10, 31@10 .. 9@15, 31@15); trailer ``c100c001``
   * - E
     - ``80094500``; ``5258c932`` (9@710); trailer ``c0001002``

``HIT_DROP_COUNT`` reads 10, the hits at ``S + 1316`` to ``S + 1320``. The
floor is aged from ``S + 1310`` and expires at ``S + 1322``. When groups 2
and 7 are idle again, at about ``S + 1660``, they take the idle threshold's
floor and the span from the idle threshold, about ``S + 1060``, to the BX
count plus three as dropped times. C lies inside that span and is flagged. The
idle threshold passes the span's end at about ``S + 2262``, so E, sampled at
``S + 2600``, must be clean. On the frozen RTL, the five late crossings wait
behind the earlier hits of their channels, are back in the floor's orbit by
the time C is read, and C has all 22 hits without a flag (trailer
``c0016001``, counter 0). That outcome happens to lose nothing, but the same
hits ahead of their channel's head would be misordered.

3.3 Case 2: late hits, with and without row-crossing stages
-----------------------------------------------------------

Configuration: the defaults (offset 40, width 8, latency 16, orbit 3564, so
``D = 64``). ``S`` has BX 1000. The stream is free.

Stimulus, in the order of each channel:

- Channel 5 (group 1, no row-crossing stages): a hit at ``S + 1``, width 10;
  a hit at ``S + 3``, width 99, presented in crossing ``S + 303`` (lateness
  300); hits at ``S + 310`` and ``S + 311``, widths 11 and 12.
- Channel 6: a hit at ``S + 312``, width 13.
- Channel 13 (group 3, two row-crossing stages): a hit at ``S + 320``, width
  98, presented in crossing ``S + 382`` (lateness 62, ``D - 2``); a hit at
  ``S + 321``, width 97, presented in crossing ``S + 388`` (lateness 67,
  ``D + 3``); a hit at ``S + 400``, width 14.
- Triggers at ``S + 40``, ``S + 350`` and ``S + 440``.

Expected:

.. list-table::
   :header-rows: 1

   * - Event
     - Words
   * - 0
     - ``80010400``; ``4a7d250a`` (5@1001); trailer ``c0001000``
   * - 1
     - ``80055180``; ``4aa3c50b`` (5@1310), ``4aa3e50c`` (5@1311),
       ``4ca4060d`` (6@1312); trailer ``c0003001``
   * - 2
     - ``80096800``; ``5aaf0d0e`` (13@1400); trailer ``c0001002``

``HIT_DROP_COUNT`` reads 2: the hits with lateness 300 and 67. The hit with
lateness 62 is stored, lies after the floor and is discarded by the idle
discard. No trailer is flagged, because each dropped hit was late for every
window that contains it. On the frozen RTL the hit at ``S + 3`` is stored
below the floor, compares as lying far ahead, stays at channel 5's head, and
event 1 is ``80055180 4ca4060d c0001001`` with the counter at 0.

3.4 Case 3: lowered lateness bound with hits on their way
---------------------------------------------------------

Configuration: offset 600, width 8, latency 16, orbit 3564 (``D = 624``),
then offset 40 (``D = 64``). The stream is free.

Each of 17 rounds ``k = 0 .. 16``, at least 400 crossings apart so that
channel 17's times keep their order, waits for the block to be idle, writes
``WINDOW_OFFSET`` = 600 and waits 40 cycles, then writes ``WINDOW_OFFSET``
= 40 so that its write response comes at edge ``R``. Channel 17 (group 4,
two row-crossing stages) takes a hit with lateness 300, width 90, at edge
``R - 8 + k``. It then takes hits at ``n + 30`` and ``n + 31``, widths 15
and 16, where ``n`` is the crossing of ``R``, and a trigger follows at ``n +
70`` (window ``n + 30`` to ``n + 37``).

Expected in every round: the event holds both hits of channel 17 (17@``n +
30``, 17@``n + 31``), and its trailer has count 2 and the incomplete flag
(bit 28), because the trigger lies inside the countdown of the round's
raise to 600 (the interface description, section 7). The hit with lateness
300 is dropped, or stored above the held floor and then discarded below the
idle threshold, so ``HIT_DROP_COUNT`` grows by 0 or 1 a round and reads
between 0 and 17 at the end. Without the floor hold, as on the frozen RTL, a
hit admitted with the old bound and written after the floor has moved up
would stay at channel 17's head, and the event would come out empty.

A last round writes ``WINDOW_OFFSET`` = 40 from 600 in the same way and
samples a trigger 20 cycles after the write's response. The copy has loaded,
so the trigger uses offset 40. It is flagged incomplete for the same reason
as the rounds above, not because the copy waited. The first form of the rule
loaded the copy only after 16 idle cycles with unchanged registers.

3.5 Case 4: no order drops while the aligned bit is clear
---------------------------------------------------------

After a core reset and before any ``fc_bcr``, with the default
configuration, channels 0 to 31 each take 20 hits with coarse times 3000 to
3019, one a crossing from crossing 10 after the reset's end. Counted against
the BX count, which runs from 0 at the reset's end, their lateness is about
574, well beyond ``D + 3``. A trigger follows in crossing 40.

Expected: one event, ``80000a00`` (event 0, trigger time 40), no hit words,
and the trailer ``c8000000`` with the unaligned flag (bit 27) and count 0.
``HIT_DROP_COUNT`` reads 0, since neither late nor too-new drops apply while
the aligned bit is clear, and no buffer fills with 20 hits.

3.6 Case 5: raised lateness bound
---------------------------------

Configuration: offset 40, width 8, latency 16, orbit 3564 (``D = 64``), then
offset 600 (``D = 624``). The stream is free.

Each of 17 rounds ``k = 0 .. 16``, at least 700 crossings apart, waits for
the block to be idle, writes ``WINDOW_OFFSET`` = 40 and waits 40 cycles, then
writes ``WINDOW_OFFSET`` = 600 so that its write response comes at edge
``R``. Channel 17 takes a hit with lateness 300, width 90, at edge ``R +
4k``. It then takes hits at ``n + 700`` and ``n + 701``, widths 15 and 16,
where ``n`` is the crossing of ``R``, and a trigger follows at ``n + 1300``
(window ``n + 700`` to ``n + 707``), after the incomplete countdown of 616
crossings.

Expected in every round: the event holds both hits of channel 17 and a clean
trailer with count 2. The copy loads within 8 cycles of ``R`` and the
lateness bound falls with it, but until the group has taken the floor of the
new idle threshold the hit must also lie eight crossings above the old
floor, so the hit with lateness 300 is dropped as late or stored in rounds 0
to 3 and stored from round 4 on. A stored one is discarded once the idle
threshold has passed it. ``HIT_DROP_COUNT`` grows by 0 or 1 in each of the
first four rounds and by 0 in the others. On the first form of the rule the
bound rose with the copy, while a group that was still discarding a head
kept the floor of the old idle threshold, so a hit stored then lay 228
crossings below the floor, stayed at channel 17's head and left the event
without its hits.

3.7 Case 6: first ``fc_bcr`` after a core reset
-----------------------------------------------

Configuration: the defaults. After a core reset, channels 0, 4, 8 .. 28 (one
in each group) take one hit a crossing from crossing 10 after the reset's
end, with coarse times equal to the unaligned BX count. ``fc_bcr`` comes in
crossing 74 after the reset's end, where the floors, which follow the idle
threshold of the unaligned count, lie two crossings after the new BX count
modulo ``L``. From then on the hits carry the aligned count, width 1. A
trigger follows at crossing 200 after ``fc_bcr`` (window 160 to 167).

Expected: the event holds the 64 hits at 160 to 167 in time order, channel
order within a crossing, with a clean trailer and count 64. ``HIT_DROP_COUNT``
reads 0, because the floors are taken again from the new count before the
expiry test starts. On the first form of the rule the floor's age read 3562
after ``fc_bcr``, so the groups dropped hits as too new until they took a new
floor.

3.8 Case 7: a load that keeps the sum
-------------------------------------

Configuration: offset 40, width 108, latency 16, orbit 3564 (``D = 164``,
``M = 132``). The stream is free.

A trigger at ``S + 40`` (window ``S`` to ``S + 107``) keeps an event in
flight until its window is complete, about ``S + 127``. While it is in
flight, ``WINDOW_OFFSET`` = 140 and ``WINDOW_WIDTH`` = 8 are written, so that
the copy takes both in the cycle after the event's trailer is written
(``D = 164`` again, ``M = 32``). Channel 17 takes a hit with lateness 100 in
every fourth cycle from 60 cycles before that trailer to 60 cycles after it,
widths 1 to 31. It then takes hits at ``n + 260`` and ``n + 261``, widths 15
and 16, where ``n`` is the crossing of the trailer, and a trigger follows at
``n + 400`` (window ``n + 260`` to ``n + 267``, after the incomplete
countdown of 156 crossings).

Expected: the second event holds the two hits of channel 17 and a clean
trailer with count 2, and ``HIT_DROP_COUNT`` reads 0, since every hit with
lateness 100 lies within ``D - 2``. The late hits are discarded once the idle
threshold has passed them. On the frozen RTL and on the first form of the
rule, the idle floor rises by 100 crossings for one cycle at the load, a hit
admitted 100 crossings late then lies below the floor that an idle group
takes, and it holds up channel 17.

4 Results
=========

Each case runs as the test named below, against the reference model, which
checks every word, and against the figures given above for the hit count,
the trailer flags and ``HIT_DROP_COUNT``. Cases 1a and 2 run in the sign-off
bench (``+test=overflow,hit_too_new,hit_late``), cases 1b and 3 to 7 in
``make check-order``. Case 3 was a listed miss of the reference model until
the model took the raises that the copy loads between two triggers (last
paragraphs of this section). The other results below are those of commits
4eae79c and fa57390 (the rule's RTL, the same figures in both) and of the
RTL of commit a1acbdf (no rule), all with the testbench of this record. On
the rule's RTL, ``hit_unaligned`` fails
when ``group_aligned`` is tied to 1 (counter 640), while ``hit_first_bcr``
and ``hit_same_sum`` still pass with the floor's follow after ``fc_bcr`` or
the floor hold taken out, so neither shows the fault it is named for.

.. list-table::
   :header-rows: 1

   * - Case
     - Test
     - Rule's RTL
     - RTL without the rule
   * - 1a
     - ``hit_too_new``
     - pass: 960, 12 and 1 hits, A and B flagged, counter 10
     - fail
   * - 1b
     - ``hit_too_new_moved``
     - pass: 960, 12 and 1 hits, A and C flagged, counter 10
     - fail at word 979 (a hit of C where A's trailer is due)
   * - 2
     - ``hit_late``
     - pass: 1, 3 and 1 hits, no flag, counter 2
     - fail
   * - 3
     - ``hit_bound_lowered``
     - pass with the corrected model: 17 rounds of 2 hits with the
       incomplete flag, counter 4, last round at offset 40 and flagged
       (listed miss with the earlier model, on the incomplete flag)
     - not run with the corrected model
   * - 4
     - ``hit_unaligned``
     - pass: no hit, unaligned flag, counter 0
     - pass
   * - 5
     - ``hit_bound_raised``
     - pass: 17 rounds of 2 hits without a flag, counter 2
     - fail: counter 0 where the model needs 1 to 13
   * - 6
     - ``hit_first_bcr``
     - pass: 64 hits without a flag, counter 0
     - pass
   * - 7
     - ``hit_same_sum``
     - pass: the second event holds 2 hits without a flag, counter 0
     - pass

Event A of case 1b carries the overflow flag, unlike the table of section
3.2, because groups 2 and 7 reach its end after their too-new drops while
their floors are aged. The interface description, section 4, requires that
flag, as in case 1a. In case 7 the event in flight ends at edge 1091, and
channel 17's late hits span 60 cycles before and after that edge as planned.

Case 3 failed on the incomplete flag, not on the rule for hits out of time
order. Each round raises the offset from 40 to 600 before lowering it, and
the interface description, section 7, flags the triggers of the next
``offset + latency`` crossings after a raise, so the RTL flags the trigger
at ``n + 70``. The reference model learnt of a raise only from a trigger
sampled under the raised copy, and none is sampled in the round. It now
follows the copy through every register write between two triggers, the
section 3.4 expectation includes the flag, and the case passes on the RTL
of commit 89d88d6 with the figures in the table above.

Cases 4, 6 and 7 pass on the RTL without the rule, because that RTL drops no
hit for its order and keeps no floor state. They guard against the faults of
the first form of the rule, which no RTL of the project had.

