.. ============================================================================
.. narrow_trials.rst  Narrow revision: how much to place again
.. ============================================================================

========================================
Narrow revision trials
========================================

The narrow revision moves the east edge 125.6 um west, which leaves 2,589
standard cells of the base layout partly or wholly outside the narrow core
(x 3,004.32 um). Four ways of placing them again were tried from the outline
step to global route (``make narrow-trial-MODE``, ``flow/narrow.tcl`` with
``NARROW_TRIAL`` set) on run full8's global-routed database
(``5_1_grt.odb`` of commit a1acbdf, after the tree and the repair at global
route), the first three at 4 threads and the last at 2:

- ``displaced``: only the cells that reach into the strip, every other cell
  locked, global placement from their places (moved inside the edge) and
  legalization;
- ``east``: every cell east of the SRAM column 3 keep-out (x 2,240.49 um),
  41,110 cells;
- ``all``: every standard cell, with SRAMs and pins fixed;
- ``compress``: every cell whose centre lies east of a line x0 keeps its y,
  and its centre moves from x to x0 + (x - x0) s, with s = (3,004.32 - x0) /
  (3,129.92 - x0), the ratio of the narrow and the base core's widths east
  of the line. The legalizer then removes the overlaps, with every other
  cell, the SRAMs and the pins fixed. No cell moves by more than 125.6 um
  before legalization, and the order of the cells in each row, the clock
  tree's shape and the relative placement are kept.

Each trial ends with a global route of the whole design and the flow's
stage report on its estimate, so the figures below rest on global-route
parasitics and not on extraction.

1 Figures
=========

The table compares the trials with the base database as it came from its
global route (run full8's ``5_1_grt`` report). Utilization is the floorplan
check's figure (``--narrow --stage final``). Timing is at the slow corner for
setup and at the fast corner for hold.

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells moved
     - Displacement, mean and largest (um)
     - Utilization
     - Overflow
     - Setup WNS, TNS (ns)
     - Hold WNS (ns)
   * - Base, 5_1_grt
     - 
     - 
     - 56.2% of 4,140,777 um2
     - 0
     - -0.177, -1.3
     - +0.031
   * - ``displaced``, density 0.6
     - 2,589
     - 235.2, 1,119.2
     - 59.6% of 3,905,892 um2
     - 0 (52 s)
     - -2.299, -99.2
     - -0.093
   * - ``displaced``, density 0.8
     - 2,589
     - 209.7, 1,006.1
     - 59.6%
     - 0 (101 s)
     - -1.850, -79.0
     - -0.067
   * - ``east``, density 0.6
     - 41,103
     - 264.5, 2,891.4
     - 
     - not converged (stopped after 23 extra rounds, about 16 min)
     - not reached
     - not reached
   * - ``all``
     - not run
     - 
     - 
     - 
     - 
     - 
   * - ``compress``, x0 2,240.49 (keep-out)
     - 41,113
     - 55.4, 165.1
     - 59.6%
     - 0 (214 s)
     - -0.370, -8.8
     - -0.082
   * - ``compress``, x0 2,400
     - 33,195
     - 52.6, 172.1
     - 59.6%
     - 0 (163 s)
     - -0.186, -2.7
     - -0.067
   * - ``compress``, x0 2,500
     - 27,479
     - 51.4, 167.8
     - 59.6%
     - 0 (168 s)
     - -0.214, -4.6
     - -0.067
   * - ``compress``, x0 2,600
     - 21,274
     - 51.8, 181.0
     - 59.6%
     - 0 (210 s)
     - -0.321, -2.0
     - -0.067
   * - ``compress``, x0 2,700
     - 15,786
     - 51.8, 207.5
     - 59.6%
     - 0 (126 s)
     - -0.577, -9.1
     - -0.087
   * - ``compress``, x0 2,900
     - 5,744
     - 109.0, 385.9
     - 
     - not converged (stopped after 15 extra rounds)
     - not reached
     - not reached

2 Cause and choice
==================

A legalization of the displaced cells alone, with every other cell locked,
could not place all of them within 500 um::

   [INFO DPL-0034] Detailed placement failed on the following 9 instances:
   [INFO DPL-0035]  u_trigger.u_queue.g_entry\[7\].word\[14\]$_DFF_PN0_
   [ERROR DPL-0036] Detailed placement failed.

The rows next to the new edge are as full as the rest of the east region,
so every trial goes through global placement first. Its timing-driven mode
stopped on the base's global routes (``RSZ-0074 Failed to build tree from
global routes``), so the trials place for wire length and routability only.

