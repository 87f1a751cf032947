.. ============================================================================
.. units.rst  Unit interfaces and pipeline of the event builder
.. ============================================================================

=======================================
Cursa-EVB unit design
=======================================

This document fixes the units of ``cursa_evb``, their ports and the cycle
behaviour that joins them. The behaviour seen at the block's ports is given in
the specification and in the interface description. Where a rule below and the
specification disagree, the specification wins and this document is corrected.

1 Hierarchy
===========

The units, their modules and instance names are listed below. Every module
sits in ``rtl/`` in a file of its own name.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Count
     - Function
   * - ``u_core_reset``, ``u_axi_reset``
     - ``cursa_reset_sync``
     - 2
     - Asynchronous assertion, two-stage release, bypass in test mode, and a
       level synchronized both ways (``axi_active``)
   * - ``u_group_0`` .. ``u_group_7``
     - ``cursa_group``
     - 8
     - Four channels: inputs, write arbiter, channel buffer, matcher
   * - ``u_group_G.u_input_C``
     - ``cursa_channel_input``
     - 32
     - Two-entry skid buffer at the channel port
   * - ``u_group_G.u_write``
     - ``cursa_write_arbiter``
     - 8
     - Round-robin, write pointers, full test, drops, encoder, injection
   * - ``u_group_G.u_buffer``
     - ``cursa_sram_2p``
     - 8
     - Wrapper of ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (instance ``u_sram``)
   * - ``u_group_G.u_admission``
     - ``cursa_admission``
     - 8
     - Admission bounds and floor state of the group
   * - ``u_group_G.u_matcher``
     - ``cursa_matcher_group``
     - 8
     - Read pointers, marks, prefetch, window tests, earliest-of-four select
   * - ``u_group_G.u_matcher.u_decide``, ``u_decide_store``, and
       ``u_decide_queue``, ``u_decide_pointer`` in each channel
     - ``cursa_matcher_decision``
     - 8 x 10
     - Copies of the group's send and close, one for each set of loads
   * - ``u_trigger``
     - ``cursa_trigger_unit``
     - 1
     - BX and event counters, queue, window dispatch, configuration copy
   * - ``u_window_bus``, ``u_group_G.u_window_stage``
     - ``cursa_pipe``
     - 1 + 8
     - Broadcast register stages of the window bus, the second in each group
   * - ``u_region_0``, ``u_region_1``, ``u_root``
     - ``cursa_merge_node``
     - 3
     - Registered earliest-first merge with elastic input buffers
   * - ``u_packer``
     - ``cursa_packer``
     - 1
     - Header queue, header, hits and trailer into the readout FIFO
   * - ``u_readout_fifo``
     - ``cursa_readout_fifo``
     - 1
     - Readout FIFO on the ninth SRAM (``u_buffer.u_sram``), stream output
   * - ``u_counters``
     - ``cursa_status_counters``
     - 1
     - Triplicated saturating status counters, core domain
   * - ``u_slow_control``
     - ``cursa_slow_control``
     - 1
     - AXI4-Lite slave and registers, ``axi_clk`` domain

Shared building blocks are ``cursa_tmr_reg`` (triplicated register with
voter), ``cursa_clock_gate`` (wrapper of ``sg13g2_slgcp_1``),
``cursa_secded_encode`` and ``cursa_secded_decode``, ``cursa_sync``
(two-stage synchronizer), ``cursa_pipe`` (register stages) and
``cursa_elastic_buffer`` (bypassing ring buffer of a credit link).

2 Conventions
=============

Every flip-flop of the core is reset asynchronously by ``core_rst_n``, the
output of ``u_core_reset``. Every flip-flop of the AXI domain is reset by
``axi_rst_sync_n`` from ``u_axi_reset``, except those that the core reads.
The configuration registers and the request bits are reset synchronously
while ``axi_active`` is 0, and the two stages of ``axi_active`` have no
reset. The core's two stages of ``registers_valid`` (``u_valid_sync``) have
no reset either, so that a core reset alone keeps the AXI domain's state.
Flip-flops without a reset cost a tie cell each, so every other
register has one, SRAM data aside.

A counter or a state machine is a ``cursa_tmr_reg``. Its three copies load
``en ? d : vote`` on every edge, so a single upset is repaired in one cycle.
``upset`` is 1 in a cycle in which the copies disagree. ``inject`` inverts bit
0 of copy 0 for one cycle and exists for the upset test of the slow control.
The three copies carry ``(* keep *)`` and must survive synthesis as three
flip-flops a bit.

A valid/credit link moves one word in a cycle in which ``valid`` is 1. The
sender starts with as many credits as the receiver has buffer entries and
spends one a word. The receiver returns one credit, registered, for each
entry it frees. No ready signal travels back combinationally. The word is
defined only in a cycle in which ``valid`` is 1, and may change in others.

Times are in bunch crossings (BX) modulo the orbit length ``L``. For two times
``a`` and ``b``, ``dist(a, b) = (a - b) mod L``. Each matcher group compares
its times against a floor ``F`` of its own, which lies at or before every
time the group holds or tests (section 5.4): time ``a`` has reached ``b``
when ``dist(a, F) >= dist(b, F)``, and lies before ``b`` otherwise. The
compare is exact while both times lie less than one orbit after ``F``.

3 Word formats inside the core
==============================

Hit as stored (26 bits, before coding):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 25
     - ``epoch``: the epoch of the count at the hit's transfer (section 5.8)
   * - 24:13
     - coarse time (BX)
   * - 12:8
     - fine time
   * - 7:0
     - width

The stored word is this hit coded by ``cursa_secded_encode`` into 32 bits: an
extended Hamming (32,26) code, data bits in the non-power-of-two positions 3,
5, 6, 7, 9 .. 31 of a 31-bit Hamming word (position 1 is bit 0), check bits at
positions 1, 2, 4, 8 and 16, and the overall parity of all 31 in bit 31.
``cursa_secded_decode`` returns the corrected data, ``single`` (one bit
corrected, check bits included) and ``double`` (two bits in error, data not
usable).

Merge word (45 bits), the payload of every link from a group to the packer:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 44
     - ``end``: end marker of the current window
   * - 43:42
     - flags of an end marker: bit 43 ECC, bit 42 overflow (0 in hits)
   * - 41:30
     - ``offset``: ``dist(coarse, window start)``, 0 in end markers
   * - 29:25
     - channel number 0 to 31
   * - 24:0
     - hit: coarse, fine, width as in the port word

The merge key is the offset (bits 41:30) and the fine time (bits 12:8), in
that order, compared as one unsigned number. An end marker sorts after every
hit. Of two equal keys a node takes the one on its lower input. Every node
has its inputs wired in ascending group order, so the lower channel wins a tie
in time, and the channel bits are not compared.

4 Window bus
============

