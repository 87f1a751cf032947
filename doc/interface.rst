.. ============================================================================
.. interface.rst  Ports, words, registers and their timing
.. ============================================================================

=========================================
Cursa-EVB interface
=========================================

1 Ports
=======

The block ``cursa_evb`` has the ports below. Every input is sampled, and every
output driven, at the rising edge of the clock named. Widths are in bits.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 120.24 MHz
   * - ``axi_clk``
     - in
     - 1
     -
     - Configuration clock, 60.12 MHz, rising edges on every second ``clk`` edge
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI domain reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in the test modes: reset synchronizers bypassed
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable, also enables every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``clk``, ``axi_clk``
     - Scan chains 0 to 5 on ``clk``, 6 and 7 on ``axi_clk``
   * - ``ch_data``
     - in
     - 800
     - ``clk``
     - Hit of channel ``c`` in bits ``25c+24 .. 25c``
   * - ``ch_valid``, ``ch_ready``
     - in, out
     - 32, 32
     - ``clk``
     - Handshake of each channel
   * - ``fc_trigger``
     - in
     - 1
     - ``clk``
     - Trigger, one pulse a trigger
   * - ``fc_bcr``
     - in
     - 1
     - ``clk``
     - Bunch counter reset
   * - ``fc_ecr``
     - in
     - 1
     - ``clk``
     - Event counter reset
   * - ``ro_data``
     - out
     - 32
     - ``clk``
     - Readout word
   * - ``ro_valid``, ``ro_ready``
     - out, in
     - 1, 1
     - ``clk``
     - Readout handshake
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``
     - 
     - 
     - ``axi_clk``
     - AXI4-Lite write channels: ``awaddr[7:0]``, ``awvalid``, ``awready``,
       ``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``,
       ``bresp[1:0]``, ``bvalid``, ``bready``
   * - ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - ``axi_clk``
     - AXI4-Lite read channels: ``araddr[7:0]``, ``arvalid``, ``arready``,
       ``rdata[31:0]``, ``rresp[1:0]``, ``rvalid``, ``rready``

