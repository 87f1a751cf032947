.. ============================================================================
.. mutants_survivors.rst  Cases for surviving mutants 23, 103, 26 and 32
.. ============================================================================

========================================
Surviving mutants 23, 103, 26 and 32
========================================

1 Runs
======

The mutants check was run on the RTL of commit a1acbdf with its testbench
(run so-mut0) and again on commit 20f8b6b, where the cases below join two
sign-off runs (run so-mut). Both runs used
``signoff run signoff/cursa_evb.toml --only mutants -j 2``. The figures of
both runs are given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - so-mut0, a1acbdf
     - so-mut, 20f8b6b
   * - Caught, all modules
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - Caught, control logic
     - 18 of 20 (90.0%)
     - 19 of 20 (95.0%)
   * - Survivors
     - 23, 27, control 103 and 104
     - 23, 27 and control 104
   * - Check time
     - 745 s
     - 807 s

The cases were added to the sign-off runs ``+test=reset_axi,mutant_axi_sync``
and ``+test=errors,ecc_double_head,ecc_single_group,mutant_mark_stale``, so
the bench keeps its 12 runs. In run so-bench
(``signoff run signoff/cursa_evb.toml --only design,bench -j 2``) all 16
items pass, and the 12 runs take 11.7 s together, 0.40 s and 0.98 s for the
two extended ones.

2 Control mutant 103
====================

The mutant sets ``usable`` to 1 in the condition that takes a pending
window's mark (``cursa_matcher_channel.sv``, line 664), in channel 2 of
group 3, which is channel 14. A mark is then taken at an empty or stale head.
Such a mark is the read pointer itself, and it changes nothing as long as the
word at that pointer becomes a usable head before the pointer moves. The
mark is then kept if the word has reached the start, where the RTL takes the
same mark, and cleared otherwise. The pointer passes a word that was never a
usable head only when a stale head is discarded without repair. A word is
stale when it was read while the group was idle, or when its single error
was corrected, and a corrected word is never below the threshold. A stale
word below the threshold has its reached flag cleared when the pending window
arrives. Only a bad stale word can therefore leave such a mark behind, that
is a double-error word read while the group was idle.

Case ``mutant_mark_stale`` builds that state. Channel 14 holds a head one
crossing before the first of two windows, three double-error words behind
it, all read while the group is idle, and three hits at the second start.
The triggers come in consecutive crossings, the first in each of its three
phases. The arrival of the first window discards the head, and the tester
repairs one stale word a cycle, so the bad words reach the head unrepaired.
By the unit design, section 5.4, a word that waits for repair is not used,
and each bad word must therefore be read exactly once. The case checks that
``ECC_DOUBLE_COUNT`` grows by exactly 3, that only the first event carries
the ECC flag, and that both events hold the three hits. The RTL gives these
figures in all three phases, with 5 cycles between the events.

With the mutant and the first trigger in phase 1, a bad word takes the
second window's mark, is read again after the rewind and flags the second
event, which the reference model rejects (run so-mut,
``mutants/runs/103.log``):

::

   double errors behind 1 heads, first trigger in phase 0: 3 read, flags 000010 and 000000, 5 cycles between the events
   BENCH FAIL word 294 expected c0003003 actual c2003003 (ecc flag)

The case also prints the gap from the last hit of the first event to the
first hit of the second. The bench stops at the ECC flag, so the gap of the
mutant was not measured, and the case does not depend on it.

3 Mutant 23
===========

The mutant removes the reset of the output register ``q`` of
``u_trigger.u_axi_sync``, the core's copy of the AXI reset. The first stage
still resets, and ``q`` still loads it at every edge, so the two designs
differ only between an assertion of the core reset and the next ``clk``
edge, and only while ``q`` is 1. The register ``q`` gates the load of the
core's configuration copy (``config_load``), and it has no other load.

