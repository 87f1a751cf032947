.. ============================================================================
.. specification.rst  Cursa-EVB block specification
.. ============================================================================

========================================
Cursa-EVB specification
========================================

1 Design
========

Cursa-EVB is the trigger-matching event builder of a 32-channel drift-tube TDC
readout ASIC in IHP SG13G2. Hits enter from the channel array on the north
edge, are coded with SEC-DED and stored in eight channel-buffer SRAMs, four
channels to a memory. Triggers from the fast-command decoder open time
windows. Eight matcher groups and a 32-way merge tree pass each window's hits
earliest first to the packer, which frames them into events in a ninth SRAM,
the readout FIFO. The chip's serializer in the south-west notch of the outline
drains that FIFO over a 32-bit valid/ready stream at one word per four cycles.
Configuration and status are reached over AXI4-Lite from the slow-control
block on the east.

The block is implemented flat as one level, ``cursa_evb``. The narrow
revision, ``cursa_evb_narrow``, is an ECO of the same netlist in an outline
that gives up the east 4% of the width.

The ports, word formats, registers and the outcome of every request that can
meet another are given in the interface description. The units, their ports
and the cycle rules that join them are given in the unit design. This
document states the architecture, the clocking, the floorplan and the budgets
that those two documents follow.

2 Function
==========

2.1 Hit path
------------

Each channel port has a two-entry skid buffer. For each group of four channels
a round-robin write arbiter takes one hit a cycle, adds the epoch bit, codes
the 26 bits into 32 with an extended Hamming code and writes them into the
channel's 128-entry circular buffer, a quarter of the group's two-port
512x32 SRAM (port A writes, port B reads). A buffer holds 127 hits. It is full
when its write pointer would reach the oldest entry that the matcher still
needs, the lowest of its read pointer and its marks. A hit that arrives at a
full buffer is accepted, dropped and counted, and the group records the
earliest and latest coarse time that it has dropped. So is a hit that its
group cannot place in time order (section 2.3).

2.2 Trigger and window
----------------------

The BX counter advances every third core cycle and wraps at the programmed
orbit length (3564 by default). ``fc_bcr`` clears it and restarts the
divide-by-three phase. A trigger takes the BX count as its time ``T`` and
opens the window that starts at ``T - offset`` and spans ``width`` crossings,
all modulo the orbit length, so that a borrow adds the orbit length back. The
trigger queue holds 16 triggers; a seventeenth is lost, counted and flagged.
Triggers are at least one crossing apart, so window starts never decrease
while the configuration is unchanged.

A window can be read long after its start while the readout FIFO drains a
backlog. Sixteen triggers in consecutive crossings that share 128 hits give
events of 130 words, and the sixteenth waits behind 1950 words, about 1900
crossings at one word per four cycles. Hits of a later trigger arrive
meanwhile, so the times that a group holds at once can span more than half an
orbit, and a plain modulo difference would order them wrongly. The groups
therefore compare times from a floor (section 2.3), which keeps every compare
exact for almost a whole orbit. The bound that this sets on a backlog is given
in the interface description, section 6.

A triplicated aligned bit is cleared by the core reset and set by the first
``fc_bcr``. While it is clear the groups discard every head and every trigger
gives an empty event flagged unaligned. This keeps a core reset alone from
matching hits against a BX count that has restarted while the TDC's own
counters ran on.

The aligning ``fc_bcr``, and any later one that moves the count, restarts
it and starts a new epoch, whose parity is stored with every hit and carried
by every trigger and window. The restart reaches the channel inputs and
arbiters without a register, so the hit taken at the next edge is already of
the new count. Hits of the count before that still wait in the skid buffers
are written first, with their own epoch and against bounds of their own
count, which the arbiter keeps until the last of them is taken. Each arbiter
then waits until the first bounds of the new count arrive, and each group
matches a window only with hits of its own epoch, so events in flight keep
the hits of the count before the restart.

The core uses its own copy of offset, width, hit latency and orbit length. It
follows the AXI registers only while no trigger is queued or in flight and the
AXI domain is out of reset, so a window start never moves backwards under a
configuration change and an AXI reset never reaches a window mid-cycle. An AXI
reset reaches the registers at the edge of the copy's last load (section 3),
so the copy keeps the values from before the reset until it is idle after the
reset ends. A trigger within the new offset plus hit latency after a load that
raised the offset is flagged incomplete, because hits older than the previous
idle threshold may already have been discarded.

