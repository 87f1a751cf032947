.. ============================================================================
.. mutants_e4ef3be.rst  Cases for the survivors of the check at e4ef3be
.. ============================================================================

========================================
Survivors of the mutants check at e4ef3be
========================================

1 Runs
======

The mutants check of the function checks at e4ef3be caught 22 of the 30
mutants drawn over all modules, against a bar of 26, and 14 of the 20 in
control logic, against 14. The cases below were added to the testbench and
chained into four of the twelve sign-off runs, so the bench keeps its 12
runs. The check was then run again with
``signoff run signoff/cursa_evb.toml --only lock,design,bench,coverage,mutants
-j 4`` at commit ef366b9 (run so-mut2), beside a layout run, and its
mutants check took 3069 s. The RTL is unchanged, so the draw is the same.
The figures of both runs are given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - e4ef3be
     - so-mut2
   * - Caught, all modules
     - 22 of 30 (73.3%)
     - 27 of 30 (90.0%)
   * - Caught, control logic
     - 14 of 20 (70.0%)
     - 17 of 20 (85.0%)
   * - Survivors
     - 4, 10, 20, 22, 24, 26, 27, 28, control 91, 92, 93, 94, 100 and 109
     - 22, 26, 27, control 92, 94 and 109
   * - Bench, 12 runs together
     - about 20 s
     - 21.6 s, the longest 4.6 s

2 Cases
=======

Each case was first run on a bench built from the check's ``mutated.v`` with
the check's own Verilator command, the paths changed and the C++ compiled at
``-O0``, once without a mutant (``+signoff_mutant=150``) and once with each
survivor. Every existing case that passes on the RTL, 88 of them, was run
against every survivor in the same way. Only ``hit_first_bcr``,
``review21_first_bcr`` and ``review21_realign`` caught one, mutant 20. The
cases that now stand in the sign-off runs are listed below with the
survivors that each catches.

.. list-table::
   :header-rows: 1

   * - Case
     - Sign-off run
     - Caught
   * - ``expired_runs_every_group``
     - ``merge,first_hit_discard,mutant_discard_in_time,expired_runs_every_group``
     - 28, control 91, 93 and 100
   * - ``hit_first_bcr``
     - ``orbit,orbit_backlog,mutant_orbit_leftover,hit_first_bcr``
     - 20
   * - ``axi_reset_toggles``
     - ``reset_axi,mutant_axi_sync,axi_reset_toggles``
     - 24
   * - ``hit_too_new_middle``
     - ``overflow,hit_too_new,hit_late,hit_too_new_middle,held_floor_young``
     - 4
   * - ``held_floor_young``
     - the same
     - 10

``expired_runs_every_group`` gives every channel eight expired heads of one
time and two channels of each group two hits of the window behind them. The
RTL writes the first hit after 11, 10 and 9 cycles in the three trigger
phases. Each of the four caught mutants keeps the channel from skipping its
run, and the first hit then takes 15 or 16 cycles:

::

   BENCH FAIL first hit of event 0 written 15 cycles after its trigger behind runs of 8 expired heads on every channel, the limit is 13

``hit_first_bcr`` was already in ``make check-order``. Mutant 20 lets
group 1's arbiter take hits between the restart of the count and the arrival
of the new bounds, so a hit of the new count is tested against the bounds of
the old one and dropped:

::

   BENCH FAIL HIT_DROP_COUNT reads 1, expected 0

``axi_reset_toggles`` failed on the RTL as first written, with
``ECC_SINGLE_COUNT reads 1, expected 0 to 0``. The case arms an ECC
injection for group 1 before the noise, and the interface description
(section 9) has the armed injection corrupt the next word written, so the
count of 1 is right and the case had not told the reference model. It now
raises the model's range by 1 to 4, as the errors case does. With mutant 24
the core sees the registers valid through the AXI reset, takes the fall of
the clear toggle as a clear request and loses its counters:

::

   BENCH FAIL TRIGGER_COUNT reads 2, expected 4 to 4

