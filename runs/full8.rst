.. ============================================================================
.. full8.rst  Run full8: make signoff at the RTL with the DR-20 votes
.. ============================================================================

========================================
Run full8
========================================

Run full8 is ``make signoff FLOW_CORES=8`` in a fresh clone of commit
a1acbdf, with an empty work area, started at 19:12:45 and ended at 23:03:09
with exit status 2: 13,824 s, 3 hours 50 minutes, in one command. The RTL is
that of commit badf3ba, which adds the voted bits of design review DR-20 to
the RTL of run full7. The machine ran other jobs beside it for most of the
run, with a load of 12 to 24 threads on 15 cores.

Its verdicts, as ``make signoff`` printed them::

   == verdicts
   pass  flow to GDS and ECO
   FAIL  signoff
   pass  floorplan and utilization
   pass  pins
   pass  clock trees
   pass  scan shift
   pass  control outputs after reset
   make signoff rc=2 end Tue Dec 22 23:03:09 UTC 2026 wall 13824 s

1 Stages
========

The figures below are the flow's own lines (slow corner, the flow's
extraction from the first detailed route on).

.. list-table::
   :header-rows: 1

   * - Stage
     - End
     - Figures
   * - Synthesis
     - 19:16
     - 
   * - Floorplan, power grid, pins
     - 19:17
     - 
   * - Placement and its checks
     - 19:27
     - flow checks of the four modes pass
   * - Clock trees
     - 19:35
     - -0.192 ns (TNS -0.4) after the tree's repair (run full7: -0.131)
   * - Global route with its repair
     - 19:49
     - -0.177 ns (TNS -1.3), overflow 0 (run full7: -0.180)
   * - First detailed route
     - 20:17
     - 0 violations; -0.371 ns (TNS -8.4), hold -0.035 ns
   * - Route stage's repair round, detailed route, antenna round
     - 21:11
     - -0.072 ns (TNS -0.5), hold +0.079 ns
   * - Filler, final report, GDS
     - 21:19
     - 
   * - ECO stage
     - 21:48
     - before -0.020 ns, after -0.017 ns; repair_timing made no move
   * - ``signoff run``, 8 cores
     - about 22:50
     - section 2
   * - Own scripts
     - 23:03
     - all pass

2 Sign-off
==========

The sign-off passed 26 checks and failed two, with three items::

   fail setup/func/slow_1p08V_125C: -0.016802 ns (at least 0), u_group_7.u_matcher.g_channel[0].u_channel.g_entry[3].word[12]$_DFF_PN0_/Q to u_group_7.u_matcher.out_payload[37]$_DFF_PN0_/D; 1 of 38662 endpoints miss
   fail removal/capture/fast_1p32V_m40C: -0.015064 ns (at least 0), rst_n to u_core_reset.stage_1$_DFF_PN0_/RESET_B; 2 of 18696 endpoints miss
   fail slew/func/typ_1p20V_25C: 208.35 ps (at most 150), u_group_6.u_matcher.range_high[1]$_DFFE_PN0P_/CLK; 2 of 18984 pins over
   SIGNOFF FAIL cursa_evb (not signed off): 26 passed; failed: slack, clocks

The lock check was not applicable, because the clone stood outside the
project's usual place, and the record check had no earlier record to
compare with.

3 Causes
========

Setup. The one failing path runs through an ``sg13g2_nand4_1`` at 1.04 ns
and an ``sg13g2_a22oi_1`` at 0.63 ns output slew, each driving a long wire
(46 and 55 fF). Neither cell has a larger size in the kit, and the ECO
stage's ``repair_timing`` found no move. The ECO stage now buffers every
output over 0.4 ns slew on a failing setup path at its driver
(``flow/eco_drivers.tcl``). On the finished database of this run that step
buffered exactly these two outputs, and the extraction after the stage read
+0.057 ns.

Removal. In capture the tester times ``rst_n`` as data against the clock of
a register that the sign-off picks (here ``u_group_2`` at 1.435 ns at the
fast corner), while the clock of the reset synchronizer arrives at 1.538
ns. Run full7 had +0.014 ns at the same check. The ECO stage now puts a
``sg13g2_dlygate4sd3_1`` after the input buffer of each reset port.

Clock slew. Two registers hang on trunk nets of the tree, whose far ends
read 0.25 and 0.23 ns at the slow corner: ``u_group_6.u_matcher.range_high[1]``
on ``clknet_9_64_0_clk_regs`` (a ``sg13g2_buf_16`` driving 292 fF, loads 300
to 385 um away) and ``u_packer.fifo_data[30]`` on ``clknet_9_66_0_clk_regs``.
No other register clock pin is over 0.14 ns. The ECO stage now gives each
register clock pin over 0.15 ns (slow) a buffer of its own at the
register. The two registers keep at least 0.2 ns of setup and 0.38 ns of
hold slack (slow) on the paths they launch and capture, which covers the
added buffer.

4 Follow-up
===========

Run full8c repeats the ECO stage and the whole sign-off on this run's
finished database with the three repairs above (commit 3dc7002, the RTL of
a1acbdf), from the same stages through filler (``runs/full8c.rst``).
