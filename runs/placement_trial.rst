.. ============================================================================
.. placement_trial.rst  First placements of the whole block
.. ============================================================================

==========================================
Placement trials
==========================================

1 Run place1
============

The first placement of the whole RTL (``OPEN_WINDOWS`` 4, commit 0f4b77d)
used an outline of 3040 by 1900 um with the 600 by 200 um notch, scan
flip-flops and chains in place, and went through global placement, repair of
slew and fanout, and detailed placement. It reached 53.7% utilization of the
placeable L (2.12 mm2 of cells over 3.95 mm2) with 121,133 standard cells.
Timing after repair, placement parasitics, ideal clocks::

   tns max -152985.89
   wns max -25.55

The endpoints group as follows (worst slack per group of registers):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst slack (ns)
   * - Matcher channel queue entries and heads (``u_channel.entry``)
     - 345
     - -25.55
   * - Matcher group state, read address
     - 12
     - -24.07
   * - Slow-control scan enables (``SCE``), flow mode only
     - 40
     - -1.50
   * - Recovery at the reset pins of the groups
     - about 300
     - -1.15

The worst path started at the shared second window-bus register and fanned
out to every window tester on the die through chains of ``sg13g2_buf_1``
(eight levels, about 1 ns each) before 20 levels of logic in a matcher
channel::

   u_window_bus_1.q[5]$_DFF_PN0_/CLK
   ... fanout15790 .. fanout15787 (4 buffers)  4.02
   ... fanout15665 .. fanout15662 (4 buffers)  9.44
   ...
   u_group_7.u_matcher.g_channel[3].u_channel.entry[41]/D  33.26

From the matcher's own registers alone, the worst path was still 18.3 ns: 25
logic levels from the group state through the select, pop and queue update,
with 14 fanout buffers between them.

2 Fixes
=======

- The second bus stage is now inside each group (commit of this record), so
  the bus register next to the trigger unit drives eight loads and each group
  drives only its own testers.
- The matcher's select, pop and queue update are the remaining cause. They
  need fewer levels between the channel state and the queue entries: flags
  of the next head computed a cycle ahead, the group state's decisions
  registered, and the queue entries loaded from registered selects. This is
  the open item of the placed timing.
- Reset recovery at -1.15 ns is measured before the clock tree and before
  timing repair, with the reset net buffered by ``sg13g2_buf_1`` chains.
- The scan-enable paths exist only in the flow's own mode, in which the scan
  enable is left free for hold repair of the shift paths; sign-off holds it
  constant in every mode.

3 Runs place2 and place3
========================

Run place2 (``OPEN_WINDOWS`` 2, per-group bus stage, commit 1fe955a) placed
at 50.0% utilization and read ``wns max -28.03``: the start point was
``u_group_7.u_window_stage``, driving the matcher of group 4. Synthesis had
merged the eight per-group bus stages into one register, because they load
the same value. ``cursa_pipe`` now keeps its registers.

Run place3 (commit 05e2197, with the channel-input clock gates) placed 113,882
cells at 50.6% of the placeable L::

   tns max -74101.95
   wns max -14.42

.. list-table::
   :header-rows: 1

   * - Worst path
     - Slack (ns)
   * - ``u_group_4.u_matcher.u_state`` to ``u_channel.entry[131]``
     - -14.42
   * - ``scan_en`` to ``u_slow_control`` scan enables, flow mode only
     - -2.71
   * - ``u_core_reset.stage_2`` to a matcher entry's reset pin (recovery)
     - -1.63

The layout picture (``runs/placed.png``, cells coloured by unit) shows the
channel inputs in channel order along the north edge, groups 0 and 1 and the
region node in the north band, group 3, region 1 and the root in channel BC,
groups 6 and 7 below row C, and the packer and readout FIFO control by the
notch. The 805 um east strip of the grown outline holds group 2's and group
5's read side, the trigger unit and the slow control, away from their SRAMs'
pins. The next floorplan fixes are to share the width between the column
gaps and the east strip, and to guide each group's logic to the band at its
SRAM's pins.

