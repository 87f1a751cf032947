.. ============================================================================
.. dr19_compare.rst  Three ways to shorten the first hit (DR-19)
.. ============================================================================

==================================================
First-hit trials of design review DR-19
==================================================

1 Trials
========

The RTL of commit 89d88d6 has the shorter path after the select (commit
b8d33fa, record "First-hit path after design review DR-19"). Two more
changes were tried on top of it, each in a commit of its own that was taken
out again afterwards, so the RTL of this commit is that of 89d88d6. The
trials are listed below.

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - Change
   * - (c)
     - 89d88d6
     - Region node 0 feeds the root directly and the packer's word register
       is gone (the RTL as it stands)
   * - (a), first form
     - 8eeebfa
     - Early idle threshold, formed from the BX count in the crossing's last
       cycle
   * - (a)
     - 5a393c8
     - Early idle threshold, with the next start and floor registered ahead
   * - (b)
     - f9e1b22
     - Five prefetched words per channel instead of four
   * - (a) and (b)
     - c2aed9d
     - Both, with the first form of (a), simulated and synthesized only

In (a) the trigger unit takes the next crossing's start as the idle
threshold in the last cycle of a crossing whose pin register holds no
trigger, while the queue is empty. The value enters the dispatch register
one cycle early and, when the dispatch register holds no window, goes
straight into ``u_window_bus``. Every window dispatched before it is then
ahead of it on the bus, so no group sees a threshold later than the start
of a window that arrives with it or after it, and the hazard of DR-2 stays
closed. An idle group sees the threshold of a trigger sampled in the first
phase of its crossing in cycle 2 instead of 4, which is what a trigger in
the third phase already gets. The matcher is unchanged. The second form
registers the next start and its floor from the BX count, and uses them
only when neither ``fc_bcr`` nor a change of the configuration copy came in
the two cycles before.

In (b) ``DEPTH`` of ``cursa_matcher_channel`` is 5, the ring's head index
counts modulo five, and a channel takes reads while it holds fewer than five
words, reads in flight included. A channel is still safe for the first
select (the unit design, section 5.4, rule 3) with four words, so a channel
that discards one expired head keeps enough words and waits for no refill.

2 Results
=========

Cells are counted from each run's ``synth_stat.txt``, buffers and ties
aside, and flip-flops without the clock gates. The setup slack is the
``final`` line of the repair table in ``logs/3_5_place_dp.log`` and the
utilization comes from ``scripts/floorplan_check.py``. Each commit ran
``make place FLOW_CORES=2`` in a work area of its own. First-hit figures are
the testbench's, in cycles, from the bench built as the Makefile builds it.
The bench verdict is ``signoff run signoff/cursa_evb.toml --only
lock,design,bench -j 1`` on (c), (a) and (b), and the twelve runs of
``design.json`` for the others. The trials compare as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - (c)
     - (a), first form
     - (a)
     - (b)
     - (a) and (b)
   * - Logic cells
     - 97,105
     - 97,691
     - 97,624
     - 111,032
     - 110,766
   * - Flip-flops
     - 20,278
     - 20,278
     - 20,304
     - 21,622
     - 21,622
   * - Placed setup slack (ns)
     - +0.043
     - -0.963
     - +0.100
     - +0.057
     - not placed
   * - Utilization (45 to 55%)
     - 54.0%
     - 54.3%
     - 54.1%
     - 59.7%, fails
     - not placed
   * - ``first_hit_refill``
     - 13
     - 11
     - 11
     - 10
     - 8
   * - ``dr19_late_expired``, 6 heads
     - 14
     - 13
     - 13
     - 14
     - 13
   * - ``dr19_late_expired``, 8 heads
     - not reached
     - 15
     - 15
     - not reached
     - 15
   * - ``dr19_two_expired``
     - 17
     - 15
     - 15
     - 13
     - 11
   * - ``random +seed=3``
     - 13
     - 13
     - 13
     - 12
     - 11
   * - Dense channel of ``test=merge`` (the specification gives 11)
     - 11
     - 9
     - 9
     - 12, fails
     - 10
   * - Worst rewind gap in the sign-off runs (limit 19)
     - 15
     - 15
     - 15
     - 15
     - 15
   * - Sign-off bench, 12 runs
     - pass
     - pass
     - pass
     - fails ``test=merge``
     - pass

Every trial keeps ``merge_hits_per_kcycle`` at 1000 and
``readout_words_per_kcycle`` at 250, and ``test=rewind_refill`` shows no idle
cycle inside an event. The ``dr19_late_expired`` run stops at its first miss,
so a figure after it is not reached.

The repair tables read as follows, with (c), the first form of (a), (a) and
(b) in that order::

   final | 0 |  94 |  78 | 0 |  47 | +0.0% |  0.043 | -166.7 |   0.0 |  3 | u_group_7.u_write.drop_valid$_DFF_PN0_/D
   final | 0 | 112 | 136 | 0 | 110 | +0.0% | -0.963 | -193.6 | -12.7 | 29 | u_window_bus.q\[23\]$_DFF_PN0_/D
   final | 0 |  25 |  18 | 0 |  12 | +0.0% |  0.100 | -166.7 |   0.0 |  0 | u_group_5.u_matcher.group_floor\[5\]$_DFFE_PN0P_/D
   final | 1 |  29 |  29 | 0 |  30 | +0.0% |  0.057 | -166.7 |   0.0 |  1 | u_group_2.u_matcher.out_payload\[37\]$_DFF_PN0_/D

