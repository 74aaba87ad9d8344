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

Figures name the run that made them (records in `runs/`). Commit 1304383
holds the RTL and flow of every figure below; the placement and tree
figures were made at LANES = 8, before LANES was set to 7.

| target | specification | measured | run | status |
|---|---|---|---|---|
| block rate | 4,096 lane-cycles a block (512 at 8 lanes) | 507.4 cycles at 7 lanes, 3,552 lane-cycles | `make bench`, workload run | met |
| lanes | 7 to 12 accepted, 7 or 8 by the plan | 7 | first synthesis, `runs/001` | set |
| cells | about 50,000 (sign-off ceiling 150,000) | 133,093 at 7 lanes (clean clone of 1304383), 149,307 at 8 | `make flow-synth`, `runs/001` | planned size missed, ceiling met |
| testbench | twelve runs pass | 12 of 12 pass | `make bench` | met |
| coverage | 90% lines and branches | passes (3 of 3 items) | `signoff --only mutants,coverage`, RTL of d3c2d23 | met |
| mutants | 26 of 30, 14 of 20 control | not run: the Yosys-read RTL fails smoke | `make mutants` | open, `tb/pending` |
| core clock at SS | 841.75 ps, WNS within -42 ps at placement | WNS -63.9 ps, TNS -2,094 ps (func); capture -18.5 ps | `runs/003`, 8 lanes | open |
| clock insertion / skew | 350 ps / 80 ps | 632 ps mean, 157 ps skew (clk, trial tree) | `runs/005`, 8 lanes | open |
| utilization | 54% at floorplan | 54.0% at floorplan, 56.4% placed | `runs/003` | met |
| die | 3:2 at 54% | 275.18 x 184.68 um at 7 lanes (281.93 x 189.54 at 8) | `make ci` in a clean clone of 1304383; `runs/001` | set, not yet locked |
| SLVT share | at most 28% of cells | 9.2% placed | `runs/003` | met |
| routing, DRC, LVS, IR, power, hold at FF | sign-off | not reached | | open |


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
