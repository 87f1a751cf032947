.. ============================================================================
.. integration.rst  Notes for chip integration of cursa_evb
.. ============================================================================

========================================
Cursa-EVB integration notes
========================================

Cursa-EVB is delivered as one flat hard macro in IHP SG13G2, in two
revisions with the same netlist. The base revision ``cursa_evb`` fills an L
of 3140 by 1900 um with a 600 by 200 um notch in the south-west corner for
the serializer. The narrow revision ``cursa_evb_narrow`` gives up a strip of
125.6 um along the east edge, which leaves a bounding box of 3014.4 by 1900
um, and differs from the base only by repair buffering and sizing. The chip
uses one of the two.

Figures below name the run that made them. Run full7 is the base
revision's sign-off (``make signoff`` from an empty work area, SIGNOFF PASS).
Run views1 is ``make views`` on run full7's finished database. Run narrow2 is
``make narrow`` on the route stage's final database of run full8, a later
build of the base revision, up to its routed database (the narrow
revision's trial record).

1 Views
=======

Each revision's views are built by ``make views`` into
``build/views/REVISION`` from that revision's finished database, and none is
committed. The views of one revision are listed below.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``REVISION.gds``
     - Layout with the SRAMs merged, one top cell
   * - ``REVISION.lef``
     - Abstract: signal pins, supply pins on TopMetal1, obstructions on
       Metal1 to Metal5 over the L, and the L on the OVERLAP layer
   * - ``REVISION_CORNER.lib``
     - Timing model of the ``func`` mode, one a corner
   * - ``REVISION.v``, ``REVISION_pg.v``
     - Final netlist without and with supply pins (filler and decap cells
       left out, antenna diodes kept)
   * - ``REVISION_CORNER.spef``
     - Extracted parasitics of the final layout
   * - ``REVISION_MODE.sdc``
     - Constraints of ``func``, ``shift`` and ``capture``, standalone

The corners are those of the sign-off. Parasitics come from the flow's own
extraction with the kit's rules, with capacitance scaled as the sign-off
scales its extraction.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAM
     - Capacitance
   * - ``slow_1p08V_125C``
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - 1.12 times nominal
   * - ``typ_1p20V_25C``
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - ``fast_1p32V_m40C``
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - 0.88 times nominal

Each SDC is written by the timer after it has read the project's
constraints in that mode on the netlist and its parasitics, so every figure
is a number and the file reads nothing else. Input and output delays count
from the clock pin of one register that lies near the mean clock arrival at
every corner (``-reference_pin``). The file therefore needs the block's
netlist, and it holds the driving cell and load of the specification's port
environment.

Each Liberty model is written in a session of its own from the ``func``
constraints without their driving cell, so that no arc holds the delay of a
driver that the chip will replace. Clocks are propagated on the extracted
parasitics, so the block's clock insertion delay is inside every arc. The
model has no arcs at ``test_mode`` and ``scan_en``, which ``func`` holds at
0, nor at the 8 constant outputs and 22 unread inputs that the sign-off
configuration lists.

In run views1 every view of the base revision was read back by the tool
that will use it, and each read passed:

- the LEF in OpenROAD: 1023 pins (1021 signal pins with the netlist's names
  and directions, each on the outline, and ``VDD`` and ``VSS`` on TopMetal1
  only), obstructions covering the L exactly on Metal1 to Metal5 and nothing
  on TopMetal1 or TopMetal2, and the same signal pins in each Liberty model
  read beside it;
- the three Liberty models in OpenSTA: 1021 pins, 1870 arcs each, insertion
  delay arcs on ``clk`` and ``axi_clk``;
- the netlist with each SPEF and each SDC in OpenSTA: every loaded net
  annotated, no message while reading the SDC, ``check_setup`` clean, and
  the sign-off's worst slack again (setup +0.0060 ns at the slow corner,
  hold +0.0148 ns in ``capture`` at the fast corner against the sign-off's
  +0.0140 ns on its own extraction);
- the supply netlist: 116,711 instances, each on ``VDD`` and ``VSS``;
- the GDS in KLayout: one top cell ``cursa_evb`` spanning the die, nothing on
  TopMetal2.