A transfer on a valid/ready pair takes place at a rising edge at which both
are 1. ``ch_ready``, ``ro_valid``, ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` never depend combinationally on an input.

2 Hit input
===========

A hit has the fields below, in ``ch_data`` of its channel.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 24:13
     - Coarse time, BX, ``0`` to ``L - 1``
   * - 12:8
     - Fine time
   * - 7:0
     - Width

A channel's hits arrive in time order: coarse and fine time never decrease
along a channel, except across the orbit wrap. A hit is accepted at the edge of
its transfer. The block accepts a hit whenever ``ch_ready`` is 1, even when
the channel's buffer is full; such a hit is dropped and counted. ``ch_ready``
is 0 only while the channel's two-entry input buffer is full or the core is in
reset, and it rises in the cycle after an entry frees. A channel sustains one
hit every four cycles when all four channels of its group are loaded, and one
a cycle when it is alone (the arbiter serves one channel of a group a cycle).

A hit is considered for a window if it is accepted before the BX count
reaches ``end + latency + 1`` and at most ``D - 2`` crossings after its time,
where ``end`` is the window's last crossing, ``latency`` the programmed hit
latency and ``D = offset + width + latency``. A hit accepted later may be
missed.

A hit's coarse time never lies after the BX count at its transfer. The block
takes it as the latest crossing, up to the transfer's own, that has this BX
count, and the hit's lateness ``d`` is the number of crossings from there to
the transfer's crossing (0 to ``L - 1``). A hit must be transferred at most
``L - 5`` crossings after its time. A later one may be dropped, or taken as
lying ``L - d`` crossings after the BX count and held by the windows that
cover that time.

A hit is stored only if its group can place it in time order. Otherwise it is
dropped as it is written, counted in ``HIT_DROP_COUNT`` like a hit at a full
buffer, and nothing of it is stored, so the channel's later hits are treated
as if it had never come. The two cases are given below, with
``D = offset + width + latency``, ``F`` the floor of the hit's group (section
6) and times counted without the modulo. While the aligned bit is clear no
hit is dropped for either reason. After a restart of the count at edge ``k``
(section 3), every hit transferred from edge ``k + 1`` on is tested against
the new count. While a group's floor still comes from a window of the count
before a restart, its hits are not dropped as too new.

.. list-table::
   :header-rows: 1

   * - Case
     - Kept
     - Dropped
     - Either
     - Trailer flag
   * - Late
     - ``d <= D - 2``
     - ``D + 3 <= d <= L - 5``
     - ``D - 1 <= d <= D + 2``, and ``d >= L - 4``
     - none
   * - Too new
     - time before ``F + L``, floor not expired
     - time ``F + L`` or later, or floor expired
     - within two crossings of the floor's expiry or of its end
     - overflow, as stated in section 4

A late hit is late for every window that contains it, since ``D`` is at
least ``width + latency``, so its events may lack it and no flag is set for
it. A hit whose time lies less than eight crossings after ``F`` is dropped as
late too. That happens only after a configuration load that raises ``D``,
while the group still holds the floor of the old idle threshold, and such a
hit can only be missing from events flagged incomplete.

A too-new hit can only arrive while its group's floor lies nearly an orbit
behind the BX count, that is, while the window that the group holds, or the
last one that it closed, started ``L - (width + latency + 8)`` crossings or
more before. The floor is aged while it lies
``L - 6`` or more crossings behind the BX count, and a hit dropped then for
either reason counts as too new. It expires once it lies ``L + 5`` crossings
behind, or ``L + D - 4`` if that is sooner, and from then on every hit of the
group is dropped as too new, whatever its time, until the group, holding no
window, takes the floor of the idle threshold.

3 Fast commands and the BX count
================================

Let ``fc_bcr`` be sampled 1 at edge ``k``. The crossing numbered ``n``
comprises the edges ``k + 3n``, ``k + 3n + 1`` and ``k + 3n + 2``, and its
BX count is ``n mod L``. A trigger sampled at an edge of crossing ``n`` has
trigger time ``T = n mod L``. ``fc_bcr`` and ``fc_trigger`` at one edge give
the trigger time 0, and the trigger counts as aligned even if it is the first
``fc_bcr`` after a core reset.

Every edge at which ``fc_trigger`` is 1 is one trigger. The fast-command
decoder sends at most one trigger a crossing.

Each trigger takes the event number of the event counter and advances it, lost
triggers included, modulo 4096. ``fc_ecr`` sampled at edge ``k`` sets the
number of the next trigger, one sampled at the same edge included, to 0.

The aligned bit is cleared by the core reset and set by the first ``fc_bcr``
after it. A trigger sampled while it is clear gives an event with a header, no
hits and a trailer with the unaligned flag, and every hit held in the buffers
is discarded. A hit accepted while the bit is clear is never matched. A hit
transferred at edge ``k`` of the aligning ``fc_bcr`` counts as accepted
while the bit is clear, and every hit transferred from edge ``k + 1`` on is
matched as any other hit.

While the aligned bit is set, an ``fc_bcr`` sampled at the first edge of a
crossing of BX 0 leaves the count as it is and changes nothing else. Any
other ``fc_bcr`` moves the count. The aligning ``fc_bcr`` and every one that
moves the count restart it. A hit transferred at edge ``k`` or before
belongs to the count before the restart, and a hit transferred from edge
``k + 1`` on to the new count. A restart at edge ``k`` has the effects
below.

- A hit of the count before the restart that is still in its channel's
  input buffer at edge ``k + 1`` is stored as a hit of that count. It is
  kept or dropped by the bounds of that count (section 2), as if the
  restart had not come. At the aligning ``fc_bcr`` such a hit was accepted
  while the aligned bit was clear, so it is discarded and not counted.
- Each group takes the hits of the count before the restart from its input
  buffers first, one an edge, the last of them at edge ``k + 8`` at the
  latest. It takes hits of the new count from edge ``k + 5`` (``k + 7`` on
  channels 12 to 31), or from the edge after its last hit of the count
  before if that is later, and none before. ``ch_ready`` can therefore fall
  while a channel keeps sending.
- An event of a trigger sampled before edge ``k`` holds the hits of the
  count before the restart that lie in its window, as if the restart had
  not come, and never a hit of the new count. This includes a trigger that
  still waits in the queue at edge ``k``. Its window is complete from edge
  ``k + 10`` on, or from the edge after its dispatch if that comes later.
- An event of a trigger sampled at edge ``k`` or later holds the hits of the
  new count that lie in its window, and no other. A window that starts
  before crossing 0 of the new count holds the hits transferred from edge
  ``k + 1`` on whose time, taken as in section 2, lies in its crossings
  before crossing 0.
- Hits of the count before the restart are discarded, without being
  counted, once no event of that count is in flight or waiting.

A restart that comes within eight cycles of the one before it joins the
short count between them to the new count, so a hit transferred between the
two is taken with its coarse time in the new count. Any other restart must
come at least 600 cycles after the one before it and at least 600 cycles
after the trailer of the last event whose trigger was sampled before the one
before it. An earlier restart can bring held hits of an older count into
events of the new one.

Before the first ``fc_bcr`` after a core reset the BX count runs from 0 at the
end of the reset, and crossing ``n`` comprises the edges ``r + 3n``,
``r + 3n + 1`` and ``r + 3n + 2``, with ``r`` the edge at which the reset ends
(section 9).

A load that lowers ``ORBIT_LENGTH`` to or below the running count returns the
count to 0 at the end of the crossing.

4 Windows and events
====================

A trigger at time ``T`` opens the window that starts at
``S = (T - offset) mod L`` and covers the ``width`` crossings
``S, S + 1 .. S + width - 1`` modulo ``L``. A hit with coarse time ``t`` is in
the window when ``(t - S) mod L < width``.

Every trigger that is not lost gives one event, in trigger order: a header,
every accepted hit of the window in time order, and a trailer. Hits with equal
coarse and fine time come in channel order, lower channel first. Hits of one
channel with equal times come in the order of their transfer. A hit in the
windows of several triggers is in each of their events. The words are:

.. list-table::
   :header-rows: 1

   * - Word
     - 31:30
     - 29 .. 0
   * - Header
     - ``10``
     - ``[29:18]`` event number, ``[17:6]`` trigger time ``T``, ``[5:0]`` zero
   * - Hit
     - ``01``
     - ``[29:25]`` channel, ``[24:13]`` coarse, ``[12:8]`` fine, ``[7:0]`` width
   * - Trailer
     - ``11``
     - ``[29:24]`` flags, ``[23:12]`` hit count, ``[11:0]`` event number

The trailer flags are:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 24
     - overflow
     - A hit of some channel with coarse time in the window's crossings may
       have been dropped at a full buffer or as too new (section 2)
   * - 25
     - ecc
     - A stored word with an uncorrectable error was dropped, as stated
       below the table
   * - 26
     - lost
     - One or more triggers were lost since the previous event's trigger
   * - 27
     - unaligned
     - The trigger came while the aligned bit was clear
   * - 28
     - incomplete
     - The trigger came within ``offset + latency`` crossings after a
       configuration load that raised the offset
   * - 29
     - reserved
     - Never

A stored word read with an uncorrectable error is dropped as it leaves the
decoder, before its time is used, and counted in ``ECC_DOUBLE_COUNT``. It sets
the ECC flag of the window being read at that moment, if any, and of every
later window of the group that starts no later than three crossings after the
BX count of the drop, because no stored time lies after the BX count. Windows
in that span that start after the word's own time are flagged too, although
they cannot hold it. Because the word's time cannot be trusted, a flagged
event may or may not have lost a hit, and an event that lost one is always
flagged. A word can be read again after a rewind, and each read is
counted and flags in the same way. A rewind takes place at the close of a
window, to the next window's mark or, when the group tracks no further window,
to the mark of the windows still to come. The events that one such word flags
therefore follow each other in trigger order. The first is the event being
read at the word's first read, or a later window that starts no later than
three crossings after the BX count of that read. Each later one has its
trigger sampled before the trailer of the event ahead of it was written, or
follows an event whose window starts at or before the coarse time of the hit
that the word held, or starts no later than three crossings after the crossing
in which the trailer of the event ahead of it was written.

A hit dropped as too new sets the overflow flag of every event whose window
contains its time, if it was accepted before the BX count reached that
window's ``end + latency + 1``. Because its time cannot be placed when it is
dropped, the flag is set more widely. Once a hit of a group has been dropped
as too new, every event whose end the group reaches while its floor is still
aged is flagged. When the floor is no longer aged after such a drop, because
it has moved up or the group has taken the idle threshold's floor, or when a
too-new drop is counted after that, the group takes the span from the
current window's start (or the idle threshold) to the BX count plus three as
dropped times, and every event whose window overlaps that span is flagged.
The span is given up like the times of hits dropped at a full buffer, once
the current start or the idle threshold has passed its end.

A trigger is lost when 16 triggers wait for dispatch in the cycle after it
is sampled, even if the oldest of them is dispatched in that cycle. It is counted,
its event number is used up, and the next event that is not lost carries the
lost flag.

The window is complete once the BX count has reached ``S + width - 1 +
latency + 4``. The first hit word of a trigger that finds no earlier event
pending and a complete window is written into the readout FIFO within 13
cycles of the edge that samples ``fc_trigger``. The FIFO presents a word on
``ro_data`` exactly four cycles after the cycle in which it was written when
it holds no earlier word and ``ro_ready`` is 1, so at the port the first hit
word is presented at most 17 cycles after that edge.

Within an event whose window is complete when its trigger is sampled, the
block writes one hit word a cycle, for any spread of the hits over the
channels, as long as the readout FIFO has room. Between two
events a group rewinds its channels to the second window's start and refills
them, which costs at most 19 cycles from the last hit word of one event to the
first hit word of the next when the windows overlap.

5 Readout stream
================

``ro_data`` and ``ro_valid`` come from flip-flops. Once ``ro_valid`` is 1 the
word holds until it is taken. With ``ro_ready`` held at 1 the stream carries
one word a cycle. ``ro_ready`` with the FIFO empty does nothing. ``ro_valid``
is 0 while the core is in reset and in the cycle in which the reset ends. The
readout FIFO holds 515 words, and a full FIFO stalls the event builder, whose
channel buffers then fill and drop hits.

6 Registers
===========

The registers are 32 bits wide at byte addresses aligned to four. An address
with bits 1:0 not zero, or one not listed, answers ``SLVERR`` (``bresp`` or
``rresp`` ``10``), writes nothing and reads zero. Byte strobes apply to every
writable register. Fields not listed read zero. A write to a read-only
register answers ``OKAY`` and changes nothing. A read of ``COUNTER_CLEAR`` or
``UPSET_INJECT`` answers ``OKAY`` with zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - RO
     - 31:0
     - 0xCE5B0001
     - Block identifier and revision
   * - 0x04
     - ``WINDOW_OFFSET``
     - RW
     - 9:0
     - 40
     - Window offset, BX
   * - 0x08
     - ``WINDOW_WIDTH``
     - RW
     - 7:0
     - 8
     - Window width, BX
   * - 0x0C
     - ``HIT_LATENCY``
     - RW
     - 7:0
     - 16
     - Hit latency, BX
   * - 0x10
     - ``ORBIT_LENGTH``
     - RW
     - 11:0
     - 3564
     - Orbit length ``L``, BX
   * - 0x14
     - ``STATUS``
     - RO
     - 0, 1, 8:4
     -
     - Bit 0 aligned, bit 1 configuration copy equal to the registers, bits
       8:4 triggers waiting (0 to 16)
   * - 0x18
     - ``COUNTER_CLEAR``
     - WO
     - 0
     -
     - Writing 1 clears every counter
   * - 0x1C
     - ``ECC_INJECT``
     - RW
     - 0, 1, 6:4
     - 0
     - Bit 0 arm, bit 1 double, bits 6:4 group. Bit 0 reads 1 until the
       corrupted word has been written, then 0
   * - 0x20
     - ``UPSET_INJECT``
     - WO
     - 0
     -
     - Writing 1 inverts bit 0 of one copy of the BX counter for one cycle
   * - 0x40
     - ``TRIGGER_COUNT``
     - RO
     - 15:0
     - 0
     - Triggers sampled, lost ones included
   * - 0x44
     - ``TRIGGER_LOST_COUNT``
     - RO
     - 15:0
     - 0
     - Triggers lost at a full queue
   * - 0x48
     - ``HIT_DROP_COUNT``
     - RO
     - 15:0
     - 0
     - Hits dropped at a full channel buffer, as late or as too new
       (section 2)
   * - 0x4C
     - ``ECC_SINGLE_COUNT``
     - RO
     - 15:0
     - 0
     - Stored words read with one bit corrected
   * - 0x50
     - ``ECC_DOUBLE_COUNT``
     - RO
     - 15:0
     - 0
     - Stored words read with an uncorrectable error
   * - 0x54
     - ``UPSET_COUNT``
     - RO
     - 15:0
     - 0
     - Cycles in which some voter saw its copies disagree
   * - 0x58
     - ``EVENT_COUNT``
     - RO
     - 15:0
     - 0
     - Trailers written

Counters saturate at 0xFFFF. They belong to the core domain: a core reset
clears them and an AXI reset does not. The configuration registers belong to
the AXI domain: an AXI reset returns them to their reset values and a core
reset does not.

The valid ranges are ``1 <= L <= 4095`` and ``offset + width + latency + 8 <
L/2``. A trigger must also be dispatched within ``L/2 - (offset + width +
latency + 2)`` crossings of its time, or its window is taken as past.

Each group compares times as distances from a floor ``F`` of its own,
``M = width + latency + 8`` crossings before the start of the window that it
closed last, or before the start of its current window or the idle threshold
once it holds no word below that time (the unit design, section 5.4). ``F``
moves at the group's own pace. At the ports it is bounded as follows, with
``S(j)`` the window start of event ``j`` and times counted without the
modulo:

- ``F`` never lies after the BX count less ``offset + M``. After a
  configuration load that raises ``offset + M``, the values before the load
  bound ``F`` until the group next takes a floor, which a group that holds
  no window and whose floor is not aged (section 2) does when the idle
  threshold of the new values reaches it.
- Once the trailer of event ``j`` has been written into the readout FIFO,
  which is at least four cycles before it is presented on ``ro_data``, the
  floor of every group lies at or after ``S(j) - M`` until a configuration
  load that raises ``offset + M``.
- While no event is in flight, no trigger waits, no floor hold runs
  (section 7) and no hit comes more than ``offset`` crossings late, ``F``
  reaches the idle threshold less ``M`` within 600 cycles of the last
  trailer's write and follows it from then on.
- A group sends at most 14 words ahead of those written into the readout
  FIFO. While the stream is stalled, a group therefore has not closed window
  ``j`` as long as more than 14 of its hit words of event ``j`` lie beyond
  the first 515 words not yet taken, and its floor lies at or before
  ``S(j) - M``.

A hit at or after ``F + L`` is dropped as too new, and a group whose floor is
expired drops every hit (section 2) until it holds no window and takes the
floor of the idle threshold, so held hits are always ordered exactly. A
group that holds no window while its floor lies ``L - 3`` or more crossings
behind the BX count discards every hit it holds once its idle threshold has
reached ``F + L``, with ``F`` the floor at that time, because every such hit
lies before ``F + L``. The
idle threshold's floor lies less than ``L/2 + 8`` crossings behind the BX
count while triggers are dispatched within the bound above.

Windows are placed exactly while no trigger is sampled ``L - M`` crossings or
more (3532 with the default settings) after the start of the window of an
event whose trailer is not yet written, nor after the start of the window of
the event written last unless its trailer was written 600 cycles or more
before the trigger is sampled and the conditions of the third bound on ``F``
above held over those cycles. A trigger beyond that bound may lose hits from its
event and from others without a flag. Sixteen triggers in consecutive
crossings with 130-word events, read at one word in four cycles, stay well
within it (the last trailer comes about 1900 crossings after the first start);
a stream held off for long, or a full queue of much larger events, can exceed
it. Other settings and inputs are not supported.

A write to ``ECC_INJECT`` while bit 0 reads 1 changes nothing.

7 Configuration copy
====================

The core works with its own copy of offset, width, latency and orbit length.
The copy follows the registers in every cycle in which no trigger waits or is
in flight and the AXI domain is out of reset. A configuration written while
triggers are pending therefore applies from the first trigger sampled after
they have all been written out, and a trigger sampled within 8 cycles after
the write's response may use either value. A trigger sampled at the edge at
which the last of them is written out, or at the next edge, still uses the
old values, and the load then waits until the core is idle again. A load that
raises the offset flags the triggers of the next ``offset + latency``
crossings incomplete, with the offset and latency of that load. A later load
that lowers the offset does not end the countdown, so a trigger after an
offset raised and lowered again while idle is still flagged, although its own
window did not move back. A lowering alone flags nothing.
``STATUS`` bit 1 shows whether the copy equals the registers.

A load that changes ``D = offset + width + latency`` also moves the lateness
test of section 2 and the groups' floors, while hits admitted under the old
value may still be on their way to the buffers. After a load that lowers
``D`` or ``width + latency``, which can raise a floor, no group takes a new
floor for 16 cycles. After a load that raises ``D``, the test against the
group's floor (section 2) keeps the hits that the new value admits above the
floor that the group still holds.

8 Requests that meet
====================

The outcome of requests that meet on one address or resource is given below.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two channels of a group with hits in the same cycle
     - Both are accepted into their input buffers. The arbiter writes them in
       round-robin order; their order in the SRAM does not show at the ports.
   * - A hit to a full channel buffer
     - Accepted, dropped, counted in ``HIT_DROP_COUNT``; every event whose
       window overlaps the group's dropped times is flagged overflow.
   * - A hit late or too new for its group (section 2)
     - Accepted, dropped, counted in ``HIT_DROP_COUNT``. A too-new hit flags
       as stated in section 4, a late one flags nothing. A hit that is also
       bound for a full buffer is dropped and counted once, as late or too
       new, and does not enter the group's dropped times.
   * - ``fc_trigger`` with ``fc_bcr`` at one edge
     - The trigger has time 0 of the new orbit.
   * - A hit in a channel's input buffer at an ``fc_bcr`` that restarts the
       count
     - Stored as a hit of the count before the restart and held by the
       events of that count. At the aligning ``fc_bcr`` it is discarded and
       not counted (section 3).
   * - An ``fc_bcr`` that moves the count while events are in flight or
       triggers wait
     - Each event holds the hits of its own count in its window (section
       3). The order in which the groups close the windows of the two
       counts does not show at the ports.
   * - ``fc_trigger`` with ``fc_ecr`` at one edge
     - The trigger has event number 0.
   * - A trigger while 16 wait
     - Lost and counted; its event number is used; the next event is flagged
       lost.
   * - AXI write and read of one register at one edge
     - The read returns the value before the write.
   * - AXI write address and write data in different cycles
     - The write takes place once both have been taken; order is free.
   * - A configuration write while triggers are pending
     - Applies after they are written out (section 7).
   * - A counter read in the cycle it counts
     - The read returns the count before that cycle's increment, which shows
       in the next read.
   * - ``ECC_INJECT`` written while hits are being written
     - The corruption goes to the first word of the group written at least
       four core cycles after the write's response; earlier words are intact.
   * - ``ro_ready`` with the FIFO empty
     - No transfer; ``ro_valid`` stays 0.
   * - The first cycle after the core reset ends
     - Fast commands are sampled from edge ``r + 1`` (section 9), and
       ``ch_ready`` is 1 after that edge, so a hit can be taken at edge
       ``r + 2``.
   * - The first cycle after the AXI reset ends
     - ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are 1 after
       ``axi_clk`` edge ``r + 1``, and a request is taken at the next edge.

9 Resets
========

``rst_n`` and ``axi_rst_n`` act at once when asserted and are released through
two-stage synchronizers, except for the AXI registers that the core reads
(below). A domain's reset ends at edge ``r``, the second rising edge of its
clock after the reset input rises, and its flip-flops first load at edge
``r + 1``. No port takes a transfer while the logic behind it is in reset:
``ch_ready``, ``ro_valid`` and the AXI ready outputs are 0, and fast commands
are ignored. In test mode the synchronizers are bypassed.

A core reset alone empties the channel buffers, the input buffers, the
trigger queue, every window and event in flight and the readout FIFO, clears
the BX count, the event number, the aligned bit and the counters, and keeps
the configuration registers. The core's copy is loaded again from the
registers once the reset ends, provided the AXI domain is out of reset and
its registers hold their reset values or written contents. After power-up,
with both resets asserted, the copy is first loaded from the registers'
reset values, after both resets have ended. The core reset returns the copy to the reset
values, so the reload counts as a load that raises the offset when
``WINDOW_OFFSET`` holds more than 40. Because the counters and ``STATUS``
clear at once, a read whose data is sampled within a setup time of the fall
of ``rst_n`` can return a mix of old and cleared bits.

An AXI reset alone ends any AXI transfer without a response at once. The
configuration registers and ``ECC_INJECT``, which the core reads, take their
reset values at the third rising ``axi_clk`` edge after ``axi_rst_n`` falls,
or at the fourth when the fall comes too close to the first edge to be
sampled there, so that the core sees them change only at a clock edge. They
leave reset at edge ``r + 2``, before the first write can take place. A write
that has taken place before ``axi_rst_n`` falls keeps its effect until the
reset values arrive and makes its request to the core, and one not yet taken
place is dropped. A write whose last handshake comes within a setup time of
the fall can leave a register partly written until its reset value arrives,
and the core's copy can hold that value until its next load. The reset itself
makes no request. The core runs on with its copy of the
configuration through the AXI reset and loads the registers once it is idle
after the reset ends. An ECC injection already armed in the core still
corrupts the next word written in its group, although ``ECC_INJECT`` reads 0
after the reset.
