.. ============================================================================
.. model.rst  Murphi models of the mark and rewind rules
.. ============================================================================

=========================================
Cursa-EVB mark and rewind models
=========================================

1 Models
========

The matcher's mark, rewind, discard and idle rules are checked by two Murphi
models before their RTL is written. The protocol model treats the trigger
unit, one matcher group and the packer as agents that exchange window
dispatches, hits, end markers and retires in any order the rules allow. The
pipeline model runs one group cycle by cycle, with its read port, prefetch
queues, marks and the window bus, and only the stalls and bypasses that the
unit description states. Both are checked with Rumur. Each run is bounded to
five minutes on two threads, so the sizes below are the smallest at which
requests collide, and section 4 lists what the models leave out.

The runs of ``make model`` are listed below (15-core machine, two threads).

.. list-table::
   :header-rows: 1

   * - Run
     - Model
     - Size
     - States
     - Time
   * - ``protocol``
     - Protocol, safety and stuck states
     - 2 channels, ``OPEN_WINDOWS`` 2, 1 queued trigger, 4-entry buffers,
       3 hits stored, orbit 8, offset 1, width 2, latency 0
     - 9,296,128
     - 172 s
   * - ``protocol_drain``
     - Protocol, drain property
     - as above with 3-entry buffers and 2 hits stored
     - 4,129,470
     - 149 s
   * - ``pipeline``
     - Pipeline, safety and stuck states
     - 2 channels, ``OPEN_WINDOWS`` 2, 4-entry buffers, 2 hits stored, four
       prefetched words, orbit 24, offset 1, width 2, latency 0
     - 3,049,116
     - 57 s

Every time is held relative to the BX count, which is then always zero, and
every crossing subtracts one from each stored time modulo the orbit. The
comparisons are those of the unit description (``dist(a, b) = (a - b) mod L``,
reached when below ``L/2``), so the modulo arithmetic is exercised while the
count drops out of the state. The drain run needs a smaller buffer because
Rumur's proof of a liveness property takes longer than the search itself.

2 Protocol model
================

The protocol model (``model/mark_protocol.m``) has one rule for each step
that an agent takes on its own. The environment advances the crossing, writes
a hit on a channel (at most one a crossing, in time order, dropped at a full
buffer) and samples a trigger (at most one a crossing). The trigger unit
queues the trigger and dispatches it when fewer than ``OPEN_WINDOWS`` events
are in flight, which puts the header request in the packer's queue and the
window into the group. The group discards a head, or selects a hit or the end
marker and then closes the window. The packer takes one word from the link
and, at an end marker, writes the trailer and retires the event. A step that
meets a message its state does not expect fails an assertion.

The checks are listed below. Ghost state (per event, the hits of its window
written so far, the hits delivered and the last entry delivered per channel)
serves the checks only.

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
     - Failing case
   * - Ownership
     - Assertion at every release of a buffer entry
     - A hit leaves the buffer while a pending window, a queued trigger or a
       trigger not yet sampled can still own it
   * - Ownership
     - Assertion at the packer
     - A merge word belongs to another event, or arrives with no header
       queued
   * - Data
     - Assertion at each hit and end marker
     - A hit outside its window, a hit repeated or skipped, fewer hits than
       the window holds, a dropped hit without the overflow flag
   * - Order
     - Assertion at each hit
     - A hit earlier than the previous hit of its event
   * - Marks
     - Invariants
     - Set marks that do not form a prefix, a mark outside the entries still
       held, a mark behind the head that holds a hit before the current start
   * - Deadlock
     - Stuck states, and a liveness property in the drain run
     - A state with no step, or one from which the block cannot return to no
       trigger queued, none in flight and an empty link

Hits and triggers only add work, so the drain property is stated without a
phase in which they stop: a path that drains the block exists exactly when one
exists without them.

3 Pipeline model
================

The pipeline model (``model/group_pipeline.m``) has a single rule, one core
cycle, whose parameters are that cycle's inputs: the channel that gets a hit,
if any, and whether a trigger is sampled. A crossing is three cycles. The
state holds every register of the path that the rules read or write.