2 Clocks
========

``clk`` (120.24 MHz) and ``axi_clk`` (60.12 MHz) must come from the same
source with their rising edges aligned, ``axi_clk`` rising on every second
edge of ``clk``. Paths between the two are timed single-cycle at 8.3167 ns
inside the block, so the skew between the two clock pins adds directly to
those paths. The chip's trees must reach both pins with the same insertion
delay, within 0.10 ns either way at every corner (design review, DR-23). The
block's constraints add those 0.10 ns to the setup and hold uncertainty of
every path between the two clocks (0.35 ns setup, 0.15 ns hold), so a larger
skew at the pins can break hold on the status and configuration paths at any
frequency.

The block's own clock insertion delay, from an ideal edge at each pin to
the clock pins of its flip-flops, is given below (run views1). The mean lies
midway between early and late arrival with the 5% derate, which is where
the port budgets of section 3 count from. The range is that of the Liberty
model's insertion delay arcs, which carry no derate and include the SRAM
clock pins. The delay and slew of the chip's driver at the pin come on top.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Flip-flops, mean (ns)
     - SRAM clock pins, mean (ns)
     - Liberty range (ns)
   * - ``clk``
     - slow
     - 3.128
     - 2.359
     - 2.187 to 3.551
   * - ``clk``
     - typical
     - 2.045
     - 1.549
     - 1.440 to 2.378
   * - ``clk``
     - fast
     - 1.449
     - 1.102
     - 1.023 to 1.741
   * - ``axi_clk``
     - slow
     - 3.095
     - 
     - 3.047 to 3.281
   * - ``axi_clk``
     - typical
     - 2.009
     - 
     - 1.977 to 2.139
   * - ``axi_clk``
     - fast
     - 1.420
     - 
     - 1.399 to 1.517

``clk`` reaches 18,789 flip-flops and the 18 SRAM clock pins, ``axi_clk``
114 flip-flops. Each clock pin drives a wire to its tree's first buffer and
presents 0.138 pF (``clk``) and 0.127 pF (``axi_clk``) at the slow corner. The two trees are balanced against each other inside the
block: their flip-flop means lie 0.033 ns apart at the slow corner in run
views1, and 0.049 ns (slow) and 0.035 ns (fast) apart in the project's
clock report of run full7. A chip register that exchanges data with the
block should be clocked at the pin arrival plus the mean above, which is
how the chip's tree can treat each clock pin as a sink.

3 Port timing
=============

Every port is registered at the pin. Input and output delays, counted from
the mean clock arrival at the block's registers, are the specification's:
3.3 ns on the channel ports, 4.2 ns on the fast commands, 3.7 ns on the
readout stream and 7.5 ns on AXI4-Lite against ``axi_clk``. The scan ports,
and in ``shift`` every port, are timed at 20% of the period of their clock.
Every port is timed with ``sg13g2_buf_4`` driving it and 10 fF of load.

The Liberty model gives these figures at the pins, relative to the rising
edge at the block's clock pin (run views1, worst over each group's bits and
both edges). Setup and hold are for an ideal input edge, and clock to
output is at 10 fF.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Setup slow / fast (ns)
     - Hold slow / fast (ns)
     - Clock to output slow / fast (ns)
   * - ``ch_data``, ``ch_valid``
     - ``clk``
     - -0.084 / -0.204
     - 2.527 / 1.192
     - 
   * - ``ch_ready``
     - ``clk``
     - 
     - 
     - 3.582 to 3.864 / 1.626 to 1.786
   * - ``fc_trigger``, ``fc_bcr``, ``fc_ecr``
     - ``clk``
     - -1.357 / -0.826
     - 2.275 / 1.099
     - 
   * - ``ro_ready``
     - ``clk``
     - -0.086 / -0.250
     - 2.420 / 1.161
     - 
   * - ``ro_data``, ``ro_valid``
     - ``clk``
     - 
     - 
     - 3.553 to 3.808 / 1.606 to 1.716
   * - AXI4-Lite inputs
     - ``axi_clk``
     - -1.466 / -0.755
     - 2.376 / 1.138
     - 
   * - AXI4-Lite outputs
     - ``axi_clk``
     - 
     - 
     - 3.541 to 4.088 / 1.603 to 1.771
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - ``clk``
     - -1.115 / -0.703
     - 2.515 / 1.066
     - 3.684 to 4.709 / 1.676 to 2.330
   * - ``scan_in[7:6]``, ``scan_out[7:6]``
     - ``axi_clk``
     - -2.031 / -0.900
     - 2.167 / 0.958
     - 3.926 to 4.259 / 1.823 to 1.990

