.. ============================================================================
.. full11.rst  Run full11: make signoff at fix (a) of DR-19
.. ============================================================================

========================================
Run full11
========================================

Run full11 is ``make signoff FLOW_CORES=8`` from an empty work area at
commit 0540109, the RTL of 15deca5 (fix (a) of DR-19). It started at
08:05:38. Synthesis, placement, clock tree, route stage and filler ran
through in 142 minutes, with the same figures as run full10 at every stage
that run full10 reached. The ECO stage then stopped twice on faults of its
own scripts, and each fault was fixed and the run started again in the
same work area, where every stage up to filler kept its results (their
inputs' content unchanged):

- full11 stopped at 10:28 on FLW-0348: the reset delay repair took an
  antenna diode on ``axi_rst_n`` (``ANTENNA_352``) for the port's input
  buffer. Fixed in 628b550, which also splits the record and release runs
  of ``make signoff``, since signoff 1.6d refuses ``--record`` with
  ``--release``.
- full11b, started at 11:10, stopped at 11:37 on ODB-1200: the repair put the synchronizer
  pins of both reset ports behind one delay cell, though they hang on two
  nets. Fixed in c68c7bd, which also runs the SRAM pin repair in the ECO
  round, since ``u_group_5``'s ``B_DOUT[8]`` read 66.9 fF against 64 on
  the stage's extraction.
- full11c, at c68c7bd with ``SIGNOFF_RELEASE=`` (no release runs), started
  at 11:49:39 and ran the ECO stage, the record run of the sign-off and
  the project's scripts beside the narrow stage.

1 Timing by stage
=================

The run's timing by stage, slow corner unless marked, was as follows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Note
   * - Synthesis
     -
     - 202,243 cells with buffers, filler and taps aside
   * - Clock tree, after repair
     - -0.265 (TNS -2.1)
     - hold +0.032 (slow) and +0.027 (fast)
   * - Global route
     - -0.807 (TNS -6.6)
     - hold at the fast corner -0.001
   * - Route stage, first extraction
     - -0.645 (TNS -38.5)
     - hold -0.074
   * - Route stage, after its repair
     - -0.135 (TNS -0.2)
     - hold +0.058 and +0.029
   * - Final report of the flow
     - +0.143
     - flow's extraction; hold +0.037 and +0.022
   * - ECO stage, before (own extraction)
     - -0.113 (TNS -0.1)
     - one endpoint, ``u_group_4.u_matcher.prepared_channel[1]``; one
       SRAM output over its load limit (-4.6%)
   * - ECO stage, after (full11c)
     - -0.111 (TNS -0.1)
     - hold +0.059 and +0.030; repair_timing gained 0.010 ns with one
       buffer and the slow-driver repair found no driver over 0.4 ns

2 The failing path
==================

The one failing path of the ECO stage ends on a scan flip-flop of group 4
through two long wires::

   place31919/X (sg13g2_buf_16)   0.314 pF   wire 0.225 ns to _252460_/B1, slew 0.433 ns
   place31632/X (sg13g2_buf_16)   0.415 pF   wire 0.348 ns to prepared_channel[1]/D, slew 0.665 ns
   library setup time 0.528 ns
   slack -0.111 ns (VIOLATED)

The drivers keep a fast edge at their outputs (0.06 to 0.07 ns), so the
slow-driver repair, which looks at output slews, passes them over. Group 4
is placed in two parts, above and below the SRAM row between them (the
layout picture of full11c, which ``runs/routed.png`` held until run full12), and the path crosses from one to the
other. Commit 8269168 gives each load on a failing path whose input slew is
over 0.4 ns, while its driver's is not, a repeater halfway along the wire.
On full11c's ECO database it places two repeaters, and the path reads
+0.446 ns before their nets are routed.

3 Sign-off
==========

The record run of full11c (``signoff run --record``, no release bars)
ended with::

   FAIL  slack        54 of 57 items passed, 1236 s
     fail setup/func/slow_1p08V_125C: -0.11088 ns, u_group_4.u_matcher.tag_b_channel[0]$_DFF_PN0_/Q to u_group_4.u_matcher.prepared_channel[1]$_DFF_PN0_/D; 1 of 41311 endpoints miss
     fail recovery/capture/slow_1p08V_125C: -0.09967 ns, rst_n to u_group_1.u_input_1.entry[29]$_DFF_PN0_/RESET_B; 35 of 20016 endpoints miss
     fail setup/capture/slow_1p08V_125C: -0.38852 ns, rst_n to u_group_3.u_input_1.u_gate_1.u_gate/GATE; 5 of 41300 endpoints miss
   FAIL  clocks       22 of 24 items passed, 2605 s
     fail port_skew/func/slow_1p08V_125C/clk: 0.53739 ns (at most 0.5); 200 of 1899 port registers over
     fail port_skew/capture/slow_1p08V_125C/clk: 0.68631 ns (at most 0.5); 500 of 19902 port registers over
   SIGNOFF FAIL cursa_evb (not signed off): 26 passed; failed: slack, clocks

Every other check passed, among them design, size, structure, antenna,
bench (16 of 16), equiv, coverage, LVS (10 of 10), parasitics, electrical
(28 of 28), routing, DRC, IR drop and hold (+0.0299 ns). The record check
wrote 16 figures to ``runs/signoff.csv``. The func setup miss is the path
of section 2. The capture misses and the port skew share one cause: the
register clock tree arrives from 2.83 to 3.98 ns at the slow corner in the
flow's final report (2.91 to 4.08 on the ECO stage's extraction), so ports timed
against the mean arrival meet registers clocked up to 0.77 ns early. That
spread is set in the clock tree stage and was not traced further in this
run.

4 ECO stage with the repeaters
==============================

Run full11d is ``make eco FLOW_CORES=4`` at commit 8269168 in a copy of
full11c's work area up to filler, run beside full11c's sign-off. It ended
at 13:41:55::

   [INFO FLW-0349] u_group_4.u_matcher.prepared_channel[1]$_DFF_PN0_/D: slew 0.679 ns from place31632/X, repeater at 2093.76 1075.41
   [INFO FLW-0349] _252460_/B1: slew 0.439 ns from place31919/X, repeater at 1975.2 1067.85
   [INFO FLW-0302] eco_after slow: setup WNS 0.017 TNS 0.0, hold WNS 0.059 TNS 0.000 ns
   [INFO FLW-0302] eco_after fast: setup WNS 2.709 TNS 0.0, hold WNS 0.030 TNS 0.000 ns

The stage's extraction read within 0.001 ns of sign-off's on full11c's
failing path (-0.111 against -0.11088), so the func setup miss is expected
to close. No sign-off ran on full11d's database, and the capture and port
skew misses of section 3 are not touched by the ECO stage.

5 Not run
=========

The narrow stage ran beside the sign-off and had not finished when the
record was written. The release runs, the narrow revision's sign-off and
the views of both revisions were not run.
