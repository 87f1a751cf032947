.. ============================================================================
.. full17.rst  Run full17: adders beside the select
.. ============================================================================

========================================
Run full17
========================================

Run full17 lays out the RTL of commit a09ea25 with the floorplan of run
full16 (row C 140 um above the notch). It started from an empty work area
at 6 threads (``build/full17``) beside run full16's route stage and the
function checks, and reached global route in this session.

1 Change
========

The worst endpoints of run full16 after its route stage were the output
payload registers of group 6. The 8-bit offset of the winning hit from the
window start was added after the earliest-of-four select and its 4-to-1
mux. Commit a09ea25 adds each head's offset beside the select, so the
select only picks one of four sums. The write arbiter likewise forms each
channel's next entry and full test beside the round-robin pick. With no
winner the payload takes the bare base, as before, so the registers load
the same values in every cycle.

Both modules were proven equivalent to those of the commit before with
Yosys, each at the parameters of group 6 and of the layout (``OPEN_WINDOWS``
2, ``WRITE_STAGES`` 2), the clock gate cell as a black box. The script
reads the old and new module, flattens both and compares them:

.. code-block:: text

   read_slang -top cursa_matcher_group -G OPEN_WINDOWS=2 -G GROUP=6 <old files>
   proc; flatten; opt_clean; rename cursa_matcher_group gold; design -stash gold
   read_slang -top cursa_matcher_group -G OPEN_WINDOWS=2 -G GROUP=6 <new files>
   proc; flatten; opt_clean; rename cursa_matcher_group gate; design -stash gate
   design -copy-from gold -as gold gold; design -copy-from gate -as gate gate
   equiv_make gold gate equiv; hierarchy -top equiv; async2sync
   equiv_simple -seq 3; equiv_status -assert

   matcher group:  Of those cells 7440 are proven and 0 are unproven.
   write arbiter:  Of those cells 935 are proven and 0 are unproven.

A first version that gave a zero offset with no winner left the 16
equivalences of ``winner_offset`` and ``hit_payload[37:30]`` unproven, and
was changed to the form above. The proof is not a project check and was
not run on a bad input other than that first version.

2 Results by stage
==================

.. list-table::
   :header-rows: 1

   * - Stage
     - full17 setup WNS (ns), TNS
     - full16 setup WNS (ns), TNS
   * - Placement, before and after repair
     - -0.969 and +0.090
     - -1.067 and -0.162
   * - Clock tree, after repair
     - -0.279, TNS -6.9
     - -0.255, TNS -2.2
   * - Global route, before and after repair
     - -0.889 and -0.381; -0.432, TNS -21.3 in the report
     - -1.567 and -0.309; -0.419, TNS -2.7 in the report

The placed cells take 2,540,519 um2, 61.4% of the placeable area, and the
band of the floorplan check is 62% from commit a48a35e (specification,
section 5). Global route ended with no overflow, Metal2 at 66.4% and
Metal3 at 68.2% of their adjusted capacity.

At global route the worst endpoints of the flow's repair are no longer the
output payloads but spread over several units (group 4's run count, the
root's input buffer of group 7), and the total is larger than full16's. An
STA of ``5_1_grt.odb`` with placement parasitics, propagated clocks and
``scan_en`` at 0 gives -0.029 ns (TNS -0.03) on group 1's read address,
against -0.08 ns (TNS -0.18) for full16 on group 3's write encoder, and
group 6's read address has +0.316 ns. The route stage started at
14 threads from this global route and was stopped by the end of the
session after its first repair, so it left no results. Its first detailed
route ended with no violation after 12 iterations, 44 minutes.

.. list-table::
   :header-rows: 1

   * - Route stage
     - full17 setup WNS (ns), TNS
     - full16 setup WNS (ns), TNS
   * - First extraction
     - -1.399, TNS -110.6
     - -0.943, TNS -43.0
   * - First repair
     - -0.801, TNS -29.6, 177 endpoints
     - -0.688, TNS -3.9, 39 endpoints

.. code-block:: text

   [INFO FLW-0302] route_first slow: setup WNS -1.399 TNS -110.6, hold WNS -0.053 TNS -0.130 ns
       final |  0 |  182 |  158 |  0 |  0 |  +0.1% |  -0.801 |  -328.4 |  -29.6 |  177 | u_group_4.u_matcher.g_channel[0].u_channel.run_count[5]$_DFF_PN0_/D

So the adders beside the select took the output payloads out of the worst
paths, but the layout of this RTL is worse than full16's after the first
detailed route, with group 4's run count in channel BC the worst endpoint.
Channel BC is 30 um lower than at full15 and holds 0.9 points more cells.
Whether the route stage's second repair and the ECO stage close it was not
seen.
