.. ============================================================================
.. design_review.rst  Faults found in the plan, their fixes and tests
.. ============================================================================

=========================================
Cursa-EVB design review
=========================================

1 Review table
==============

The table below lists every fault found in the plan by review or by the
models of the mark and rewind rules, with its failing case, its severity, the
fix now in the specification or the reason for none, and the test or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - BX arithmetic modulo 4096 fails at every ``fc_bcr``. With an orbit
       of 3564, offset 100 and a trigger at BX 30, the window starts at 4026
       while its hits carry 3494 to 3513, so they are discarded and the event
       is empty without a flag.
     - serious
     - The BX counter wraps at a programmable orbit length, 3564 by default,
       and every BX sum and difference is taken modulo it.
     - ``test=orbit``
   * - DR-2
     - The idle discard passes a trigger that is still in the pipeline. A
       trigger stamped at BX 1000 with offset 40 reaches the groups in cycle
       5; a crossing in cycles 2 to 4 moves the idle threshold to 961 and
       the hits at 960 are discarded without a flag.
     - serious
     - The idle threshold travels with the windows through the dispatch and
       broadcast registers (see also DR-15).
     - ``test=idle_edge``; Murphi pipeline model (``model/group_pipeline.m``)
   * - DR-3
     - A configuration change or an AXI reset alone while triggers are
       pending. A raised offset moves window starts backwards past hits
       already released, and an asynchronous AXI reset can be seen by the
       core as a mix of old and default bits.
     - serious
     - The core works with its own copy of offset, width, latency and orbit,
       loaded only while no trigger is queued or in flight and the AXI domain
       is out of reset. Triggers within the new offset plus latency after a
       raise are flagged incomplete. The AXI registers reset from the
       synchronized reset.
     - ``test=config``; ``test=reset_axi``; ``make check-flags``
       (``test=review21_raise_between``: a lowering alone flags nothing, a
       raise lowered again before a trigger still flags it, and a copy of
       the RTL whose countdown also starts at a lowering must fail)
   * - DR-4
     - A core reset alone loses BX alignment until the next ``fc_bcr``.
       After a reset at crossing 1500 the BX counter restarts at 0 while the
       TDC's counters run on, so events are empty and buffers fill and drop.
     - serious
     - A triplicated aligned bit is cleared by the core reset and set by
       ``fc_bcr``, which also restarts the divide-by-three phase. While it is
       clear, heads are discarded and triggers give empty events flagged
       unaligned.
     - ``test=reset_core``
   * - DR-5
     - The overflow flag goes to the wrong event. A hit at 1005 dropped while
       the event at 960 to 969 is being packed flags that event, while the
       event at 1005 to 1014, which lacks the hit, stays clean.
     - serious
     - Each group keeps the earliest and latest coarse time it has dropped,
       and every event whose window overlaps that range is flagged.
     - ``test=overflow``
   * - DR-6
     - A new last-slot mark is taken after the head has passed its start.
       With windows at 100, 103 and 104 and channel 0 already at 112 when the
       window at 104 takes the slot, its mark is 112 and the hits at 104.5
       and 106 are lost.
     - serious
     - A new window's mark starts from the mark of the slot it replaces, a
       safe lower bound.
     - Murphi protocol model (``model/mark_protocol.m``) and Murphi pipeline
       model, case ``mark_from_pointer``; ``test=overlap``
   * - DR-7
     - The last-slot mark pins the buffer while no trigger is pending. With
       one trigger and then 2 ms without, a channel with 100 kHz of noise
       fills after 127 hits and drops the next trigger's hits.
     - serious
     - While no window is tracked, the last slot follows the read pointer
       and holds nothing.
     - ``test=overflow``
   * - DR-8
     - The second header overtakes the first event's hits. Triggers at BX 200
       and 201 put both headers into the FIFO before the first event's hits.
     - serious
     - The packer writes headers and trailers in window order from a queue
       of ``OPEN_WINDOWS`` headers, a header only after the previous trailer.
     - ``test=overlap``; Murphi protocol model
   * - DR-9
     - One channel pops only every second cycle, because the window test is
       registered in the cycle before the select and three prefetched words
       cover three pops in four cycles.
     - serious
     - Each prefetched word carries its window flags, computed at decode and
       when a window arrives, and four words are prefetched.
     - ``test=merge`` (burst on a single channel); ``test=workload``
   * - DR-10
     - North and south pins can fall in the narrow outline's eastern tenth.
       Channels 30 and 31 land between 2,073.6 and 2,160 um, where they
       cannot stay when the east strip is removed.
     - serious
     - North and south pins stay west of 86.4% of the base width.
     - floorplan check (``scripts/floorplan_check.py``) on both outlines
   * - DR-11
     - Each change of window costs about six idle cycles (four rewound heads
       refilled through one read port), so one hit a cycle for any spread of
       hits does not hold across events.
     - serious
     - One hit a cycle holds within an event. The first select of a window
       waits until every channel can keep popping: four words held or in
       flight, a word after the window, or nothing left to read. A limit of
       eight cycles on that wait left idle cycles when the group needed more
       than about seven reads, for example after a rewind with eight hits of
       the next window on one channel and the other three channels still to
       be read. The wait now runs to 17 cycles, which covers 16 reads, and
       the rewind cost is stated as at most 19 cycles.
     - ``test=overlap`` (rewind cost against the specification's bound);
       every run checks one hit word a cycle within each event, with no
       idle cycle allowed.
   * - DR-12
     - The cells as placed exceed 32,000 once 2,304 SRAM tie-offs, reset ties
       and about 1,600 clock buffers are added, and the first cut counted
       keep-outs as placeable area.
     - moderate
     - The planned size counts logic cells, buffers and ties aside. Ties and
       the clock tree are reported beside it, and the outline is sized on
       placeable area.
     - trial synthesis cell count (runs/)
   * - DR-13
     - Utilization had two values: 69% as macros and cells over the bounding
       box, 49% as cells over free area. The narrow revision lands near 53 to
       54%, not 55%.
     - moderate
     - Utilization is cells over placeable area, measured by the project's
       script. The narrow figure is recorded as about 54%.
     - floorplan check (``scripts/floorplan_check.py``) on both outlines
   * - DR-14
     - The last tracked window closes without a rewind. A trigger at crossing
       ``n`` with width 2 and offset 1 opens ``[n-1, n]``, its hit at ``n``
       is read and the window closes; the read pointer stays past the hit,
       and the trigger at ``n+1``, whose window ``[n, n+1]`` owns it, misses
       it. With the default offset 40 and width 8, any two triggers less than
       eight crossings apart lose the overlap once the first event is done
       before the second window arrives.
     - serious
     - At the close of the last tracked window the read pointer takes the
       future mark if it is set.
     - Murphi protocol model, case ``last_close_stays``; ``test=overlap``
   * - DR-15
     - The idle threshold passes a trigger not yet dispatched. A trigger
       queued while ``OPEN_WINDOWS`` events are in flight waits while an idle
       group discards its hits against BX less offset. A trigger stamped in
       the last cycle of a crossing is dispatched in the next with a threshold
       one crossing past its start, and an idle group discards a hit at the
       start in the cycle the window arrives.
     - serious
     - The threshold never exceeds the start of a trigger in the dispatch
       register or the queue, and a trigger is stamped on its way into
       either.
     - Murphi protocol model and Murphi pipeline model, cases
       ``threshold_from_count``; ``test=idle_edge`` at every BX phase. The
       case with ``OPEN_WINDOWS`` events in flight and a trigger queued is in
       the models only.
   * - DR-16
     - A mark copied from the future mark never tightens. Under a stream of
       triggers that keeps a group busy, every new window copies the same
       old future mark, every close rewinds to it and rediscards from there,
       and the entry it points at pins the buffer until it fills and drops.
     - serious
     - A set mark at the read pointer moves with it while the head has not
       reached the mark's time.
     - Murphi protocol model, case ``stale_mark``; ``test=overlap``, 40
       windows nine crossings apart, each overlapping the next, with a
       lagging channel and no trigger lost.
   * - DR-17
     - The low end of the dropped range ages past half an orbit while drops
       go on, after which a new drop compares as earlier and replaces it, and
       events between the two lose their overflow flag.
     - serious
     - The low end is raised to the current start, or to the idle threshold
       while idle, once that has passed it.
     - Murphi protocol model, case ``drop_low_unclamped``; ``test=overflow``
       with an orbit of 400 and drops for 300 crossings, with 41 triggers
       before, during and after them.
   * - DR-18
     - A window held longer than half an orbit less offset, width and
       latency (about 44 us of ``ro_ready`` held low with the default orbit)
       breaks the modulo comparisons: new hits compare as before the current
       start and are discarded, older ones as after it, without a flag.
     - serious
     - Since DR-21 the groups compare times from a floor, and a trigger is
       matched exactly up to ``L - (width + latency + 8)`` crossings after
       the start of the oldest window still held (3532 with the defaults);
       the interface description (section 6) bounds triggers there. A hit
       beyond it is dropped, counted and flagged (DR-21).
     - Not covered for triggers. ``test=backpressure`` holds the stream for
       600 crossings, within the bound, and the models assume half an orbit.
       Hits: as DR-21.
   * - DR-19
     - Expired heads delay a first hit beyond 13 cycles. As the plan was
       written, a group discards one head a cycle, so four channels each
       holding a hit one crossing before the start of a window that reaches
       an idle group would select four cycles late. The channels of a group
       already discard side by side, and that case gives 11 cycles. With
       four in-window hits behind each of those four heads, however, every
       channel needs one refill through the single read port before the
       first select may go, and the first hit took 15 cycles.
     - serious
     - Partly fixed, in four steps. The link stage between region node 0 and
       the root and the packer's word register are removed, so the FIFO is
       written from the root's output register (normal case 8 cycles). The
       trigger unit then takes the next crossing's start as the idle
       threshold in the last cycle of a crossing that sampled no trigger and
       passes it to the window bus ahead of the dispatch register (fix (a),
       the specification, section 2.3), so idle groups discard expired heads
       two cycles sooner, and the case above takes 11 cycles. A fifth
       prefetch entry (fix (b)) met more cases but cost 13,927 cells and
       59.7% utilization, and was not taken (record "First-hit trials of
       design review DR-19"). Each channel then counts the words of its
       head's time found by scan reads in free read cycles, and a discarded
       head with five or more of them skips the run in one step (the unit
       design, section 5.4, rules 1 and 9): any number of expired heads of
       one time on a channel gives 14 cycles at most, but 15 when the run
       arrives in the last three crossings before the trigger, and a group
       whose buffers are full of them 8. Last, a head found below the idle
       threshold ends the future mark, so the close of the last window no
       longer rewinds over words that no trigger can still need. Two
       expired heads on every channel still take 15 cycles (eight refills),
       and a channel that writes a hit in every cycle keeps a backlog of
       expired heads of different times level, never shorter.
     - ``test=first_hit_refill`` (11 cycles) and ``test=random +seed=3``
       (13 cycles) in the sign-off bench, and ``mutant_discard_in_time``
       (11 cycles behind four expired heads). ``make check-port-faults``:
       ``first_hit_expired`` with 8 to 24 heads (13 cycles at most),
       ``first_hit_expired_full`` (8) and ``dr19_late_expired`` (12). ``make
       miss-first-hit-expired``, a listed miss outside CI:
       ``test=dr19_two_expired`` (15). ``make review-rev19`` (9 cases,
       record "Review of the early idle threshold of DR-19"): the DR-2 sweep of a trigger across
       the crossing end, a full buffer, resets and configuration loads pass,
       and ``review19_bcr_guard`` fails only without the guard of the next
       start against ``fc_bcr``. ``review19_rewind_gap`` (20 cycles against
       19, with two late hits) and ``review19_rewind_ontime`` (one hit a
       cycle broken after 16 discards) fail in the same way on the RTL
       before the fix, and are listed misses. ``review19_bcr_move`` passes
       under the count restart (interface description, section 3).
   * - DR-20
     - One upset in the end bit of a merge word that waits in an elastic
       buffer misaligns a group until reset. With the readout stalled and
       group 6's marker for event 20 held in the root's input buffer, the
       flipped bit makes the marker a hit with the lowest key. The root sends
       it, takes group 6's hits of event 21 into event 20 and closes event 20
       with group 6's marker for event 21, and every later event holds group
       6's hits of the following trigger. No upset is counted. A hit turned
       into a marker shifts the group the other way. Markers carry no window
       number, so the root never waits for ever. A lost or added valid or
       credit on a merge link has the same outcome.
     - serious
     - The end bit of every elastic buffer entry in the merge tree and the
       packer, the valid, end bit and credit return of every node output,
       each queued header's ``no_window`` and the packer's
       ``retire`` are held in three voted copies. Waiting entries reload
       their copies from the vote in every cycle, and disagreements are
       counted (the specification, section 2.5). The group's output
       register (valid and end bit), the window valid in the trigger unit's
       dispatch register and in both window bus stages, and the header
       request with its ``no_window`` bit, and the matcher's input register
       of the window valid are now voted in the same way.
     - ``make check-merge-upset`` (``tb/cursa_merge_upset_tb.sv``): the root
       with input 2's waiting marker upset during a stall, and a control run.
       ``make check-upset`` (``test=upset``, ``tb/cursa_evb_upset.sv``): in
       the whole block, copy 0 of each bit voted above (group 3's output
       valid and end bit, the window valid in the dispatch register, in both
       bus stages and in the matcher's input register, the header request
       and ``no_window``) inverted once, set and cleared, around a readout
       stall; all 22 events stay exact against the model and
       ``UPSET_COUNT`` reads 1, with a control run. On the single flip-flops
       of commit d8fb929 each of the 15 runs fails on the events (record
       "Upset runs of the event-alignment bits"). Every bench run checks
       ``UPSET_COUNT`` against the model, so no added voter reports without
       an upset.
   * - DR-21
     - A readout backlog holds a window for longer than half an orbit while
       later hits arrive. Sixteen triggers in consecutive crossings share 128
       hits, so the sixteenth event (start ``S``) waits behind 1950 words,
       about 1900 crossings at one word in four cycles. A hit at ``S + 1852``
       for a trigger 1850 crossings later compares as lying before the
       current start and is discarded, and it clears the mark of window 16,
       so event 16 comes out empty with no flag. Rewound heads at ``S + 5``
       would also compare as later than the start ``S + 1850`` of the
       seventeenth window and end its channels early.
     - serious
     - Each group compares times as their distances from a floor that lies at
       or before every time it holds: the start of the window it closed last
       less ``width + latency + 8``, and the same for the current window or
       the idle threshold once no channel holds a word below it. Compares are
       exact up to one orbit after the floor, which covers the case. The
       stored word has no spare bit for an orbit count, and the floor needs
       none. Two faults remained: a hit too new for the floor was stored and
       misordered, and a hit more than ``offset + width + latency`` crossings
       late could lie below the floor and hold up its channel's later hits,
       both without a flag. A first rule for them failed in four cases. (a) A
       load that raised the offset raised the lateness bound at once while the
       floor stayed at the old idle threshold: offset 40 to 600 and a hit on
       channel 17 300 crossings late, admitted while its group is still
       discarding a head and so keeps the old floor, is stored 228 crossings
       below the floor and holds up the channel. (b) The bound read the AXI
       registers' sum while idle, so an AXI reset asserted between two edges
       reached it as a mix of old and reset bits, and the 16-cycle wait on
       unchanged registers moved the point at which every configuration
       applies. (c) Offset 40 to 140 and width 108 to 8 in one load keep the
       sum but raise the idle floor by 100 crossings for one cycle, above a
       hit admitted 100 crossings late. (d) After a core reset, ``fc_bcr`` 74
       crossings after the reset's end restarts the BX count while the floor
       still follows the unaligned count, so the floor's age reads near ``L``
       and hits are dropped as too new. Its 13-bit age count and its compares
       on the arbiter's pick path also cost cells and slack that the design
       does not have. The fixed rule: the arbiter tests every head, beside the
       pick, against a late bound and the BX count plus two, which the trigger
       unit forms once for all groups, and against eight crossings above the
       group's floor, which covers a raised sum. Each group keeps a voted
       state of its floor's age. Once the floor lies ``L - 6`` crossings
       behind, the top bound is the last crossing of its orbit, so a hit at or
       after ``F + L`` is dropped as too new, and a few crossings after the
       modulo age wraps the floor expires and every hit is dropped until the
       idle threshold's floor is taken. A too-new drop flags every end marker
       while the floor is aged, and the range then takes the span from the
       current start or the idle threshold to the BX count plus three. After a
       load that can raise a floor the groups take no new floor for 16 cycles.
       The floor follows the threshold until the second aligned cycle. The
       copy loads as before, from the registers at the load only (interface
       description, sections 2, 4, 6 and 7; unit design, sections 4, 5.2, 5.4,
       5.8 and 5.10).
     - ``test=orbit,orbit_backlog``: sixteen triggers in consecutive
       crossings sharing 120 hits, and a seventeenth 1850 crossings later
       with one hit a channel. On the frozen RTL the seventeenth event has
       none of its 32 hits and no flag (trailer ``c0000010``). The directed
       cases of the DR-21 case list cover the rule: 1a and 1b (too new,
       flagged before and after the floor moves), 2 (late, both stage
       counts), 3 (lowered sum with hits on their way, fault (b)'s path),
       5 (raised offset, fault (a)), 6 (alignment, fault (d)) and 7 (sum
       kept, fault (c)). Cases 1a and 2 are ``test=hit_too_new`` and
       ``test=hit_late`` in the sign-off bench: both fail on the RTL without
       the rule (commit a1acbdf) and pass on the rule's RTL (commits 4eae79c and fa57390).
       In case 1a event A carries the overflow flag as well, as the
       interface description, section 4, requires, since groups 2 and 7
       reach its end after their too-new drops while their floors are aged.
       Cases 1b, 4, 5, 6 and 7 are ``test=hit_too_new_moved``,
       ``hit_unaligned``, ``hit_bound_raised``, ``hit_first_bcr`` and
       ``hit_same_sum`` (``make check-order``) and pass; 1b and 5 fail
       without the rule. Case 3, ``test=hit_bound_lowered``, is in ``make
       check-order`` too and expects the incomplete flag of each round's
       offset raise (the DR-21 case list, section 4). The review cases of
       the admission rule (``make review-dr21``, 17 cases, record "DR-21
       review") leave one failure, a listed miss: a group that closes a
       window while its floor is wrapped expires and drops the 16 hits of
       the next event with the overflow flag, where the interface
       description, section 2, keeps them (``review21_wrapped_close``).
       ``review21_realign`` (hits at BX 0 and 1 after a realigning
       ``fc_bcr``) and ``review21_aligned_write`` (hits in the second edge
       after the first ``fc_bcr``) pass under the count restart of the
       interface description, section 3, which tests and writes every hit
       from the edge after ``fc_bcr`` on as one of the new count.
       ``review21_raise_between``, an offset
       raised and lowered with no trigger between, passes since the
       reference model takes every raise that the copy loads, and runs in
       ``make check-flags``.
   * - Seed 45
     - A group raises its floor above a word that a channel will read again.
       In random seed 45, group 5 reads window 765 with window 813 pending.
       Channel 21 pops hits at 769 that were read below the idle threshold,
       so their flag for 813 is clear, but the future mark, which may be
       taken at a head that has just moved, is set at one of them. The mark
       of 813 is then taken at 863, and the close of 765 leaves the future
       mark behind the read pointer, where no head clears it. The close of
       813 is the last, so the channel rewinds to the future mark just as
       the floor rises to 773, and the word at 769 reads as an orbit later.
       It is never discarded, the channel counts as done at once in window
       848, and its hit at 863 is lost without a flag.
     - serious
     - The future mark is held only while every pending window's mark is
       set, so the marks lie in window order and no close leaves a set mark
       behind the read pointer (unit design, section 5.4, rules 4, 6 and 12).
       The floor rule is unchanged, and the fix costs about two gates a
       channel (97,036 logic cells against 97,105). A rule that withheld the
       floor instead (commit 6b42cbf) cost 4,035 cells and lost the hits of
       ``review45_floor_lag`` (record "Lost hit of random seed 45").
     - ``make check-floor-rewind``: ``test=floor_rewind`` (word 130) and
       ``test=random +seed=45`` (word 4970) fail without the rule and pass
       with it, and random seeds 1 to 80 pass (61, 63, 64, 79 and 80 also
       failed without it). ``make review-seed45`` (8 cases, record "Review
       of the floor rule change for seed 45"): ``review45_floor_lag`` and
       five more pass. ``review45_first_hit`` (15 cycles against 13, after
       a rewind to the exact future mark that gives back 41 words, the
       cost of DR-19) and ``review45_idle_floor`` (a channel of late hits
       keeps the idle floor from loading, 6 of 16 hits) still fail and do
       not involve the marks.
   * - DR-22
     - A double-error word dropped while the group tracks no window costs
       its hit without a flag. The word is read while the group is idle and
       dropped at once, but the ECC flag was set only while a window is
       read, so the later window that covers its time ends without it.
     - serious
     - Every double-error drop, while the group tracks a window or not,
       keeps the BX count plus three as a bound, with a valid bit in three
       voted copies, and every later window of the group that starts at or
       before the bound takes the ECC flag (the specification, section
       2.5). A word read while the group is idle and dropped after a window
       arrives takes no mark, so the bound is its only flag for the later
       windows.
     - ``test=errors,ecc_double_head``. On the frozen RTL word 201 is the
       trailer ``c0004000`` in place of ``c2004000``. ``make
       check-port-faults`` runs ``ecc_idle_double`` (a word dropped while
       its group is idle) and ``ecc_idle_read_late`` (a word read while its
       group is idle and dropped after the window arrives, whose second
       event lost the flag before every drop kept the bound). A bad word read again
       after a rewind flags the event read then, which the interface
       description, section 4, allows: ``make check-flags`` runs
       ``test=mutant_mark_stale_two_heads``, where the second event carries
       the flag with four reads counted and an event after the idle gap must
       be clean, and the same case on a copy of the RTL whose ECC flag is
       never cleared at a close, which must fail on that event.
   * - DR-23
     - The skew between the ``clk`` and ``axi_clk`` pins is not budgeted.
       ``axi_clk`` comes from a divider outside the block. Delivered 0.40 ns
       after ``clk``, it lets a status bit launched by ``clk`` reach an AXI
       register 0.10 ns before its own edge, while sign-off, which sees only
       the trees inside the block, reports +0.25 ns of hold slack. An early
       ``axi_clk`` breaks the configuration paths into the core the same way.
     - serious
     - The integration notes (section 2) allow at most 0.10 ns between the
       two pins, either way, and the constraints add it to the setup and hold
       uncertainty of every path between the clocks (0.35 ns and 0.15 ns).
     - Sign-off slack in every mode with ``constraints/cursa_evb.sdc`` (run
       full2 for the flow's figures).