The trigger unit drives the window bus every cycle. It passes through
``u_window_bus`` beside the trigger unit and then ``u_window_stage`` inside
each group (one register stage each, cycles 2 and 3 of the first-hit budget),
so no register drives the whole die, and reaches every group's matcher in
cycle 4 of a trigger.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``win_valid``
     - 1
     - A window is dispatched; it takes the next slot in dispatch order
   * - ``win_start``
     - 12
     - Window start, BX
   * - ``win_end``
     - 13
     - Window end, start plus width modulo ``L``, with the wrap in bit 12
       (equal to the start for an empty window of width 0)
   * - ``win_floor``
     - 12
     - Window floor, start less ``width + latency + 8`` modulo ``L``
   * - ``win_complete``
     - OPEN_WINDOWS
     - Per slot: no further hit for that slot's window can arrive
   * - ``idle_threshold``
     - 12
     - Earliest start that any window not yet dispatched can have
   * - ``idle_floor``
     - 12
     - Idle threshold less ``width + latency + 8`` modulo ``L``
   * - ``orbit``
     - 12
     - Orbit length ``L`` of the core's configuration copy
   * - ``restart``
     - 1
     - The pin register holds an ``fc_bcr`` that restarts the count
   * - ``win_epoch``, ``idle_epoch``
     - 1, 1
     - Epoch of the window's trigger and of the idle threshold

The trigger unit reduces the end and the two floors once for every group,
behind its dispatch register, so each travels with the time it belongs to.
The wrap bit of the end is set when the sum reached ``L`` and was reduced.
A floor lies ``width + latency + 8`` crossings before its time to leave room
for hits accepted late and for the write path (section 5.4, rule 12).

The admission bounds of the write side and the floor hold leave the trigger
unit from registers of their own beside the dispatch register and take one
stage in each group (``u_admission_stage``), so that the hold reaches each
matcher in the cycle of the floors it holds. They are listed below (section
5.8).

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``admit_low``
     - 12
     - BX count less ``offset + width + latency`` modulo ``L``
   * - ``admit_top``
     - 12
     - BX count plus three modulo ``L``, the first crossing not admitted
   * - ``admit_span``
     - 11
     - ``offset + width + latency + 11``, the age of ``admit_low`` counted
       back from ``admit_top``, plus eight
   * - ``floor_hold``
     - 1
     - No group takes a new floor

Slots are numbered by dispatch order modulo ``OPEN_WINDOWS``. A group's
current window is the slot after the last one it closed. Since the
configuration copy is only loaded while no window is in flight, ``orbit`` is
constant while any group tracks a window.

The idle threshold is ``(BX - offset) mod L`` while no aligned trigger waits
in the queue, and the start of the oldest waiting aligned trigger otherwise.
A group that has closed every window it tracks therefore never discards a hit
that a queued trigger still needs, even with ``OPEN_WINDOWS`` events in
flight.

In the last cycle of a crossing whose pin register holds neither a trigger
nor ``fc_bcr``, with the queue empty, the threshold takes the next
crossing's start already, since no trigger can still open a window at the
start of the crossing that ends. When the dispatch register holds no window,
that start and its floor enter the window bus register directly, one stage
ahead of the dispatch register. Every window dispatched before it is then
ahead of it on the bus, so the threshold never overtakes a window on its way
to the groups (DR-2). The next start and its floor are registered from the
BX count, which holds still through a crossing, and are used only when
neither ``fc_bcr`` nor a change of the configuration copy came in the two
cycles before, because such a cycle leaves them behind the count or the
copy. An idle group then discards the expired heads of a crossing two cycles
earlier, which shortens the first hit behind expired heads (DR-19).