.. list-table::
   :header-rows: 1

   * - Register
     - Content
   * - Trigger path
     - Dispatch register (cycle 1), window bus stages 0 and 1; each holds
       valid, start, slot and the idle threshold
   * - Channel
     - Entries, read pointer, write pointer, words held in the prefetch
       queue, mark slots (pending marks and the future mark)
   * - Read port
     - Three stages: presented, captured at the macro pins, decoded; each
       holds a channel and a stale bit set by a close
   * - Group
     - Window starts by slot, current slot, tracked count, future mark time,
       round-robin fetch pointer
   * - Link
     - One merge word towards the region node

The cycle applies, in this order: the packer side takes the link word; rule 1
discards at most one head; rule 3 selects when every channel is ready and no
head is to be discarded; rule 4 sets marks from the heads against the windows
already in the slot registers; the pop or discard updates ``rp`` with the
mark advance of section 5; a close rewinds, empties the prefetch and marks the
reads in flight stale; a window on the bus is taken (rule 5); rule 7 clears
the future mark while idle; the read port shifts and presents one read (rule
9); and the trigger path shifts. A pop in cycle ``p`` therefore gives a read
presented in ``p+1``, captured in ``p+2``, decoded in ``p+3`` and a word
selectable in ``p+4``. The checks are those of the protocol model, except
drops and the overflow flag, plus the assertion that no held time reaches half
an orbit at a crossing.

4 What the models leave out
===========================

The following are outside both models:

- ECC, the aligned bit, lost triggers, event numbers and the trailer's other
  flags;
- more than one group, so the merge tree and the OR of end-marker flags;
- the write path delay and the lagged write pointer (a hit is visible to the
  matcher in the crossing it is written), and the bus delay of
  ``win_complete`` (completion is taken when the BX count allows it, which
  holds only together with the write path left out);
- configuration changes and resets;
- fine time and width (hits are ordered by coarse time, then channel);
- the rewind cost against ``REWIND_CYCLES``.

The protocol model dispatches a window into the group in one step, since the
window bus only delays it in order, and derives the idle threshold from the
trigger unit's state without delay. Its crossing waits while any held time is
half an orbit old less one, which means that a readout stall longer than that
is not covered (section 6, item 6). The pipeline model has no readout stall at
all: the packer side takes every word in the cycle after it is sent, so drops
are not modelled there.

5 Decisions for the specification
=================================

The models needed the following rules, which the unit description does not
yet state or states otherwise.

1. A set mark whose pointer equals ``rp`` moves with ``rp`` when the head is
   popped or discarded without having reached the mark's time. Without this, a
   mark copied from the future mark never tightens, pins the buffer and
   lengthens every later rewind.
2. When the last tracked window closes, ``rp`` takes the future mark if it is
   set. A trigger that comes after the close can start at the future mark's
   time.
3. The idle threshold never exceeds the start of any trigger not yet in a
   group: one in the dispatch register, on the window bus or in the queue.
   A trigger is stamped on its way into the dispatch register, which loads
   the threshold as that trigger's start, and the group reads the threshold
   only from the bus word that reaches it.
4. A window that arrives on the bus in the cycle of a close is taken after the
   close, into slot ``(current + tracked) mod OPEN_WINDOWS`` counted after
   the close.
5. A new pending window copies the future mark as rule 4 leaves it in the same
   cycle (a bypass of the mark register), not as it stood at the start of the
   cycle.
6. The flags for a window that arrives in cycle ``k`` are computed in ``k``
   from the bus and used from ``k + 1``. In cycle ``k`` rule 4 sets no mark
   for the new window and tests the future mark against its old time.
7. While a window is current, the low end of the dropped range is raised to
   the current start once the start has passed it (to the idle threshold while
   no window is tracked).
8. A cycle in which some head is to be discarded selects nothing, so a
   discard and a pop never share a cycle.