2.3 Matcher and marks
---------------------

Each channel keeps a read pointer, a prefetch queue of four decoded words and
``OPEN_WINDOWS`` marks. Every word carries its window flags, computed as it
leaves the decoder and again when a window is dispatched, so the select reads
flags only. While the current window is read, the first time a channel's head
reaches a later window's start its pointer is saved as that window's mark.
The last mark slot holds the mark for the earliest start that any window not
yet tracked can have, the last tracked start plus one crossing; a new window
that takes over a slot starts from that mark, a safe lower bound. The last
slot's mark is held only while every later window's mark is set, so the
marks lie in window order in the buffer. When a window is closed each channel
rewinds to the next window's mark, or stays where it is if it has not yet
reached that start, and no mark is then left behind the read pointer. Each
channel discards its heads older than the current start one a cycle, and the
four channels of a group discard side by side. A channel also knows how many
words from its head on carry the head's time, from scan reads that its
group makes in read cycles that no queue needs. A head to be discarded whose
run of one time holds five or more words takes the whole run with it in one
step, so a burst of hits of one time costs four refills and not one read a
word. When the last window closes, a channel whose head lay below the idle
threshold a cycle before stays where it is, because no window still to come
can start at or before that head.

Each group compares times as their distances from a floor of its own, which
lies at or before every time the group holds or tests. The floor of a time
lies ``width + latency + 8`` crossings before it, which leaves room for hits
accepted late and for the write path. When a group closes a window it takes
that window's floor. Once no channel holds a word below the current start,
or, while the group tracks no window, below the idle threshold, it takes the
floor of that start or threshold. Two times are then ordered exactly while
both lie less than one orbit after the floor.

The write side keeps every stored hit inside that orbit. The arbiter of
each group tests every channel's head, beside its round-robin pick, against
two bounds that the trigger unit forms once for all groups from the BX count,
and stores the picked hit only if its time lies from the BX count less
``offset + width + latency`` to the BX count plus two, and at least eight
crossings after the group's floor. A hit further back
could lie below a floor that the group loads before the word is visible to
it. Such a hit is late for every window that contains it, so it is dropped,
counted like a hit at a full buffer and flags nothing. Nothing of it is
stored, so the channel's later hits are not held up.

A hit ``L`` or more crossings after the floor could not be told from one just
above it. Each group keeps the state of its floor's age, voted. Once the
floor lies ``L - 6`` crossings behind the BX count it is aged, and the top
bound becomes the last crossing of the floor's orbit, so such a hit fails
it. Shortly after the modulo age wraps, the floor expires, and every hit of
the group is dropped until the group, holding no window, takes the floor of
the idle threshold, whose age is known. A hit dropped as too new flags every
window end that the group reaches while its floor is still aged. When the
floor is no longer aged, the group enters the span from the current start or
the idle threshold to the BX count plus three as dropped times, so every later
window that may hold a dropped hit is flagged too. Expiry needs a window held
for most of an orbit. The bound that remains on a backlog concerns triggers
only (the interface description, section 6).

A configuration load can move both the lateness bound and the floors, while
hits admitted under the old bound are still between the arbiter and the
buffer. After a load that can raise a floor, the groups take no new floor for
16 cycles. The write path is at most 13 cycles long, so every hit admitted
under the old bound is visible before a floor above it can be taken. After a
load that raises the sum, the group's own floor bounds the hits instead: each
group moves its lower bound up to eight crossings above its floor when that
lies later, which is the case only while it still holds the floor of the old
idle threshold. A load that raises the offset moves the idle threshold
back, possibly behind that floor, where it would read nearly an orbit ahead.
A group that holds no window therefore takes the floor of the new threshold
in the cycle in which that threshold reaches it, whenever its own floor is
young and lies later, hold or not. The AXI registers are read only at the
load itself, so a configuration applies as soon as the core is idle.

While no window is tracked the last slot follows the read pointer, and the
groups discard heads older than the idle threshold, the earliest start that a
window not yet dispatched can have: the start of the oldest queued trigger,
or, with the queue empty, the start that a trigger sampled now would open. The threshold travels through the same
dispatch and broadcast registers as the windows, so a discard never overtakes
a trigger already in the pipeline.
In the last cycle of a crossing that sampled no trigger, the threshold
takes the next crossing's start, and enters the broadcast register directly
when the dispatch register holds no window, so an idle group discards its
expired heads two cycles sooner (DR-19).