The trigger unit sets ``win_complete[s]`` of a window of the current epoch
once the BX count has reached ``start + width - 1 + latency + 4``, and holds
it until the slot is dispatched again. The four crossings beyond the plan's figure cover the write path from
the channel port to the write pointer that the matcher sees, which takes at
most twelve cycles with a hit already waiting in the skid buffer and all four
channels of the group loaded (skid buffer, four-way arbitration, encode, two
row-crossing stages, SRAM write, the matcher's pointer register).

A lost or added window valid would shift a group against the packer by one
event, so ``win_valid`` does not travel in ``u_window_bus`` and
``u_window_stage``. Beside them it is held in ``u_window_bus_valid`` and in
each group's ``u_window_stage_valid``, both ``cursa_tmr_reg``, whose
disagreements reach the upset counter. The matcher's input register of the
bus (section 5.4, rule 11) holds it in ``u_bus_valid``, voted in the same
way.

5 Units
=======

5.1 Channel input
-----------------

``cursa_channel_input`` registers one channel port: a two-entry skid buffer
whose ``ch_ready`` comes from a flip-flop (1 when an entry is free) and is 0
while ``core_rst_n`` is asserted. A transfer is a cycle with ``ch_valid`` and
``ch_ready`` both 1. The buffer offers its oldest hit to the arbiter on
``hit_valid``, ``hit_data[24:0]`` and takes ``hit_pop``. Each entry has an
old bit. A restart that turns the epoch (``epoch_step`` of the trigger unit,
without a register) sets the old bit of every entry still held at the next
edge, once the group is aligned, and a hit taken at that edge enters with
its old bit clear. The old entries are therefore always the oldest.
``hit_old`` is the old bit of the offered hit, and ``old_pending`` is 1
while any entry is old. The aligning restart empties both entries instead,
apart from a hit taken at that edge, which becomes the oldest. The entries
load from the pins on gated clocks. The old bits, like the occupancy, are
on ``clk``.

5.2 Write arbiter
-----------------

Ports of ``cursa_write_arbiter``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``hit_valid``, ``hit_old``, ``hit_data``, ``hit_pop``
     - in, in, in, out
     - 4, 4, 4x25, 4
     - From the four channel inputs of the group
   * - ``aligned``, ``epoch``
     - in
     - 1, 1
     - The group's aligned bit, set at the edge after the aligning
       ``fc_bcr``, and the epoch of the trigger unit
   * - ``stall``
     - in
     - 1
     - Only channels whose offered hit is old are served
   * - ``oldest``
     - in
     - 4x7
     - Oldest entry each channel still needs, from the matcher (may lag)
   * - ``inject_arm``, ``inject_double``
     - in
     - 1, 1
     - One-cycle request: corrupt the next written word (one or two bits)
   * - ``admit_low``, ``admit_top``, ``admit_wrap``, ``aged``, ``expired``
     - in
     - 12, 12, 1, 1, 1
     - The group's admission bounds and floor state from ``u_admission``
       (section 5.10), after as many row-crossing stages as the write stream
       (``u_admit_stages``)
   * - ``write_en``, ``write_addr``, ``write_data``
     - out
     - 1, 9, 32
     - SRAM port A; the address is ``{channel[1:0], pointer[6:0]}``
   * - ``write_pointer``
     - out
     - 4x7
     - Per channel, the entry after the last one written to the SRAM
   * - ``drop_valid``, ``drop_kind``, ``drop_time``, ``drop_epoch``
     - out
     - 1, 2, 12, 1
     - A hit was dropped, why (``00`` full buffer, ``01`` late, ``10`` too
       new), its coarse time and its epoch
   * - ``inject_done``
     - out
     - 1
     - The corrupted word has been written
   * - ``upset``
     - out
     - 1
     - OR of the voters inside

It serves one channel a cycle, round-robin from the channel after the one last
served. Each channel's head is tested against the admission bounds in every
cycle, from registers and beside the pick, so that only the one-bit result of
the picked channel waits for the pick. While ``aligned`` is 1, the
picked hit is dropped when ``expired`` is 1, or when its coarse time does not
lie from ``admit_low`` up to ``admit_top``, which is the first crossing not
admitted (the span passes the end of the orbit when ``admit_wrap`` is 1). The drop is of kind too new when
``aged`` is 1, and late otherwise. Such a hit is
not tested for a full buffer. A channel is full when its write pointer plus
one equals ``oldest`` (127 usable entries). A hit for a full channel is
popped and dropped; others are encoded and written. Every drop pulses
``drop_valid`` once, from the encode register, and ``HIT_DROP_COUNT`` counts
them all. ``write_pointer`` moves only once the SRAM write has been clocked,
so the matcher never reads an entry before it is written. A stale ``oldest``
only makes the full test earlier, never later. Injection inverts bit 0 of
the code word, or bits 0 and 1 for a double error, in the first word written
after the request, so a dropped hit passes it on to the next written word.
Write pointers are ``cursa_tmr_reg``. Each word is written with ``epoch``
in bit 25, inverted for an old hit.

The group sets its aligned bit at the edge after the one that samples a
restarting ``fc_bcr``, straight from the trigger unit's ``restart``, and the
trigger unit's epoch turns at the same edge, so the hit taken at that edge
is the first of the new count. The channel inputs mark the hits that they
still hold as old at the same edge (section 5.1), at most seven in a
group once the arbiter has picked at that edge. The group
then holds ``stall`` until the restart, which travels with the window bus,
has passed the admission beside the first bounds of the new count
(``group_restart``, section 5.10), three cycles in groups 0 to 2 and five
in groups 3 to 7, and while any old hit waits in the group. While
``stall`` is 1 the arbiter serves old hits only. The old hits of a channel
lie ahead of its new ones, so one old hit leaves in every cycle, and the
last is picked by the eighth edge after the restart. The register that
feeds the bounds and the floor state to the arbiter (the output register
of ``u_admission`` for groups 0 to 2, the last stage of ``u_admit_stages``
for the others) keeps them while two or more old hits wait, and
``group_restart`` passes it. Each old hit is therefore tested against the
bounds that the arbiter held at the restart, whose BX count lies from five
cycles before the hit's transfer to three after it. The register follows
its input again from the edge that picks the last old hit. A hit of the
new count is never tested against bounds of the count before, and an old
hit never against those of the new one. A hit of the new count is picked
at most eleven cycles after its transfer, against bounds of the count of
its transfer's crossing or of one of the two after it, as in section
5.10.

The row-crossing stages of the write stream (parameter ``WRITE_STAGES``, 0
for groups 0 to 2, 2 for the others) lie between the arbiter's encoder and the
SRAM pins.

5.3 Channel buffer
------------------

``cursa_sram_2p`` wraps the SRAM. Port A writes (``a_write``, ``a_addr``,
``a_data``). Port B reads: ``b_read`` and ``b_addr`` presented in cycle
``r`` give ``b_q`` in cycle ``r + 2``, from a flip-flop at the macro's pins
with no logic before it. The byte-mask inputs are tied to ones, the BIST
inputs to zero, ``A_DLY`` and ``B_DLY`` to one.

5.4 Matcher group
-----------------

Ports of ``cursa_matcher_group``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - window bus
     - in
     - see section 4
     - After the two broadcast stages
   * - ``aligned``
     - in
     - 1
     - While 0, every head is discarded
   * - ``restart``, ``newest``
     - in
     - 1, 1
     - The restart from the group's window bus stage, and the epoch of the
       trigger unit
   * - ``write_pointer``
     - in
     - 4x7
     - From the write arbiter (may lag)
   * - ``oldest``
     - out
     - 4x7
     - Oldest entry each channel still needs
   * - ``drop_valid``, ``drop_kind``, ``drop_time``, ``drop_epoch``
     - in
     - 1, 2, 12, 1
     - Dropped hits of the group (may lag by at most three cycles)
   * - ``admit_top``, ``admit_span``, ``floor_hold``
     - in
     - 12, 11, 1
     - From the group's window bus stage (section 4)
   * - ``aged``, ``floor_ahead``
     - in
     - 1, 1
     - From ``u_admission`` beside the matcher, without row-crossing stages
   * - ``group_floor``, ``floor_idle``, ``floor_current``
     - out
     - 12, 1, 1
     - The floor register of rule 12, a register beside it that is 1 in
       every cycle whose floor was loaded from the idle threshold's floor,
       and whether that floor belongs to the newest epoch
   * - ``range_upset``
     - out
     - 1
     - Voter of the too-new drop record (rule 10)
   * - ``read_en``, ``read_addr``, ``read_data``
     - out, out, in
     - 1, 9, 32
     - SRAM port B through ``cursa_sram_2p``
   * - ``out_valid``, ``out_word``, ``out_credit``
     - out, out, in
     - 1, 45, 1
     - Link to the region node or root
   * - ``ecc_single``, ``ecc_double``
     - out
     - 1, 1
     - One-cycle pulses per decoded word with that outcome
   * - ``upset``
     - out
     - 1
     - OR of the voters inside
   * - ``scan_en``
     - in
     - 1
     - Opens the clock gates of the prefetch queues

State of each channel ``c`` (four per group):

- read pointer ``rp`` (``cursa_tmr_reg``): address of the head, the oldest word
  not yet popped or discarded;
- prefetch queue of four decoded words, with reads in flight counted in, each
  word holding its hit and its flags against every tracked window. The queue
  is a ring: a pop moves a head index, kept with ``rp`` and the count in one
  ``cursa_tmr_reg``, and a new word is written at the head plus the count.
  The hit of each word is held on a clock gate of its own, opened by a push
  to that word, and its flags on the core clock;
- one mark for each pending window and one future mark: a pointer and a set
  bit each;
- the length of the run of words from ``rp`` on that carry the head's time
  (7 bits) and a bit that marks the word after the run as different.

A group tracks up to ``OPEN_WINDOWS`` windows: the current one and up to
``OPEN_WINDOWS - 1`` pending ones, in dispatch order. A channel has
``OPEN_WINDOWS`` mark slots: one for each pending window and the last, the
future mark. The future mark belongs to time ``last tracked start + 1``, the
earliest start that any window not yet tracked can have.

Per word and window ``w`` (start ``S``, width ``W``) the flags are:
``before`` (the time lies before ``S``), ``inside`` (``dist(t, S) < W``) and
``after`` (reached ``S`` and not inside). For the future mark only ``reached``
is kept. Flags are computed when a word leaves the decoder, from the time bits
as read, so that the correction stays out of the flag path. A word that the
decoder corrects is pushed stale and repaired by the tester, and a word whose
time is ``L`` or more is bad. Each word also carries a below-threshold flag,
set when it lies before the idle threshold as it is read, so that the idle
discard needs no test. A window that arrives as pending takes the future flag
of each held word as its ``reached``, cleared where the below-threshold flag is
set, because no window still to arrive starts before that threshold. The
window store keeps each window's end and floor as the window bus brings
them, and the tester compares the time with the start, the end and the
group's floor with three comparators side by side. A window that will reach
an idle group is written into the current slot one cycle before it arrives,
from the window bus ahead of the input register, so the arrival test and the
repair both use the current slot's bounds. When a window
arrives at an idle group, the four heads are tested in the arrival cycle and
each channel's tester then repairs its other held words one a cycle; a word
still waiting for repair is not used. The tester's mode (arrival, idle,
repair) and its choice between the current window's bounds and the idle
threshold come from registers of its own channel, loaded from the group's
next state. Each channel's discard uses the channel's own copy of the
tracked flag. With nothing to repair it compares the head with the idle
threshold, which is registered beside the window bus at the matcher's input
and so belongs to the same cycle as a window arriving there. The select reads
flags only. Words with a double error, and words decoded while no window is
tracked, carry ``reached`` for every window, which can only take a mark early.