In functional mode the core reset passes through its synchronizer and holds
over at least one edge, during which the copy is itself in reset, so nothing
differs. In test mode a pulse of ``rst_n`` between edges ``p`` and ``p + 1``
leaves ``q`` at 1 in the mutant, and the copy skips the load at edge
``p + 1`` that the RTL makes. That load cannot change anything. ``q`` is 1
after edge ``p`` only if the AXI reset's synchronized level (``axi_active``)
was 0 before edge ``p - 1``. A write then lands at edge ``p + 1`` at the
earliest, as the sequence below shows, so at edge ``p + 1`` the
configuration registers still hold their reset values, which the pulse has
just given the copy too.

The sequence of the quickest write after an AXI reset in test mode is given
below, with ``r`` the edge of both clocks after which ``axi_rst_n`` rises.

.. list-table::
   :header-rows: 1

   * - Core edge
     - ``axi_clk`` edge
     - Event
   * - ``r + 2``
     - 1
     - ``s_axi_awready`` and ``s_axi_wready`` rise
   * - ``r + 4``
     - 2
     - Address and data taken, ``axi_active`` rises
   * - ``r + 5``
     -
     - First stage of ``u_axi_sync`` takes 0
   * - ``r + 6``
     - 3
     - Register written, ``u_axi_sync.q`` takes 0

The offset, width, latency and orbit of the copy, ``offset_raised``, the
span of the completion test and ``config_current`` are therefore equal in
both designs from edge ``p + 1`` on, and no output can differ. In functional
mode the AXI registers are reset by ``axi_active`` itself, which leaves a
wider margin. The argument holds while ``axi_clk`` rises with every second
edge of ``clk``, as the specification's clocks and the testbench have it. It
is a manual argument, and the check's proof gave no verdict on this mutant in
either run.

Case ``mutant_axi_sync`` places the pulse after each edge from ``r + 3`` to
``r + 7`` while a raised offset is written in the first cycle after the AXI
reset ends, and checks ``STATUS`` bit 1 and an event at the new offset. It
passes with and without the mutant, as the argument predicts.

4 Failed or not run
===================

With two heads in front of the bad words, the RTL reads a bad word again
after the rewind, and the second event carries the ECC flag. The likely cause
is that the repair reaches the bad words before they become the head, and a
bad head may take a mark (the unit design, section 5.4). This was not traced
inside the design. The interface description, section 4, allows this,
because every read after a rewind is counted and flags. The reference model
first allowed the ECC flag only on the group's next window or on an event
whose previous window holds the word's time, so
``mutant_mark_stale_two_heads`` failed on the RTL::

   BENCH FAIL word 9 expected c0003001 actual c2003001 (ecc flag)

The model now lets one word flag a run of events that follow each other
(the interface description, section 4), and the two-head case passes with
four reads counted, one bad word read twice. Its own check ties the second
event's flag to more than three reads, and an event after the idle gap must
be clean. The single-head case keeps its exact checks (three reads, no flag
on the second event), because a flag after a rewind is the only effect of
mutant 103.

Survivors 27 and 104 lie in the compare of the too-new drop range with the
group's floor (``range_low_below_floor``, ``cursa_matcher_group.sv``, lines
72 and 73). No case aims at them yet. With the cases in, coverage still reaches
100% of lines and branches (run so-cov, ``--only lock,coverage``). The cases
were run only on RTL, not on the netlists (gatesim).

5 Mutant 26
===========

The mutant holds ``!decoded_valid`` at 0 in ``push_bad``
(``cursa_matcher_group.sv``, line 537) on the input of channel 0 of group 1,
which is channel 4. A word read without a code error whose time is ``L`` or
more is then pushed as good. Such a word can only be left from an earlier,
longer orbit. Read while a window is tracked it is early and is discarded
anyway. Read while the group is idle it is stale and below the threshold,
and a stale head below the threshold is discarded unrepaired, so the bad
flag only matters when the tester repairs the word before it becomes the
head. The repaired word has reached every start, because its time lies
numerically above any start, and it lies inside a window that wraps past
the end of the orbit.

The orbit change of the configuration test holds one head at BX 221 ahead
of the words of BX 250 to 252. That head is discarded by the idle threshold
when the window arrives, the next word becomes the head while still stale,
and the mutant survives it. With the mutant emulated on the same bench, that
case still passes.

