.. ============================================================================
.. cts_band.rst  Clock tree by band between the SRAM rows
.. ============================================================================

========================================
Clock tree by band
========================================

Run full11c failed the port skew of ``clk`` (0.537 ns in func and 0.686 ns
in capture, against 0.5) and the capture recovery from ``rst_n`` (-0.100
ns), because its register clock tree arrived from 2.83 to 3.98 ns at the
slow corner. The trials below ran the clock tree stage alone, ``make cts
FLOW_CORES=4``, on the placement of the RTL of 0540109, and measured the
arrival of every ``clk`` register at the slow corner on placement
parasitics, with the same latency figure that sign-off's port budgets use.

1 Cause
=======

The tree builder made one H-tree over the whole core. The three SRAM rows
(A and B stacked at y = 842 to 1302 um, C at 260 to 480 um, all west of x
= 2236 um) leave only the 80 um gaps between macros for its trunk, so a
buffer whose place falls on a row is moved to the row's edge. The path to
the north band went west from the root at (1570, 828) to x = 404, back
east, and then over one wire of about 1,400 um from
``clkbuf_4_6_1_clk_regs`` at (876, 737) to ``clkbuf_5_12_0_clk_regs`` at
(1554, 1466)::

  clkbuf_5_12_0_clk_regs    sg13g2_buf_16   1554.2   1466.6 fanout 2
  clkbuf_4_6_1_clk_regs     sg13g2_buf_16    876.5    737.1 fanout 3
  clkbuf_4_6_0_clk_regs     sg13g2_buf_16    687.8    737.1 fanout 2
  ...
  clkbuf_2_1_2_clk_regs     sg13g2_buf_16    404.2    827.8 fanout 3

By band, the mean arrival was 3.83 ns east of the macros, 3.84 ns between
rows B and C, 3.88 ns south of row C and 4.01 ns north of row A, with the
north band's registers up to 4.41 ns and a write stage of group 5 at the
end of row B at 4.54 ns.

2 Fix
=====

``flow/cts_prepare.tcl`` moves the register and gate sinks of ``clk`` onto
five band nets before the tree is built: west of the macros, one band
between each pair of merged SRAM rows (rows less than 100 um apart count as
one), and the east strip split at the middle of the die. Each band net is
driven by a ``sg13g2_slgcp_1`` clock gate held open by a tie cell at the
centre of its sinks. The tree builder then builds one tree a band and a
top tree over the five gates. A buffer does not serve here, because the
tree builder skips a net that already holds one (CTS-0105), and an inverter
pair is copied to every register by ``repair_clock_inverters`` before the
tree is built. ``flow/cts_finish.tcl`` then puts ``sg13g2_buf_8`` buffers
ahead of the gates of the earlier bands, in up to three rounds, until each
band's mean arrival is within half a buffer of the latest band's.

3 Results
=========

The arrivals of the 20,190 ``clk`` registers at the slow corner on
placement parasitics were as follows.

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean (ns)
     - Earliest (ns)
     - Latest (ns)
     - Worst from the mean (ns)
   * - One tree over the core (0540109)
     - 3.897
     - 3.567
     - 4.538
     - +0.641
   * - Five bands, no balance
     - 4.007
     - 3.604
     - 4.220
     - -0.402
   * - Five bands with the band balance
     - 4.207
     - 3.994
     - 4.349
     - -0.213

The band balance was measured by running its code on the database of the
second row, where it added 4, 3 and 1 buffers ahead of the gates between
rows B and C, south of row C and in the north-east, and one more to each of
three bands in its second round. The clock tree stage with the bands, before
the balance, read setup -0.319 ns against -0.265 ns with 1,643 hold buffers
against 2,747.

The first whole run with the bands is run full12 (``runs/full12.rst``). Not
checked by these trials: the spread after routing and extraction, and the
equivalence and structure checks of sign-off on the open gates.
