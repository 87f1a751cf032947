.. ============================================================================
.. floorplan_polygon.rst  L outline as a polygon through placement
.. ============================================================================

==========================================
L outline as a polygon through placement
==========================================

The base outline was drawn as a six-vertex polygon (2,480 by 1,550 um with a
600 by 200 um notch in the south-west corner) and taken through floorplan,
macro placement, power grid, pin placement, global placement, repair and
detailed placement. The polygon held in every step. One command needed a
workaround, so no fallback to the bounding box was made.

1 Floorplan and power grid
==========================

``initialize_floorplan`` takes the polygon for the die and the core, makes
rows only inside the L and puts a placement blockage and an obstruction on
every layer over the notch by itself::

   [INFO IFP-0106] Initializing floorplan in polygon mode.
   [WARNING IFP-1003] Core polygon bounding box lower left (10.080, 10.080) snapped to (10.080, 11.340).
   [INFO IFP-1002] Added 404 polygon-aware rows for site CoreSite.

The core's lower edge moves up to the next row boundary (11.34 um), which
the utilization figure follows. ``pdngen`` cut the TopMetal1 straps over the
notch at its edge.

A first grid with Metal5 straps in the core grid as well as over the SRAMs
stopped on a strip of rows right above the notch::

   [WARNING PDN-0178] Remaining channel (10.0800, 211.4600) - (2469.6000, 227.0200) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

The Metal5 straps now stand only in the SRAM grid, where they cross the
SRAMs' Metal4 supply pins. The rails reach TopMetal1 through via stacks, as
before.

2 Pin placement
===============

``place_pin -force_to_die_boundary`` moves a pin to the nearest edge of the
bounding box, not of the polygon. A pin asked for on the notch's edges went
to the outer south or west edge::

   [INFO PPL-0070] Pin ro_ready placed at (0.36um, 99.96um) instead of (600.00um, 100.00um). Pin was snapped to a routing track, to the manufacturing grid or moved away from blocked region.

Without the option the pin is centred on the point given, so it stands half
outside the die. The readout stream pins are therefore placed with an
explicit size (0.2 by 0.72 um on Metal2) and a centre half a pin length above
the notch's north edge, which puts them inside the die and on the edge. Every
other pin keeps ``-force_to_die_boundary``.

3 Not yet run on the polygon
============================

Clock tree synthesis, routing, extraction, the sign-off checks and the
abstract views have not been run on this outline yet.
