# Concealer

The concealer is the temporal error concealer of a 2160p broadcast decoder
SoC. It replaces every lost 16x16 block and its two 8x8 chroma blocks
(4:2:0, 10-bit) with a weighted blend of up to four motion-compensated
hypotheses from two reference pictures, chosen by a boundary match against
the decoded ring around the block. It is one flat block in ASAP7 with 13
SRAM macros, clocked at 1.188 GHz, with an AXI4-Lite register file at
594 MHz. This repository holds the RTL, its testbench and reference model,
the constraints by mode, the implementation flow and the sign-off
configuration.

![placed layout](runs/placed.png)

The design is **not signed off**. It has been taken through placement and
a trial clock tree; routing, GDS and the full sign-off run are still open.

## Targets and results

FIGURES

## Documents

- `doc/plan.rst`: the specification, with the schedule, memories,
  floorplan, clocks, power grid and test structures, and the derivation of
  the main sizes and margins.
- `doc/interface.rst`: every port, frame format and register, fully enough
  to verify from, and the arithmetic of a block bit for bit.
- `doc/design_review.rst`: the findings of the plan review and the runs that
  cover them.
- `runs/`: the table of implementation runs and a record of each run that
  decided something.

## Tools

The project needs these tools on the machine, and installs none of them:

- `signoff`, the project's sign-off command. Only its `SIGNOFF PASS` is a
  sign-off.
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
  Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout.
- Python 3 with numpy, for the reference model and the vector generator.

## Use

| command | what it does |
|---|---|
| `make ci` | the CI test: model tests, vectors against their generator, `signoff --only lock,design,bench`, mutants, the flow through placement with its checks, and `signoff --early` on the placed database |
| `make bench` | the testbench's twelve runs through `signoff` |
| `make vectors` | writes `tests/cases/` from `model/gen_cases.py` |
| `make flow-place` | synthesis, scan swap, floorplan, power grid and placement |
| `make flow-cts` | the trial clock tree on the placed database |
| `make signoff` | the whole sign-off run (not yet reachable: no routed database) |

CI runs `.ci/run`, which calls `make ci`. Build results go to `build/`.
