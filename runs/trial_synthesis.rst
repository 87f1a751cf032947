.. ============================================================================
.. trial_synthesis.rst  Trial syntheses and the choice of OPEN_WINDOWS
.. ============================================================================

==========================================
Trial synthesis and sizing
==========================================

The whole RTL was synthesized with the flow's Yosys script at 8.3167 ns, with
the SRAM and standard-cell Liberty of the slow corner. Logic cells are counted
as the sign-off size check counts them, buffers and ties aside, from the
synthesized netlist (``1_2_yosys.v``). The sign-off size check read the first
netlist as::

   FAIL  size         1 of 2 items passed, 61 s
           fail cells: 1.1692e+05 cells (at most 96000), buffers and ties aside; 64000 planned

1 Results
=========

The trial syntheses are compared below. The last row is the RTL of commit
05e2197, after the area reductions of section 3 and with the window-bus stage
and the channel-input clock gates of the placement trials.

.. list-table::
   :header-rows: 1

   * - Run
     - ``OPEN_WINDOWS``
     - ABC script
     - Logic cells
     - Flip-flops
     - Logic area (mm2)
   * - synth-ow4-area
     - 4
     - area (``ABC_AREA = 1``)
     - 116,921
     - 17,854
     - 1.73
   * - synth-ow4-speed
     - 4
     - speed (``ABC_AREA = 0``)
     - 106,258
     - 17,854
     - 1.79
   * - synth-ow2-area
     - 2
     - area (``ABC_AREA = 1``)
     - 101,080
     - 15,231
     - 1.48
   * - synth-ow2-speed
     - 2
     - speed (``ABC_AREA = 0``)
     - 94,681
     - 16,316
     - 1.62

2 Diagnosis
===========

The block is more than three times the 32,000 logic cells of the plan's
estimate. The eight matcher groups take about 68,000 cells (8,600 a group
against the plan's 2,250 for a group's read and write sides), the merge tree
with packer and FIFO control about 11,700, the write arbiters 8,300, the
channel inputs 4,600 and the trigger unit 4,400. In a matcher group about
1,100 cells follow ``OPEN_WINDOWS``; the rest are the four channels' prefetch
queues with their multiplexers and window testers, the decoder, the flag tests
and the earliest-of-four select. The plan's estimate of 18,000 other cells for
the eight groups did not count the window tests of every held word nor the
triplicated pointers.

The area script of ABC gives more cells than the speed script on this RTL,
because it maps to more, smaller gates; the speed script also maps for delay,
which the 8.3167 ns period wants.

3 Decisions
===========

``OPEN_WINDOWS`` is set to 2, the value of the accepted range (2 to 6) that
comes nearest the planned 32,000 cells. With two windows a group tracks the
current window and one pending window, and a third trigger waits in the
trigger queue.

The flow uses ABC's speed script (``ABC_AREA = 0``).

The units are reduced in area without change at the ports: elastic buffers,
trigger queue and write pointers, and the matchers' testers and queues.

With these, the flow's synthesis holds 94,681 logic cells, under the sign-off
bar of 96,000 but three times the plan's 32,000, so the size check passes and
the plan's estimate stays unmet. The specification's ``cells`` limit of
64,000 is itself twice the requirements' figure and is listed as such in
``signoff/pending``.