The large hold figures are the insertion delay of section 2 seen from the
pin. They vanish once the chip's tree delivers the pin early by that delay.
The model sets no limit on load or slew at its pins. Sign-off checked the
outputs at 10 fF and the inputs with the slew of ``sg13g2_buf_4``.

The model was compared with flat timing of the final netlist with its SPEF,
in ``func`` at the slow and the fast corner, with every port delay set to 0
from the clock edge at the pin and the specification's driver and load on
both sides. The difference of each port's worst slack, model less flat, is
given below as the largest of each group (run views1). A positive figure
means that the model is optimistic.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup slow (ns)
     - Setup fast (ns)
     - Hold slow (ns)
     - Hold fast (ns)
   * - Channel inputs (832 ports)
     - +0.203
     - +0.114
     - +0.311
     - +0.116
   * - Channel outputs (32)
     - +0.081
     - +0.012
     - -0.074
     - -0.011
   * - Fast commands (3)
     - +0.178
     - +0.090
     - +0.266
     - +0.096
   * - Readout stream input (1)
     - +0.235
     - +0.119
     - +0.232
     - +0.085
   * - Readout stream outputs (33)
     - +0.082
     - +0.013
     - -0.074
     - -0.011
   * - AXI4-Lite inputs (35 timed)
     - +0.167
     - +0.091
     - +0.260
     - +0.095
   * - AXI4-Lite outputs (33 timed)
     - +0.078
     - +0.011
     - -0.071
     - -0.010
   * - Scan inputs (8)
     - +0.241
     - +0.109
     - +0.333
     - +0.144
   * - Scan outputs (8)
     - +0.095
     - +0.027
     - -0.086
     - -0.025

The model is optimistic on every input. OpenSTA writes the model without
the 5% derate, so its setup and hold arcs lack the early and late spread of
the block's own clock tree (about 0.15 ns of its 3.1 ns at the slow
corner), and it assumes an ideal edge at the clock pin where the flat timing
sees the slew of ``sg13g2_buf_4``. The chip's derate reaches the model's
clock-to-output arcs but no setup or hold arc. When the model is used, the
chip must add 0.35 ns (slow) and 0.15 ns (fast) to the setup and hold
uncertainty of the paths into the block, or time the block flat with its
netlist, SPEF and SDC. The outputs lie within 0.1 ns either way. The resets
and the clock ports themselves were not compared (section 4). ``make views``
fails when any port differs by more than 0.40 ns.

4 Resets
========

``rst_n`` and ``axi_rst_n`` may be asserted asynchronously and are released
inside the block through two-stage synchronizers. In ``func`` each reset pin
is bounded to 4.15 ns, half a core cycle, from the pin to the first stages
of its synchronizer, regardless of clock latency, and has no hold check.
The Liberty model cannot hold that bound: it gives each reset only a setup
arc to its clock, so the chip should keep the 4.15 ns bound on the reset
nets with the netlist, or treat the resets as asynchronous. What a reset of
one domain alone does is given in the interface description, section 9.

In ``capture`` the synchronizers are bypassed and the tester drives both
resets on its cycle, timed at 20% of the period. In ``shift`` both are held
at 1. Each reset pin passes through a delay cell (``sg13g2_dlygate4sd3_1``)
after its input buffer, which the ECO stage inserts. In ``capture`` the
reset is timed against the clock of one register, which can arrive up to
0.23 ns before the synchronizer's at the fast corner, and the removal check
of ``u_core_reset`` missed by 0.015 ns without the cell (run full8).

5 Test and scan chains
======================

