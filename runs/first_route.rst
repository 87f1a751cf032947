.. ============================================================================
.. first_route.rst  First clock trees and route of the whole block
.. ============================================================================

==========================================
First route of the whole block
==========================================

Run route1 took the placed database of run place4 (RTL of commit cb6e928,
110,787 cells) through the clock trees, timing repair, global route, antenna
repair and detailed route. The placed work area was copied, and the content
stamps kept synthesis, floorplan and placement::

   stamp.sh: synth inputs unchanged, results kept
   stamp.sh: floorplan inputs unchanged, results kept
   stamp.sh: place inputs unchanged, results kept
   make[1]: Nothing to be done for 'place'.

The netlist misses setup by about 10 ns in the matcher, so timing was not a
goal of this run. Setup repair was bounded, and the run was judged at global
route on overflow alone.

1 Clock trees
=============

The tree builder made one tree for each clock from ``sg13g2_buf_16``, with
clusters of at most 8 sinks and a buffer every 100 um on the trunks. The SRAM
clock pins were taken off the clock net before the tree was built::

   [INFO FLW-0203] 18 SRAM clock pins held back from the tree
   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0099]  Sinks 15584
   [INFO CTS-0100]  Leaf buffers 2109

The ``axi_clk`` tree (114 registers) came out 1.188 ns ahead of the ``clk``
tree. A chain of ``sg13g2_buf_8`` was put ahead of its root until the mean
register arrivals agreed. The first attempt sized the chain from the first
buffer, which added only 0.079 ns because it also takes load off the port's
driver. The later ones add 0.094 ns each, and the chain overshot::

   [INFO FLW-0212] 15 sg13g2_buf_8 ahead of axi_clk, 0.094 ns each, gap now -0.203 ns

Each round now closes four fifths of the remaining gap, and an overshoot takes
the newest buffer out again::

   [INFO FLW-0212] 13 sg13g2_buf_8 ahead of axi_clk, 0.094 ns each, gap now -0.015 ns

Each SRAM then got one ``sg13g2_buf_4`` beside its clock pins, fed from the
``clk`` tree net whose arrival puts the pins 0.8 ns ahead of the mean
register clock (section 2). Two passes left the readout FIFO at 0.53 ns and
group 0 at 1.22 ns, since the buffer's delay depends on the net it hangs on.
The hook now makes up to four passes, tries a net not yet tried for each SRAM
still more than 50 ps off, and keeps the best net found.

The tree figures after the repair of section 3 are given below (placement
parasitics; register latency from the clock port, the mean and the range).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow (ns)
     - Fast (ns)
   * - ``clk`` insertion delay, mean
     - 3.435
     - 1.826
   * - ``clk`` register range
     - 3.165 to 4.018
     - 1.650 to 2.318
   * - ``axi_clk`` insertion delay, mean
     - 3.476
     - 1.777
   * - ``axi_clk`` register range
     - 3.323 to 4.531
     - 1.741 to 2.524
   * - Skew between the means (``clk`` less ``axi_clk``)
     - -0.041
     - 0.048
   * - SRAM clock pins ahead of the ``clk`` mean
     - 0.749 to 0.852 (mean 0.799)
     - 0.356 to 0.474 (mean 0.411)

The spread within ``clk`` (0.85 ns at the slow corner) is the tree's main
fault. Registers side by side in group 3 sit 0.85 ns apart, and the late ones
hang on branches that cross the SRAM rows. The tree builder clusters sinks
over the bounding box and sees the SRAM rows with their keep-outs as three
blockages, so a buffer whose place falls on a row is moved to its edge. For
example, ``clkbuf_9_193_0_clk_regs`` stands north of row A at (1115, 1315) and
drives leaf buffers in channel BC at (930, 700), and
``clkbuf_4_6_1_clk_regs`` drives 1,215 um of wire (0.21 pF), which costs the
next stage 0.57 ns::

   0.21    0.06    0.15    2.61 ^ clkbuf_4_6_1_clk_regs/X (sg13g2_buf_16)
   0.04    0.06    0.57    3.17 ^ clkbuf_5_12_0_clk_regs/X (sg13g2_buf_16)
   ...
   0.04    0.05    0.43    4.22 ^ clkbuf_leaf_206_clk_regs/X (sg13g2_buf_16)

The fix is a tree for each band (north band, channel BC, south band and east
strip), each built over its own sinks from a root buffer in the band, with
the band roots fed from the west-edge pin and balanced as the two clocks
are. It was not made in this run.

