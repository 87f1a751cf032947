# Cursa-EVB

Cursa-EVB is the trigger-matching event builder of a 32-channel drift-tube TDC
readout ASIC in IHP SG13G2. Hits from 32 channels are SEC-DED coded into eight
channel-buffer SRAMs, triggers open time windows, eight matcher groups and a
32-way merge tree pass each window's hits earliest first, and a packer frames
them into events in a ninth SRAM that the chip's serializer drains over a
32-bit valid/ready stream. Configuration and status are on AXI4-Lite. The core
runs at 120.24 MHz, the AXI4-Lite port at 60.12 MHz. The block is one flat
level, `cursa_evb`, in an L-shaped outline around the serializer's notch.

![Placed layout, cells coloured by unit](runs/placed.png)

## Targets and results

The design is **not signed off**. The table gives each target of the
specification against its measured figure, the run and commit that made it,
and whether it is met. Placed figures use placement parasitics and ideal
clocks; nothing has been routed yet.

| Target | Specification | Measured | Run, commit | Status |
|---|---|---|---|---|
| Core clock | 8.3167 ns (120.24 MHz), slow corner | placed WNS -10.73 ns, TNS -51,729 ns | place4, cb6e928 | open: matcher paths from the group state into marks and queue entries |
| AXI4-Lite clock | 16.6334 ns | within the core clock's paths | place4, cb6e928 | open with the core clock |
| Uncertainty, derate | 0.25 ns setup, 0.05 ns hold, 5% | in the SDC; sign-off early check passes | early, cb6e928 | met in constraints |
| Port delays | ch 3.3, fc 4.2, ro 3.7, AXI 7.5 ns | in the SDC from the mean clock arrival; early check passes | early, cb6e928 | met in constraints |
| Hold at fast and slow corners | no violation | not measured (no clock tree yet) | | open |
| Utilization | 50% at RTL freeze | 51.3% of the placeable L | place4, cb6e928 | met (RTL not frozen) |
| Outline | L about 1.6 times as wide as tall | 3040 by 1900 um, notch 600 by 200 um | place4 | met |
| Pins by edge, 86.4% rule | as the floorplan states | every pin on its edge, channel order kept | floorplan check, place4 | met |
| Routing layers, grid | Metal1 to Metal5; grid on Metal5 and TopMetal1 | Metal5 top, supply pins on TopMetal1 | floorplan check, place4 | met |
| Static IR drop | 3% per rail | not run | | open |
| Size | about 32,000 cells; sign-off bar 96,000 logic cells | 92,233 logic cells in the synthesis report, counted as the size check counts | place4, cb6e928 | under the bar, three times the plan; the specification's limit of 64,000 planned cells is twice the requirements' figure (listed in `signoff/pending`) |
| Readout rate | at least 250 words per kcycle | 250 | bench, 66a8919 | met |
| Merge rate | at least 1000 hits per kcycle | 1000 | bench, 66a8919 | met |
| First-hit latency | at most 13 cycles | 13 in ten passing runs; 26 with one channel dense in hits up to the window start | bench, 66a8919 | open |
| Testbench | every run passes | 10 of 12; merge and overlap fail | bench, 66a8919 | open |
| Mutants | 85% of 30, 70% of 20 in control | 70% of 30, 65% of 20 at 6b0b862; not judged now, since two runs fail | mutants | open |
| Coverage, gate-level simulation, equivalence, crossings, DRC, LVS | pass | not run | | open |

Closed: the specification and interface description, the review table, the
two Murphi models, the RTL of every unit at full size with `OPEN_WINDOWS` 2,
the self-checking testbench with its reference model, the constraints of the
three modes, the flow through detailed placement on the L outline, and the CI
checks. Open: timing of the matcher groups after placement; two bench runs
that fail on the RTL and stand in `signoff/pending` with their figures (a
first hit of 26 cycles when one channel is dense in hits up to the window
start, because the idle discard of one head a cycle a group falls behind; an
idle cycle within an event and a rewind of 12 cycles under two loaded
channels of one group); the mutant check, which needs every run passing; the
clock trees, routing, the layout checks and everything after them.

Known weaknesses: after a rewind a group may leave up to 2 idle cycles within
an event (found by a cycle model of the read port; the overlap run sees one); a
readout stall longer than about half an orbit is outside the specification;
the wide east strip of the grown outline draws the logic of groups 2, 5 and 7
and the trigger unit away from their SRAMs (the run record "Placement trials", section 3).

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make test

It runs `signoff run signoff/cursa_evb.toml --only lock,design,bench`, takes
the design through synthesis, floorplan, power grid, pin placement and global
placement with the flow's own checks, runs `signoff run --early` on the placed
database, and holds the placed design to the floorplan rules with
`scripts/floorplan_check.py`.

| Target | What it does |
|---|---|
| `make synth` | Synthesis into `build/cursa_evb/results/1_2_yosys.v` |
| `make floorplan` | L outline, scan flip-flops, SRAMs, keep-outs, power grid and pins |
| `make place` | Global placement, scan chains, repair and legal placement, then the flow checks |
| `make test` | The CI checks above |
| `make model` | The two Murphi models of the matcher (outside CI) |

Each flow stage saves its database under `build/cursa_evb/results/` and is
redone only when the content of its inputs changes (`flow/stamp.sh`).

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
KLayout, Python 3, and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` needs
Debian's `rumur`.

## Documents

- `doc/specification.rst`: the design, clocking, floorplan and budgets
- `doc/interface.rst`: ports, word formats, registers and timing at the ports
- `doc/units.rst`: units, their ports and the matcher's rules
- `doc/design_review.rst`: faults found in the plan and the tests that cover them
- `doc/model.rst`: the Murphi models
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
