.. ============================================================================
.. full8c.rst  Run full8c: ECO repairs and sign-off on run full8's layout
.. ============================================================================

========================================
Run full8c
========================================

Run full8c is ``make signoff FLOW_CORES=8`` in a clone of commit 3dc7002
(the RTL of a1acbdf, with the ECO stage's three repairs of
``runs/full8.rst``, section 3), whose work area started as a copy of run
full8's with the ECO stage removed. Every stage up to filler found its
inputs unchanged and kept run full8's results, so the run redid the ECO
stage, the whole ``signoff run`` and the project's scripts. It started at
23:07:32.

A first start of the same run at 23:00 was stopped during the ECO stage's
extraction, when the reset repair was added. Its ``make`` process outlived
the stop and wrote failing verdicts of its dead steps into the new run's
verdict file at 23:08. Those six lines were removed from
``build/signoff-checks/steps.txt`` at 23:51, while the new run was in its
sign-off, leaving the new run's own verdicts. The run ended at 00:39:04
with exit status 2 (5,492 s), and printed::

   == verdicts
   pass  flow to GDS and ECO
   FAIL  signoff
   pass  floorplan and utilization
   pass  pins
   pass  clock trees
   pass  scan shift
   pass  control outputs after reset

1 ECO stage
===========

The extraction read the three misses of run full8, and the stage repaired
each::

   [INFO FLW-0332] eco: repair for setup slow -0.020 ns, 2 register clock pins over 0.15 ns slew, 2 reset inputs without their delay cell
   [INFO FLW-0343] u_group_6.u_matcher.range_high[1]$_DFFE_PN0P_/CLK: slew 0.251 ns, buffered at 1056.48 192.78
   [INFO FLW-0343] u_packer.fifo_data[30]$_DFF_PN0_/CLK: slew 0.232 ns, buffered at 931.2 241.92
   [INFO FLW-0346] net3448: sg13g2_dlygate4sd3_1 before 3 loads at 14.88 680.4
   [INFO FLW-0346] net15165: sg13g2_dlygate4sd3_1 before 1 loads at 1505.76 718.2
   [INFO FLW-0340] _159823_/Y (sg13g2_nand4_1): slew 1.038 ns, buffered at 2669.76 423.36
   [INFO FLW-0340] _159822_/Y (sg13g2_a22oi_1): slew 0.630 ns, buffered at 2490.72 423.36
   [INFO FLW-0302] eco_after slow: setup WNS 0.055 TNS 0.0, hold WNS 0.079 TNS 0.000 ns
   [INFO FLW-0302] eco_after fast: setup WNS 2.771 TNS 0.0, hold WNS 0.029 TNS 0.000 ns

2 Sign-off
==========

The sign-off passed 27 checks and failed one item of ``slack``::

   fail recovery/capture/slow_1p08V_125C: -0.44718 ns (at least 0), rst_n to u_trigger.offset_covers$_DFF_PN1_/RESET_B; 16 of 18696 endpoints miss, by 3.26 ns in all
   SIGNOFF FAIL cursa_evb (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup is +0.0546 ns (func and capture, slow), hold +0.0293 ns (fast), the
removal of ``rst_n`` +0.2246 ns (capture, fast), and the worst register clock
pin 108.74 ps at the typical corner, 0 of 18,984 pins over 150 ps. The
``runs/signoff.csv`` that the run wrote with ``--record`` was not taken into
the project, since the run did not pass.

The table compares the items that failed in run full8.

.. list-table::
   :header-rows: 1

   * - Item
     - full8
     - full8c
   * - setup, func and capture, slow
     - -0.0168 ns (1 endpoint)
     - +0.0546 ns
   * - removal, capture, fast
     - -0.0151 ns (2 endpoints)
     - +0.2246 ns
   * - recovery, capture, slow
     - +0.173 ns
     - -0.447 ns (16 endpoints)
   * - register clock pin slew, typical
     - 208 ps (2 of 18,984 pins)
     - 108.74 ps, 0 pins over

3 Cause of the new miss
=======================

In capture the reset synchronizers are bypassed, so ``rst_n`` reaches the
reset pin of every core register through the bypass multiplexer, and the
recovery check of the farthest of them (``u_trigger.offset_covers``) had
only 0.17 ns at the slow corner. The delay cell went before every load of
the input buffer's net, the bypass multiplexer among them, and added about
0.6 ns to that path. The repair now delays only the ``RESET_B`` pins that
the input buffer drives directly, the two flip-flops of ``u_core_reset``
(commit e517f22, checked on run full8's database). It has not yet run in a
whole ECO stage and sign-off.