4 Run place4
============

Run place4 (commit cb6e928) has the matcher's queue as a ring with a head
index, the idle discard registered, and the window bus and write pointer
registered at the matcher's input. It placed 110,787 cells at 51.3% of the
placeable L, from 92,233 logic cells::

   tns max -51729.34
   wns max -10.73

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - place3
     - -14.42
     - -74,102
     - group state through select and pop into a queue entry
   * - place4
     - -10.73
     - -51,729
     - group state (tracked window) through the shared tester into a mark

The select, pop and queue update are no longer the worst paths. What remains
is the tracked-window state and the tester's mode in the tester's data path,
the head index through the stale search into the future mark, and the read
data through decode and flags into the entries. The fixes that follow are to
register the tester's mode and keep per-channel copies of the tracked flag, a
head-versus-threshold check of its own for the future mark, and a register
between decode and flags.

Not run on these databases: clock tree, routing, hold repair and every
layout check after placement.

5 Run place4-area
=================

Run place4-area repeats place4 (commit 10cfc1c, with the same RTL as
cb6e928) with ABC's area script (``ABC_AREA = 1``), whose mapping step is
delay-driven, to see whether the mapping alone moves the matcher's paths. It
placed at 50.3% of the placeable L and came out worse::

   tns max -58987.89
   wns max -14.07

.. list-table::
   :header-rows: 1

   * - Run
     - ABC script
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - place4
     - speed (``ABC_AREA = 0``)
     - -10.73
     - -51,729
     - group state through the shared tester into a mark
   * - place4-area
     - area (``ABC_AREA = 1``)
     - -14.07
     - -58,988
     - channel state through the window store's arrival into ``window_end``

The flow keeps the speed script. The worst paths are the matcher's own
logic depth under either script, so the fix stays in the RTL.

6 Runs place5 and place6
========================

The matcher was reworked in two steps, each measured on the whole block
(speed script, ``PLACE_DENSITY`` 0.60, 6 threads, placement parasitics, ideal
clocks).

Run place5 (commit 61d70f6) has the tester's mode and bounds registered in
each channel, the window's end and half-orbit time reduced when the window
arrives, the correction out of the flag path and a below-threshold flag on
every word for the idle discard. Its total slack fell to a third, but the
worst path grew: about 11 of its 19 ns are ``sg13g2_buf_1`` fanout trees on
the group's send and close, which then drove every entry, mark and pointer of
four channels.

Run place6 (commit 39340a8) has the send and close computed in ten kept
copies, one for each set of loads, and the remaining wide fanouts cut by
registered copies::

   tns max -24952.68
   wns max -6.75

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - WNS (ns)
     - TNS (ns)
     - Logic cells
     - Utilization
     - Worst path
   * - place4
     - cb6e928
     - -10.73
     - -51,729
     - 92,233
     - 51.3%
     - group state through the shared tester into a mark
   * - place5
     - 61d70f6
     - -11.25
     - -17,831
     - 99,604
     - not measured
     - channel state through send and close fanout trees into an entry
   * - place6
     - 39340a8
     - -6.75
     - -24,953
     - 102,286
     - 55.0%
     - a channel's registered select through the fence test into ``at_fence``

The worst path of place6 has 20 cells, of which six take 0.9 to 2.1 ns each:
small gates (``nor3_1``, ``nand4_1``) driving long wires inside one channel,
which timing repair and timing-driven placement address. The logic cell count
now exceeds the size check's bar of 96,000 and stands in ``signoff/pending``.
Recovery at the reset pins reads -2.33 ns and the flow-mode scan enable
-2.82 ns, both before the clock tree and its repair.

7 Runs place6-td and cts6
=========================

Two runs start from the netlist of place6 (commit 39340a8).

Run place6-td repeats the placement with timing-driven global placement
(``GPL_TIMING_DRIVEN = 1``), which weights the nets of failing paths and
keeps the resizer's changes of its timing iterations. The flow mode, in which
the scan enable is free, and the functional mode give::

   flow:  tns max -2880.28   wns max -1.54
   func:  tns max   -42.71   wns max -0.67

