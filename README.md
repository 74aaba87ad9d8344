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

![routed layout](runs/routed.png)

The design is **not signed off**. It has been taken through placement, a
scripted clock tree, global and detailed routing and the GDS, and parts of
`signoff` pass on that routed database; timing closure and the whole
sign-off run are still open (`signoff/pending`).

## Targets and results

Figures name the run that made them (records in `runs/`) and the commit of
the RTL that run used. Placement and tree figures are at the slow corner
from placement parasitics unless the run says otherwise.

| target | specification | measured | run, commit | status |
|---|---|---|---|---|
| block rate | 4,096 lane-cycles a block (512 at 8 lanes) | 507.4 cycles at 7 lanes, 3,552 lane-cycles | `make bench`, workload run, 7e299ac | met |
| lanes | 7 to 12 accepted, 7 or 8 by the plan | 7 | `runs/001` | set |
| cells | about 50,000 (sign-off ceiling 150,000) | 136,110 at 7 lanes, each filter lane mapped apart | `runs/014`, 7e299ac | planned size missed, ceiling met |
| testbench | twelve runs pass | 12 of 12 (16 of 16 items) | `make bench`, 8e9ad5a | met |
| coverage | 90% of lines and branches | 99.79% lines, 99.46% branches; each item left is answered | `runs/009`, 8e9ad5a | met |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20; each survivor answered | `runs/007`, `runs/009` | met |
| placed slack at SS | WNS of -42 ps or better in every mode | func +2.0 ps, capture +2.0 ps, shift +7,497.0 ps (TNS 0 in each) | `runs/014`, 7e299ac | met |
| clock insertion and skew | 350 ps and 80 ps at every corner | 354.2 ps and 67.4 ps at SS, 252.1 ps and 55.2 ps at FF (placement estimates) | `runs/012`, 7e299ac | open (insertion at SS) |
| `axi_clk` root delay | mean within 30 ps of `clk` | -16.4 ps (SS), -26.5 ps (FF) | `runs/012` | met |
| global route | no overflow | 0 on every layer, 26.4% of resources; setup -95.7 ps at SS after repair, hold +22.2 ps (SS) and +9.7 ps (FF) | `runs/012`, 7e299ac | overflow met, setup open |
| utilization | 54% at floorplan | 54% at floorplan by construction, 57.8% after the tree | `runs/010`, 00e2a48 | met |
| die | 3:2 at 54% | 276.86 x 186.03 um (core 272.54 x 181.71 um) | `runs/014`, 7e299ac | set, not yet locked |
| SLVT share | at most 28% of cells | 7.6% after the tree | `runs/010` | met |
| scan shift | every chain shifts | 17 chains pass on the netlist after the tree | `make scan-shift` on run 010's database, buffer nets renamed as the tree stage now names them | met before routing |
| reset | no control output unknown after reset | 0 unknown over 64 cycles on the netlist after the tree | `make reset-xcheck`, `runs/010` database | met before routing |
| memory BIST on the netlist | passes, and flags a planted fault | both BIST runs pass on the placed netlist | `make netlist-bist` on run 006's database, c3be9cd | met before routing |
| routing | no violation, open or short | 0 router violations, 0 opens, 0 shorts; placement, macros, grid and LVS pass in `signoff` | `runs/013`, 00e2a48, a database with known setup misses | met on that database |
| DRC | no marker beyond a stock block's | one rule, M9.W.5 (M9 at most 2 um wide), at 13 bump pads; the pads are now 1.6 um strips, not yet checked | `runs/013`, 00e2a48 | open |
| IR, power, timing after routing | sign-off | not run on a routed database | | open |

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
| `make ci` | the CI test: model tests, vectors against their generator, `signoff --only lock,design,bench`, mutants; beside them the flow through a quick placement (no timing or routability driving, no repair) in `build/flow_ci`, its floorplan and scan checks, the IR feed points against the grid, and `signoff --early` on that placed database |
| `make bench` | the testbench's twelve runs through `signoff` |
| `make vectors` | writes `tests/cases/` from `model/gen_cases.py` |
| `make flow-place` | synthesis, scan swap, floorplan, power grid and placement |
| `make flow-cts`, `flow-groute`, `flow-route`, `flow-final`, `flow-gds` | the clock tree, global and detailed routing, the final database and the GDS |
| `make flow-views` | the hand-off views: GDS, abstract LEF, netlist, SDC, and Liberty and SPEF at SS, TT and FF |
| `make own-checks` | our own checks on the routed database: floorplan and scan rules, utilization and SLVT share, insertion and skew at every corner, scan shift, the four-state reset simulation and BIST on the netlist |
| `make signoff` | everything above from a clean checkout, then `signoff run` in full |

CI runs `.ci/run`, which calls `make ci`. A clean-clone run of `.ci/run`
with an empty HOME took 18 min 13 s at 8d3adcd, while other flow runs
shared the machine: the function branch (model, vectors, bench, mutants)
and the flow branch (synthesis, then the quick placement and its checks)
run side by side. Build
results go to `build/`. A
stage reruns when the content of its inputs changes, since a fresh checkout
gives every file a new date.
