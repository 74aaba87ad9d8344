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

The design is **not signed off**. The RTL is frozen (`doc/plan.rst`, RTL
freeze) and the die outline locked at 276.86 x 186.03 um. The first full
pass on this RTL (`runs/015`) went through placement, the scripted clock
tree, global and detailed routing, a scripted ECO and the GDS, and a whole
`signoff` run judged it; what failed stands in `signoff/pending`.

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
| clock insertion and skew | 350 ps and 80 ps at every corner | routed, extracted, nominal: 319.1 ps and 58.0 ps at SS, 258.5 and 50.3 at TT, 228.4 and 47.8 at FF (with the 5% late derate 335.1 and 60.9 at SS) | `runs/015`, `make own-checks` | met |
| `axi_clk` root delay | mean within 30 ps of `clk` | -5.0 ps (SS), -10.7 (TT), -15.0 (FF), routed | `runs/015` | met |
| global route | no overflow | 0 on every layer, 25.5% of resources; setup -1.4 ps at SS after repair, hold +20.2 ps (SS) and +10.0 ps (FF) | `runs/015`, 7e299ac | met |
| utilization | 54% at floorplan | 54% at floorplan by construction, 57.4% routed | `runs/015`, `make own-checks` | met |
| die | 3:2 at 54% | 276.86 x 186.03 um (core 272.54 x 181.71 um) | `runs/014`, 7e299ac | set, not yet locked |
| SLVT share | at most 28% of cells | 16.2% of 143,850 cells, routed | `runs/015`, `make own-checks` | met |
| scan shift | every chain shifts | 17 chains, 1,375 shifts, pass on the routed netlist | `runs/015`, `make own-checks` | met |
| reset | no control output unknown after reset | 0 unknown of 768 values over 64 cycles on the routed netlist | `runs/015`, `make own-checks` | met |
| routing | no violation, open or short | 0 router violations in both detailed routes of run 015; `signoff` routing: see below | `runs/015` | see sign-off |
| DRC and LVS | no marker beyond a stock block's; every pin on its net | after the ECO's second route: 23 database wires missing from the GDS, M2.S.6 318, M3.S.6 1,813, V1.M2.EN.2 30,129, V1.S.3 11; no M9.W.5 at the strip pads. the route before the ECO passes DRC 3 of 3 and LVS 7 of 7, with -21.2 ps setup and -1.1 ps hold | `runs/015` | open |
| timing after routing | no negative slack in any mode at SS, TT, FF | setup -8.2 ps at SS in func and capture, 5 endpoints (TNS -15.2 ps); hold met everywhere; shift met | `runs/015`, `signoff` | open |
| electrical | Liberty's and the SDC's slew and load limits | slew up to 0.349 ns (SS) and 0.360 ns (FF) against 0.32 ns at 140 to 188 pins; port buffers and tie cells now pass | `runs/015`, `signoff` | open |
| power and IR | static drop within 2.4% at the workload's power | 123 mW (TT, workload); drop 4.04% VDD, 4.48% VSS | `runs/015`, `signoff` | open (IR) |
| memory BIST on the final netlist | passes, and flags a planted fault | both pass on the routed netlist | `runs/015`, `make own-checks` | met |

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
