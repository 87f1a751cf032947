.. ============================================================================
.. integration.rst  Notes for chip integration of cursa_evb
.. ============================================================================

========================================
Cursa-EVB integration notes
========================================

1 Views
=======

The block is delivered as one flat hard macro, ``cursa_evb``, with GDS, LEF,
Liberty for the slow, typical and fast corners, the final netlist, SPEF and
the SDC of each mode. The narrow revision ``cursa_evb_narrow`` has the same
netlist apart from repair buffering and sizing, and its own set of views.

2 Clocks
========

``clk`` (120.24 MHz) and ``axi_clk`` (60.12 MHz) must come from the same
source with their rising edges aligned, ``axi_clk`` rising on every second edge
of ``clk``. Paths between the two are timed single-cycle at 8.3167 ns inside
the block, so the skew between the two clock pins at the block's boundary
adds directly to those paths. The chip's trees must reach both pins with the
same insertion delay, within 0.10 ns either way at every corner. The block's
constraints add those 0.10 ns to the setup and hold uncertainty of every path
between the two clocks (0.35 ns setup, 0.15 ns hold), so a larger skew at the
pins can break hold on the status and configuration paths at any frequency.

3 Resets and test
=================

``rst_n`` and ``axi_rst_n`` may be asserted asynchronously and are released
inside the block through two-stage synchronizers. ``test_mode`` is static: 0
in the system and 1 on the tester, where it bypasses those synchronizers so
that the resets act directly. ``scan_en`` selects shift on every scan
flip-flop and opens every clock gate. Eight chains run from ``scan_in[7:0]``
to ``scan_out[7:0]``: chains 0 to 5 on ``clk`` and chains 6 and 7 on
``axi_clk``. Both clocks shift at 20 MHz.

4 Port timing
=============

Every port is registered at the pin. Input and output delays, counted from
the mean clock arrival at the block's registers, are the specification's:
3.3 ns on the channel ports, 4.2 ns on the fast commands, 3.7 ns on the
readout stream and 7.5 ns on AXI4-Lite against ``axi_clk``. Every port is
timed with ``sg13g2_buf_4`` driving it and 10 fF of load.

5 Pins
======

The pins lie on the edges below. Coordinates are those of the bounding box.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer and pitch
   * - North
     - ``ch_data``, ``ch_valid``, ``ch_ready``, channel 0 westmost, each
       channel's 25 data bits then valid and ready
     - Metal2, the widest multiple of the 0.48 um track pitch that fits
       (2.88 um in the 3140 um outline), west of 86.4% of the width
   * - South, east of the notch
     - ``fc_trigger``, ``fc_bcr``, ``fc_ecr``
     - 4.8 um apart, west of 86.4% of the width
   * - Notch edges
     - ``ro_data``, ``ro_valid``, ``ro_ready``
     - Metal2, 2.4 um, near the inner corner
   * - East
     - ``s_axi_*``, write address, write data, write response, read address
       and read data from north to south
     - Metal3, 2.52 um
   * - West
     - Clocks, resets, test ports
     - Metal3, 5.04 um

North, south, west and notch pins have the same coordinates in both
revisions. East pins keep their order and heights.

6 Power
=======

The block's supplies ``VDD`` and ``VSS`` are pins on vertical TopMetal1
straps, 4.0 um wide at a 75.6 um pitch for each net. Signals use Metal1 to
Metal5, and TopMetal2 is left to the chip. The chip's grid is expected to run
horizontal TopMetal2 straps across the block and to drop vias onto every
TopMetal1 strap of the same net that they cross.

The block's static IR analysis feeds its grid only at those crossings. It
assumes the chip's TopMetal2 straps below, with the y coordinates of the
block's bounding box.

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
     - 476
   * - ``VSS``
     - TopMetal2, horizontal
     - 151.2 um
     - 151.2 um
     - 477

The pitch is twice the block's TopMetal1 pitch and 40 standard-cell rows. It
is meant as the coarsest pitch that the chip's grid will use, because feed
points added by a finer grid can only lower the drop inside the block. The
offset matters little: along a TopMetal1 strap, 151.2 um between feed points
adds well under a millivolt, and the drop is set by the Metal1 rails and the
via stacks below them.

The specification's 3% static drop per rail is shared between the block and
the chip's grid above it, since the two drops add. Sign-off measures the
block's own drop from the crossing points, and the chip's grid may drop only
the rest of the 3% from its supply pads to those points.