``test_mode`` is static: 0 in the system and 1 on the tester, where it
bypasses the reset synchronizers so that the resets act directly.
``scan_en`` selects shift on every scan flip-flop and opens every clock
gate. Both clocks shift at 20 MHz. The chains are listed below, with their
lengths from the scan shift simulation of run full7, which passed through
every chain with no wrong or unknown bit.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Input
     - Output
     - Flip-flops
   * - 0, 2, 4
     - ``clk``
     - ``scan_in[0]``, ``[2]``, ``[4]``
     - ``scan_out[0]``, ``[2]``, ``[4]``
     - 3131 each
   * - 1, 3, 5
     - ``clk``
     - ``scan_in[1]``, ``[3]``, ``[5]``
     - ``scan_out[1]``, ``[3]``, ``[5]``
     - 3132 each
   * - 6, 7
     - ``axi_clk``
     - ``scan_in[6]``, ``[7]``
     - ``scan_out[6]``, ``[7]``
     - 57 each

No chain mixes the two clocks and none is inverted. A full load takes 3132
shift cycles, 156.6 us at 20 MHz.

6 Pins
======

6.1 Base revision
-----------------

The pins of ``cursa_evb`` lie on the edges below, as run full7's pin report
gives them on its final database. Coordinates are pin centres in the
bounding box, x to the east and y to the north, in um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pitch (um)
     - Span (um)
   * - North, y 1899.64
     - ``ch_data``, ``ch_valid``, ``ch_ready`` in channel order from the
       west, each channel's 25 data bits then valid and ready (864 pins)
     - Metal2
     - 2.88
     - x 113.76 (``ch_data[0]``) to 2599.20 (``ch_ready[31]``)
   * - South, y 0.36
     - ``fc_trigger``, ``fc_bcr``, ``fc_ecr``
     - Metal2
     - 4.80
     - x 1651.68 to 1661.28
   * - Notch, upper edge, y 200.36
     - ``ro_data[31:0]``, ``ro_valid``, ``ro_ready`` (34 pins)
     - Metal2
     - 2.40
     - x 500.64 (``ro_data[0]``) to 579.84 (``ro_ready``)
   * - East, x 3139.64
     - ``s_axi_*``: write address, write data, write response, read address
       and read data from north to south (98 pins)
     - Metal3
     - 2.52
     - y 1072.26 (``s_axi_awaddr[0]``) to 827.82 (``s_axi_rready``)
   * - West, x 0.36
     - ``scan_out[7:0]``, ``axi_rst_n``, ``axi_clk``, ``clk``, ``rst_n``,
       ``scan_en``, ``test_mode``, ``scan_in[7:0]`` from south to north
     - Metal3
     - 5.04
     - y 607.74 (``scan_out[7]``) to 713.58 (``scan_in[0]``)

North and south pins stay west of 2713 um, 86.4% of the base width, so that
they keep their coordinates in the narrow revision.

6.2 Narrow revision
-------------------

The pins of ``cursa_evb_narrow`` lie on the edges below. Every north, south,
west and notch pin has exactly the coordinates, layer and shape of section
6.1. Every east pin keeps its layer, its height and its place in the order,
and lies exactly 125.6 um further west, on the narrow outline's east edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pitch (um)
     - Span (um)
   * - North, y 1899.64
     - as in section 6.1 (864 pins)
     - Metal2
     - 2.88
     - x 113.76 to 2599.20
   * - South, y 0.36
     - as in section 6.1 (3 pins)
     - Metal2
     - 4.80
     - x 1651.68 to 1661.28
   * - Notch, upper edge, y 200.36
     - as in section 6.1 (34 pins)
     - Metal2
     - 2.40
     - x 500.64 to 579.84
   * - East, x 3014.04
     - ``s_axi_*`` in the order of section 6.1 (98 pins)
     - Metal3
     - 2.52
     - y 1072.26 (``s_axi_awaddr[0]``) to 827.82 (``s_axi_rready``)
   * - West, x 0.36
     - as in section 6.1 (22 pins)
     - Metal3
     - 5.04
     - y 607.74 to 713.58