Rules, applied every cycle:

1. **Discard.** A head is discarded (popped and dropped, ``rp`` advances) when
   ``aligned`` is 0, when it is bad (rule 13), when the decoder
   reported a double error, or when it lies before the current start. While
   no window is tracked, a head whose below-threshold flag is set is
   discarded, and so is a stale head that was below the threshold when read
   while a window is tracked. The idle discard goes on in the cycle in which
   a window reaches an idle group, because the threshold of that cycle is the
   window's own start. While no window is tracked or arriving and the floor
   is wrapped or expired (section 5.10), every head is discarded once the
   threshold has reached ``H + L``, where ``H`` is ``held_floor``. Every word
   held then lies before ``H + L`` and may read as later than the threshold
   against a floor an orbit or more behind it. The threshold has reached
   ``H + L`` when ``deep`` is set, or when it lies less than ``L/2`` after
   ``H`` modulo ``L``, because under the dispatch bound of the interface
   description (section 6) a threshold lies less than ``L/2`` behind the BX
   count. The test is registered, so it acts one cycle late. The channels
   then run empty, the floor takes the threshold's floor and the state
   returns to young. Every channel may discard its head in the same
   cycle, and the lowest of them gets the refill read. A cycle with a head to
   discard selects nothing. A double error discarded while a window is
   current sets that window's ECC flag. A head to be discarded whose run
   holds five or more words skips the run instead: ``rp`` takes the run's
   end, the queue is emptied and the channel's reads in flight, the one
   chosen in the cycle of the skip included, are dropped on return. No skip
   is made while the window's fence is held, because ``rp`` could step over
   the fence. A fence taken later lies at or after every word that a scan
   has read. Every double error discarded, with
   or without a window tracked, loads ``admit_top`` into a bound register and
   sets a voted valid bit. While the bit is set, each window that starts at
   or before the bound gets the ECC flag, and the bit is cleared once the
   current start, or the idle threshold, has passed the bound. Because
   ``admit_top`` bounds every stored time, the windows that can hold the
   word's time are all flagged. The bound carries the epoch that was newest
   at the drop. While the reference is of an older epoch than the bound,
   every window gets the flag, since the word can hold a time of either
   count, and a bound of an older epoch than the reference counts as
   passed. The bound is needed after a drop in a
   tracked window too, because a stale word takes no mark: a word read while
   no window is tracked and dropped after a window arrives may never be
   read again.
2. **Ready.** A channel is ready when its head is present and not to be
   discarded, or when it is drained. In the first cycle in which the group
   sees its current window complete, it keeps each channel's write pointer,
   two cycles old, as a fence; a channel is drained once ``rp`` reaches its fence, and stays
   drained for that window. A channel is done when its head is ``after`` the
   current window, or when it is drained.
3. **Select.** When every channel is ready and a credit is free, the group
   sends the ``inside`` head with the smallest key and pops it, or, if every
   channel is done, sends the end marker with the window's flags. A drained
   channel offers no head, because its head was written after the window
   became complete and the other channels may already have sent later
   times. Select, pop and the next-address update take one cycle. The first select of a window,
   after a close or on arrival at an idle group, waits until every channel is
   safe: four words held or in flight with the head present, a word after the
   window held, every entry up to the write pointer or fence read, or
   drained. Each channel needs at most four reads, so after a close every
   channel is safe by the seventeenth cycle unless heads older than the start
   are discarded during the wait, and the wait ends there whatever the
   channels hold.
   The start condition is evaluated a cycle ahead and registered. The send
   and close are computed in ten copies of ``cursa_matcher_decision`` from
   the same registered terms: two in the group, for its state and fetch and
   for the window store and output, and two in each channel, for its queue
   and for its pointers and marks. Each copy keeps its own registered start
   and credit terms, loaded from the voted state's next value, so an upset of
   a copy lasts one cycle (it can make one channel pop or close on its own,
   which can corrupt that channel's part of up to two events until the next
   close).
4. **Marks.** In every cycle in which a head is present, each pending window
   whose mark is clear and whose start the head has reached takes ``rp`` as
   its mark, and the future mark does the same for its own time. A set mark
   is cleared when a usable head has not reached its time, and is taken again
   exactly. Marks are set in window order, so the set marks form a prefix.
   The future mark uses the registered result of the tester's head-versus-
   threshold compare; a head that has just moved counts as past the
   threshold, which can only take the mark early. A head found below the
   threshold in the previous cycle, or at it when the threshold has moved
   since, popped or not, lies at or after every word before ``rp``: the
   future mark is then cleared and taken again at ``rp`` or later. Only the
   low bit of the threshold is compared for the move, so a step of two only
   keeps the mark. While the reference is older than the newest epoch (rule
   13), a head can belong to the new count and the threshold to either, so
   the compare is not used: every head counts as past the threshold, which
   can only take the mark early.
   The future mark is held only while every pending window's mark is set.
   In a cycle that leaves any pending mark clear, the future mark is cleared
   as well and is taken again at a later head. The set marks, the future
   mark included, therefore form a prefix in slot order, and each lies at or
   after the one before it in the buffer. The clear is safe because a
   pending mark stays clear only at a head that has not reached that start,
   which lies before the future time. It never makes the future mark late,
   because the first head that reaches the future time has reached every
   pending start and sets every pending mark in the same cycle.
5. **New window.** A window arriving on the bus becomes current if the group
   tracks none, and pending otherwise. A new pending window takes its mark
   from the future mark as rule 4 leaves it in the same cycle, a safe lower
   bound. The future mark's time is the later of the last tracked start plus
   one and the idle threshold as it stood one cycle before.
6. **Close.** After the end marker is sent, each channel rewinds: ``rp``
   takes the next window's mark if that mark is set, and otherwise stays.
   When the last tracked window closes, ``rp`` takes the future mark if it is
   set, because a trigger still in the queue may start there, unless the
   head of the previous cycle lay below the threshold as rule 4 describes,
   in which case ``rp`` stays. The marks move
   down one slot, the prefetch queue is emptied, reads in flight are ignored
   on return, and the next window becomes current. Heads older than the new
   start are then discarded by rule 1. By the order of rule 4 no set mark
   lies behind the rewound ``rp``, so the channel reads every marked entry
   again. A window arriving in the cycle of a close is taken after the
   close.
7. **Idle.** While no window is tracked, the future mark follows ``rp`` and
   the idle threshold, so it never pins the buffer.
8. **Oldest.** ``oldest`` is the first set mark of the pending windows, else
   the future mark if it is set and no window is pending, else ``rp``,
   whichever of these and ``rp`` lies furthest behind the write pointer. It
   is computed for one channel a cycle and registered, so it may be four
   cycles old, which only makes the buffer full earlier.