With the base cells locked, the displaced cells spread into whatever room
the placer finds, up to 1,119 um away, and the longest of their paths lose
about 2 ns. A target density of 0.8 in place of the flow's 0.6 keeps them
closer and gains 0.45 ns. Placing the whole east region again moved cells up
to 2.9 mm, into the west half of the block, and its global route did not
reach zero overflow in 16 minutes, against under two minutes for the
displaced cells. Placing every cell again was not tried. It would also
rebuild the clock trees and route the whole layout again (87 minutes of the
base's route stage at 8 threads), and the east trial already showed that a
free placement of many cells in this outline congests the global route.

The first stage runs therefore placed only the displaced cells, at a
density of 0.8, and left the setup loss to the repair that follows.

The ``compress`` trials keep every cell near its nets instead of spreading
the displaced ones. The global-route wire length fell from 9.96 m in the
base to 9.88 m with x0 at 2,400 um, where the displaced trial at 0.8 had
10.22 m. The choice of x0 follows from the cell area east of each line in
the base. East of x 2,900 um the cells cover 31% of the rows, and 67% once
that region loses 125.6 um, so the legalizer moved cells up to 261 um and
the global route did not converge. East of x 2,400 um they cover 48%, and
58% in the narrow outline, and the legalizer moved no cell more than 82.3
um. The keep-out line moves 8,000
more cells for a worse setup figure. The setup figures of lines between
2,400 and 2,600 um lie within 0.14 ns of one another and of the base's
-0.177 ns, so part of their spread is the legalizer's and the global
route's noise. The hold miss of -0.067 ns at the fast corner is the same
for every line from 2,400 to 2,600 um. Its path is a scan connection inside
group 0 at the west end of the block, where no cell moved, so it comes from
the trial's global route of the whole design and not from the compression.

The stage therefore compresses the region east of x 2,400 um
(``NARROW_REPLACE = compress``, ``NARROW_COMPRESS_FROM = 2400`` in
``flow/narrow.mk``). Every net of a moved cell loses its wires right after
the legalization, and the stage's global and detailed routes route those
nets again with every other wire kept.

3 Stage runs
============

The whole stage (``make narrow``) was started three times, each with 4
threads and with run full8 as the base (``NARROW_BASE``). Runs narrow1 and
narrow2 started from the route stage's final database
(``results/6_1_fill.odb``, finished at 21:12), because run full8's ECO
stage ended only at 22:04. That ECO stage changed no cell for its setup miss
of -0.020 ns, routed again and added one antenna diode.

The first run (narrow-dev, on run full8's ``5_2_route_first.odb``) repaired
timing in the stage's own session on global-route estimates and stopped in
its first repair pass::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place30301/X' and net 'net30291' at grid (1602000, 68400): found route to 1 pins, expected 2

On a routed database the global route takes only the nets without wires
(2,926 of 115,680 here), so the resizer finds no global route for the
others. The repair therefore moved out of the stage's session into the ECO
stage's own sessions (``flow/eco_extract.tcl`` and ``flow/eco.tcl``), which
time every unchanged net on an extraction made in a session of its own and
only the changed nets on their global routes.

Run narrow1 placed the displaced cells, buffered 21 clock nets whose moved
sinks lay more than 400 um from their driver, and routed the 3,031 nets at
2,610 new or moved cells in 23 minutes (8,941 violations after the first
pass, 0 after the fifth). One antenna round added 23 diodes for 12 nets and
routed again in 11 minutes, with 0 violations. The session then stopped
after placing the filler, before it wrote its database::

   Error: narrow.tcl, 280 invalid command name "}-output_drc .../5_narrow_drc.rpt -droute_end_iter 64 -verbose 1"

OpenROAD reads its top-level script line by line while it runs it, and
``flow/narrow.tcl`` had been edited during the run (three comment lines
added), so the reader went on from a byte offset in the middle of a line.
Nothing in the script was wrong. Run narrow2 is the same command, with one
ECO round (``NARROW_ECO_ROUNDS=1``) to fit the time left, and no file of the
flow was touched while it ran.

Run narrow2 repeated run narrow1 figure for figure up to its database
(``5_1_narrow.odb``, written at 23:23): 2,589 cells placed again (mean 222.6
um, largest 1,129.6 um), 21 clock nets buffered, 3,031 nets routed with 0
violations after five passes, 23 diodes, 0 violations after the antenna
round. The ECO stage's extraction of that database, in a session of its
own, then reported::

   [INFO FLW-0302] eco_before slow: setup WNS -1.990 TNS -136.1, hold WNS 0.079 TNS 0.000 ns
   [INFO FLW-0302] eco_before fast: setup WNS 2.771 TNS 0.0, hold WNS 0.029 TNS 0.000 ns

Its repair session began the setup repair of 321 endpoints and stopped::

   [INFO FLW-0332] eco: repair for setup slow -1.990 ns
   [INFO RSZ-0099] Repairing 321 out of 321 (100.00%) violating endpoints...
   [ERROR EST-0104] inconsistent parasitics state

The same error stopped the base's route stage in run full5, there after
``repair_antennas``, and the narrow stage's own session had inserted 23
diodes before it wrote the database. Its cause in this session was not
found in the time left, so the narrow revision has no timing repair, no
final report and no GDS yet.

The table compares the narrow revision's routed database with the base's
database that it came from, both on the ECO stage's own extraction (slow
corner for setup, fast for hold) and with the floorplan check's
utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (full8, route stage's ``6_1_fill``)
     - Narrow (narrow2, ``5_1_narrow``)
   * - Setup WNS, TNS (ns)
     - -0.020, -0.0
     - -1.990, -136.1
   * - Hold WNS slow, fast (ns)
     - +0.079, +0.032
     - +0.079, +0.029
   * - Utilization
     - 56.3% of 4,140,777 um2 (ECO stage's final)
     - 59.7% of 3,905,892 um2
   * - Cells besides filler
     - 116,222
     - 116,266 (21 clock buffers and 23 diodes added, none resized)
   * - Global route overflow
     - 0
     - 0 (the 2,926 nets without wires)
   * - Detailed route violations
     - 0
     - 0
   * - Skew between the tree means, slow and fast (ns)
     - +0.115, +0.038
     - +0.071, +0.012

On that database the project's checks passed, each also failing on its bad
input (``make check-narrow NARROW_ODB=.../5_1_narrow.odb``): every north,
south, west and notch pin equal to the base's ECO database, every east pin
moved exactly 125.6 um west (north 864, south 3, west 22, notch 34 equal,
east 98 moved), every SRAM at its base place and orientation, and the
floorplan check on the narrow outline. ``scripts/power_sources.py`` on it
gave the feed points of ``signoff/cursa_evb_narrow.toml`` again, none east
of x 2,977.38 um. ``runs/narrow.png`` shows it, made with
``scripts/layout_image.py``.

4 EST-0104 in the ECO repair
============================

The ECO session of run narrow2 took the global-route estimate, read the
extraction, removed the filler and legalized, and its first setup repair
then stopped on EST-0104. Trials in sessions of their own on copies of run
narrow2's ``5_3_eco_source.odb`` and its extraction, each with the flow's
setup repair limited to 30 moves, found the step that leaves the estimator
in that state. They are listed below in the order in which they were run.

.. list-table::
   :header-rows: 1

   * - Steps before the setup repair
     - Result
   * - estimate, extraction
     - repair runs (-1.990 to -0.414 ns in its own view)
   * - estimate, extraction, legalization
     - repair runs
   * - estimate, extraction, filler removed
     - EST-0104
   * - estimate, extraction, filler removed, legalization, estimate and
       extraction again
     - EST-0104
   * - filler removed, legalization, estimate, extraction
     - repair runs
   * - filler removed and placed again without supply connections,
       estimate, extraction, filler removed
     - repair runs
   * - as above with ``global_connect`` after the filler
     - EST-0104

The filler that ``flow/narrow.tcl`` placed was joined to ``VDD`` and
``VSS`` by the ``global_connect`` after it (447,662 cells, every one with a
connected pin), while the filler of the base's route stage is left open
until the final report joins it (512,941 cells in run full8's ECO source,
none connected). Removing cells with connected pins after an estimate
leaves the estimator inconsistent, and a later estimate does not clear it.
The same happened in run full5, where ``repair_antennas`` connected new
diodes after the estimate. The base's ECO stage never met it, because its
source database holds open filler.

Two changes follow. ``flow/narrow.tcl`` runs ``global_connect`` before the
filler, so that the stage writes open filler as the base's route stage
does. ``flow/eco.tcl`` takes the estimate only after the filler is removed
and the design legalized, and reads the extraction again after it, so that
no source database can bring the error back. The miss check before the
repair reads the extraction alone. This changes the order of the base's ECO
stage but not what it repairs, and its stamp makes the next ``make
signoff`` run that stage again.

The ECO stage with both changes (commit e43484a) ran on run
narrow2's database, in one thread, up to the detailed route of its repair.
The repair's own view, with the changed nets estimated on their global
routes and the extraction for every other net, is given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run narrow2's extraction)
     - After the repair
   * - Setup WNS, TNS, slow (ns)
     - -1.990, -136.1
     - +0.018, 0.0
   * - Hold WNS, slow and fast (ns)
     - +0.079, +0.029
     - +0.079, +0.012
   * - Setup buffers, resized cells
     - 
     - 36, 45 (all larger)
   * - Other cells added
     - 
     - 2 slow-driver buffers, 3 hold buffers, 2 clock-pin buffers, 1 reset
       delay cell
   * - Nets to route again
     - 
     - 200 at 87 new, moved or resized cells

The repair thus closes the loss of run narrow2's placement in its own view.
Its detailed route and extraction were not run, because the stage moved to
the placement of section 2.

5 Not run
=========

The narrow revision's timing repair, final report, GDS and views were not
made. ``signoff run signoff/cursa_evb_narrow.toml --only
frozen,placement,grid -D final=5_1_narrow -D base=<full8's eco/results> -j
4`` on the routed database gave::

   PASS  placement    3 of 3 items passed, 42 s
   PASS  grid         7 of 7 items passed, 131 s
   PASS  frozen       3 of 3 items passed, 141 s
   SIGNOFF PARTIAL cursa_evb_narrow (not signed off): 3 passed

so the ``[frozen]`` table (logic, ports and pin order against the base's
ECO database) holds for the stage as it stands. A second run with
``--only antenna,macros,size,structure`` passed all four (size 2 of 2,
structure 7 of 7, antenna 1 of 1, macros 7 of 7), and a third with
``--only equiv`` passed (6 of 6, the netlist of the routed database against
the synthesized one, scan outputs not compared). No other check of the
sign-off, nor the scan shift, unknown-output and clock scripts, was run on
the narrow revision.

The ``all`` trial was not run, for lack of time. The ``east`` trial was
stopped in its global route, so it has no timing figure. No trial used
timing-driven placement.
