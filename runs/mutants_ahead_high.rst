.. ============================================================================
.. mutants_ahead_high.rst  Cases for a survivor in the record of new drops
.. ============================================================================

========================================
Surviving mutant in ahead_high_next
========================================

1 Mutant
========

The mutants check left one survivor in the record that a group keeps of
drops of the new count while it still reads windows of the count before a
restart (unit description, rule 10 of the matcher group).

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Effect at the ports
   * - ``cursa_matcher_group.sv`` line 90, ``u_group_3``, in the logic of
       ``ahead_high_next``
     - ``equal[node+span] && below[node]`` inverted in one node of
       ``less_than()``
     - The high bound of the record can end on a drop that is not the
       latest against the restart floor. Once the reference has turned, the
       range is given up as soon as a start passes that bound, so a window
       that holds only the latest drops loses its overflow flag.

No case dropped hits of the new count in group 3 before. ``bcr_full_new``
and ``bcr_full_old`` drop on channels 17 and 0 in time order, so every drop
is the latest so far and the bound never has to stay put.

The check names the line and the signal, but not the node, nor which of
the three compares of ``has_reached()`` holds it. A node's term changes the
result only when both times agree in every bit above the node, so each of
the 93 places (31 nodes in three compares) needs times that differ from the
bound, or from the restart floor, in that node's bits. The two cases below
are built to catch every one of them.

2 Cases
=======

Both cases start from ``fill_group_three``. Latency 200 gives D = 280, and
127 unread hits of a held window fill each buffer of group 3 before
``fc_bcr`` moves the count, so every hit of the new count in group 3 is
dropped into the record of the new count from the first crossing on.

``bcr_full_unordered`` (orbit 3360, restart floor at BX 3072) drops 19 hits
in the first eight crossings, up to 277 crossings late, over the four
channels. The bound climbs from BX 3085 to the latest drop, BX 3327,
through offsets from the floor whose highest set bits run from bit 3 to
bit 7, and the drops after BX 3327 differ from it in each of bits 0 to 7.
Only BX 3327 lies in the window of the trigger at BX 7.

``bcr_full_orbit_end`` (orbit 803, restart floor at BX 515) covers the node
that joins bits 0 and 1 of the two compares against the floor. That node
decides only for a time within three crossings of the floor. A hit of the
new count is kept only up to D + 2 crossings late, so one taken at
crossing n lies at least n + 6 crossings after the floor, and only a time
just before the floor can reach the node. The readout stays held until the new count
reaches BX 514, and group 3 then drops hits of BX 415, 514 and 425.

3 Results
=========

Each case was run on the RTL with seeds 1 to 3, and with seed 1 on a bench
built from a copy of ``rtl/`` in which ``has_reached()`` of
``ahead_high_next`` in group 3 uses a copy of ``less_than()`` whose term is
inverted at one node, chosen by plusargs. Without them the copy is the RTL.
The results are given below.

.. list-table::
   :header-rows: 1

   * - Case
     - RTL, seeds 1 to 3
     - Places caught, of 93
     - Failing line
   * - ``bcr_full_unordered``
     - BENCH PASS
     - 91, all but node 0 of the two compares against the floor
     - ``BENCH FAIL event 1 (T 7) lacks 1 hits of group 3 and has flags
       000000, expected 000001``
   * - ``bcr_full_orbit_end``
     - BENCH PASS
     - 34, those two included
     - ``BENCH FAIL event 1 (T 515) lacks 1 hits of group 3 and has flags
       000000, expected 000001``

``bcr_full_unordered`` joins the sign-off run ``config,bcr_input_stream``
and ``bcr_full_orbit_end`` the run ``reset_axi,mutant_axi_sync,axi_reset_toggles``,
and both are in ``make check-port-faults``. On the bench of that target
(C++ at -O0) the two runs take 5.5 and 4.4 s, against 3.1 and 2.3 s
before. With the mutant at node 0 of either compare against the floor the
first run passes and the second fails, and with every node of every
compare inverted both fail on the lines above. The whole bench of
``design.json`` passes on the RTL, 12 of 12 runs. The mutants check
itself, the other port cases and the netlist runs (gatesim) were not run.