``hit_too_new_middle`` is ``hit_too_new`` with the hits of channel 9 moved
to channel 21, so that group 5's floor ages. Mutant 4 keeps that floor young,
the too-new hits are stored, and event B carries a hit where its trailer
is due:

::

   BENCH FAIL word 977 expected c1011001 actual 6a16556c (hit of event 1)

``held_floor_young`` holds event A, 960 hits from BX 1200 under an orbit of
2400, for 1300 crossings, and sends hits on channels 9 and 21 from 1374 to
1384 crossings after A's floor at BX 1116. The RTL keeps all 22 for event B,
with no flag and no drop. Mutant 10 clears bit 10 of that floor, which puts
it 1024 crossings further back. The groups then age early, and the trailer
of event A carries the overflow flag with no hit dropped:

::

   BENCH FAIL word 961 expected c13c0000 actual c13c0000 (overflow flag without drops)

3 Survivors left
================

Mutant 22 removes the reset of the start and credit terms of one copy of
the send and close of channel 4 (``cursa_matcher_decision.sv``). The stage
then loads its inputs at every edge, in reset as well. Its outputs only act
through ``send``, which also needs ``ready_all``. In reset and up to the
first edge after it, every head is absent, ``drained_held`` is 0 and the
window bus holds no complete bit, so ``ready_all`` is 0 in both designs. At
that edge both stages load the same value. No output can differ after the
first reset, and the mutant is taken as equivalent. The check's proof gave
no verdict.

Mutant 27 inverts the node of ``less_than`` that compares bits 1:0 of
``range_low_below_floor`` in group 0. The result changes only while the low
end of the dropped range and the floor lie in one aligned block of four
crossings. A drop at a full buffer lies at least eight crossings after the
floor that admits it, and the low end is raised to the reference, which lies
``width + latency + 8`` after the floor, as soon as the reference passes it.
The block can then be shared only if the floor and the reference jump in
one cycle while the range spans from the new floor past the new start. No
case was found that builds this, and no argument shows that it cannot
happen.

Mutant 26 leaves a word of time ``L`` or more out of ``push_bad`` on
channel 4. Such a word is early or below the threshold, so it is discarded
either way. Since the port mends, ``mutant_orbit_leftover`` no longer
catches it, and the differences that remain lie in the run skip, where a
faster skip changes only timing, and in the clearing of marks, which would
need a valid word ahead of such a word that reaches a later start. No case
was built.

Control mutants 92, 94 and 109 survive as well. Mutant 94 lets
``run_count`` wrap to 127 at a pop with no run known, which seems to need
a scan read still in flight from a run of one word. A case with a
double-error word ahead of three expired heads on channel 26 passed on the
RTL and did not catch it, probably because a double-error word is dropped
at the decoder and never becomes the head, and it was not kept. Mutant 109 takes a
mark at an empty or stale head, which is the read pointer and only a lower
bound (``runs/mutants_survivors.rst``, section 2).

4 Failed or not run
===================

No case added here fails on the RTL. The cases were not run on the netlists
(gatesim). In run so-mut2 design, bench and coverage pass (14, 16 and 3
items), and both bars of the mutants check pass. The check failed only on
its own rule that the pending row ``cursa_evb:mutants`` must go once nothing
fails under it, so the row was removed. The same command at commit 29c181c
(run so-mut3) then ended as follows, with the same catches and survivors:

::

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 2150 s
   PASS  coverage     3 of 3 items passed, 2188 s
   PASS  mutants      2 of 2 items passed, 3001 s
   SIGNOFF PARTIAL cursa_evb (not signed off): 4 passed; not applicable: lock

Survivors 22, 26 and 27 stay without a case.

5 With the discard of held words
================================

The same command at commit 2da8a93 (run so-mut4), which adds the discard
of words held across a floor wrap (commit 91a7257) to these cases, drew
the same mutants and ended with the same catches and survivors:

::

   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 2180 s
   PASS  coverage     3 of 3 items passed, 2219 s
   PASS  mutants      2 of 2 items passed, 3030 s
