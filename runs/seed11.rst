.. ============================================================================
.. seed11.rst  Missing hit of random seed 11 beyond the placement bound
.. ============================================================================

========================================
Missing hit of random seed 11
========================================

1 Failure
=========

The random run with seed 11 fails on the RTL of commit e954d84, with the
bench built as ``make check-port-faults`` builds it (one thread) and run at
8.3167 ns:

::

   random configuration: offset 36 width 17 latency 21 orbit 3564
   random configuration: offset 53 width 29 latency 45 orbit 512
   BENCH FAIL word 6521 expected 6a1c49c1 actual 701c4e35 (hit of event 2)

The expected word is the hit of channel 21 at BX 226, fine 9. Event 2 of
the second round has its trigger at edge 9743 (BX 268) and the window from
BX 215 to 243. Its trailer (``c1023002``) carries the overflow flag and 35
hits, and every hit of group 5 is missing from it (channel 22 at BX 218,
channel 21 at 226 and 235, channel 23 at 227).

2 Cause
=======

Probes of the write arbiter, the group output and the matcher of group 5
were bound into a scratch copy of e954d84, which is not committed. Edges
are the probe's time over the clock period.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 9625
     - Channel 21's hit of BX 226 is written at entry 71 of its buffer
   * - 9737
     - The window from BX 31 (trigger at edge 9190) reaches group 5, which
       holds it until edge 10507 while the stream is held
   * - 10393
     - A trigger is sampled 24 crossings beyond ``L - M`` (430) after the
       start of that window, whose trailer is 616 words behind the last
       word taken
   * - 10340 on
     - Group 5's floor (BX 461) has expired, and its hits are dropped as
       too new
   * - 10553
     - Group 5 closes the window from BX 88 and is idle, with the window
       from BX 120 waiting. Its threshold (120) lies 171 crossings after the
       floor kept at the wrap, which the held-word discard reads as past
       ``H + L``, and it discards every held word, BX 226 included
   * - 10729
     - The window of event 2 reaches group 5 and closes two cycles later
       with no hit

The trigger of the window from BX 120 was dispatched 372 crossings after its
time, and that of event 2 329 crossings after its time, against the bound
``L/2 - (offset + width + latency + 2)`` of 127 in section 6 of the
interface description. The run also samples triggers beyond the placement
bound of that section, which allows a trigger to cost hits of its own event
and of others without a flag. The block therefore behaves as the interface
description allows, and the reference model expected hits that it does not
promise.

Bisection over the commits from 3d10732 on that touch ``rtl/`` or ``tb/``
(first parent) gives 91a7257 as the first that fails, the commit that adds
the discard of words held across a floor wrap.

.. list-table::
   :header-rows: 1

   * - Commit
     - ``+test=random +seed=11``
   * - 9397500
     - passes
   * - 1d93120
     - passes
   * - e4ef3be
     - passes
   * - 91a7257
     - fails, word 6521
   * - e954d84
     - fails, word 6521

3 Fix
=====

The reference model now finds the triggers sampled ``L - M`` crossings or
more after the start of an event whose trailer is surely not yet written,
by the stalls of the stream or because more than 515 words up to that
trailer were not yet taken. Every event not yet read out then, and every
event whose trigger comes before the block has been quiet for 600 cycles
after its last trailer, may lack hits, and its overflow flag is free. The
bench prints the number of such events.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (e954d84)
     - After
   * - ``test=random +seed=11``
     - fails, word 6521
     - passes, 29 events beyond the bound
   * - ``test=random``, seeds 1 to 60
     - 56 pass; 11, 15, 27 and 31 fail on a missing hit
     - 60 pass; 11 and 27 have 29 events beyond the bound, 15 and 31 have 19
   * - Sign-off bench runs of ``design.json`` (12)
     - 12 pass
     - 12 pass, the same lines, no event beyond the bound
   * - ``make check-port-faults`` cases, seed 1 (26)
     - 26 pass
     - 26 pass, no event beyond the bound

Seeds 27 and 31 draw the second rounds of seeds 11 and 15 as their first,
so the four failures are two cases.

4 Not checked
=============

The dispatch bound of section 6 cannot be seen at the ports, and the model
does not test it. A run that breaks it but not the placement bound can
still lose hits that the model requires. Coverage, mutants and the other
make targets were not run on the new model.
