# Cursa-EVB

Cursa-EVB is the trigger-matching event builder of a 32-channel drift-tube TDC
readout ASIC in IHP SG13G2. Hits from 32 channels are SEC-DED coded into eight
channel-buffer SRAMs, triggers open time windows, eight matcher groups and a
32-way merge tree pass each window's hits earliest first, and a packer frames
them into events in a ninth SRAM that the chip's serializer drains over a
32-bit valid/ready stream. Configuration and status are on AXI4-Lite. The core
runs at 120.24 MHz, the AXI4-Lite port at 60.12 MHz. The block is one flat
level, `cursa_evb`, in an L-shaped outline around the serializer's notch.

![Placed layout](runs/placed.png)

## Targets and results

STATUS_TABLE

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