The two flip-flops of the AXI reset synchronizer stand at the west edge next
to ``axi_rst_n``, 2,600 um from the rest of the ``axi_clk`` domain. The tree
builder's repair of long clock nets reached them through a chain of wire
buffers, and they are clocked about 1 ns after the other AXI registers.

2 SRAM clock advance
====================

The advance of the SRAM clock pins comes from the SRAM's Liberty at the slow
corner (1.08 V, 125 C) and from the capture flip-flop ``sg13g2_sdfrbpq_1``.

.. list-table::
   :header-rows: 1

   * - Path
     - Figures
     - Effect of an advance
   * - Read data into the capture register
     - ``B_DOUT`` clock to output 6.56 to 6.86 ns over the table, 6.62 ns at
       the slews and loads seen, 6.95 ns with the 5% derate; register setup
       0.36 ns; 8.317 less 0.25, 6.95 and 0.36 leaves 0.76 ns for the wire
     - gains the advance
   * - Address, enables and write data into the SRAM
     - setup of ``A_ADDR`` and ``B_ADDR`` is negative (-0.07 to -1.27 ns),
       of ``MEN``, ``WEN`` and ``REN`` up to 0.97 ns; worst placed path 2.52
       ns of slack (readout FIFO ``B_MEN``), the next 3.05 ns
     - loses the advance
   * - Hold into the SRAM
     - hold of ``A_DIN`` and the addresses 0.85 to 1.03 ns at the slews seen,
       against a register clock to output of 0.30 ns; worst placed path -0.66
       ns
     - gains the advance

The advance must therefore be at least 0.7 ns for the hold from a register
straight into the SRAM, the read path gains all of it, and the address paths
can give up to about 2 ns. It is set to 0.8 ns (``SRAM_CLOCK_ADVANCE``). With
the taps in place the read path had 0.82 ns of slack at the slow corner (0.25
ns with ideal clocks), the worst SRAM input 1.57 ns of setup slack, and the
SRAM input hold -0.23 ns, on write data from group 3 registers on the late
branch of section 1. The advance at the fast corner follows from the tree,
0.36 to 0.47 ns.

3 Timing repair after the tree
==============================

The constraints were read again once the tree was built, so that the port
budgets count from the mean register clock. Setup repair was then bounded.
A first bound, ``-max_iterations 400``, limits only the pass on the worst
path, and the pass over all violating endpoints ran on behind it::

   [INFO RSZ-0099] Repairing 18998 out of 18998 (100.00%) violating endpoints...
       1242* |      49 |     673 |      454 |      0 |   237 |    +0.2% |   -5.756 |   -12190.6 |   -33423.7 |  18998 |

That run was stopped after 17 minutes. The bound is now 600 moves on the worst
path and no pass over the other endpoints (``CTS_SETUP_REPAIR_ARGS =
-max_iterations 600 -repair_tns 0``). Hold repair is not bounded::

   [INFO RSZ-0099] Repairing 1 out of 18998 (0.00%) violating endpoints...
   [INFO RSZ-0040] Inserted 278 buffers.
   [INFO RSZ-0051] Resized 282 instances: 282 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 2551 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 451 hold buffers.

The 451 hold repairs are 1,503 ``sg13g2_dlygate4sd3_1``. With the reworked
netlist the bound is lifted by setting ``CTS_SETUP_REPAIR_ARGS`` empty and
``SKIP_INCREMENTAL_REPAIR`` to 0.

4 Global route
==============

Global route used reserves of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on
Metal4 and Metal5, and ended without overflow after 8 of its 30 extra
iterations::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          359416        214632           59.72%             0 /  0 /  0
   Metal3          669219        383014           57.23%             0 /  0 /  0
   Metal4          881634        184999           20.98%             0 /  0 /  0
   Metal5         1160570        252336           21.74%             0 /  0 /  0
   Total          3070839       1034981           33.70%             0 /  0 /  0

Antenna repair at global route found 198 violations and cleared them in four
rounds with 226 ``sg13g2_antennanp`` and 79 jumpers::

   [INFO GRT-0012] Found 198 antenna violations.
   ...
   [INFO GRT-0012] Found 0 antenna violations.

The SRAM's LEF gives every input an ``ANTENNAGATEAREA`` and a cumulative
ratio, and every output an ``ANTENNADIFFAREA``, so the antenna check judges
the nets to and from the SRAMs, and the repair puts diodes beside SRAM inputs
where the rule needs them. No diode was placed ahead of the check.