In the flow mode the worst paths start at ``scan_en``. In the functional mode
171 endpoints fail, all of them the upset counter of the status counters: the
OR of the upset flags of every unit on the die ran through the counter's
increment in the same cycle. The OR is now registered at the counters and
counted a cycle later. Recovery at the reset pins passes with 2.34 ns to
spare. Utilization rose to 55.6% of the placeable L, above the floorplan's
band of 45 to 55%, so the outline grows from 3040 to 3140 um in width (run
place7).

Run cts6 takes place6's placement (not timing-driven) through the clock trees
and a setup repair of 3000 moves over every failing endpoint (27 minutes),
then hold repair::

   tree slow: setup WNS -6.570 TNS -30964.2, hold WNS -1.279 TNS -98.441 ns
   cts slow:  setup WNS -1.583 TNS  -5722.2, hold WNS  0.049 TNS  0.000 ns
   cts fast:  setup WNS  2.407 TNS      0.0, hold WNS  0.031 TNS  0.000 ns

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Mode
     - WNS (ns)
     - TNS (ns)
   * - place6
     - detailed placement
     - flow
     - -6.75
     - -24,953
   * - place6-td
     - detailed placement
     - flow
     - -1.54
     - -2,880
   * - place6-td
     - detailed placement
     - func
     - -0.67
     - -43
   * - cts6
     - clock tree and repair
     - flow
     - -1.58
     - -5,722

Not run on these databases: routing and every layout check after it.

8 Run place7 and the repair at placement
========================================

Run place7 (commit 2970929) has the registered upset count, timing-driven
placement and the outline widened to 3140 um. It placed at 53.0% of the
placeable L (2,193,234 um2 of cells over 4,140,777 um2)::

   flow:  tns max -4485.84   wns max -1.73
   func:  tns max    -4.61   wns max -1.12

In the functional mode 39 endpoints fail. One path, from the group state
through the overflow test into the end marker's flag (``out_flags[0]`` of
group 6), reads -1.12 ns; the others are the fence tests, read addresses and
the group state, all at -0.41 ns or better.

A setup repair of the functional paths on place7's database (scan enable held
at 0, 500 moves at most, then legal placement) ended at::

   [INFO RSZ-0040] Inserted 49 buffers.
   [INFO RSZ-0051] Resized 48 instances: 48 up, 0 up match, 0 down, 0 VT
   wns max -0.43
   tns max -0.69

The flow now runs that repair after detailed placement (``place_finish.tcl``,
``PLACE_SETUP_REPAIR_ITERATIONS``), with a margin of 0.1 ns.

Run cts7 takes place7's database (commit 2970929, without the repair at
placement) through the flow's clock-tree stage: the trees, the early SRAM
clocks, the balance of the two trees, a setup repair of at most 3000 moves
and hold repair, in the flow mode with the scan enable free::

   tree slow: setup WNS -2.045 TNS -8013.3, hold WNS -0.864 TNS -132.741 ns
   tree slow: clk mean 3.449 (3.201 to 4.055, 18501 registers), axi_clk mean 3.443 (3.238 to 4.155, 114 registers), skew between means 0.006 ns
   tree slow: SRAM clock pins lead the mean register clock by 0.697 to 0.804 ns, mean 0.752, 18 pins
   cts slow: setup WNS -0.488 TNS -6.1, hold WNS 0.059 TNS 0.000 ns
   cts fast: setup WNS 2.597 TNS 0.0, hold WNS 0.031 TNS 0.000 ns

Setup after the tree is 0.49 ns short, hold is met at both corners, and the
two trees' mean arrivals agree within 6 ps. Routing was not run on it.

9 Run place9
============

