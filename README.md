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

The design is **signed off**: `signoff` ended `SIGNOFF PASS concealer: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults` on the
final database of run 019 (`runs/019`, 40 minutes at 12 threads, at
c4826db). The RTL is frozen (`doc/plan.rst`, RTL freeze) and the die
outline locked at 276.86 x 186.03 um. Run 019 took the synthesis that keeps
every RTL register's name through the ECO to GDS: setup +7.9 ps at SS and
hold +6.0 ps at FF, TNS 0 in every mode and corner, with the rtl check, DRC,
LVS, IR drop and power passing. The one open row is the project's own: the
cell count is far above the plan's 50,000 (`signoff/pending`).

## Targets and results

Figures name the run that made them (records in `runs/`) and the commit of
the RTL that run used. Placement and tree figures are at the slow corner
from placement parasitics unless the run says otherwise.

| target | specification | measured | run, commit | status |
|---|---|---|---|---|
| block rate | 4,096 lane-cycles a block (512 at 8 lanes) | 507.4 cycles at 7 lanes, 3,552 lane-cycles | `make bench`, workload run, 7e299ac | met |
| lanes | 7 to 12 accepted, 7 or 8 by the plan | 7 | `runs/001` | set |
| cells | about 50,000 (sign-off ceiling 150,000) | 136,865 at 7 lanes, each filter lane mapped apart, every RTL register kept (136,110 in run 014) | `runs/017`, 7e299ac | planned size missed, ceiling met |
| testbench | twelve runs pass | 12 of 12 (16 of 16 items) | `make bench`, 8e9ad5a | met |
| coverage | 90% of lines and branches | 99.79% lines, 99.46% branches; each item left is answered | `runs/009`, 8e9ad5a | met |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20; each survivor answered | `runs/007`, `runs/009` | met |
| placed slack at SS | WNS of -42 ps or better in every mode | func +2.0 ps, capture +2.0 ps, shift +7,497.0 ps (TNS 0 in each) | `runs/014`, 7e299ac | met |
| clock insertion and skew | 350 ps and 80 ps at every corner | routed, extracted, nominal: 344.9 ps and 70.6 ps at SS, 281.4 and 61.3 at TT, 249.3 and 57.3 at FF | `runs/019`, `make own-checks` | met |
| `axi_clk` root delay | mean within 30 ps of `clk` | +0.6 ps (SS), -12.2 (TT), -19.5 (FF), routed | `runs/019`, `make own-checks` | met |
| global route | no overflow | 0 on every layer; setup -25.6 ps at SS after repair (flow constraints, estimated wires), hold +22.1 ps (SS) and +9.9 ps (FF) | `runs/017`, 7e299ac | met (overflow) |
| utilization | 54% at floorplan | 54% at floorplan (run 015, whose core is now frozen), 58.0% routed | `runs/019`, `make own-checks` | met |
| die | 3:2 at 54% | 276.86 x 186.03 um (core 272.54 x 181.71 um), a `signoff` goal, given to the floorplan by `flow/settings.tcl` | `runs/019`, 7e299ac | locked, met |
| SLVT share | at most 28% of cells | 19.1% of 146,965 cells, routed | `runs/019`, `make own-checks` | met |
| scan shift | every chain shifts | 17 chains, 21,790 scan flops, 1,423 shifts, pass on the routed netlist | `runs/019`, `make own-checks` | met |
| reset | no control output unknown after reset | 0 unknown of 768 values over 64 cycles on the routed netlist | `runs/019`, `make own-checks` | met |
| routing | no violation, open or short | 0 router violations after the ECO's full route; `signoff` routing passes | `runs/019` | met |
| DRC and LVS | no marker beyond a stock block's; every pin on its net | both pass, 0 database wires missing from the GDS | `runs/019`, `signoff` | met |
| timing after routing | no negative slack in any mode at SS, TT, FF | setup +7.9 ps at SS in func and capture (TNS 0 in every mode and corner), +7.42 ns in shift; hold +6.0 ps (FF), +13.4 ps (TT), +20.1 ps (SS) | `runs/019`, `signoff` | met |
| electrical | Liberty's and the SDC's slew and load limits | slew 0.306 ns at most (SS) against 0.32 ns, 0 pins over; every port buffered | `runs/019`, `signoff` | met |
| power and IR | static drop within 2.4% at the workload's power | 124.2 mW (TT, workload); drop 1.94% VDD, 2.08% VSS | `runs/019`, `signoff` | met |
| memory BIST on the final netlist | passes, and flags a planted fault | both pass on the routed netlist | `runs/019`, `make own-checks` | met |
| RTL against the final netlist | `signoff` rtl check passes | pass on the final netlist: 6 of 6 items (registers, outputs and macro inputs proved) | `runs/019`, `signoff` | met |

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
| `make ci` | the CI test: model tests, vectors against their generator, `signoff --only lock,design,bench`, mutants, coverage; beside them the flow through a quick placement (no timing or routability driving, no repair) in `build/flow_ci`, its floorplan and scan checks, the IR feed points against the grid, and `signoff --early` on that placed database |
| `make bench` | the testbench's twelve runs through `signoff` |
| `make vectors` | writes `tests/cases/` from `model/gen_cases.py` |
| `make flow-place` | synthesis, scan swap, floorplan, power grid and placement |
| `make flow-cts`, `flow-groute`, `flow-route`, `flow-eco`, `flow-final`, `flow-gds` | the clock tree, global and detailed routing, the extraction and ECO on the routed database, the final database and the GDS |
| `make flow-views` | the hand-off views: GDS, abstract LEF, netlist, SDC, and Liberty and SPEF at SS, TT and FF, each corner in an OpenROAD session of its own (run on run 019's final database in 4 min 13 s at 4 threads; the kit has one set of extraction rules, so the three SPEF files are the same but for their date line) |
| `make own-checks` | our own checks on the routed database: floorplan and scan rules, utilization and SLVT share, insertion and skew at every corner, scan shift, the four-state reset simulation and BIST on the netlist |
| `make routed-image` | `runs/routed.png` from the final database |
| `make signoff` | everything above from a clean checkout, then `signoff run` in full (run 017 ran it in a clean clone to detailed route; runs 018 and 019 ran its later stages in clean clones from that routed database) |

CI runs `.ci/run`, which calls `make ci`. A clean-clone run of `.ci/run`
with an empty HOME took 22 min 47 s at c4826db, while a sign-off run
shared the machine: the function branch (model, vectors, bench, mutants) and the flow
branch (synthesis, then the quick placement and its checks) run side by side.
Build results go to `build/`. A stage reruns when the content of its inputs changes, since a fresh checkout
gives every file a new date.