A first attempt repaired slew and capacitance in the global route hook after
the antenna repair and stopped::

   repair_design -verbose
   [ERROR EST-0104] inconsistent parasitics state

The hook now only reports. With the repair at global route left out, hold
reads -0.459 ns at the slow corner and -0.359 ns at the fast corner on global
route parasitics, and setup is 2.6 ns worse than after the tree.

5 Detailed route and finishing
==============================

Detailed routing ended with no violations after 1 h 23 min of routing,
behind 13 minutes of pin access, at a peak of 6.4 GB::

   [INFO DRT-0199]   Number of violations = 36345.    (0th iteration)
   [INFO DRT-0199]   Number of violations = 8333.     (1st)
   [INFO DRT-0199]   Number of violations = 7177.     (2nd)
   [INFO DRT-0199]   Number of violations = 150.      (3rd)
   [INFO DRT-0199]   Number of violations = 6.        (4th)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 7557391 um.
   Total number of vias = 922506.

The wire lies on Metal2 (1.70 m), Metal3 (2.75 m), Metal4 (1.31 m) and Metal5
(1.80 m). The antenna check after detailed routing found 24 violations on
nets that the router had laid differently from the global route, and the
repair added 33 diodes and routed again::

   [INFO GRT-0012] Found 24 antenna violations.
   [INFO GRT-0015] Inserted 33 diodes.

Each such round repeats the router's pin access and its first passes. The
run was stopped in the pin access of that second routing, 40 minutes in,
before the stage wrote its database: the routed result with no violations
exists only in the log, and ``5_2_route.odb``, the filler, the extraction,
the final report and the GDS were not made. The final DRC and antenna counts,
the extracted timing and the layout picture of the routed design are
therefore not in this record. The ORFS route stage writes nothing between
the first detailed route and the end of the antenna rounds; the next run
should save the database after the first detailed route, so that an
interrupted antenna round does not cost the 1 h 36 min of routing.

6 Results
=========

The figures at each stage are given below (setup at the slow corner, hold at
both; placement parasitics up to the tree, global route parasitics after
global route). The slack of the routed design was not extracted.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
     - Cells added
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS slow, fast (ns)
     - Overflow
     - DRC
     - Antenna
   * - Placed (place4, ideal clocks)
     - 
     - 
     - 110,787 in all
     - -10.73
     - -51,729
     - not run
     - 
     - 
     - 
   * - Tree, before repair
     - 
     - 
     - 4,937 clock cells
     - -10.805
     - -57,140
     - -1.282, -0.971
     - 
     - 
     - 
   * - Tree, after repair
     - 12 min 11 s
     - 1.8 GB
     - 253 setup, 1,503 hold
     - -5.237
     - -38,074
     - 0.034, 0.030
     - 
     - 
     - 
   * - Global route
     - 20 min 19 s
     - 3.3 GB
     - 226 diodes
     - -7.798
     - -34,564
     - -0.459, -0.359
     - 0
     - 
     - 0
   * - Detailed route
     - 1 h 36 min
     - 6.4 GB
     - 33 diodes
     - 
     - 
     - 
     - 
     - 0
     - 24, repaired

The 4,937 clock cells are 3,820 ``sg13g2_buf_16`` of the trees, 1,095 dummy
loads that the tree builder adds to balance its clusters, the 13 balance
buffers of ``axi_clk`` and the 9 SRAM clock buffers. Setup at the fast corner
was 2.332 ns after the tree and 1.543 ns at global route. At global route the
two trees' means differ by -0.122 ns (slow) and -0.021 ns (fast), and the
SRAM clock pins lead the mean register clock by 0.36 to 0.95 ns at the slow
corner, since the taps were chosen on placement parasitics.

7 Notes for the next run
========================

The RTL of the matcher changed in the working tree while this run was under
way. A stage started with ``make -o place`` skips the content stamps, and
ORFS then goes by the files' dates and began synthesis again in the route
work area. It was stopped after it had rewritten the canonical RTLIL and two
synthesis logs, and the netlist and every database were left as they were. The route and finishing stages were then run as ORFS step targets
(``do-route``, ``do-finish``, ``do-gds``) on the databases of this run, each
behind the same stamp check that ``make route`` and ``make finish`` do.

Not run on this database: sign-off (timing at every mode with extracted
parasitics, the electrical limits, DRC and LVS decks, IR drop), the strict
antenna deck, the project's own skew and utilization scripts, and setup and
hold repair at global route.
