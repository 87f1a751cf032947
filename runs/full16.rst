.. ============================================================================
.. full16.rst  Run full16: layout with a taller south band
.. ============================================================================

========================================
Run full16
========================================

Run full16 lays out the RTL of commit cc71650, which carries the overflow
record by count (the range of the new count's drops, the epoch of the
double-error bound), with row C standing 140 um above the notch instead of
60 um (commit 0d99585). It was chosen from four placement trials, judged at
placement and, for the two best, at global route. It ran through its route
stage and the finish stage's report. Its ECO stage was stopped in its
first minutes, because the RTL of main had moved on to commit a09ea25 (run
full17), so the run has no sign-off figure.

1 Cause
=======

In runs full15 and full15e the read address of group 6's channel buffer
was the worst endpoint at every stage and missed setup by 0.305 ns at
sign-off. Group 6's matcher alone holds 17,350 cells and 204,517 um2 of
synthesized cells (``u_group_6.u_matcher`` and the logic that feeds only
it). The south band under row C was 240 um high, so at the placement
density of 0.60 the matcher needs about 1,400 um of that band, and it
shares the band with the FIFO control, the packer and part of group 7. The
placement spread it along the south edge from x 180 to 2,200 um, and the
address path ran from x 1,230 to 1,875 um and back.

2 Trials
========

Each trial ran synthesis of cc71650 once and then floorplan and placement
in a work area of its own at 4 threads. The table gives the flow's own
figures (the repair table of ``3_5_place_dp`` and of ``5_1_grt``, and
``FLW-0302``) and the worst read address of group 6 from an STA of the
database with placement parasitics and ``scan_en`` at 0.

.. list-table::
   :header-rows: 1

   * - Trial
     - Row C above notch, density
     - Placement, before and after repair
     - Group 6 read address, placed
     - Clock tree
     - Global route, before and after repair
   * - A: fence for group 6's matcher
     - 60 um, 0.60
     - stopped in global placement
     -
     -
     -
   * - F
     - 60 um, 0.70
     - -1.313 and -0.209 (43 endpoints)
     - -0.223 (group 4 -0.485)
     -
     -
   * - G
     - 140 um, 0.70
     - -0.775 and -0.013 (3 endpoints)
     - +0.169
     - -0.276, TNS -11.8
     - -1.678 and -0.525 (group 4)
   * - C0, taken as full16
     - 140 um, 0.60
     - -1.067 and -0.162 (3 endpoints)
     - +0.124
     - -0.255, TNS -2.2
     - -1.567 and -0.309; -0.419, TNS -2.7 in the report
   * - full15, for reference
     - 60 um, 0.60
     - -0.948 and -0.529
     - worst endpoint
     - -0.285, TNS -6.9
     - -1.439 and -0.457, TNS -8.0

Trial A put the matcher's cells in a power-domain group whose region lay
under row C from x 785 to 2,285 um (359,880 um2, 47% filled), since the
global placer places such a group inside its region. The placer counted
every fixed instance of the core against the region and stopped:

.. code-block:: text

   [INFO GPL-0017] Fixed instances area:       1709260.963 um^2
   [INFO GPL-0019] Utilization:                   -13.896 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The fence scripts were not kept. A density of 0.70 gave the best placed
figure but the worst at global route, where group 4 in channel BC, which
the taller south band makes 30 um lower, took the worst paths. With row C
at 140 um and density 0.60, an STA of ``5_1_grt.odb`` with placement
parasitics and propagated clocks gives every group's read address +0.23
ns or more (group 6 +0.269 ns), and the worst endpoints are group 6's
output payload and group 3's write encode, within 0.08 ns of zero. Global
route ends with no overflow (Metal2 65.4%, Metal3 66.9% of the adjusted
capacity).

3 Area
======

The placed cells take 2,498,666 um2, 60.3% of the placeable area, against
2,470,560 um2 (59.7%) in run full15. The band of the floorplan check is
61% from commit c47ebe8 (specification, section 5).

4 How the run was made
======================

Trial C0 ran with ``STAMP=true`` and the settings on the command line
(``FIFO_STRIP=140``), and with the fence hooks of trial A in place, which
did nothing at a fence width of 0. Its work area was copied to
``build/cursa_evb`` and the stamps of synthesis to the clock tree were
written from the committed inputs of c47ebe8 without running the stages.
The route stage started from the trial's global route (6 threads) and ran
detailed routing at 14 threads.

5 Route and finish
==================

The route stage took 1 hour 45 minutes at 14 threads, with the function
checks and run full17 beside it, against 3 hours in run full15. Every
detailed route ended with no violation, and two antenna rounds after the
repair's route left none. The finish stage ran by its ``do-finish`` target
in the same work area.

.. list-table::
   :header-rows: 1

   * - Stage
     - full16 setup WNS (ns), TNS
     - full15 setup WNS (ns), TNS
   * - Route stage, first extraction
     - -0.943, TNS -43.0
     - -0.860, TNS -70.3
   * - Route stage, after the first repair
     - -0.734, TNS -5.1
     - -0.858, TNS -4.6
   * - Route stage, second repair
     - -0.518, 7 endpoints
     - not reported
   * - Finish, final report
     - -0.296, TNS -1.0
     - -0.591, TNS -0.7

Hold at the final report is +0.049 ns (slow) and +0.025 ns (fast). The
worst endpoints of both repairs are the output payload of group 6
(``out_payload[37]``, ``[32]``). Their path runs from a channel's select
register through the earliest-of-four compare at x 790 to 1,160 um, a
mux at x 1,660 um and back to the 8-bit adder of the offset at x 1,280 um,
so the adder sat behind the select. Commit a09ea25 forms each head's
offset beside the select, and run full17 lays that RTL out.