Each group opens and closes windows on its own and marks the end of each
window with an end marker in its output stream, so no signal reloads 32
pointers across the die in one cycle. The group's earliest-of-four select, pop
and next-address update take one cycle, and four prefetched words cover the
four-cycle loop from a pop to the next selectable word.

2.4 Merge tree and packer
-------------------------

The merge tree follows the floorplan. Level one is each group's select. Two
region nodes merge groups 0 to 2 in the north band and groups 3 to 5 in
channel BC, and the root beside the packer merges the two regions and groups 6
and 7. Each node has an elastic buffer on each input, advances when each input
holds a hit or an end marker, and sends the earliest hit, ties going to the
lower channel. Credits travel back registered, so no stall passes
combinationally up the tree. Within an event whose window is complete when
its trigger is sampled, one hit a cycle is sustained for any spread of the
hits over the channels while the FIFO has room.

The packer writes headers and trailers in window order from a queue of
``OPEN_WINDOWS`` headers, and writes a header only after the previous event's
trailer. Between events each group rewinds and refills four channels through
one read port, which costs at most 19 cycles. The first select of a window
waits until every channel holds enough words to keep popping, which is what
keeps one hit a cycle within an event. Four empty queues take 16 reads, so
the wait lasts at most 17 cycles.

A trigger that finds no earlier event pending and a complete window has its
first hit word at the readout FIFO's write port 8 cycles after the edge that
samples ``fc_trigger``. The trigger is stamped on its way into the dispatch
register (cycle 1), crosses the two window bus stages, reaches the matcher's
input register in cycle 4 and is selected in cycle 5, and the word then
passes the group's output register, the region node and the root, whose
output register writes the FIFO through the packer's framing logic. A hit
of group 6 or 7 has no region node to pass and is written in cycle 7. Heads
older than the start that are still held when the window arrives are
discarded one a cycle from the arrival cycle on and delay the select, and so
does each refill read that the first select waits for. A channel that has
written a hit in every cycle up to the start leaves four of them, and its
first hit takes 11 cycles (10 on groups 6 and 7). It takes one cycle less
with the trigger in the second phase of its crossing and two less in the
third, because the idle discard then takes one of those heads a cycle
before the window arrives. Four channels that each hold one such head with
four hits of the window behind it take 13. A run of five or more expired
heads of one time on a channel is skipped in one step and costs four
refills, so the first hit takes at most 14 cycles whatever the length of the
run, but 15 when the run arrives in the last three crossings before the
trigger, and 8 behind a group whose four buffers are full of such heads. A group
that must discard and refill more words through its one read port exceeds
13 cycles: two expired heads on every channel of a group (15 cycles), and a
backlog of expired heads of different times on a channel that writes a hit
in every cycle, which the discard can only keep level. These stay open as
case DR-19 of the design review. The stages are tabled in the unit design,
section 6.

2.5 Fault tolerance
-------------------