9. **Fetch.** One read a cycle on port B. The channel popped in a cycle gets
   that cycle's read; in the close cycle the read starts on the rewound
   pointers; otherwise reads go round robin, first to channels that are not
   yet safe (rule 3), then to the rest, each to a channel whose prefetch
   queue and reads in flight hold fewer than four words and which has unread
   entries. A pop in cycle ``p`` updates ``rp`` at the end of ``p``; the read
   is presented in ``p+1``, captured at the macro pins at the end of ``p+2``,
   decoded in ``p+3``, and the word can be selected in ``p+4``. Four
   prefetched words keep one channel popping every cycle. A cycle that
   gives no channel a read for its queue makes a scan read: one channel a
   cycle is offered it, in turn with the sweep, if its head is present and
   not bad and its run has not ended. The read goes to the end of the run
   plus the channel's scan reads in flight, and only to a word already
   written. On return a scan word is not pushed and its ECC errors are not
   counted: it lengthens the run by one when it is clean and carries the
   head's time and the epoch of the reference, and otherwise ends the run, so a skip never passes a word
   with an error. The run starts again at the head once ``rp`` has reached the
   end of the run (by pops or a skip) or a close has rewound it, and once
   the channel's scan reads in flight have returned.
10. **Overflow.** The group keeps the earliest and latest coarse time it has
    dropped. While a window is current, the earliest is raised to the
    current start once the start has passed it (to the idle threshold while
    no window is tracked), so the range never reaches below the floor. An
    end marker has its overflow flag set when the window overlaps that
    range. A drop of kind full enters its time. A late drop is ignored here,
    since it lies before every window that can still be closed. A too-new
    drop has no time that the floor can place. While ``aged`` is 1, a
    too-new drop sets a record bit, and from that drop on every end marker
    has its overflow flag set. A drop reaches the matcher before the window
    that could hold it is complete, as a written word does. In the first
    cycle in which ``aged`` is 0 again with the record set, and in any cycle
    in which a too-new drop arrives while ``aged`` is 0 (it was decided
    before the floor changed), the range is loaded from the reference (the
    current start, or the idle threshold) to ``admit_top``, and an end
    marker in that cycle is flagged. The record bit is a ``cursa_tmr_reg``
    and is cleared in that cycle. The range and the record hold drops of
    the reference's epoch only (``drop_epoch``, the epoch of the dropped
    hit). While the reference is older than the newest epoch, drops of the
    newest epoch go into a second range with its own too-new bit, ordered
    against the restart floor of rule 12. In the cycle in which the
    reference turns to a new epoch, the range takes the second range's
    bounds, or none, and a too-new drop in either acts as above. Drops of an
    epoch older than the reference are ignored, since no window still to
    come belongs to it.
11. **Inputs.** ``drop_valid``, ``drop_kind``, ``drop_time``, ``drop_epoch``, ``aligned``
    and ``floor_hold`` are registered at the matcher's input, and so is the
    window bus (valid, start, end, floor, complete, the idle threshold and
    its floor), which adds one cycle to the first-hit pipeline.
    ``admit_top`` is used as the group's stage presents it, one cycle
    fresher, which only widens the range. A copy of ``orbit`` one cycle
    old serves the decode's time test and the offset. ``write_pointer`` is
    registered twice: reads use the first stage, and the fence, the empty
    test and ``oldest`` the second.
12. **Floor.** Every compare of two times is made as their distances from
    the group's floor ``F`` (section 2). At a close, ``F`` takes the floor of
    the window that closes. A close after which the next window, or the
    idle threshold when no window follows, belongs to a newer epoch than the
    window that closes takes instead the restart floor ``L + 3 -
    admit_span``, the floor of the idle threshold at BX 0 of the new count,
    hold or not. Every hit admitted since the restart lies at or after
    ``L - (offset + width + latency)`` and every start of the new count at or
    after ``L - offset``, so both read in order against it, whereas the
    floor of the closed window would place some of them an orbit late. The
    words of the count before are bad from then on (rule 13). In a cycle
    without a window arriving in which each channel either holds a head that
    is not to be discarded (and, with
    a window tracked, not stale) or holds nothing at all, nothing in flight
    and no unread entry, ``F`` takes the floor of the current window, or of
    the idle threshold while no window is tracked. Every word that a channel
    can still read then lies at or after ``F``: at a close because each
    channel was done with the window or had passed its fence, and otherwise
    because every head has reached the start or the threshold. A rewind
    target lies there too. Each reached flag, exact or over-stated, places
    its word at or after the start of the window current when it was set,
    and no set mark lies behind ``rp`` after a close (rules 4 and 6), so the
    heads that a channel passes on its way to the new start clear every mark
    below it. A mark left at a bad word costs nothing, because that word is
    discarded whenever it is read. A word
    written later has passed the lateness test of section 5.2, which places
    it at or after every floor that the group loads before the word shows in
    ``write_pointer``, and lies before ``F + L`` by the top bound and the
    floor's state (section 5.10). Every compare
    of held words is therefore exact, and the interface description, section
    6, gives the bound that remains for triggers. ``F`` loads nothing while
    ``floor_hold`` is 1 at the input register. While no window is tracked or
    arrives, ``F`` takes the idle floor from the window bus, one cycle ahead
    of its input register, whenever ``floor_ahead`` is 1, hold or not. A
    threshold moved back by a load that raised the offset then never lies
    behind ``F``. The idle floor lies at or before the floor that
    ``floor_ahead`` was formed from, one cycle older (section 5.10), so every
    word held or on its way stays at or after the new ``F`` and below
    ``F + L``. It follows the threshold's
    floor in every cycle until ``aligned`` has been 1 at the input register
    for two cycles, hold or not, because every word held then is unaligned
    and the BX count has just restarted. A group that tracks no window
    does the same for the two cycles after a restart reaches its input
    register. A floor held for the 16 cycles of a hold stays within an orbit
    of every time the group holds. The floor keeps the epoch of the window
    or threshold that it came from.
13. **Epochs.** The reference is the current window's epoch, or the idle
    threshold's while no window is tracked. It differs from the newest
    epoch only while windows of the count before a restart are read or
    wait. A decoded word of another epoch than the reference belongs to the
    count before a restart when the reference is the newest, and is bad.
    Otherwise it belongs to the new count and is pushed as past the current
    window and the threshold and as having reached every pending start, so
    its channel is done with the window and takes the next window's mark at
    or before it. Held words are not marked again when the reference
    changes: every close empties the queues and reads again from the rewind
    target. A group that tracks no window in the second cycle of a restart
    at its input register marks every held word bad when its threshold then
    belongs to the newest epoch. A threshold of the count before is the
    start of a trigger still waiting, whose window needs those words, so
    they are kept, and the close of that window empties the queues. While
    no window is tracked, every held word of the reference epoch is stale,
    so a word that is not stale was pushed as lying after the count before.
    Such a word is not tested against the threshold and keeps its flags when
    a window arrives, because the tester's bounds and floor belong to the
    count before.

