.. ============================================================================
.. full15e.rst  Run full15e: the ECO stage of run full15 again, and sign-off
.. ============================================================================

========================================
Run full15e
========================================

Run full15e is the ECO stage and ``make signoff FLOW_CORES=12
SIGNOFF_NARROW=0 SIGNOFF_RELEASE=`` on run full15's finished database (RTL
of 8d14ee4), with the flow of commit 93f6ed5. The stages through finish
were kept by their stamps (their inputs are unchanged since full15). The
ECO stage changed in four ways since full15:

- ``flow/eco_extract.tcl`` renames the ten nets that share their names with
  the clock band cells of ``flow/cts_prepare.tcl`` (commit 7734766);
- ``repair_port_clocks`` (``flow/eco_drivers.tcl``) gives reset synchronizer
  registers clocked more than 0.3 ns from their clock's mean a chain of
  their own from the nearest point of their clock path, and removes the
  buffers of the old branch that it leaves without a load;
- ``repair_launch_skew`` clocks a register that launches a setup miss left
  after sizing and the slow-driver buffers from a higher level of its tree,
  where every corner's setup and hold room allows it;
- setup repair sizes only (``-skip_buffering``).

Two attempts of the stage stopped before this one. The first ran the
synchronizers' pass after the repair's global routing estimate, with
placement estimates of its own, and stopped on ``EST-0104`` (inconsistent
parasitics state); the second ran it before that estimate and stopped on
the same message at the next buffer insertion. The third took the chain's
length from the balance chain's extracted stage delay, with no estimate,
and its setup repair stopped on ``RSZ-0074`` (no tree from the global
routes of a net) in a rebuffering move. This run is the fourth. Its
extraction (``eco_extract.tcl``, 8 minutes) is the one that the third
attempt wrote from the same database and script; the stage's repair, route,
report and GDS ran from it by the stage's own commands, and its stamp was
written as ``flow/stamp.sh`` writes it.

1 ECO stage
===========

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - full15
     - full15e
   * - Setup WNS, TNS on the stage's extraction, before repair
     - -0.925, -2.1
     - -0.925, -2.4
   * - Setup WNS, TNS on the stage's extraction, after repair
     - -0.301, -1.3
     - -0.305, -1.1
   * - Hold WNS on the stage's extraction after repair, slow and fast
     - +0.139 and +0.031
     - +0.055 and +0.031
   * - ECO final report, setup WNS and TNS; hold slow and fast
     - -0.101, -0.2; +0.127 and +0.030
     - -0.097, -0.2; +0.079 and +0.018
   * - ``clk`` register clock, mean (earliest to latest), after repair
     - 3.612 (3.150 to 3.989)
     - 3.755 (3.354 to 4.030)
   * - ``axi_clk`` register clock, mean (earliest to latest), after repair
     - 4.195 (3.896 to 5.061)
     - 4.179 (3.892 to 4.463)

The ``clk`` figures moved with the renaming alone: the stage's extraction
before any repair reads a mean of 3.752 ns against 3.611 ns in full15,
since the SPEF entries of the ten clock band nets now match their pins.

The synchronizers' pass moved both stages of ``u_axi_reset`` (+0.839 and
+0.866 ns from the mean of ``axi_clk``) onto 42 stages of ``sg13g2_buf_8``
from the ``axi_clk`` port, 100 um away, at 0.098 ns a stage (the mean of 16
stages of the balance chain), 4.103 ns expected against a target of 4.097
(the mean less 0.1 ns). It removed the far-sink buffers and the four
repeaters of the old branch. The setup repair resized nine cells, the
slow-driver pass buffered three ``sg13g2_a221oi_1`` outputs (1.64, 0.91 and
0.65 ns of slew), and the skew pass clocked ``read_scan`` of group 6's
matcher 0.397 ns earlier (slow; 0.176 fast) and ``read_en`` 0.162 ns
earlier. It left ``read_addr[8]``, which needs 0.323 ns and has 0.017 ns of
setup room into it: the address register is both an end and a start of the
failing paths, so an earlier clock on it moves its own misses. The detailed
route of the 77 changed nets ended with 0 violations and needed no antenna
round.

2 Sign-off
==========

``make signoff`` ran the base's ``signoff run --record`` at 12 threads from
18:21. Verdicts in the order they came:

.. list-table::
   :header-rows: 1

   * - Check
     - full15e
     - full15
   * - lock, design, size, placement, antenna, grid, lvs, drc, macros,
       electrical, corners, bench (16 of 16), coverage, mutants
     - pass
     - pass
   * - structure, equiv (6 of 6 comparisons), crossings, power, parasitics,
       gatesim, rtl
     - every item passes; each check failed only on its pending item,
       "nothing fails under the pending row", and those rows are removed
     - error or fail on the ten net names
   * - slack
     - open: setup -0.305 ns in ``func`` and ``capture`` (slow), 7 of
       42,962 endpoints, 1.051 ns in all; 55 of 57 items pass
     - open: setup -0.301 ns, 11 endpoints; removal -0.403 ns
   * - ir, clocks
     - every item passes; each failed only on its pending item, and those
       rows are removed
     - ir stopped on the net names; clocks failed on the port skew of
       ``axi_clk`` (0.839 ns)
   * - exceptions, constrained, sdc
     - pass
     - pass
   * - routing, levels, goals, faults, record
     - no verdict when the commit landed (the run had taken 100 minutes)
     - no verdict at landing

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.30484 ns (at least 0), u_group_6.u_matcher.read_addr[8]$_DFFE_PN0P_/Q
        to u_group_6.u_matcher.read_addr[2]$_DFFE_PN0P_/D; 7 of 42962 endpoints miss, by 1.051 ns in all

Removal in ``capture`` now passes at every corner. From ``axi_rst_n`` to the
two stages of ``u_axi_reset`` it is +0.172 ns (slow), +0.113 (typical) and
+0.072 (fast), against -0.403, -0.373 and -0.329 at full15. The worst hold
or removal of all modes and corners is +0.051 ns (``capture``, fast,
``rst_n`` to ``u_group_3.u_matcher.oldest[15]``).

3 What is left
==============

Setup on group 6's read address is the one timing miss. The failing paths
start at ``read_addr[8]`` (and, before the skew pass, ``read_scan`` and
``read_en``) and run about 700 um east along the south edge, under group
7's SRAM, and back to the address multiplexer at x 1223 um: in this
placement group 6's logic fills the strip between the south SRAM row and
the die edge over some 1,900 um (runs/routed.png). The ECO stage cannot
shorten that path. Two well-founded attempts have now missed at this RTL
(full15's ECO stage, -0.301 ns, and this one, -0.305 ns). What the next
layout needs is a placement that keeps group 6's matcher compact next to
its SRAM, or a register after the pick of the read address; neither has
been run.

``repair_launch_skew``'s header comment names the registers of the trial
on full15's ECO database (read_scan, read_en and a channel's select
register); in this run it took the worst ten paths of each endpoint and
found ``read_scan``, ``read_en`` and ``read_addr[8]``.

The sign-off's steps after the sign-off run (floorplan, pins, clock
report, scan shift and X check on the final database), the release run,
the narrow revision and the views were not run at this RTL.
