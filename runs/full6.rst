.. ============================================================================
.. full6.rst  Run full6: two repair rounds in the route stage, SRAM pin
.. buffers, and an ECO stage on the finished database
.. ============================================================================

========================================
Run full6
========================================

Run full6 is ``make signoff FLOW_CORES=8`` in a work area that held run
full5's stages up to its global route (``5_1_grt.odb``), copied with their
stamps. It started at 18:39 at commit eed2a30, which changed only route
stage inputs: a second round of extraction, repair and detailed route in the
route stage's session (``ECO_REPAIR_ROUNDS = 2``), and a buffer at each SRAM
pin over its limit less the repair's margins (``repair_macro_pins``). The
route stamp was written by hand for eed2a30's inputs after the stage's
results but ``5_1_grt.*`` had been removed, so the global route was kept and
the route stage ran from its detailed route. Its ECO stage then ran at later
commits (section 3), and the last command, at bd30103, kept every stage up
to the finish. The RTL is that of run full5 (f0105e8).

Beside the run, the machine ran the kit's extra rule decks on run full5's
GDS (section 5) and the ECO trials of section 3.

1 Stages
========

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (min)
     - Figures (slow corner, flow's extraction)
   * - Synthesis
     - 5
     - ran again with its results kept: the flow derives ``clock_period.txt``
       from the SDC by date, and the checkout gave the SDC a new date; fixed
       in 17f2cec, after which the next command kept it in seconds
   * - Flow checks (flow, func, shift, capture)
     - 8
     - all four pass
   * - First detailed route
     - 42 (2,499 s)
     - 0 violations; -0.406 ns (TNS -9.0), as in run full5
   * - Route stage's hook
     - 73 (4,364 s)
     - section 2
   * - Filler, final report, GDS
     - 11
     - 
   * - ECO stage, first version (67584ec to a195934)
     - 33
     - +0.007 ns before, -0.221 ns after its repair; stopped (section 3)
   * - ECO stage at 8fa70ce
     - 
     - no miss; stopped on ``invoked "return" outside of a proc``, so that
       sign-off found no final database (fixed in bd30103)
   * - ECO stage at bd30103, final report, GDS
     - 22
     - no miss on the extraction, database unchanged
   * - Sign-off (8 cores)
     - 43
     - section 4
   * - Own scripts
     - 1
     - all pass

2 The route stage's two rounds
==============================

Round 1 ran on the extraction of the first route, with the nets that the
repair makes timed on their global route::

   [INFO FLW-0302] route_first slow: setup WNS -0.406 TNS -9.0, hold WNS 0.032 TNS 0.000 ns
   [INFO FLW-0322] repair_macro_pins: 33 SRAM pins buffered
   [INFO RSZ-0038] Inserted 89 buffers in 77 nets.        (5 slew, 20 fanout, 57 load misses)
   [INFO RSZ-0032] Inserted 88 hold buffers.
   [INFO RSZ-0094] Found 85 endpoints with setup violations.   (ended at +0.053 ns in its own view)
   [INFO FLW-0310] repair: 300 instances new, moved or resized, 592 nets to route again

Its detailed route ended with 0 violations. Round 2 then extracted the
routed result, so that the nets of round 1 were timed on their own wires::

   [INFO FLW-0302] route_repair1 slow: setup WNS -0.048 TNS -0.1, hold WNS 0.048 TNS 0.000 ns
   [INFO FLW-0302] route_repair1 fast: setup WNS 2.961 TNS 0.0, hold WNS 0.030 TNS 0.000 ns
   [INFO FLW-0322] repair_macro_pins: 2 SRAM pins buffered
   [INFO RSZ-0036] Found 6 capacitance violations.
   [INFO RSZ-0094] Found 16 endpoints with setup violations.   (ended at +0.020 ns, under its 0.05 ns margin: RSZ-0062)
   [INFO FLW-0310] repair: 15 instances new, moved or resized, 37 nets to route again

Its detailed route ended with 0 violations, and two antenna rounds inserted
64 and 2 diodes, after which no net was over the rule. Run full5's one round
had read +0.053 ns in its own view and -0.124 ns on the next extraction; the
first round here read the same +0.053 ns and -0.048 ns on its extraction
(the SRAM pin buffers are the difference), and the second round took the
finished database to +0.007 ns (section 3).

3 The ECO stage on the finished database
========================================

Trials on run full5's finished database, at 2 to 4 threads through the
flow's ``run`` target:

.. list-table::
   :header-rows: 1

   * - Trial
     - What ran
     - Result
   * - ecot
     - ``5_route.odb``, sign-off's SPEF read in, filler removed,
       ``repair_macro_pins`` in an incremental global route, wires of the
       changed nets destroyed, ``detailed_route``
     - 19 SRAM pins buffered, 38 nets routed again; no DRT-1010; 1,031
       violations after the first pass, 0 after the fifth; 26 minutes at 3
       threads (pin access 14)
   * - est
     - the global-route estimate in a fresh session of ``5_route.odb``,
       then the flow's extraction
     - the stored guides serve (``grt::have_routes`` 1): -0.254 ns on the
       estimate, -0.124 ns on the extraction, equal to sign-off
   * - eco5, first
     - the stage as committed in 07d9d9e, extraction in its own session
     - stopped with SIGFPE in ``dpl::Opendp::pointOffMacro`` at the first
       SRAM pin buffer: with the global-route estimate in place each buffer
       is legalized at once, and the detailed placer had no grid yet;
       9e59e57 runs a detailed placement of the legal layout first (0.0 um
       moved)
   * - eco5, second
     - 9e59e57: extraction, repair and detailed route in one session
     - DRT-1010 in the first pass, as in runs full1 to full3, on Metal2 at
       SRAM pin rows: ``begin=(1206.72, 841.26) end=(1206.885, 841.995),
       layer Metal2 on net net872`` and four more; stopped
   * - eco5, third
     - a195934: the extraction in a session of its own
       (``flow/eco_extract.tcl``), the repair session reads its SPEF
     - no DRT-1010; 19 SRAM pins, 10 buffers for slew, load and fanout, 1
       hold buffer, 8 resized and 5 inserted by the setup pass (ended at
       -0.009 ns in its own view, RSZ-0062); 43 instances, 91 nets routed
       again, one antenna round (4 diodes), 0 violations; 49 minutes at 4
       threads; setup -0.124 ns before and -0.019 ns after, hold +0.045 ns
       slow and +0.030 ns fast

So the extraction rewrites the wires of its own session, and a detailed
route from a stored route meets DRT-1010 only in such a session. The stage
of a195934 then ran in run full6 on its finished database::

   [INFO FLW-0302] eco_before slow: setup WNS 0.007 TNS 0.0, hold WNS 0.048 TNS 0.000 ns
   [INFO FLW-0302] eco_before fast: setup WNS 2.960 TNS 0.0, hold WNS 0.029 TNS 0.000 ns
   [INFO FLW-0322] repair_macro_pins: 0 SRAM pins buffered
   [INFO RSZ-0038] Inserted 13 buffers in 15 nets.          (9 fanout, 6 load misses)
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO RSZ-0094] Found 25 endpoints with setup violations.  (-0.216 ns after those buffers, +0.007 ns after one resize)
   [INFO FLW-0310] repair: 14 instances new, moved or resized, 25 nets to route again
   [INFO FLW-0302] eco_after slow: setup WNS -0.221 TNS -1.6, hold WNS 0.048 TNS 0.000 ns