Counters and state machines are triplicated with majority voting, and every
copy reloads from the vote in each cycle, so a single upset is repaired at the
next edge. Every voter reports a disagreement, which the upset counter counts.
Stored hits are SEC-DED coded, and a single error is corrected and counted.
A word with a double error is dropped as it leaves the decoder, before its
time is used, and counted. It flags the window being read at that moment,
if any. The group also keeps the BX count plus three as a bound, since no
stored time lies after it, and flags every later window that starts at or
before that bound, including windows that start after the word's own time.
Because the word's time cannot be
trusted, a flagged event may or may not have lost a hit, and an event that
lost one is always flagged. Each group's floor state
and the bit that records a too-new drop while the floor is aged, and the
trigger unit's 16-cycle count of the floor hold after a configuration load,
are voted like the counters. This follows the practice of the FE-I4 end-of-
chain logic, in which all counters are triplicated and all data is Hamming
coded ("A new generation pixel chip:
FEI4", sections "Complex global digital operations" and "About fault
tolerance").

The groups and the packer stay on the same event only through a few single
bits, and an upset in one of them would shift one group's hits, or the
packer's headers, by one event until a core reset. These bits are triplicated
and voted like the counters. They are the header request, its ``no_window``
bit and the window valid in the trigger unit's dispatch register, the window
valid in both window bus stages, the valid and end bit of each group's output
register, the end bit of every merge word and the valid and credit return of
every merge link up to the packer, the ``no_window`` bit of every queued
header, and the packer's ``retire``. A word waiting in an elastic buffer
reloads its copies from the vote in every cycle, so a single upset is
repaired however long the readout stalls. Every one of these voters reports
its disagreements to the upset counter.

The matcher's own input register of the window valid is voted in the same
way. The other fields of merge words and headers are not protected, and an upset
in one of them corrupts that word alone.

3 Clocks, resets and modes
==========================

The clocks are listed below. Both come from the chip's clock multiplier and
are related in phase, ``axi_clk`` rising on every second edge of ``clk``. The
block takes the divided clock itself at its boundary.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 8.3167 ns (120.24 MHz)
     - Everything but the AXI4-Lite slave and its registers
   * - ``axi_clk``
     - 16.6334 ns (60.12 MHz)
     - AXI4-Lite slave and configuration registers

Paths between the two clocks are timed as synchronous, single-cycle at
8.3167 ns, so the configuration, counters and requests cross without
synchronizers. The two clock trees are balanced against each other.

``rst_n`` resets the core domain and ``axi_rst_n`` the AXI domain. Each is
asserted asynchronously and released through a two-stage synchronizer. The AXI
registers that the core reads (configuration, request toggles and the ECC
injection fields) are the exception. They are reset synchronously, from a
level (``axi_active``) whose assertion also passes two stages, so the
assertion of ``axi_rst_n`` reaches no core register without an ``axi_clk``
edge between. The core loads its copy of the configuration and takes
requests only while the slow control's ``registers_valid`` flag is 1. The
flag is cleared at once by the AXI reset and set one ``axi_clk`` edge after
the level is released, so it is never 1 while a register holds power-up
contents, and the core reads it through two stages without a reset, which
keep the flag's state through a core reset alone.
The slow control's upset flag, which ``axi_rst_n`` clears at once, passes a
two-stage synchronizer before the upset counter. ``make check-resets`` checks
on the synthesized netlist that the assertion reaches no core register
otherwise. What a reset of one domain alone does is given in the interface
description, section 9.

The modes are listed below.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - Functional periods
   * - ``shift``
     - 1
     - 1
     - Both 50 ns (20 MHz)
   * - ``capture``
     - 1
     - 0
     - Functional periods

In test mode the reset synchronizers are bypassed, the first stage of
``axi_active`` samples ``axi_rst_n`` itself, and every clock gate is enabled
by ``scan_en``. Eight scan chains run from ``scan_in[7:0]`` to
``scan_out[7:0]``, six on ``clk`` and two on ``axi_clk``, none mixing the two.
Clock gates are ``sg13g2_slgcp_1`` behind a wrapper.

4 Memories
==========

All nine SRAMs are ``RM_IHPSG13_2P_512x32_c2_bm_bist``, 685.49 by 219.77 um
each. Their signal pins lie on one long edge in Metal2, and they block Metal1
to Metal4. The datasheet figures that shape the design are given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow 1.08 V 125 C
     - Fast 1.32 V -55 C
   * - Clock to read data
     - 6.56 to 6.72 ns
     - 2.39 to 2.44 ns
   * - Hold on data and address inputs
     - up to 1.03 ns
     - up to 0.40 ns
   * - Setup on enables and address
     - up to 0.85 ns
     - up to 0.45 ns

Read data is captured in a flip-flop at the macro's pins with no logic before
it. The SRAM clock pins are built 0.8 ns ahead of the mean register clock at
the slow corner (``SRAM_CLOCK_ADVANCE`` in the flow settings). The read path
gains the advance and the input hold needs it. The paths into the macro lose
it, and with 0.85 ns of setup they keep 6.4 ns for the launching register and
its logic. The same tree puts the pins 0.35 ns ahead at the fast corner,
because its delays shrink with the corner (the integration notes, section 2,
give 0.77 ns and 0.35 ns for the finished block).

The margins that the advance leaves are derived below from the Liberty models
of the macro and of the scan flip-flop ``sg13g2_sdfrbpq_1``, which stands for
the capture register and for a register that drives a macro input. Clock
slews are taken as 0.1 ns at the slow corner and 0.05 ns at the fast corner,
the read data load at its 0.064 pF limit and the load of a register that
drives a macro input at 5 fF. Delays carry the 5% derate, constraints do not.

.. list-table::
   :header-rows: 1

   * - Term (ns)
     - Read, slow
     - Input hold, slow
     - Input hold, fast
   * - Clock period
     - 8.32
     -
     -
   * - Uncertainty
     - -0.25
     - -0.05
     - -0.05
   * - SRAM clock to read data, 6.72 ns derated
     - -7.06
     -
     -
   * - Setup of the capture flip-flop at the 0.23 ns read data slew
     - -0.39
     -
     -
   * - Register clock to output, derated
     -
     - 0.32
     - 0.13
   * - Hold of ``A_DIN``, the largest of the inputs
     -
     - -1.03
     - -0.40
   * - SRAM clock advance
     - 0.80
     - 0.80
     - 0.35
   * - Margin
     - 1.42
     - 0.04
     - 0.03

The read margin must cover the wire to the capture flip-flop and the derate of
the two clock paths. The hold margins come before that derate and before the
spread of register clock arrivals around the mean, so a register on an early
branch of the tree needs hold buffers on its way into the macro. The advance
must be at least 0.76 ns at the slow corner for a register clocked at the
mean.

5 Floorplan
===========

The outline is an L whose bounding box is about 1.6 times as wide as tall,
with a notch in the south-west corner for the serializer. The SRAMs stand in
three columns and three rows with their pins facing the logic that uses them.

.. list-table::
   :header-rows: 1

   * - Row
     - Orientation
     - Column 1
     - Column 2
     - Column 3
   * - A
     - MX, pins north
     - Group 0
     - Group 1
     - Group 2
   * - B
     - R0, pins south
     - Group 3
     - Group 4
     - Group 5
   * - C
     - R0, pins south
     - Readout FIFO
     - Group 6
     - Group 7

The north band above row A holds every channel input and write arbiter and the
whole of groups 0 to 2 with their region node. Channel BC between rows B and C
holds groups 3 to 5 and their region node. The south band holds groups 6 and
7, the trigger unit, the root node and the packer. The strip between the
readout FIFO and the notch holds the FIFO control and the stream registers,
and the east strip beyond column 3 holds the slow control. Row C stands 140
um above the notch, so the south band is 320 um high east of the notch and
holds group 6's matcher under its SRAM. Of the height above row C, channel
BC takes 37.7% and the north band the rest. Rows A and B stand
back to back 20 um apart. Cells are kept out of the two column gaps, which
carry the write streams and the group outputs across the SRAM rows.

Pins are placed by edge: channel ports on the north edge in channel order
from the west, fast commands on the south edge east of the notch, the readout
stream on the notch edges near the inner corner, AXI4-Lite on the east edge,
and clock, reset and test on the west edge. North and south pins stay west of
86.4% of the base width, the eastern tenth of the narrow outline, so that they
keep their coordinates in the narrow revision.

The outline is sized from the cell area of the netlist at RTL freeze, so that
the placed cells fill 50% of the placeable area. Placeable area is the core of
the L less the SRAMs, their halos, the two column gaps and the slot between
rows A and B, as the floorplan check measures it. The figures are given below
(run place12 for the frozen netlist, the floorplan check for the areas).

.. list-table::
   :header-rows: 1

   * - Item
     - Base revision
     - Narrow revision
   * - Bounding box
     - 3,140 by 1,900 um (5,966,000 um2)
     - 3,014.4 by 1,900 um (5,727,360 um2)
   * - Notch, south-west
     - 600 by 200 um
     - 600 by 200 um
   * - Area of the L
     - 5,846,000 um2
     - 5,607,360 um2
   * - SRAMs (nine, 150,650 um2 each)
     - 1,355,850 um2
     - 1,355,850 um2
   * - Placeable area
     - 4,140,777 um2
     - 3,905,892 um2
   * - Cells of the frozen netlist, placed
     - 2.08 mm2 (50.1%)
     - 53.1% of the narrow placeable area

At 50% the frozen netlist's 2.08 mm2 of cells needs 4.16 mm2 of placeable
area. The bounding box keeps a ratio of width to height near 1.6 (1.65), and
at 3,140 by 1,900 um its placeable area of 4.14 mm2 puts the placed cells at
50.1%. The narrow revision gives up the east strip of 125.6 um (4% of
the width), which holds no SRAM, so it loses 234,885 um2 of placeable area
and the same cells fill 53.1% of the rest. The placeable areas are those of
the floorplan check on each outline.

The bounding box is the die-area limit of the specification, so the outline
stays as it is when the netlist grows. The changes after RTL freeze (the
table of the README, "RTL freeze and the changes after it") grew the placed
cells to 2.54 mm2, 61.4% of the base's placeable area (run full17), and
global route still ends with no overflow and below 69% of the Metal2 and
Metal3 capacity. The floorplan check therefore allows 45 to 62% on the
placed base and 45 to 65% on the final databases of both revisions, which
hold the buffers of the clock trees and of the timing and hold repair.

The narrow revision is made from the base's finished layout and keeps all
of it that the strip does not touch. The table below lists what it keeps
and what it changes.

.. list-table::
   :header-rows: 1

   * - Item
     - Narrow revision
   * - Netlist
     - The base's, with repair buffers added and cells resized
   * - SRAMs
     - Every one at its base place and orientation (column 3 ends at x
       2,235.49 um, 769 um short of the new core edge)
   * - North, south, west and notch pins
     - Exact base coordinates, layer and shape
   * - East pins
     - Base order, layer and heights, 125.6 um further west
   * - Outline and core
     - East edge at 3,014.4 um, core edge at 3,004.32 um, rows cut there
   * - Power grid
     - Base grid built again on the narrow core, which ends the TopMetal1
       straps at x 2,977.38 um (the last ``VSS`` strap) and cuts the rails
   * - Standard cells
     - Those that reached past the narrow core (2,589 on the route stage's
       database) placed again, every other cell at its base place
   * - Clock trees
     - Base trees, with a buffer for each clock net whose moved sinks lie
       more than 400 um from its driver

Which cells to place again was chosen from placement and global route
trials, as the narrow revision's trial record gives them. The narrow
revision's timing targets are the base's.

Signals route on Metal1 to Metal5. The power grid has standard-cell rails on
Metal1 and vertical straps on TopMetal1 (4 um wide, 75.6 um pitch), which
carry the block's supply pins, with via stacks from the rails to the straps.
Horizontal Metal5 straps (2 um wide, 20 um pitch) stand only over the SRAMs,
where they cross the SRAMs' Metal4 supply pins and tie them to TopMetal1. A
grid with Metal5 straps over the whole core left the rows right above the
notch unconnected (PDN-0179), and without them Metal5 stays free for
signals. TopMetal2 belongs to the chip.

6 Budgets
=========

The port budgets are given below, counted from the mean clock arrival at the
registers at the slow corner (1.08 V, 125 C). Every port is driven by
``sg13g2_buf_4`` and loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input and output delay
   * - Channels (``ch_``)
     - ``clk``
     - 3.3 ns
   * - Fast commands (``fc_``)
     - ``clk``
     - 4.2 ns
   * - Readout stream (``ro_``)
     - ``clk``
     - 3.7 ns
   * - AXI4-Lite (``s_axi_``)
     - ``axi_clk``
     - 7.5 ns

The planned size is 88,000 logic cells, buffers and ties aside, as the
sign-off size check counts them. It is the trial synthesis at
``OPEN_WINDOWS`` of 2, the value of the accepted range nearest the first
estimate of 32,000, which counted neither the window test of every held word
nor the triplicated pointers. The specification's ceiling is twice the planned
size, 176,000. The trial synthesis divided the logic cells between the units
as given below, before the area reductions that brought the total to 88,000.

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic cells
   * - Eight matcher groups
     - about 68,000
   * - Merge tree, packer and FIFO control
     - about 11,700
   * - Eight write arbiters
     - about 8,300
   * - 32 channel inputs
     - about 4,600
   * - Trigger unit
     - about 4,400

Timing is met at the slow corner with 0.25 ns of setup and 0.05 ns of hold
uncertainty, a 5% derate, propagated clocks and scan flip-flops in place, and
hold at the fast corner too. Static IR drop is at most 3% of the supply on
each rail, shared between this block and the chip's grid above it.

7 Verification
==============

A reference model of the whole block, written from the interface description,
predicts every event from the hits, triggers and configuration. The
self-checking testbench drives the ports, compares every readout word with the
model and prints three figures:

- ``readout_words_per_kcycle``: words taken per 1000 cycles while the
  serializer takes one word in every four-cycle slot, over a whole number of
  slots (at least 250);
- ``merge_hits_per_kcycle``: hit words per 1000 cycles over the spans of
  events, from each event's first hit word to its last, while the FIFO has
  room (at least 1000);
- ``first_hit_cycles``: the worst latency from the edge that samples
  ``fc_trigger`` to the write of the first hit word into the readout FIFO, for
  triggers that find no earlier event pending and a complete window (at most
  13).

The matcher's mark and rewind rules are checked in two Murphi models before
their RTL, one of the protocol and one of a group's pipeline cycle by cycle.
