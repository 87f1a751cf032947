.. ============================================================================
.. mutants_restart.rst  Cases for surviving mutants 1 and 11
.. ============================================================================

========================================
Surviving mutants 1 and 11
========================================

1 Mutants
=========

Run so-f15 (RTL of 8d14ee4) left two new survivors, both in logic that
acts only around an idle discard or a restart of the count.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Effect at the ports
   * - 1
     - ``cursa_matcher_channel.sv`` line 370, group 6 channel 2 (channel 26)
     - ``entry[2].stale`` stuck at 0 in ``behind_stale``
     - While idle, a discard whose next word is entry 2 leaves
       ``below_known`` at 0, so that head is tested again before it is
       discarded. The first hit behind expired heads comes one cycle later
       when the trigger is in the second or third phase of its crossing.
   * - 11
     - ``cursa_group.sv`` line 215, ``u_group_6``
     - Bit 4 of ``old_all`` inverted in the subtraction of ``hold``
     - When the last old hit waiting in the group is on channel 2 or 3,
       ``hold`` stays 1 one cycle longer, so the group takes its first hit
       of the new count one edge later. This shows only when the old hits
       outlast the restart stall, from three old hits in groups 0 to 2 and
       five in groups 3 to 7.

2 Cases
=======

``bcr_input_stream`` (run ``+test=config,bcr_input_stream``) keeps a hit at
the port of every channel of a round at every edge around an ``fc_bcr``
that moves the count. With ``ch_valid`` held at 1, ``ch_ready`` shows every
hit that leaves an input buffer, so the case checks each group's takes edge
by edge against the interface description, section 3, which now gives the
exact edge of the first hit of the new count. Its rounds end the old hits of
every group on channel 2 and on channel 3.

``discard_in_time_channel26`` (run ``+test=merge,...``) puts four expired
heads and two window hits on channel 26 in each position of its four-word
queue and sends the trigger in each phase. The first hit must come within
the figure of the specification, section 2.4, which now gives it by phase:
10, 9 and 8 cycles on groups 6 and 7.

3 Results
=========

Each case was run on a bench built from a copy of ``rtl/`` in which the
mutant is applied and switched on by a plusarg. Without the plusarg the
copy is the RTL as it stands. Seed 1 in every run.

.. list-table::
   :header-rows: 1

   * - Case
     - RTL
     - Mutant
   * - ``bcr_input_stream``
     - BENCH PASS, first new hit at k + 8 in every group with six old hits
     - Mutant 11: ``BENCH FAIL group 6 takes 0 hits at edge k + 8 (fc_bcr
       at edge 810), expected 1``
   * - ``discard_in_time_channel26``
     - BENCH PASS, 10, 9 and 8 cycles in every queue position
     - Mutant 1: ``BENCH FAIL first hit of event 2 on channel 26 written 9
       cycles after its trigger in phase 2, expected 8 at most``

The whole bench of ``design.json`` passes on that copy, 12 of 12 runs. The
check itself was then run as ``signoff run signoff/cursa_evb.toml --only
lock,design,bench,coverage,mutants -j 1`` (run so-t5).

The check's figures are given below, against run so-f15 (8d14ee4).

.. list-table::
   :header-rows: 1

   * - Figure
     - so-f15, 8d14ee4
     - so-t5, 36f9073
   * - Caught, all modules
     - 25 of 30 (83.3%)
     - 27 of 30 (90%)
   * - Caught, control logic
     - 17 of 20 (85%)
     - 18 of 20 (90%)
   * - Survivors
     - 1, 11, 22, 27, 28; 92, 94, 99
     - 22, 27, 28; 92, 99
   * - Bench, coverage
     - pass
     - pass, 16 of 16 and 3 of 3

The run lists the mutants as follows::

   1,all,caught,"test=merge,first_hit_discard,mutant_discard_in_time,discard_in_time_channel26,..."
   11,all,caught,"test=config,bcr_input_stream"
   FAIL  mutants      2 of 3 items passed, 6737 s
           fail pending/*: nothing fails under the pending row cursa_evb:mutants: remove the row

The pending row ``cursa_evb:mutants`` is removed. The check took 6737 s at
one thread. The cases were not run on the netlists (gatesim).