9. The modulo comparisons hold only while every time that the matcher holds
   (window starts, stored heads, the dropped range) is less than ``L/2``
   crossings old. The specification must bound a readout stall or close
   windows that reach that age (section 6, item 6).
10. A hit is released only when no pending window contains it and it lies
    before the earliest start of every trigger not yet tracked, which is the
    BX count less the offset, plus one once a trigger has been sampled in the
    current crossing.

6 Counterexamples and bench tests
=================================

Each fault that a model found is kept as a patch in ``tests/cases/model/``,
which ``make model-bad`` applies to a copy of its model and expects to fail
with the message given. The faults and the bench runs that reproduce them are
listed below.

.. list-table::
   :header-rows: 1

   * - Case
     - Trace
     - Message
     - Bench run
   * - ``protocol_mark_from_pointer`` (mark from ``rp``)
     - Windows at 6 and 7 (width 2). Channel 0 pops its hit at 7 into the
       first window before the second arrives; the second takes ``rp``, past
       the hit.
     - marks lie between the oldest entry and the write pointer
     - ``test=overlap``
   * - ``protocol_last_close_stays`` (rule 6 as written)
     - Trigger at crossing ``n`` opens ``[n-1, n]``; a hit at ``n`` is read
       into it and the window closes; ``rp`` stays past the hit, which the
       next trigger, at ``n+1``, owns.
     - hit released that a later trigger can own
     - ``test=overlap``
   * - ``protocol_threshold_from_count`` (threshold ``BX - offset``)
     - A hit at ``n``; a trigger at ``n+1`` waits in the queue; at ``n+2``
       the idle group discards the hit against threshold ``n+1``.
     - hit released that a queued trigger can own
     - ``test=idle_edge``
   * - ``protocol_stale_mark`` (no mark advance)
     - Windows at 5 and 7. The future mark set for 6 is copied into the
       window at 7 and kept; after the first close the head at 6 is discarded
       while the future mark still points at it.
     - no mark behind the head holds a hit before the current start
     - ``test=overlap``
   * - ``protocol_drop_low_unclamped`` (rule 10 as written)
     - Drops go on while a window is tracked; the low end ages until the
       crossing must wait for it.
     - deadlock
     - ``test=overflow``
   * - ``pipeline_mark_from_pointer`` (mark from ``rp``)
     - As the protocol case, in the cycle the second window arrives.
     - hit released that a later trigger can own
     - ``test=overlap``
   * - ``pipeline_copy_before_marks`` (no bypass)
     - Windows at 21 and 22; in the cycle the second arrives, channel 0 pops
       its hit at 22. Rule 4 sets the future mark at that hit, but the new
       window copies the clear value from the start of the cycle.
     - hit released that a later trigger can own
     - ``test=overlap``
   * - ``pipeline_threshold_from_count`` (threshold ahead of the bus)
     - The group takes the threshold from the dispatch register instead of
       the bus word that reaches it. A trigger dispatched in the last cycle
       of a crossing is still on the bus when the next crossing's threshold
       reaches the idle group, which discards a hit at its start.
     - hit released that a later trigger can own
     - ``test=idle_edge``
   * - ``drain_end_never_taken`` (packer never takes an end marker)
     - Any event: its end marker stays on the link. The run has stuck states
       unchecked, so only the drain property can catch it.
     - every dispatched window is retired
     - none (a check of the drain property itself)

The lag assumption of section 4 hides one further fault, found while setting
it: when a window is held for more than ``L/2`` crossings less the offset,
width and latency (with the default orbit, about 44 us of ``ro_ready`` held
low), new hits compare as lying before the current start and are discarded,
and older ones as after it. No patch covers it; ``test=backpressure`` must
hold ``ro_ready`` low for longer than half an orbit with triggers pending and
check the events that follow against the reference model.

7 Running
=========

``make model`` builds and runs the three runs of section 1 and fails when a
run finds an error or does not finish in five minutes. ``make model-bad``
runs every case of section 6 and fails unless each one fails with its
message. Both need Rumur (Debian package ``rumur``) and take about seven and
two minutes. The generated C is compiled with ``-O2 -mcx16``.
