.. ============================================================================
.. upset_runs.rst  Upset runs of the event-alignment bits (DR-20)
.. ============================================================================

========================================
Upset runs of the event-alignment bits
========================================

1 Runs
======

``make check-upset`` builds the testbench with ``tb/cursa_evb_upset.sv``
bound into it and runs ``+test=upset`` once for each bit below and once
without an upset. Sixteen triggers in consecutive crossings share 120 hits,
so the readout FIFO fills while the stream is held and the merge tree, the
groups and the trigger queue wait. The upset is armed in that stall and
inverts the named flip-flop between two edges, in the first cycle in which it
holds the value given. An added window is armed only once every event has
been written out. Six overlapping events follow, every word is compared with
the reference model, and ``UPSET_COUNT`` must read 1 (0 in the control run).
Each run takes about 1.3 s at 8.3167 ns.

The runs and the flip-flop each one inverts are listed below (group 3 for the
group's bits).

.. list-table::
   :header-rows: 1

   * - Run
     - Bit
     - Inverted from
   * - ``group_valid_set``, ``group_valid_clear``
     - Group output valid
     - 0 in the stall, 1 with a hit
   * - ``group_end_set``, ``group_end_clear``
     - Group output end bit
     - 0 with a hit, 1 with an end marker
   * - ``window_source_set``, ``window_source_clear``
     - Window valid in the trigger unit's dispatch register
     - 0 when idle, 1 with a window
   * - ``window_bus_set``, ``window_bus_clear``
     - Window valid in ``u_window_bus``
     - 0 when idle, 1 with a window
   * - ``window_stage_set``, ``window_stage_clear``
     - Window valid in the group's ``u_window_stage``
     - 0 when idle, 1 with a window
   * - ``window_input_set``, ``window_input_clear``
     - Window valid in the matcher's input register
     - 0 when idle, 1 with a window
   * - ``header_set``, ``header_clear``
     - Header request
     - 0 in the stall, 1 with a header
   * - ``header_no_window_set``
     - Header ``no_window`` bit
     - 0 with an aligned header

2 Single flip-flops
===================

The runs were made with the testbench of this record on the RTL of commit
d8fb929, where each bit is one flip-flop (target file
``tests/cases/upset/single_flops.svh``). The control run passes and every
upset run fails on the events:

::

   upset none: pass
   upset group_valid_set: cursa_evb_tb.dut.u_group_3.u_matcher.out_valid inverted from 0 at edge 1155
   BENCH FAIL word 576 expected 5a02b74e actual 5e02b950 (hit of event 4)
   upset group_valid_clear: cursa_evb_tb.dut.u_group_3.u_matcher.out_valid inverted from 1 at edge 1553
   BENCH FAIL word 578 expected 5e02b950 actual 6002ba51 (hit of event 4)
   upset group_end_set: cursa_evb_tb.dut.u_group_3.u_matcher.out_end inverted from 0 at edge 1553
   BENCH FAIL word 578 expected 5e02b950 actual 6002ba51 (hit of event 4)
   upset group_end_clear: cursa_evb_tb.dut.u_group_3.u_matcher.out_end inverted from 1 at edge 1594
   BENCH FAIL word 609 expected c0089004 actual 58000000 (hit of event 4)
   upset window_source_set: cursa_evb_tb.dut.u_trigger.win_valid inverted from 0 at edge 5531
   BENCH FAIL word 1953 expected 40e3c064 actual c0000010 (hit missing from event 16)
   upset window_source_clear: cursa_evb_tb.dut.u_trigger.win_valid inverted from 1 at edge 1615
   BENCH FAIL watchdog at edge 40020 with 1 events due
   upset window_bus_set: cursa_evb_tb.dut.u_window_bus.g_stages.stage[0][75] inverted from 0 at edge 5531
   BENCH FAIL word 1953 expected 40e3c064 actual c0000010 (hit missing from event 16)
   upset window_bus_clear: cursa_evb_tb.dut.u_window_bus.g_stages.stage[0][75] inverted from 1 at edge 1616
   BENCH FAIL watchdog at edge 40020 with 1 events due
   upset window_stage_set: cursa_evb_tb.dut.u_group_3.u_window_stage.g_stages.stage[0][75] inverted from 0 at edge 5531
   BENCH FAIL word 1969 expected 58e44470 actual 48e44c68 (hit of event 16)
   upset window_stage_clear: cursa_evb_tb.dut.u_group_3.u_window_stage.g_stages.stage[0][75] inverted from 1 at edge 1617
   BENCH FAIL word 733 expected 40026001 actual 58026c0d (hit of event 6)
   upset window_input_set: cursa_evb_tb.dut.u_group_3.u_matcher.bus_valid inverted from 0 at edge 5531
   BENCH FAIL word 1969 expected 58e44470 actual 48e44c68 (hit of event 16)
   upset window_input_clear: cursa_evb_tb.dut.u_group_3.u_matcher.bus_valid inverted from 1 at edge 1618
   BENCH FAIL word 733 expected 40026001 actual 58026c0d (hit of event 6)
   upset header_set: cursa_evb_tb.dut.u_trigger.header_valid inverted from 0 at edge 1155
   BENCH FAIL word 610 expected 80140c40 actual 80180c80 (header)
   upset header_clear: cursa_evb_tb.dut.u_trigger.header_valid inverted from 1 at edge 1615
   BENCH FAIL word 732 expected 80180c80 actual 801c0cc0 (header)
   upset header_no_window_set: cursa_evb_tb.dut.u_trigger.header_no_window inverted from 0 at edge 1615
   BENCH FAIL word 733 expected 40026001 actual c0000006 (hit missing from event 6)

A lost window leaves its event without the groups' end markers, so the last
event never ends and the watchdog stops the run. A first version armed the
added windows in the stall as well. There they changed no event, because
every group already tracked its two windows and ignored the third, and the
runs failed only on ``UPSET_COUNT`` (0 against 1). The added windows are
therefore armed once every event has been written out.

3 Voted bits
============

On the testbench's branch, whose RTL holds every bit above in three voted
copies (commits b02427b and badf3ba, merge 3e75e5c), ``make check-upset``
passes every run in 91 s. Each upset leaves all 22 events exact and is
counted once:

::

   upset none: pass
   upset group_valid_set: pass
   ...
   upset header_no_window_set: pass
   events 22, lost triggers 0, words 2316, hits 312, late hits 0, overflow 0, ecc 0, lost 0, unaligned 0, incomplete 0
   UPSET_COUNT reads 1, expected 1          (15 runs; 0 in the control run)

The stimulus and the moments are those of section 2, since each upset lands
at the same edge on both RTLs. Only the target file differs
(``tests/cases/upset/voted_copies.svh``: copy 0 of ``u_out_valid``,
``u_out_end``, ``u_window_valid``, ``u_window_bus_valid``,
``u_window_stage_valid``, ``u_bus_valid``, ``u_header_valid`` and
``u_header_no_window``). Before commit badf3ba the matcher's input register
was still a single flip-flop, and its two runs failed on the voted RTL of
b02427b with the same lines as in section 2.

4 Not checked
=============

Upsets of the fields that are not voted (the header fields, ``out_blank``
and the payload of merge words) were not run; by the specification, section
2.5, each corrupts one word and leaves the events aligned. Upsets were
injected in group 3 only, and in the RTL only, since the runs reach into its
hierarchy.
