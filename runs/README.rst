.. ============================================================================
.. README.rst  Table of flow runs of cursa_evb
.. ============================================================================

========================================
Cursa-EVB runs
========================================

Every run that decided something is listed below, newest last. Timing is at
the slow corner (1.08 V, 125 C) with 0.25 ns setup uncertainty and a 5%
derate; placed figures use placement parasitics and ideal clocks. Cell area
counts standard cells only, fill, taps and SRAMs aside.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - synth-ow4-area
     - 5691fb9
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1.73
     - trial_synthesis.rst
   * - synth-ow4-speed
     - 5691fb9
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1.79
     - trial_synthesis.rst
   * - synth-ow2-area
     - 5691fb9
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1.48
     - trial_synthesis.rst
   * - place1
     - 0f4b77d
     - detailed placement
     - -25.55
     - -152,986
     - not run
     - 22% of tiles (placer estimate)
     - not run
     - 
     - placement_trial.rst
   * - synth-ow2-speed
     - 05e2197
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 1.62
     - trial_synthesis.rst
   * - place2
     - 1fe955a
     - detailed placement
     - -28.03
     - -159,296
     - not run
     - not measured
     - not run
     - 1.98
     - placement_trial.rst
   * - place3
     - 05e2197
     - detailed placement
     - -14.42
     - -74,102
     - not run
     - not measured
     - not run
     - 2.00
     - placement_trial.rst
   * - place4
     - cb6e928
     - detailed placement
     - -10.73
     - -51,729
     - not run
     - not measured
     - not run
     - 2.03
     - placement_trial.rst
   * - place4-area
     - 10cfc1c
     - detailed placement
     - -14.07
     - -58,988
     - not run
     - not measured
     - not run
     - 1.99
     - placement_trial.rst
   * - place5
     - 61d70f6
     - detailed placement
     - -11.25
     - -17,831
     - not run
     - not measured
     - not run
     - 2.12
     - placement_trial.rst
   * - place6
     - 39340a8
     - detailed placement
     - -6.75
     - -24,953
     - not run
     - not measured
     - not run
     - 2.17
     - placement_trial.rst
   * - place6-td
     - 39340a8
     - detailed placement, timing-driven
     - -1.54 (func -0.67)
     - -2,880 (func -43)
     - not run
     - not measured
     - not run
     - 2.20
     - placement_trial.rst
   * - cts6
     - 39340a8
     - clock tree and repair
     - -1.58
     - -5,722
     - 0.049 slow, 0.031 fast
     - not measured
     - not run
     - not measured
     - placement_trial.rst
   * - route1
     - cb6e928 netlist
     - detailed route (log; stopped in the antenna reroute before the database was written)
     - -7.80 at global route
     - -34,564
     - -0.459 at global route
     - 0
     - 0 router violations
     - not measured
     - first_route.rst
   * - cts7
     - 2970929
     - clock tree and repair
     - -0.488
     - -6.1
     - 0.059 slow, 0.031 fast
     - not measured
     - not run
     - not measured
     - placement_trial.rst
   * - place9
     - 99d28c3
     - detailed placement, timing-driven, setup repair
     - func 0.00 (worst +0.10); capture -1.71; flow -1.71
     - func 0.00; capture -7.6; flow -2,357
     - not run
     - not measured
     - not run
     - 2.16
     - placement_trial.rst
   * - place10
     - d4d05f1
     - detailed placement, timing-driven, setup repair
     - func +0.07; capture +0.07; flow not run
     - func 0.00; capture 0.00
     - not run
     - not measured
     - not run
     - 2.10
     - placement_trial.rst
   * - place11
     - 6ab8e92
     - detailed placement, timing-driven, setup repair
     - func +0.12; capture +0.12; flow not run
     - func 0.00; capture 0.00
     - not run
     - not measured
     - not run
     - 2.09
     - placement_trial.rst
   * - place12
     - 3d780fd (frozen RTL)
     - detailed placement, timing-driven, setup repair
     - func +0.07; capture +0.07; flow -1.27 (shift paths)
     - func 0.00; capture 0.00
     - not run
     - not measured
     - not run
     - 2.08
     - full_pass.rst
   * - full1
     - f2de5b6
     - GDS (filled, extracted)
     - -1.955 (extracted)
     - -80.7
     - -0.071 slow, -0.009 fast
     - 0
     - 0 router violations, 0 antenna nets; sign-off in full_pass.rst
     - 2.40
     - full_pass.rst
   * - full2-try1
     - 9ab9519 (frozen RTL)
     - clock tree (stopped in its repair)
     - -1.565 after the tree
     - -1,731.6
     - -1.499 slow, -1.057 fast
     - not reached
     - not reached
     - not measured
     - full2.rst
   * - full2
     - 786c9e1 (frozen RTL)
     - first detailed route, antenna rounds
     - -0.384 (extracted)
     - -29.8
     - -0.092 slow, -0.072 fast
     - 0
     - 0 router violations; 18 antenna nets, 2 after one round
     - not measured
     - full2.rst
   * - eco-trial
     - 786c9e1 (frozen RTL)
     - ECO repair on the first detailed route
     - +0.001 (estimate before its reroute)
     - 0.0 (end-point TNS)
     - repaired, 47 buffers
     - not measured
     - not reached at the time of writing
     - not measured
     - full2.rst
   * - place-review
     - 7b0ec89
     - detailed placement, timing-driven, setup repair (CI run)
     - flow +0.102
     - flow 0.00 end-point
     - not run
     - not measured
     - not run
     - 2.06
     - none, the CI run's placement log
   * - eco-trial2
     - 7556fbe (frozen RTL)
     - ECO repair on full2's filled database, 4,064 extension-point nets rerouted
     - 0.000 (estimate before its reroute)
     - 0.0 (end-point TNS)
     - repaired, 45 buffers
     - not measured
     - 1,045,234 after the first pass; stopped
     - not measured
     - full2.rst
   * - readback-a, readback-b
     - 7556fbe (frozen RTL)
     - one detailed-route pass on full2's filled database read back, no change
     - 
     - 
     - 
     - 
     - 904 after the first pass, no DRT-1010
     - 
     - full2.rst
   * - so-full2
     - a266f37 configuration (frozen RTL)
     - sign-off of full2's finished database, layout, decks and timing (stopped before routing and DRC ended)
     - -0.883 (sign-off)
     - -294.2
     - -0.101 slow, -0.064 fast
     - 
     - not reached
     - 
     - full2.rst
   * - full3
     - f0105e8 RTL; flow of 0939915
     - first detailed route, then finished by hand; whole sign-off
     - -1.665 (sign-off)
     - -129.2
     - -0.046 slow, -0.098 fast
     - 0
     - 0 router violations; 14 antenna nets
     - 2.33
     - full3.rst
   * - full3-repair
     - eebd5d1
     - repair of full3's first route in a session of its own
     - -0.050 (flow extraction scaled to the sign-off's corners)
     - 
     - repaired, 88 buffers
     - 
     - 66 DRT-1010, stopped
     - 
     - full3.rst
   * - full3-repair2
     - eebd5d1
     - as full3-repair, with the 2,349 nets of the misread shape rerouted too
     - 
     - 
     - 
     - 
     - 55 DRT-1010, stopped
     - 
     - full3.rst
   * - full4
     - cf05284 (f0105e8 RTL)
     - make signoff from an empty work area; repair after the first detailed route in the route stage's session, two antenna rounds
     - -0.446 (sign-off)
     - -3.05
     - met at every corner
     - 0
     - 0 router violations; 0 antenna nets; 19,357 minimum-area and 22 spacing misses in the sign-off's routing check
     - 2.33
     - full4.rst
   * - grt-fit-routed
     - d8b652e
     - global route from full4's tree, layer capacitances fitted to routed lengths
     - -1.758 at the start of its setup repair, 2,927 endpoints; stopped
     - 
     - 
     - 
     - 
     - 
     - full4.rst
   * - grt-fit
     - fcf23a2
     - global route from full4's tree, layer capacitances fitted to global-route lengths
     - -0.180 (estimate)
     - -0.8
     - +0.050 slow, -0.008 fast
     - 0
     - not routed
     - 
     - full4.rst
   * - repair-est
     - 468c66e
     - route stage's repair on full4's first route, on the fitted estimate, in a session of its own
     - 0.000 (estimate)
     - 0.0
     - repaired, 59 buffers
     - 
     - not routed
     - 
     - full4.rst
   * - hyb2
     - 08a45b7, trial script
     - route stage's repair on full4's first route, nets that it makes timed on their global route, in a session of its own
     - 0.000 (own view)
     - 0.0
     - +0.064 slow, +0.030 fast, 88 buffers
     - 
     - not routed
     - 
     - full4.rst
   * - full5-route1
     - eb9b0e2
     - route stage of full5; first detailed route, then stopped on EST-0104 at the repair after the antenna diodes
     - -0.408 (flow extraction, first route)
     - -9.1
     - +0.032 slow, -0.055 fast
     - 0
     - 0 router violations
     - 
     - full5.rst
   * - ant-a, ant-b
     - eb9b0e2, trial script
     - orders of antenna diodes, estimate and extraction on full5's first route
     - 
     - 
     - 
     - 
     - no error in either order
     - 
     - full5.rst
   * - full5
     - 08a45b7 to 6e83599 (f0105e8 RTL)
     - make signoff from an empty work area, route stage restarted at 6e83599; fitted layer values, repair with the nets it makes on their global route, three antenna rounds
     - -0.124 (sign-off)
     - -0.293
     - met at every corner
     - 0
     - 0 router violations; 0 antenna nets; routing check and the kit's main rules pass; extra rule decks not run
     - 2.33
     - full5.rst
   * - ecot, est
     - eed2a30, trial scripts
     - on full5's finished database: SRAM pin buffers routed from the stored route with sign-off's SPEF read in; the global-route estimate in a fresh session
     - -0.124 (extraction, before)
     - 
     - 
     - 
     - 0 router violations, no DRT-1010
     - 
     - full6.rst
   * - eco5
     - 07d9d9e to a195934
     - the ECO stage on full5's finished database: SIGFPE in the detailed placer; DRT-1010 with the extraction in the repair's session; with the extraction in a session of its own, repaired and routed
     - -0.019 (flow extraction, after)
     - -0.0
     - +0.045 slow, +0.030 fast
     - 
     - 0 router violations
     - 
     - full6.rst
   * - full6-eco1
     - a195934
     - full6's ECO stage before 13004bf: repair on a database with no miss
     - -0.221 (flow extraction, after; +0.007 before)
     - -1.6
     - +0.048 slow
     - 
     - 0 router violations
     - 
     - full6.rst
   * - drc5
     - 6e83599 configuration, extra decks on
     - signoff run --only drc with every extra rule deck, on full5's final GDS
     - 
     - 
     - 
     - 
     - 0 markers in every deck, main and extra (236 minutes)
     - 
     - full6.rst
   * - full6
     - eed2a30 to bd30103 (f0105e8 RTL)
     - make signoff from full5's global route; two repair rounds in the route stage, SRAM pin buffers, two antenna rounds; ECO stage found no miss
     - +0.0066 (sign-off)
     - 0.0
     - +0.0133 (sign-off)
     - 0
     - 0 router violations; 0 antenna nets; routing and the kit's main rules pass; one load 0.2 fF over its limit (electrical)
     - 2.34
     - full6.rst
   * - eco6t
     - 476f9d0 on full6's finished database
     - the ECO stage buffered the one load over its limit; whole sign-off and own scripts by hand with make signoff's commands
     - +0.0060 (sign-off)
     - 0.0
     - +0.0140 (sign-off)
     - 0
     - 0 router violations; SIGNOFF PASS
     - 2.34
     - full6.rst
   * - probe7
     - eco6t's final database (476f9d0)
     - the ECO stage's candidate loads resolved through the timer on the sign-off's slow SPEF
     - 
     - 
     - 
     - 
     - 28 names missed by the stage's lookup at most 73.6% of their limit; largest of 205 candidates 87.7%
     - 
     - full6.rst
   * - full7
     - e46ca33 (f0105e8 RTL)
     - make signoff FLOW_CORES=8 from an empty work area, in one command (4 h 1 min); ECO stage buffered the one load within its margin
     - +0.0060 (sign-off)
     - 0.0
     - +0.0140 (sign-off)
     - 0
     - 0 router violations; 0 antenna nets; SIGNOFF PASS (28 passed); own scripts pass
     - 2.34
     - full7.rst
   * - drc6
     - e46ca33 configuration, extra decks on
     - signoff run --only drc with every extra rule deck, on eco6t's final GDS (full7's but for record dates)
     - 
     - 
     - 
     - 
     - 0 markers in every deck, main and extra, 862 rules (243 minutes)
     - 
     - full7.rst
   * - probe8
     - full7's ECO source
     - the ECO stage's candidate loads listed by the new lookup through the timer (flow/eco_loads.tcl) on the stage's own SPEF
     - 
     - 
     - 
     - 
     - 206 candidates found, 28 of them only through the timer; worst of the 28 at 73.6%
     - 
     - full7.rst
   * - views1
     - 56b2a89 on full7's finished database
     - make views for the base revision: GDS, LEF, Liberty at three corners, netlists, SPEF and SDC, read back and compared with flat timing
     - +0.0060 (flat, flow's extraction)
     - 
     - +0.0148 (flat, capture, fast)
     - 
     - 
     - 
     - views1.rst
   * - dr21-noreg
     - 072e6fc without the admission unit's input register (not committed)
     - detailed placement, timing-driven, setup repair
     - func -0.64 (OpenSTA)
     - func -1.26
     - not run
     - not measured
     - not run
     - 
     - dr21_cost.rst
   * - dr21-place1
     - 072e6fc
     - detailed placement, timing-driven, setup repair
     - func +0.10
     - func 0.00
     - not run
     - not measured
     - not run
     - 
     - dr21_cost.rst
   * - dr21-place2
     - 4eae79c
     - detailed placement, timing-driven, setup repair
     - func +0.10
     - func 0.00
     - not run
     - not measured
     - not run
     - 2.27
     - dr21_cost.rst
   * - dr21-place3
     - 41dc2d7
     - detailed placement, timing-driven, setup repair; floorplan check fails at 55.3%
     - func +0.12
     - func 0.00
     - not run
     - not measured
     - not run
     - 2.29
     - dr21_cost.rst
   * - dr21-place4
     - fa57390
     - detailed placement, timing-driven, setup repair
     - func +0.08
     - func 0.00
     - not run
     - not measured
     - not run
     - 2.26
     - dr21_cost.rst
   * - place-dr19-parent
     - a1acbdf
     - detailed placement, timing-driven, setup repair (make place FLOW_CORES=4)
     - flow +0.100
     - flow 0.00 end-point
     - not run
     - not measured
     - not run
     - 2.06
     - dr19_path.rst
   * - place-dr19
     - b8d33fa
     - detailed placement, timing-driven, setup repair (make place FLOW_CORES=4)
     - flow +0.104
     - flow 0.00 end-point
     - not run
     - not measured
     - not run
     - 2.05
     - dr19_path.rst
   * - full8
     - a1acbdf (badf3ba RTL)
     - make signoff FLOW_CORES=8 from an empty work area, in one command (3 h 50 min); ECO stage made no move
     - -0.0168 (sign-off)
     - -0.0168
     - -0.0151 (sign-off, removal of rst_n in capture)
     - 0
     - 0 router violations; SIGNOFF FAIL on slack (setup, removal) and clocks (2 clock pins at 208 ps); own scripts pass
     - 
     - full8.rst
   * - trial-displaced
     - 375a735 on full8's 5_1_grt
     - narrow outline, the 2,589 cells in the strip placed again at density 0.6, global route (cells moved: mean 235.2 um, largest 1,119.2 um)
     - -2.299
     - -99.2
     - -0.093 (fast)
     - 0
     - 
     - 2.33 (59.6% of the narrow placeable area)
     - narrow_trials.rst
   * - trial-displaced-0.8
     - d364c72 on full8's 5_1_grt
     - as trial-displaced at density 0.8 (mean 209.7 um, largest 1,006.1 um); chosen for the narrow stage
     - -1.850
     - -79.0
     - -0.067 (fast)
     - 0
     - 
     - 2.33 (59.6%)
     - narrow_trials.rst
   * - trial-east
     - 8a83c91 on full8's 5_1_grt
     - narrow outline, the 41,110 cells east of SRAM column 3 placed again (mean 264.5 um, largest 2,891.4 um); global route stopped after 23 extra rounds
     - not reached
     - 
     - 
     - not converged
     - 
     - 
     - narrow_trials.rst
   * - narrow-dev
     - d364c72 on full8's 5_2_route_first
     - make narrow with the repair in the stage's own session; stopped in the first repair pass (RSZ-0074 on global-route estimates of routed nets)
     - 
     - 
     - 
     - 
     - 
     - 
     - narrow_trials.rst
   * - narrow1
     - ddec73e on full8's route-stage 6_1_fill
     - make narrow: displaced cells placed again, 21 clock nets buffered, 3,031 nets routed, one antenna round; stopped after the filler by an edit of its running script
     - 
     - 
     - 
     - 0
     - 0 router violations
     - 
     - narrow_trials.rst
   * - narrow2
     - ddec73e on full8's route-stage 6_1_fill
     - as narrow1, to its routed database; the ECO round's repair stopped on EST-0104; no GDS
     - -1.990 (flow's extraction)
     - -136.1
     - +0.029 (fast)
     - 0
     - 0 router violations; pin, SRAM and floorplan checks pass
     - 2.33 (59.7%)
     - narrow_trials.rst
   * - full8c
     - 3dc7002 (a1acbdf RTL)
     - make signoff FLOW_CORES=8 on full8's stages through filler: ECO stage with the repairs of setup, clock slew and reset removal, whole signoff run, own scripts
     - +0.0546 (sign-off)
     - 0.0
     - +0.0293 (sign-off); recovery -0.447 in capture
     - 0
     - SIGNOFF FAIL on one item (recovery of rst_n in capture, 16 endpoints), 27 checks passing
     - 
     - full8c.rst
   * - place-dr19-c
     - 89d88d6
     - detailed placement, timing-driven, setup repair (make place FLOW_CORES=2)
     - flow +0.043
     - flow 0.00 end-point
     - not run
     - not measured
     - not run
     - 2.24 (54.0%)
     - dr19_compare.rst
   * - place-dr19-a1
     - 8eeebfa
     - as place-dr19-c, early idle threshold formed in the crossing's last cycle
     - flow -0.963
     - flow -12.7 end-point
     - not run
     - not measured
     - not run
     - 2.25 (54.3%)
     - dr19_compare.rst
   * - place-dr19-a
     - 5a393c8
     - as place-dr19-c, early idle threshold from registers
     - flow +0.100
     - flow 0.00 end-point
     - not run
     - not measured
     - not run
     - 2.24 (54.1%)
     - dr19_compare.rst
   * - place-dr19-b
     - f9e1b22
     - as place-dr19-c, five prefetched words per channel
     - flow +0.057
     - flow 0.00 end-point
     - not run
     - not measured
     - not run
     - 2.47 (59.7%, floorplan check fails)
     - dr19_compare.rst
   * - narrow2-eco
     - e43484a on narrow2's 5_1_narrow
     - ECO stage alone, up to the detailed route of its repair: 36 setup buffers, 45 cells resized, 2 slow-driver, 3 hold, 2 clock-pin buffers, 1 reset delay cell; not routed
     - +0.018 (repair's view)
     - 0.0
     - +0.012 (fast, repair's view)
     - 
     - 
     - 
     - narrow_trials.rst
   * - trial-compress
     - e441dc0 on full8's 5_1_grt
     - narrow outline, the 41,113 cells east of the SRAM column 3 keep-out compressed in x and legalized (mean 55.4 um, largest 165.1 um), global route
     - -0.370
     - -8.8
     - -0.082 (fast)
     - 0
     - 
     - 2.33 (59.6%)
     - narrow_trials.rst
   * - trial-compress-2400
     - e441dc0 on full8's 5_1_grt
     - as trial-compress from x 2,400 um, 33,195 cells (mean 52.6 um, largest 172.1 um); chosen for the narrow stage
     - -0.186
     - -2.7
     - -0.067 (fast)
     - 0
     - 
     - 2.33 (59.6%)
     - narrow_trials.rst
   * - trial-compress-2500
     - e441dc0 on full8's 5_1_grt
     - as trial-compress from x 2,500 um, 27,479 cells (mean 51.4 um, largest 167.8 um)
     - -0.214
     - -4.6
     - -0.067 (fast)
     - 0
     - 
     - 2.33 (59.6%)
     - narrow_trials.rst
   * - trial-compress-2600
     - e441dc0 on full8's 5_1_grt
     - as trial-compress from x 2,600 um, 21,274 cells (mean 51.8 um, largest 181.0 um)
     - -0.321
     - -2.0
     - -0.067 (fast)
     - 0
     - 
     - 2.33 (59.6%)
     - narrow_trials.rst
   * - trial-compress-2700
     - e441dc0 on full8's 5_1_grt
     - as trial-compress from x 2,700 um, 15,786 cells (mean 51.8 um, largest 207.5 um)
     - -0.577
     - -9.1
     - -0.087 (fast)
     - 0
     - 
     - 2.33 (59.6%)
     - narrow_trials.rst
   * - trial-compress-2900
     - e441dc0 on full8's 5_1_grt
     - as trial-compress from x 2,900 um, 5,744 cells (mean 109.0 um, largest 385.9 um); global route stopped after 15 extra rounds
     - not reached
     - 
     - 
     - not converged
     - 
     - 
     - narrow_trials.rst
   * - full9
     - 89d88d6
     - make signoff FLOW_CORES=8 from an empty work area, cut off with the machine after its route stage's detailed route
     - -0.501 (global route)
     - 
     - -0.113 (fast, global route)
     - 
     - 0 router violations
     - 
     - full9.rst
   * - full10
     - 15deca5, moved to ae58031 before its sign-off step
     - make signoff FLOW_CORES=8 from an empty work area, cut off with the machine in the detailed route of its route stage's repair
     - -0.117 (route stage after its first repair)
     - -0.3
     - +0.027 (fast)
     - 
     - 0 router violations before the repair
     - 
     - full10.rst
   * - place-fixes
     - 1112a25 (trial, taken out again)
     - as place-dr19-c with the trial fixes of the review cases (runs/realign_fixes.rst, runs/rewind_fixes.rst), make place FLOW_CORES=4; 211,100 cells with buffers against 202,243
     - flow +0.103
     - flow 0.00 end-point
     - not run
     - not measured
     - not run
     - 2.31 (55.8%, floorplan check fails)
     - realign_fixes.rst, rewind_fixes.rst
   * - full11c
     - c68c7bd (RTL of 0540109); stages to filler from full11 at 0540109
     - make signoff FLOW_CORES=8 SIGNOFF_RELEASE=: full11 from an empty work area to filler, ECO stage, record run of the sign-off beside the narrow stage
     - -0.111 func, -0.389 capture (sign-off)
     - -0.11 func
     - +0.0299 (sign-off); recovery -0.0997 in capture
     - 0
     - SIGNOFF FAIL on slack and clocks (port skew), 26 checks passing
     - 2.55 (sign-off cell area with fill aside)
     - full11.rst
   * - full11d
     - 8269168 on full11's stages to filler
     - make eco FLOW_CORES=4 with the repeaters at far loads of failing paths
     - +0.017 (ECO extraction)
     - 0.0
     - +0.030 (fast, ECO extraction)
     - 
     - not signed off
     - 
     - full11.rst
   * - cts-band
     - 7043068 on the placement of 0540109
     - make cts FLOW_CORES=4, clock tree by band; the band balance run on its database
     - -0.319 (clock tree, after repair)
     - -2.9
     - +0.051
     - 
     - 
     - 
     - cts_band.rst
   * - place-ports
     - merge of the port mends with the offset-raise floor step (trial)
     - make place FLOW_CORES=12
     - +0.100
     - 
     - 
     - 
     - 
     - 2.28 (55.2%, floorplan check fails)
     - full12.rst
   * - full12
     - 8a50a94
     - make place FLOW_CORES=14, then make signoff FLOW_CORES=14 SIGNOFF_NARROW=0 SIGNOFF_RELEASE=; ECO stage; the record run of the sign-off cut off by the session's end
     - -0.313 (ECO stage; -0.213 flow final)
     - -1.3
     - +0.007 (fast, ECO stage)
     - 0
     - 0 router violations
     - 2.26 (54.5%, placed)
     - full12.rst
   * - full13
     - e4ef3be
     - make place FLOW_CORES=8, then make signoff FLOW_CORES=8 SIGNOFF_NARROW=0 SIGNOFF_RELEASE=; ended with the session in its first detailed route
     - -0.155 (route stage after its first repair; -0.265 global route)
     - -3.4
     - +0.016 (fast, route stage)
     - not reported
     - not reached
     - 2.40 (57.9%, placed)
     - full13.rst
   * - full14
     - c60632d
     - make signoff SIGNOFF_NARROW=0 SIGNOFF_RELEASE=, 8 threads to the clock tree and 12 from the route stage; ended with the session after the finish stage
     - +0.213 (finish stage's final report)
     - 0.0
     - +0.008 (slow, final report)
     - not reported
     - 0 router violations, 0 antenna violations
     - 2.40 (57.9%, placed)
     - full14.rst

   * - full15
     - 8d14ee4 (flow of 84552c4)
     - make eco FLOW_CORES=12 from an empty work area, then make signoff SIGNOFF_NARROW=0 SIGNOFF_RELEASE= at 13 threads from the route stage; SIGNOFF FAIL
     - -0.301 (sign-off, func and capture; -0.101 ECO final report)
     - -1.313
     - removal -0.403 (capture); hold met
     - none
     - pass (sign-off drc and lvs); 0 antenna violations
     - 2.47 (59.7%, placed)
     - full15.rst

   * - full15e
     - 8d14ee4 (flow of 93f6ed5)
     - the ECO stage again on full15's finished database at 12 threads, then make signoff SIGNOFF_NARROW=0 SIGNOFF_RELEASE=; not signed off (setup)
     - -0.305 (sign-off, func and capture; -0.097 ECO final report)
     - -1.051
     - met; removal +0.072 at the fast corner (capture)
     - none
     - pass (sign-off drc and lvs); 0 router and antenna violations
     - 2.47 (59.7%, placed)
     - full15e.rst

   * - place-F, place-G
     - cc71650 (flow of 0d99585, settings on the command line)
     - placement trials at 4 threads: density 0.70 with row C 60 um above the notch (F) and 140 um (G, on to global route)
     - -0.209 (F, placed); -0.525 (G, global route repair)
     - -1.7 (F, placed)
     -
     - none (G)
     -
     - 2.50 (F, placed)
     - full16.rst

   * - full16
     - cc71650 (flow of 0d99585)
     - trial C0 (row C 140 um above the notch) through global route at 4 and 6 threads, then the route stage at 14 threads and the finish stage's report; ECO stage stopped
     - -0.296 (final report)
     - -1.0
     - +0.049 slow, +0.025 fast (final report)
     - none
     - 0 router and antenna violations
     - 2.50 (60.3%, placed)
     - full16.rst

   * - full17
     - a09ea25 (flow of a48a35e)
     - make cts FLOW_WORK=build/full17 FLOW_CORES=6 from an empty work area, then global route; route stage at 14 threads stopped after its first repair at the landing
     - -0.279 (clock tree); -0.889 before the global route repair; -0.801 after the route stage's first repair
     - -6.9 (clock tree)
     - +0.096 slow, +0.020 fast (clock tree)
     - none
     -
     - 2.54 (61.4%, placed)
     - full17.rst