Case ``mutant_orbit_leftover`` repeats the orbit change on channel 4 alone
with three hits at BX 221 ahead of the old words, and one hit at BX 3 of the
new orbit in the window from 222 to 11. The heads behind the first one are
repaired and discarded one a cycle, so the word of BX 250 is repaired while
the third head still stands ahead of it. The case checks that the event
holds the one hit of the new orbit. It joins the run
``+test=orbit,orbit_backlog,mutant_orbit_leftover``, so the bench keeps its
12 runs.

The bench was built on the check's ``mutated.v`` of commit 15deca5 with the
new testbench, from the check's own Verilator command with only the paths
changed, and compiled at ``-O0`` instead of ``-O1`` to save build time. The
results of the extended run are given below.

.. list-table::
   :header-rows: 1

   * - Build
     - Mutant
     - Result
   * - ``mutated.v``
     - none (``signoff_mutant`` 150)
     - BENCH PASS, 9.1 s at ``-O0``
   * - ``mutated.v``
     - 26
     - BENCH FAIL in the new case
   * - RTL, run so-bench26
     - none
     - BENCH PASS, 1.9 s at ``-O1``

With the mutant the word of BX 250 on channel 4 (fine time 4, width 40)
goes out ahead of the trailer:

::

   BENCH FAIL word 3966 expected c0002000 actual 481f4428 (hit of event 0)

On the RTL that word reaches the head repaired, inside the window and bad,
and is discarded in the same cycle.

In run so-bench26
(``signoff run signoff/cursa_evb.toml --only lock,design,bench -j 2``) all
16 bench items pass, and the 12 runs take 14.0 s together.

The mutants check itself was not rerun. Words of time ``L`` or more that
were read before the load of the shorter orbit keep the flags of the old
length, and no case covers them.

6 Mutant 32
===========

The mutant holds ``in_time_drop`` at 0 in channel 2 of group 0 (channel 2,
``cursa_matcher_group.sv``, line 603). In a cycle in which the channel
discards its head it then never counts as fetched, so its term of
``prepared`` stays 0 for that cycle. Words, flags and framing are
unchanged. The only effect is a later first select of a window: when the
channel's last discard leaves it with nothing unread, the RTL can select in
the next cycle, and the mutant waits one cycle more. The check's draw ran it
on commit 15deca5, where the first hits of the bench stayed within 13
cycles, so it survived.

Case ``mutant_discard_in_time`` gives channel 2 four hits in the crossing
before the window start and two hits of the window behind them, and sends
the trigger in each of the three phases of its crossing. The four heads are
still held when the window arrives, which is the case for which the
specification, section 2.4, gives a first hit after 11 cycles. The case
checks both hits of the event and a first hit within 11 cycles. It joins
the sign-off run ``+test=merge,first_hit_discard``, so the bench keeps its
12 runs.

The case was run on a bench built from the check's ``mutated.v`` of that
run with the new testbench, once without a mutant and once with
``+signoff_mutant=32``. The first-hit figures are given below.

.. list-table::
   :header-rows: 1

   * - Trigger phase
     - RTL
     - Mutant 32
   * - 0
     - 11 cycles
     - 12 cycles, bench fails
   * - 1
     - 10 cycles
     - not reached
   * - 2
     - 9 cycles
     - not reached

The mutant's run ends as follows::

   first hit with four expired heads before two in-window hits on channel 2, trigger in phase 0: 12 cycles
   BENCH FAIL first hit of event 0 written 12 cycles after its trigger, expected 11 at most with four expired heads

In a run of ``signoff run signoff/cursa_evb.toml --only lock,design,bench
-j 2`` on the RTL, design and bench pass, 14 and 16 items, with
first_hit_cycles 9. The extended run passes in 1.0 s, and the 12 runs take
18.2 s together.

The mutants check itself was not run again, and the case was not run on the
netlists. The case relies on the figure of 11 cycles, which is tighter than
the limit of 13. A probe on the same heads showed that six expired heads
give 13 cycles on the RTL and 14 with the mutant, which the reference model
would reject as well. Six heads need two refill reads, which the
specification leaves open as DR-19, so that form was not used.