The repair's margin passes acted on a database with no miss, and the
buffers that repair_design put on 15 nets read worse once routed than on
their global route. Its 9 fanout misses were antenna diodes, which the
timer counts as loads and sign-off does not: on the finished database no
net has more than 8 loads without its diodes, and 10 nets have more with
them. A session of its own on the finished database and the same SPEF read
no slew or load miss (``max_slew_violation_count`` and
``max_capacitance_violation_count`` both 0), setup +0.007 ns and hold
+0.029 ns. The run was stopped in the final report of that result, and
13004bf makes the stage repair only where the extraction shows a setup,
hold, slew or load miss; otherwise the database goes on unchanged.
``make signoff`` went on at 13004bf at 21:35, keeping every stage up to
the finish.

After the sign-off of section 4, the stage's miss test and repair changed
again. Trial eco6t ran the stage on run full6's finished database and the
SPEF of its ECO extraction, through the flow's ``run`` target at 4 to 5
threads:

* with ``repair_design -cap_margin 2 -slew_margin 2`` and a design fanout
  limit of 1000 (35452ac's first form): the timer kept Liberty's
  ``default_max_fanout`` of 8, the repair buffered 9 nets that exceed 8
  loads only with their antenna diodes, and setup read -0.216 ns on the
  estimate; stopped;
* with a buffer at each driver whose load is over the timer's check against
  a design limit of 0.294 pF (35452ac): the tighter of the two limits holds,
  so buffers with limits of 0.6 to 4.8 pF were named too, and 17 were
  buffered before the trial was stopped;
* with each candidate held to its own cell's Liberty limit less 2%
  (476f9d0): the miss test read the worst load at -0.1% of its limit, and
  one net was buffered::

     [INFO FLW-0332] eco: repair for load within -0.1% of its limit
     [INFO FLW-0333] _260094_/Y: 300.2 fF against 300, buffered at 1009.44 820.26
     [INFO FLW-0334] repair_loads: 1 nets buffered

  The timer's report names 28 flip-flop outputs within the margin whose
  instance names hold brackets (``u_window_bus.q[47]$_DFF_PN0_/Q``); the
  database names them with escaped brackets, so the stage finds no such
  pin, warns (FLW-0335) and leaves them. They are under their limit at
  sign-off.

4 Sign-off
==========

``make signoff`` at bd30103 ran the whole ``signoff run`` on the ECO stage's
unchanged database from 22:13 to 22:56 (2,591 s at 8 cores). Its lines, as
the run printed them::

   PASS  slack        57 of 57 items passed, 885 s
   FAIL  electrical   25 of 28 items passed, 876 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _260094_/Y 300.2 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst _260094_/Y 300.2 fF (at most 300)
           fail capacitance/capture/slow_1p08V_125C: 1 pins over; worst _260094_/Y 300.2 fF (at most 300)
           note: antenna diodes count as capacitance, and not as fanout
   PASS  lvs          10 of 10 items passed, 1125 s
   PASS  drc          3 of 3 items passed, 1157 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  routing      6 of 6 items passed, 2591 s
   figures: ... setup_slack_ns=0.006629 hold_slack_ns=0.013299 ...
   SIGNOFF FAIL cursa_evb (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed: design, size, structure, bench (16 of 16),
placement, antenna, equiv, coverage, crossings, gatesim (24 of 24),
parasitics, corners, grid, power, macros, mutants, rtl (7 of 7), exceptions,
constrained, clocks, sdc, ir and goals. The flow's extraction had read
setup +0.007 ns and hold +0.029 ns at the fast corner; the sign-off reads
+0.0066 ns and +0.0133 ns (its worst hold over every corner and mode).

The electrical and slack rows of ``signoff/pending`` had been taken out at
8fa70ce, since the flow's own check of the finished database found no miss,
so the run failed on electrical rather than leaving it open. The net is
``_029897_``, driven by ``_260094_`` (``sg13g2_nor2_2``, whose Liberty limit
is 0.3 pF) from ``packer_upset``. The miss test of bd30103 used
``sta::max_capacitance_violation_count``, which read 0; in trial eco6t the
same parasitics read the pin at 300.2 fF, and the worst load slack over its
limit at -0.1% (``sta::max_capacitance_check_slack_limit``). The row is back
in ``signoff/pending`` with the figure.

The project's own scripts on the final database all pass::

   floorplan_check: PASS      (utilization 56.4%, cell area 2,335,000 of 4,140,777 um2, band 45 to 65)
   pin_report: PASS
   clock_report: PASS         (trees 0.049 ns apart slow, 0.035 fast, bound 0.166; SRAM clock pins 0.638 to 0.942 ns early at slow)
   scan_shift_sim: PASS       (0 wrong, 0 unknown in all 8 chains)
   xcheck_sim: PASS

``make signoff`` then failed on the sign-off's verdict alone. The last
command ran from 21:50 to 22:57; the run took 4 hours 18 minutes from
18:39, from run full5's global route, with two stopped ECO stages.

5 The kit's extra rule decks on run full5's GDS
===============================================

``signoff run --only drc`` with the ``[decks]`` key removed from a scratch
copy of the configuration (4 jobs, its own output folder) ran on run
full5's final GDS from 18:45.

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Time (min)
     - Markers
   * - extra1
     - LU.a
     - 24
     - 0
   * - extra2
     - LU.d
     - 35
     - 0
   * - extra3
     - LU.d1
     - 36
     - 0
   * - extra5
     - metal rules of the maximal set (88 rules)
     - 19
     - 0
   * - main rules (front, wells, back)
     - the kit's main deck in three parts
     - 15, 13, 15
     - 0
   * - extra0
     - NW, PWB, NBL and the rest of the maximal set (194 rules)
     - 229
     - 0
   * - extra4
     - LU.c, LU.c1
     - 225
     - 0

The run's own verdict, with every deck in it::

   PASS  drc          3 of 3 items passed, 14158 s
   SIGNOFF PARTIAL cursa_evb (not signed off): 1 passed; not run: lock, design, ...

So every rule deck of the kit, main and extra, gives 0 markers on run
full5's final GDS, in 236 minutes. Run full6's GDS differs from it in the
repair's buffers, diodes and their routes; the extra decks have not run on
it.

6 Sign-off of trial eco6t
=========================

Trial eco6t ran the ECO stage of 476f9d0 (``flow/eco.tcl``, with
``flow/config.mk``, through the flow's ``run`` target at 5 threads, then
``do-6_final.sdc do-6_report do-gds``) on run full6's finished database,
with the SPEF that run full6's own ECO extraction (``flow/eco_extract.tcl``
of bd30103, unchanged in 476f9d0) had written. It buffered ``_260094_/Y``
(section 3), routed the two nets from the stored route (942 violations
after the first pass, 0 after the fifth), and one antenna round inserted 2
diodes (0 violations after it). Its own extraction after the stage::

   [INFO FLW-0302] eco_after slow: setup WNS 0.006 TNS 0.0, hold WNS 0.049 TNS 0.000 ns
   [INFO FLW-0302] eco_after fast: setup WNS 2.960 TNS 0.0, hold WNS 0.030 TNS 0.000 ns

The whole ``signoff run`` then ran on its layout, from a checkout of
476f9d0, with the command of ``make signoff`` (``-D layout`` at the trial's
results, 13 cores, ``--record``), from 23:29 to 00:12 (43 minutes)::

   SIGNOFF PASS cursa_evb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup +0.0060 ns and hold +0.0140 ns (record: 0.005972 and 0.013973). The
project's own scripts followed on the trial's final database, with the
commands of ``make signoff``: the floorplan check (56.4%), the pin report
and the clock report passed. The scan shift simulation and the
unknown-output simulation, stopped with the session at first, ran again on
the same views from 00:50 to 00:57 the next day, with the same commands from
the 476f9d0 checkout, and both passed::

   Chain Clock edges    Flip-flops  Latency  Compared  Wrong  Unknown  Result
   0     rising               3131     3131       257      0        0  pass
   ...
   6     rising                 57       57      3331      0        0  pass
   7     rising                 57       57      3331      0        0  pass
   scan_shift_sim: PASS
   readout words taken: 17
   xcheck_sim: PASS

``runs/signoff.csv`` holds this run's record.

Probe of the ECO stage's name lookup (probe7): the stage warned with
FLW-0335 that it found no instance pin for 28 flip-flop outputs whose
names hold brackets: 26 of the window bus (``u_window_bus.q[47]$_DFF_PN0_/Q``)
and 2 of group write stages (``u_group_5.u_write.encode_hit[2]$_DFF_PN0_/Q``).
A script in a session of its own read the trial's final database and the
sign-off's slow SPEF, took the same candidate list (design limit 0.294 pF)
and resolved each pin through the timer (``sta::sta_to_db_pin``): all 28
resolve, all are ``sg13g2_sdfrbpq_2``, and the largest load among them is
441.5 fF against that cell's limit of 600 fF (73.6%), so none lay within
the 2% margin and the failed lookup buffered nothing that it should have.
The largest ratio among all 205 candidate pins is 87.7%
(``place38772/X``, ``sg13g2_buf_2``). The lookup itself is unchanged in
the ECO stage and stays open.
