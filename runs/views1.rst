.. ============================================================================
.. views1.rst  Run views1: hand-off views of the base revision
.. ============================================================================

========================================
Run views1
========================================

Run views1 is ``make -j3 views VIEWS_REVISIONS=cursa_evb`` at commit 56b2a89,
with ``VIEWS_RESULTS_cursa_evb`` pointed at run full7's ECO stage results,
read only. From an empty ``build/views`` it took 298 s of wall time at one
thread a session, with the machine's load at 11 to 15 threads on 15 cores,
and needed 3.2 GB at most. The same target had taken 317 s at commit
c39d795, before the read-back of the Liberty models beside the LEF was
added. It ended with exit status 0 and these lines::

   netlist, SPEF and SDC func_slow_1p08V_125C: 1021 ports, worst setup +0.0060 ns, hold +0.0485 ns
   netlist, SPEF and SDC capture_fast_1p32V_m40C: 1021 ports, worst setup +2.9531 ns, hold +0.0148 ns
   LEF: 1023 pins, supplies ['VDD', 'VSS'], obstructions on ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'OVERLAP'], read in OpenROAD beside ['cursa_evb_fast_1p32V_m40C', 'cursa_evb_slow_1p08V_125C', 'cursa_evb_typ_1p20V_25C']
   Liberty cursa_evb_slow_1p08V_125C: 1021 pins, 1870 arcs, clocks ['axi_clk', 'clk'], 32 constant, unread or static pins without arcs
   supply netlist: 116711 instances, each on ['VDD', 'VSS']
   views_readback: pass
   views_compare: pass

The same run cut ``ro_valid`` out of the slow model
(``tests/cases/views/drop_port.sed``), and both the read-back and the
comparison failed on it as they must (``FAIL Liberty cursa_evb_slow_1p08V_125C:
no pin ro_valid``, ``FAIL LEF and Liberty in OpenROAD: ro_valid in only one
of the LEF and cursa_evb_slow_1p08V_125C``, ``FAIL slow_1p08V_125C setup:
ro_valid has no timing through the model``).

1 Views
=======

The views of ``cursa_evb`` and their sizes are listed below.

.. list-table::
   :header-rows: 1

   * - View
     - Size (MB)
   * - GDS
     - 171.6
   * - LEF
     - 0.17
   * - Liberty, each corner
     - 0.61
   * - Netlist, without and with supply pins
     - 18.2, 21.7
   * - SPEF, each corner
     - 144
   * - SDC, each mode
     - 0.52

2 Findings
==========

OpenROAD's ``write_abstract_lef`` obstructed every layer over the whole
bounding box, TopMetal2 and the notch included, in both of its forms. The
abstract is therefore written by ``flow/views_abstract.tcl`` from the
database: the pins as placed, the supplies on TopMetal1 only, and the L as
the obstruction on Metal1 to Metal5 and as the OVERLAP shape.

``write_timing_model`` gave the same slow model, byte for byte, from
constraints with and without the 5% derate. The model's setup and hold arcs
thus lack the spread of the block's own clock tree, and the comparison with
flat timing shows it. With the derate left on the model instance as on any
other cell, the model is optimistic on the inputs by at most 0.333 ns
(``scan_in[2]`` hold) at the slow corner and 0.144 ns at the fast one, and
within 0.095 ns either way on the outputs. The integration notes, section
3, give the figures by port group and the margin that the chip must add.

The model also listed ``VDD`` and ``VSS`` as inputs without arcs.
``flow/views_liberty.tcl`` removes them, as the kit's own Liberty has no
supply pins, and the LEF carries them.

Read back with its SPEF, the netlist has 1558 drivers without parasitics.
Each drives no load: the outputs of 1248 dummy loads of the clock trees,
288 unused SRAM outputs of the write ports, and 22 unread inputs.
Every loaded net is annotated.

3 Not run
=========

The narrow revision's views were not built, since its ECO stage had not
finished. The typical corner was read back and modelled but not compared
with flat timing.