All four pass the flow's checks in the four modes. The paths were read again
with OpenSTA on each ``3_place.odb`` (slow Liberty, placement parasitics,
ideal clocks, ``scan_en`` at 0). In the first form of (a) the worst path runs
from the BX count through the increment, the offset and the floor margin
into ``u_window_bus`` and misses by 1.063 ns. In the second form the threshold
bits of ``u_window_bus`` keep +0.718 ns (+0.694 ns in (c)). The worst path
into a channel of (b) keeps +0.124 ns (+0.047 ns in (c)).

3 Causes of the misses
======================

A head older than the start costs its channel one discard cycle, and every
word that the first select waits for beyond those held costs a read of the
group's single port. The late case adds one cycle for each expired head in
every trial (10, 12 and 14 cycles for 2, 4 and 6 heads in (c), 9, 11, 13
and 15 for 2 to 8 heads in (a)). Trial (a) lets the discards start two
cycles earlier, but the late case gains one cycle only, and (b) removes
refill reads, which this case hardly needs. Neither changes the discard
rate of one head per channel per cycle. A channel that is alone in its group may
send one hit a cycle up to ``offset + width + latency - 2`` crossings late,
so one crossing can hold more heads than any fixed saving covers.

Two expired heads on every channel need eight refill reads in (c) and (a),
because after two discards each queue holds two words of the window. In (b)
each queue still holds three and needs one read, so the first hit is
written in cycle 13.

The fifth word of (b) also holds a word before the start in the dense case
of the unit design, section 6, so that case discards one more head and
takes 12 cycles, within the limit but not the 11 that the specification,
section 2.4, states and ``test=merge`` checks. The fifth word costs 13,927
logic cells and 1,344 flip-flops and raises the utilization to 59.7%. The
placeable area would have to grow by about 0.36 mm2 to return to 55%.

The first form of (a) missed timing because the threshold was formed and
reduced twice in the cycle that loads the bus register.

4 Choice
========

Trial (a) in its second form is the best single change. It gains two
cycles where every channel of a group holds expired heads and one cycle in
the late case, for 519 logic cells and 26 flip-flops, keeps the placed slack and the utilization, and passes the
sign-off bench. It leaves ``dr19_two_expired`` at 15 cycles and
``dr19_late_expired`` at 15 with eight heads. Trial (b) alone meets
``dr19_two_expired`` but not the late case, fails the dense-channel check
and the utilization band, and costs 14% more logic. The two together meet
both directed cases up to six heads but carry the cost of (b). No trial
meets the late case for every number of heads, so that case needs either a
bound in the interface description or a discard that does not cost a cycle
a word.

5 Cases for review
==================

Trial (b) changes the matcher's prefetch queue, and (a) the timing of the
threshold that the matcher's idle discard follows. The following runs pass
on every trial as on (c), apart from the dense-channel check of
``test=merge`` on (b): the sign-off bench (first hit, one hit a cycle after
a rewind in ``test=rewind_refill`` and ``test=refill_order``, DR-2 in
``test=idle_edge``, a full buffer in ``test=overflow``, resets in
``test=reset_core`` and ``test=reset_axi``), random seeds 1 to 10,
``review45_full_buffer``, ``review45_reset``, ``review45_idle_edge``,
``review21_core_reset`` and ``review21_axi_reset``. ``make check-upset``
passes its 16 runs on (a) and on (b). The review cases that fail on (c)
fail alike on every trial, except ``mutant_mark_stale_two_heads`` (the
listed miss of the ECC re-read), which passes on (b) and on both together.
Why it passes was not analysed, and the reference model's ECC rule is
unchanged.

The terms that keep DR-2 closed in (a) were each removed once in a copy of
the RTL and the bench run again. Without the pin term (a trigger in the
third phase of the crossing) ``test=idle_edge`` and
``test=first_hit_discard`` lose hits. Without the ``win_valid`` term (a
window in the dispatch register at the crossing end) the sign-off runs
``test=random +seed=3``, ``test=orbit`` and ``test=errors`` fail on wrong hit
words and a missing overflow flag. Both were tried on the first form of (a).
Without the ``next_ready`` term of the second form every sign-off run
passes, so the bench does not see it.

The following cases were not run and need a reviewer:

- In (a), ``fc_bcr`` that realigns the count, and a change of the offset or
  orbit loaded in the two cycles before a crossing end, each followed by a
  trigger in the next crossing, which the ``next_ready`` term guards.
- In (a), the crossing end at the orbit wrap, and the first crossing after
  each ``fc_bcr``, where the early threshold is withheld.
- In (b), the ring index passing from 4 to 0 while a stale word is repaired,
  a pop and a push in the same cycle with four words held, a close with
  five words held and reads in flight, and an upset of each channel's
  ``u_state``, now 13 bits.

6 Not run
=========

The trial of (a) and (b) together was synthesized but not placed, and uses
the first form of (a). No trial ran coverage, mutants, gate-level
simulation, equivalence, the clock tree or routing. The Murphi pipeline
model holds four prefetched words and was not run for (b). The review
targets were run on the same bench build as the directed cases, not through
``make``.