The cost of a close, from the cycle the end marker is sent to the first select
of the next window, is at most 17 cycles (rule 3), so the interval at the
readout FIFO from the last hit word of one event to the first hit word of the
next, with the trailer and the header between them, is at most 19 cycles. The
rules above, the floor of rule 12 and the too-new drops of rule 10 aside, are
those of the two Murphi models (the model description, section 5), which
bound every time the matcher holds to less than half an orbit and so leave
the floor and the expiry of section 5.10 out.

5.5 Merge tree
--------------

``cursa_merge_node`` has ``INPUTS`` links in (3 or 4), each into an elastic
buffer of ``DEPTH`` entries (credits returned, registered), and one registered
link out. It advances when every input buffer holds a word and an output
credit is free: it sends the hit with the smallest key and pops it, or, when
every input holds an end marker, pops all of them and sends one end marker
whose flags are the OR of theirs. ``u_region_0`` merges groups 0 to 2,
``u_region_1`` groups 3 to 5, and ``u_root`` merges the two regions and groups
6 and 7. Both region outputs reach the root without a register stage on the
way, so the link from the north band crosses rows A and B in one cycle, and
its credit return does the same in the other direction. Every buffer passes
its input straight through when empty, so a node takes one cycle from its
input link to its output register.

A sender starts with as many credits as its receiver's buffer has entries,
and that count must cover the credit round trip of the link. The round trips
and depths are given below.

.. list-table::
   :header-rows: 1

   * - Link
     - Round trip (cycles)
     - Receiver buffer (entries)
     - Sender credits
   * - Group to region node
     - 3
     - 3
     - 3
   * - Group 6 or 7 to root
     - 3
     - 3
     - 3
   * - Region node to root
     - 2
     - 3
     - 3
   * - Root to packer
     - 2
     - 2
     - 2

A node sends in cycle ``t``, its output register holds the word in ``t + 1``,
the receiver can pop it in ``t + 1``, its credit register holds the return in
``t + 2``, and a node spends a returned credit in the cycle it arrives. A
group decides its send a cycle ahead from registered credit terms, which adds
one cycle to its round trip. The root's buffers follow the groups' round trip
of 3, and the region nodes keep one credit more than their own round trip of
2 needs. With these depths no bench run shows an idle cycle inside an event.

The end bit is the only field that keeps the inputs of a node on the same
window, so each input buffer holds it in a ``cursa_tmr_reg`` per entry
(``VOTED`` = 1, the number of top bits so held) and reads the vote. An entry
that waits reloads its copies from the vote in every cycle, so an upset is
repaired while the readout is stalled. The node's ``out_valid``, output end
bit and ``in_credit`` registers are ``cursa_tmr_reg`` as well, and
disagreements of any of them reach the node's registered ``upset``. The other
38 bits of a buffered word and of the output word are single flip-flops.

Each group's output register holds ``out_valid`` and the end bit in
``cursa_tmr_reg`` copies too (``u_out_valid`` and ``u_out_end`` in the
matcher), and their disagreements reach the matcher's ``upset``. An end
marker's hit fields are blanked, and a hit's flags cleared, by ``out_blank``,
a plain flip-flop that loads the same close as the end bit. It keeps the
voter off the path through the blanking into the node's buffer, which had
0.10 ns of setup slack in run full7. An upset of ``out_blank`` spoils that
one word's fields.

5.6 Packer
----------

``cursa_packer`` takes header requests from the trigger unit into a queue of
``OPEN_WINDOWS`` entries (event number, trigger BX, flags lost, unaligned,
incomplete, and ``no_window`` for an event without a window). It writes the
header, then, unless ``no_window`` is set, each hit from the root until the
root's end marker, then the trailer, whose flags are the header entry's and
the end marker's. A header is written only after the previous trailer. At the
trailer it pulses ``retire`` to the trigger unit. It holds the root with
credits and the readout FIFO with 511 credits of its own. The packer has no
output register. The FIFO's write enable and data are formed in the cycle
of the decision from the root's output register, the header queue and the
packer's framing state, and go to port A of the SRAM through logic alone.
That path runs from the root, placed beside the packer, to the FIFO's pins
at the notch. The hit counter is a
``cursa_tmr_reg``. The header queue holds ``no_window`` and the hit buffer
the end bit in ``cursa_tmr_reg`` copies, and ``in_credit`` and ``retire``
are ``cursa_tmr_reg``, because each of them decides which event the next
words belong to.

5.7 Readout FIFO
----------------

``cursa_readout_fifo`` writes port A of its SRAM from the packer's
unregistered outputs, in the cycle in which the packer decides the word, and
advances its write pointer at the same edge. It reads port B into a capture
flip-flop at the macro pins and a four-entry output stage that drives
``ro_data`` and ``ro_valid`` from flip-flops. A word written in cycle ``w`` is
presented on ``ro_data`` from cycle ``w + 4`` when the FIFO holds no earlier
word and ``ro_ready`` is 1. With ``ro_ready`` held at 1 the
stream moves one word a cycle, which is why ``ro_ready`` reaches the output
stage's load select through logic (3.2 ns of slack against its 3.7 ns
budget before wires). The SRAM holds 511 words, because 9-bit pointers cannot
tell 512 from empty, and the FIFO 515 with its output stage. The packer starts
with 511 credits and gets one back for each word read out of the SRAM. The
pointers are ``cursa_tmr_reg``. ``ro_valid`` is 0 while ``core_rst_n`` is
asserted.

5.8 Trigger unit
----------------

``cursa_trigger_unit`` registers ``fc_trigger``, ``fc_bcr`` and ``fc_ecr`` at
the pins (cycle 0; inputs are ignored in reset). In cycle 0 it also stamps the
trigger with the BX count and the event number and computes the window start,
on the way into the 16-entry queue or, with the queue empty, straight into the
dispatch register. In cycle 1 the dispatch register sends the header request
to the packer and, for an aligned event, the window onto the bus. The window's
end and the floors of its start and of the idle threshold are reduced modulo
``L`` behind the dispatch register, once for every group. Both floors take
``width + latency`` of the copy of the cycle before, as the starts in the
dispatch register do, so a floor, its time and the admission bounds
registered beside them always come from one copy. A
window is dispatched only while fewer than ``OPEN_WINDOWS`` events are in
flight (dispatched, trailer not yet written). The BX counter, its
divide-by-three phase, the event counter, the
aligned bit, the queue pointers and the in-flight count are
``cursa_tmr_reg``. The configuration copy (offset, width, latency, orbit)
follows the AXI registers in every cycle in which the queue is empty, nothing
is in flight or in the pin flip-flop, and the AXI domain is out of reset (seen
through a ``cursa_sync``). When a load raises the offset, a countdown of new
offset plus latency crossings starts, and triggers stamped while it runs are
flagged incomplete.

``restart`` is 1 while the pin register holds an ``fc_bcr`` that restarts
the count: the first after a core reset, or one that does not come at the
first edge of a crossing of BX 0. It flips the epoch, a ``cursa_tmr_reg``,
unless a restart came in the seven cycles before (a second
``cursa_tmr_reg`` counts them). ``restart``, and ``epoch_step`` when it
flips the epoch, leave without a register to the groups and their channel
inputs. ``restart`` also enters the window bus, and the epoch goes to every
group from its voter.
Every queue entry, the window and the idle threshold carry the epoch of
their trigger, or of the count for a threshold taken from it. The BX count
says nothing about a window of an older epoch, so such a slot is not
tested against it, and neither is such a window at its dispatch. The slot
is complete once the count of restarts has run out and the pin register
has held no ``fc_bcr`` for two cycles, from the tenth edge after the one
that sampled the restart. By then every hit of the count before has left
the channel inputs (section 5.2) and is written and seen by the matcher's
fence (section 5.4, rule 2), with no cycle to spare in groups 3 to 7.