The pin comparison (``make check-narrow-pins``, ``scripts/pin_compare.py``)
reads both final databases and passes only if the rules above hold for
every pin. Its counts per edge are given below (run narrow2's routed
database against run full8's ECO database).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Equal
     - Moved 125.6 um west
     - Wrong
   * - North
     - 864
     - 864
     - 0
     - 0
   * - South
     - 3
     - 3
     - 0
     - 0
   * - West
     - 22
     - 22
     - 0
     - 0
   * - Notch
     - 34
     - 34
     - 0
     - 0
   * - East
     - 98
     - 0
     - 98
     - 0

The supply pins ``VDD`` and ``VSS`` are not part of the comparison. They
are the TopMetal1 straps of the grid, which ends at the narrow core, so the
straps east of x 2,979.38 um are gone (section 7).

7 Power
=======

The block's supplies ``VDD`` and ``VSS`` are pins on vertical TopMetal1
straps, 4.0 um wide at a 75.6 um pitch for each net. Signals use Metal1 to
Metal5, and TopMetal2 is left to the chip. The chip's grid is expected to
run horizontal TopMetal2 straps across the block and to drop vias onto every
TopMetal1 strap of the same net that they cross.

The block's static IR analysis feeds its grid only at those crossings. It
assumes the chip's TopMetal2 straps below, in bounding-box coordinates.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer and direction
     - Pitch
     - First strap at y
     - Feed points in the block
   * - ``VDD``
     - TopMetal2, horizontal
     - 151.2 um
     - 75.6 um
     - 488
   * - ``VSS``
     - TopMetal2, horizontal
     - 151.2 um
     - 151.2 um
     - 501

In the narrow revision the grid ends with the last straps inside the
narrow core, ``VDD`` at x 2,939.58 um and ``VSS`` at x 2,977.38 um, and its
analysis has 464 feed points on ``VDD`` and 477 on ``VSS``, none east of the
narrow outline (``signoff/cursa_evb_narrow.toml``).

The pitch is twice the block's TopMetal1 pitch and 40 standard-cell rows. It
is meant as the coarsest pitch that the chip's grid will use, because feed
points added by a finer grid can only lower the drop inside the block.

The specification's 3% static drop per rail is shared between the block and
the chip's grid above it, since the two drops add. The sign-off of run
full7 measured the block's own drop from those feed points at 1.2 V with the
testbench's workload (167 mW): 1.33 mV (0.111%) on ``VDD`` and 2.17 mV
(0.181%) on ``VSS``. The chip's grid may therefore drop at most 2.8% (33.6 mV
at 1.2 V) on each rail from its supply pads to the feed points. The narrow
revision takes its own figure from its own sign-off.

8 What was not checked
======================

The sign-off of run full7 passed every check that it makes. The following
were outside it or outside these views:

- Density was not checked by the DRC, and the SRAMs were checked as black
  boxes, since their layout is the kit's. The kit's extra rule decks were run
  apart (run drc6, 0 markers on a GDS identical to run full7's but for record
  dates).
- The IR analysis is static only. Dynamic drop and electromigration were not
  analysed.
- The LEF carries no antenna figures for the pins, so the chip's antenna
  check cannot see the gate and diffusion area behind them. Every input is
  buffered at the pin and the block itself has no net over the antenna rule.
- The Liberty models hold no power figures and model ``func`` only. The
  ``shift`` and ``capture`` modes at chip level need the netlist, SPEF and
  SDC of that mode.
- Timing used no crosstalk analysis.
- The views of the narrow revision have not been built yet, so sections 1
  to 5 hold for the base revision only.
- The narrow revision was made from the route stage's final database of run
  full8, not from the database of that run's ECO stage, which changed no
  cell for its setup miss of -0.020 ns, routed again and added one antenna
  diode (run narrow2).
- The narrow revision is not finished. Its routed database misses setup
  by 1.990 ns at the slow corner, its timing repair stopped on EST-0104,
  and it has no GDS. Of its sign-off only ``frozen``, ``placement``,
  ``grid``, ``antenna``, ``macros``, ``size``, ``structure`` and ``equiv``
  were run, on the routed database, and passed.
