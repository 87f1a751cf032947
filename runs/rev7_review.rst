.. ============================================================================
.. rev7_review.rst  Review cases of six matcher and admission changes
.. ============================================================================

==================================================
Review cases of six matcher and admission changes
==================================================

1 Cases
=======

Nine directed cases (``+test=review7_<name>`` in ``tb/cursa_evb_tb.sv``,
``make review-rev7``) try to break the changes of commits 9d0d614 (aligned
bit of each transfer), c30d9b8 (order test held after a move of the
count), be0bdac (floor moved while wrapped), 995cef0 (discards outside the
first-select cap), 3ceeff4 (pending start tested by each head) and aa3d161
(idle floor from heads at the threshold's floor). Each case ran alone with
the bench built as ``make review-rev7`` builds it, on the RTL of 1112a25
and on that of 0540109 (``REVIEW7_REF=0540109``), and every run was
checked against the reference model.

The cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Case
     - What it does
   * - ``first_hit``
     - First hit after an ``fc_bcr`` that moves the count from BX 1000 in
       each phase, and after the aligning ``fc_bcr`` that follows a core
       reset, groups 0 and 7, limit 13 cycles
   * - ``late_stream``
     - Channel 0 of groups 0 and 7 takes a hit 50 crossings late at every
       edge from 12 before the trigger to 26 after it, all before the
       start, while the window reaches the idle group, limit 13 cycles
   * - ``move_flight``
     - Count moved from BX 1000 and 3500 in each phase, with event A held
       in the matcher and trigger A2 in the queue, hits of the new count on
       groups 0, 3 and 7 from ``k + 2``
   * - ``move_reset``
     - Core reset at ``k + 3`` to ``k + 5`` of a move with hits at every
       edge, a hit in the first edge after the reset, then the aligning
       ``fc_bcr`` with hits at ``k2 - 1`` to ``k2 + 3`` (exactly those
       accepted from ``k2 + 2`` matched), then an AXI reset alone during a
       move and an access right after it
   * - ``wrap_rewind``
     - Five windows eight crossings apart across the end of an orbit of
       110, every channel of groups 0 and 7 busy, one hit a cycle and the
       19-cycle rewind gap checked
   * - ``discard_floor``
     - The DR-2 sweep of ``review19_discard_sweep`` with channel 2 of each
       group discarding hits 50 late from 60 edges before the trigger to 12
       after it, so the idle floor follows heads at the threshold's floor
   * - ``full_move``
     - Channel 9 fills its buffer (offset 50), the count moves while it
       drops, and the flood goes on in the new count. Window A of the new
       count lies over the drops and must be flagged, B after them clean
   * - ``load_floor``
     - Offset raised to 80, lowered to 40 and latency raised to 60 while
       channels 6 and 22 discard hits ``offset + 10`` late, then a trigger
       after the countdown
   * - ``wrapped_near``
     - As ``review21_wrapped_close`` (orbit 240, stream held), with B only 2
       or 6 crossings after A, so that B's floor is itself near an orbit
       behind when A closes, released at S + 236, 240 and 244

2 Results
=========

The results on the two commits are given below.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Case
     - 1112a25
     - 0540109
     - Cause of the failure
   * - ``first_hit``
     - pass, worst 8 cycles
     - pass, worst 8 cycles
     -
   * - ``late_stream``
     - pass, worst 11 cycles
     - pass, worst 11 cycles
     -
   * - ``move_flight``
     - pass, 114 new hits an event
     - fail, word 197, overflow flag missing
     - Present before the changes
   * - ``move_reset``
     - pass, 88 hits accepted from ``k2 + 2`` and matched, 77 after the
       AXI resets
     - fail, word 1, event with no hits
     - Present before, fixed by 9d0d614 (record "Fixes of the fc_bcr and
       reset review cases", section 2)
   * - ``wrap_rewind``
     - pass, worst gap 18 cycles
     - fail, gap of 20 cycles before event 11
     - Present before, the early pending marks fixed by 3ceeff4
   * - ``discard_floor``
     - pass, 18 hits in each of 7 events, no drop
     - pass
     -
   * - ``full_move``
     - fail, word 1, event A without the overflow flag
     - fail, word 1, the same
     - Present before, not caused by the changes, not traced
   * - ``load_floor``
     - pass, 7 hits in each of 3 events
     - pass
     -
   * - ``wrapped_near``
     - pass, 16 hits in C in all 6 rounds
     - pass
     -

No case fails on 1112a25 that passes on 0540109. The attribution of the
three failures on 0540109 rests on their symptom matching the causes in the
records "Fixes of the fc_bcr and reset review cases" and "Rewind,
one-hit-a-cycle and floor review cases", and they were not traced with the
probes. ``full_move`` fails alike on both commits. Its event A (window BX
20 to 27 of the new count) has no hit and no flag, although channel 9
dropped hits of those times at its full buffer. The buffer still holds
words of the old count when the count moves, which is the case of
``review6_realign_flight`` (design review DR-21), so a fix needs the same
rule for words of the old count. It stays in as a listed miss.

Two cases failed in a first form because of the bench and were changed
before the runs above. ``move_reset`` expected exactly 64 hits from the
edges at which they were presented, but the group's arbiter delays some
transfers, so it now counts the transfers accepted from ``k2 + 2`` on.
``wrapped_near`` placed C's window over the hits of A one orbit earlier
(modulo 240), where the RTL and the model read them differently, and C now
lies clear of A and B.

``late_stream`` gave a first hit of 11 cycles on both commits, so one late
hit a cycle on a single channel did not hold the first select back after
995cef0. Late streams on two channels of one group were not tried.

3 Other runs on 1112a25
=======================

The other targets were run on the tree of 1112a25 with the review7 cases
added, and give the results below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``signoff run signoff/cursa_evb.toml --only design,bench -j 2``
     - design 14 of 14, bench 16 of 16, 250 words and 1000 hits per
       kcycle, first hit 9 cycles
   * - ``make review-dr21``
     - 17 of 17 pass
   * - ``make review-seed45``
     - 6 of 8, ``first_hit`` (15 cycles) and ``idle_floor`` (23 cycles)
       fail as listed
   * - ``make review-rev6``
     - 11 of 13, ``realign_flight`` and ``realign_early`` fail as listed
   * - ``make review-rev19``
     - 9 of 9 pass
   * - ``make check-order``
     - 6 of 6 pass
   * - ``make check-flags``
     - both cases pass, and both fail as they must on the faulty copies
   * - ``make check-upset``
     - 16 of 16 pass
   * - ``make model``
     - protocol, protocol_drain (4,129,470 states, 107 s) and pipeline
       (3,049,116 states, 45 s) pass

The Murphi models do not represent the changed rules. They hold no aligned
bit, no ``fc_bcr`` or move of the count, no admission floor state, no cap
of the first-select wait, and rule 4 of the pipeline model takes a mark
from the head's own time against the slot's start, which is the rule of
3ceeff4 and not the copied flag it replaced, so the model neither shows
the old fault nor checks the new test.

4 Not run
=========

Only functional RTL simulation with Verilator was run, at ``OPEN_WINDOWS``
of 2. No synthesis, timing, netlist simulation, coverage or mutant run
includes the changes, so the new path from the ``fc_bcr`` pin register to
the groups is untimed. ``make check-merge-upset`` and random seeds were not
run. The review7 cases ran through the built ``evb_tb`` one by one, as
``make review-rev7`` runs them, and not through ``make`` itself.