In the dispatch register the header request (``u_header_valid``), its
``no_window`` bit (``u_header_no_window``) and the window valid
(``u_window_valid``) are ``cursa_tmr_reg``, because a lost or added header or
window, or a header that takes or skips the root's end marker wrongly,
shifts the packer against the groups. The header's unaligned flag is the
voted ``no_window`` bit, and the other fields of the register are single
flip-flops.

Beside the dispatch register the trigger unit registers the admission bounds
of section 4 from the BX count of the cycle (``bx_now``, as for the idle
threshold): ``admit_top`` is that count plus three and ``admit_low`` that
count less the copy's ``offset + width + latency``, both modulo ``L``. The
copy's sum and its ``width + latency`` are compared with their values of the
cycle before, so the AXI registers are read by the load alone. A fall of
either starts a count of 16 cycles, a ``cursa_tmr_reg``. ``floor_hold`` is
registered from the fall and the running count, so that it reaches the
matchers one cycle ahead of the first floor formed from the new copy, which
takes the window bus stage instead. Since the copy loads only
while nothing is in flight, the floors that a load raises are those of the
idle threshold and of triggers stamped during the count.

5.9 Status counters and slow control
------------------------------------

``cursa_status_counters`` holds the 16-bit saturating counters of the
register map as ``cursa_tmr_reg``, counts the pulses of the units (several
in one cycle add up), and clears on ``core_rst_n`` or a clear request.

``cursa_slow_control`` is the AXI4-Lite slave on ``axi_clk`` with the
configuration and injection registers. It reads counters and status straight
from core flip-flops, because the two clocks are synchronous and every path
between them is timed single-cycle. Requests to the core (counter clear, ECC
injection, upset injection) are toggles that the core turns into one-cycle
pulses. The configuration registers sit behind a ``cursa_clock_gate`` enabled
by a register write or while ``axi_active`` is 0, which resets them. The
``registers_valid`` flag, cleared by ``axi_rst_sync_n`` and loaded from
``axi_active`` on every edge, tells the core when these registers hold their
reset values or written contents. The core loads its copy and takes
requests only while the flag, after ``u_valid_sync``, is 1. The
slave's upset flag is registered, cleared by ``axi_rst_sync_n``, and passes
``u_upset_sync`` (``cursa_sync``) before the counters.

5.10 Admission
--------------

``cursa_admission`` sits beside the matcher in each group. It forms the
group's admission bounds from those of section 4 and the group's floor, and
keeps the state of the floor's age. Its ports are listed below.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``aligned``, ``restart``, ``orbit``
     - in
     - 1, 1, 12
     - From the group's window bus stage
   * - ``admit_low``, ``admit_top``, ``admit_span``
     - in
     - 12, 12, 11
     - From ``u_admission_stage`` (section 4)
   * - ``floor``, ``floor_idle``, ``floor_current``
     - in
     - 12, 1, 1
     - ``group_floor``, ``floor_idle`` and ``floor_current`` of the matcher
       (rule 12)
   * - ``hold``
     - in
     - 1
     - Keep the registered bounds and floor state; two or more old hits
       wait in a group whose arbiter takes them without a stage (section
       5.2)
   * - ``group_restart``, ``group_low``, ``group_top``, ``group_wrap``
     - out
     - 1, 12, 12, 1
     - Registered bounds for the arbiter, the first of a restarted count
       when ``group_restart`` is 1; the span passes the end of the orbit when
       ``group_wrap`` is 1
   * - ``group_aged``, ``group_expired``
     - out
     - 1, 1
     - Floor state registered beside the bounds, for an arbiter without a
       stage
   * - ``aged``, ``expired``
     - out
     - 1, 1
     - Floor state (below)
   * - ``held``, ``deep``, ``held_floor``
     - out
     - 1, 1, 12
     - The floor is wrapped or expired, it lies ``L + L/2`` or more behind
       the BX count, and the floor at its wrap (below)
   * - ``floor_ahead``
     - out
     - 1
     - The floor is young and lies at or after the idle floor at the
       matcher's bus input (below)
   * - ``upset``
     - out
     - 1
     - Voter of the floor state

Every input is taken into an input register of the unit, the floor and
``floor_idle`` together with the bounds, so that the matcher's floor load
does not reach the floor test in the same cycle. The unit therefore works on
the values of the cycle before, and the floor and the bounds that it compares
belong to the same cycle as they did at its inputs. The difference
``admit_top - F`` and ``F + 8`` modulo ``L`` are formed ahead of that
register from the same inputs, so that only the limits of the age tests, a
compare and the pick of the next state lie behind it. Inside the unit, ``F`` and ``floor_idle`` below are the values
in the input register.

The floor's age ``A = (admit_top - F) mod L`` is counted back from the top
bound, the BX count plus three. The floor's state is a two-bit
``cursa_tmr_reg`` with the four values below. It returns to young when
``floor_idle`` is 1. It stays young until ``aligned`` has been 1 in the
input register for the two cycles before with no ``restart``, when the
floor there has been taken from the new BX count, and while that floor
belongs to an older epoch than the newest.

.. list-table::
   :header-rows: 1

   * - State
     - Floor behind the BX count
     - Next state
     - Top bound
   * - young
     - less than ``L - 6``
     - aged when ``A + 3 >= L``
     - ``admit_top``
   * - aged
     - ``L - 6`` to ``L - 4``
     - wrapped when ``A < 8``, young when the floor has moved up
       (``8 <= A < L - 3``)
     - ``F``
   * - wrapped
     - ``L - 3`` to ``L + 4``
     - expired when ``A >= 8`` or ``A + 12 >= admit_span``
     - ``F``
   * - expired
     - ``L + 5`` or more
     - none
     - every hit dropped

The BX count advances one crossing in three cycles, and a floor taken while
the floor is young is never older than the one before, so the age passes
through the last three crossings of the orbit, and later through the first
eight, and neither step is missed. A floor that moves up lies at least the
floor margin behind the BX count, so its age is 11 or more, which tells it
from a wrap. While the floor is aged or wrapped, the span from the lower
bound up to ``F`` holds every hit before ``F + L`` and none after it, as long
as the lower bound lies less than an orbit after the floor, which the step
to expired keeps (``A + 12 >= admit_span`` covers a lateness bound below 9).
A floor taken at a close or from a window while the floor is wrapped or
expired may lie an orbit or more behind and read young, so only the idle
threshold's floor, which lies less than ``L/2 + 8`` crossings behind under
the dispatch bound of the interface description, section 6, ends those
states.