Run place9 has the matcher with its cells cut (the overflow range with each
bound's half-orbit time stored, one offset adder after the winner's select, a
window arriving at an idle group written into the current slot a cycle early,
the first-stale search registered) and the functional setup repair after
detailed placement. Its netlist has 99,014 logic cells against 102,286
before. It placed at 52.3% of the placeable L (2,164,833 um2), and the repair
found 85 failing endpoints and left none::

   [INFO RSZ-0094] Found 85 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 23 buffers.
   [INFO RSZ-0051] Resized 26 instances: 26 up, 0 up match, 0 down, 0 VT

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - func
     - 0.00 (worst +0.10)
     - 0.00
     - none failing
   * - capture
     - -1.71
     - -7.62
     - ``axi_rst_n``, timed as data in capture, into the core's ECC
       injection arm (7 endpoints)
   * - flow (scan enable free)
     - -1.71
     - -2,357
     - ``scan_en`` into the scan enables, a path that sign-off holds
       constant in every mode

The functional mode meets setup after placement. The capture-mode misses
come from the AXI reset port, which test mode routes past the synchronizer to
the core side of the AXI requests; the flow mode does not time them, so no
repair reached them. Clock tree, routing and every check after them were not
run on this netlist.

10 Run place10
==============

Run place10 has the netlist of commit d4d05f1. The window end and the
half-orbit times of the window and of the idle threshold come reduced from
the trigger unit on the window bus, the overflow test at a close shares the
lower bound's compare with the reach test, the write arbiter tests only the
picked channel for a full buffer, and the hit fields of the matcher's
prefetch words load on clock gates. The size check counts 89,257 logic
cells, against 98,761 for commit f2de5b6 synthesized the same way. The
design placed at 50.6% of the placeable L (2,097,120 um2), and the repair
found 96 failing endpoints and left none::

   [INFO RSZ-0094] Found 96 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 13 buffers.
   [INFO RSZ-0051] Resized 15 instances: 15 up, 0 up match, 0 down, 0 VT

The figures after the repair are given below (placement parasitics, ideal
clocks).

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - func
     - +0.07
     - 0.00
     - group 2 state of the matcher
   * - capture
     - +0.07
     - 0.00
     - as in func

Before the repair the worst path was -0.50 ns, at a channel's fence flag.
The trigger unit's new dispatch registers ``win_half`` and ``win_end`` sat
at -0.03 and +0.02 ns, beside +0.10 ns for the completion span from the same
queue head, because each reduction added and then subtracted the orbit
length in series. Commit 6ab8e92 registers the width and half orbit less the
orbit length apart, so that both sums run side by side. The flow mode, clock
tree, routing and every check after them were not run on this netlist.

11 Run place11
==============

Run place11 has the netlist of commit 6ab8e92, which differs from place10
only in the trigger unit's dispatch sums. The size check counts 88,665 logic
cells. It placed at 50.6% of the placeable L (2,093,584 um2), and the repair
found 170 failing endpoints and left none::

   [INFO RSZ-0094] Found 170 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 9 buffers.
   [INFO RSZ-0051] Resized 15 instances: 15 up, 0 up match, 0 down, 0 VT

The worst slack of the endpoints that the size cuts touched is given below,
before and after the repair, in the functional mode.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Before repair (ns)
     - After repair (ns)
   * - Whole design
     - -0.82 (a matcher's prepared term)
     - +0.12
   * - Trigger unit ``win_end``, ``win_half``
     - +0.14, +0.02
     - +0.50, +0.38
   * - Trigger unit ``idle_half``
     - +1.22
     - +1.31
   * - Trigger unit completion span (unchanged)
     - -0.10
     - +0.25
   * - Write arbiter ``encode_write``
     - +0.29
     - +0.24
   * - Prefetch clock gate enables
     - +2.91
     - +2.94
   * - Prefetch hit fields
     - +0.92
     - +1.05
   * - Overflow flags and range
     - +0.29
     - +0.27

The capture mode gives +0.12 ns and no failing endpoint after the repair.
The matcher paths that fail before the repair are the same kinds as in
place9 and place10 (prepared terms, queue flags, fence flags), and their
worst figure moves between runs with the placement. The flow mode, clock
tree, routing and every check after them were not run on this netlist.