``group_low`` is ``F + 8`` when the floor is young and that lies later than
``admit_low``, that is when ``A < admit_span``, and ``admit_low``
otherwise. ``F + 8`` is the later bound only after a load that raised the
sum, while the group still holds the floor of the old idle threshold.
``held_floor`` (``H``) takes ``F`` in every cycle in which the state is
young or aged, and keeps it while the state is wrapped or expired, so that
it holds the floor whose age wrapped. A floor taken later in those states
cannot be aged, but every word that the group stores in them lies before
``H + L``. ``deep`` is set once ``(admit_top - H) mod L`` reaches ``L/2``
after the wrap, and it stays set until the state returns to young. The
matcher uses the three to tell words held across the wrap (section 5.4,
rule 1).

``floor_ahead`` is the same test, ``A < admit_span``, with the state young
and the aligned bit settled. The bounds in the input register come from the
same cycle and the same copy of the trigger unit as the idle floor at the
matcher's bus input (section 5.8), and that idle floor lies at most one
crossing after ``admit_low - 8``. A floor that passes the test therefore
lies at or after it, and the matcher can step back to it (section 5.4, rule
12). After a load that raises the offset this takes the floor behind the new
threshold in the cycle in which that threshold reaches the matcher. In an
idle group the test also passes while the floor is the next crossing's idle
floor, and the step then moves the floor back by at most one crossing.
``group_top`` is ``admit_top`` while the floor is young and ``F`` otherwise,
and ``group_wrap`` is ``group_top < group_low``. Both sets of bounds are
formed beside the state and registered from its next value, so that bounds
and state reach the arbiter together. While the state is held young,
``group_low`` is ``admit_low`` alone. ``group_restart`` is registered from
``restart`` in the input register, so it comes with the first bounds of the
new count. While ``hold`` is 1 the bounds, ``group_aged`` and
``group_expired`` keep their values and ``group_restart`` does not.

The cycles of the write path are given below, counted from the cycle ``c``
whose BX count the trigger unit takes into the bounds, and from the pick
cycle ``P`` of a hit, for ``WRITE_STAGES`` of 0 and 2.

.. list-table::
   :header-rows: 1

   * - Step
     - Stages 0
     - Stages 2
   * - Bounds in ``u_admission_stage``, floor of the same cycle at the unit
     - ``c + 2``
     - ``c + 2``
   * - Both in the unit's input register, floor test and state formed
     - ``c + 3``
     - ``c + 3``
   * - Group's bounds and state at the arbiter
     - ``c + 4``
     - ``c + 6``
   * - Word shows in the matcher's first ``write_pointer`` stage
     - ``P + 3``
     - ``P + 5``
   * - Pick after the hit's transfer ``X``
     - ``X + 1`` to ``X + 8``
     - ``X + 1`` to ``X + 8``

The BX count behind a hit's bounds is thus taken from five cycles before its
transfer to four after, within two crossings of the transfer's own, which
gives the bands of the interface description, section 2. The word shows in
``c + 7`` or ``c + 11``. A floor loaded at the end of cycle ``j`` comes from
the BX count of cycle ``j - 4``, and a group whose channel holds nothing can
load one up to the cycle before the word shows, so every floor that it takes
before the word shows comes from the count of cycle ``c + 6`` or earlier.
That count is at most two crossings after the bound's own, so such a floor
lies at least six crossings below the lateness bound, which the eight
crossings of the floor margin leave. Once the word shows, a floor load needs
it, or a head before it on its channel, to have reached the floor's start or
threshold. The floor behind ``F + 8`` is that of cycle ``c + 2``. When it
was loaded in cycle ``c + 1``, from the count of cycle ``c - 3``, a floor
taken before the word shows lies at most three crossings above it and at
least five below ``F + 8``. A floor that a channel held back for longer
(one that stays to be discarded) is not bounded in this way. After a load
that raises the sum, such a group can still load a floor of the old copy in
the four cycles after the load, which could lie above a hit tested under the
new sum with the bounds of the first two counts after the load. No case
covers this.

After a load that lowers the sum at the edge that ends cycle ``c``, the last
hit tested under the old sum uses the bounds of the count of cycle ``c`` and
shows by ``c + 11``, while ``floor_hold`` blocks every floor load from the
first floor of the new copy, in ``c + 5``, up to ``c + 20``. The hold
therefore ends nine cycles after the last such word shows, one cycle less
than before the input register was added, and keeps its length. The first
floor of the new copy reaches the matcher through the window bus stages and
not through the unit, so the register moves neither it nor the hold. A change
that adds stages must keep these margins.

6 First-hit pipeline
====================

The cycles of a trigger that finds no earlier event pending and a complete
window are given below, counted from the edge that samples ``fc_trigger``,
each stage in the cycle in which its register holds the trigger or the word.
The testbench's figure is the cycle in which the packer presents the word at
the readout FIFO's port A, which is the cycle in which the root's output
register holds it. The normal column is a hit of groups 0 to 5. A hit of
group 6 or 7 skips the region node and is written one cycle earlier. The
dense column is a channel that has written a hit in every cycle up to the
window start, with the trigger sampled in the first cycle of its crossing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Normal
     - Dense channel
   * - ``fc_trigger`` in the pin flip-flop, BX stamp, window start, queue
       bypass
     - 0
     - 0
   * - Dispatch register, header request to the packer
     - 1
     - 1
   * - Window bus stages, the second in the group
     - 2, 3
     - 2, 3
   * - Matcher input register, arrival test of every head
     - 4
     - 4
   * - Discard of the heads older than the start, one a cycle
     -
     - 4 to 7
   * - Group select
     - 5
     - 8
   * - Group output register into the region node's buffer
     - 6
     - 9
   * - Region node
     - 7
     - 10
   * - Root node, packer framing, readout FIFO port A write
     - 8
     - 11
   * - Word presented on ``ro_data``
     - 12
     - 15

In the dense case the group reads one word a cycle for the channel and
discards each word as it arrives, so the discard keeps pace with the channel
but never gains on it. When the window arrives, the head is the last word of
the crossing two before the start, and the three words of the crossing just
before the start follow it; these cannot go earlier, because a trigger one
cycle earlier would have owned them. The four are discarded in cycles 4 to 7,
and the first word at the start, read with the refill of the first discard,
is selected in cycle 8 and written in cycle 11.

A head that is discarded after the window arrives and must be replaced by a
refill read before the first select (section 5.4, rule 3) delays the select
by about one cycle, because the group has one read port. The normal case
leaves five cycles to the limit of 13. Four channels that each hold one
expired head with four in-window hits behind it use all five, and the first
hit is written in cycle 13. Expired heads of one time on a channel are
skipped in one step once the scan has found five or more of them (rules 1
and 9), which costs four refills whatever their number. With the idle
threshold two cycles ahead of the window, such a run on one channel gives a
first hit in cycle 10 to 14, or 15 when the run arrives in the last three
crossings before the trigger, and a group whose four buffers are full of
them gives cycle 8, since every channel skips to its write pointer. Cases
with more reads still exceed the limit: two expired heads on every channel
of a group (eight refills, 15 cycles), and a channel that writes a hit in
every cycle behind a backlog of expired heads of different times, because
the discard only keeps level with such a channel. Such a backlog builds up
while a window of that channel is read more slowly than one hit a cycle,
and gives 25 cycles in the sign-off run ``overflow``. The record "First-hit path after design review DR-19"
gives the cases measured before the skip.
