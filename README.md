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
freeze) and the die outline locked at 276.86 x 186.03 um. The latest whole
`signoff` run (`runs/016`) passed every check but `rtl`, which pairs the
final netlist's registers with the RTL's by name. Synthesis now keeps every
RTL register's name and flop (`flow/README.rst`, Synthesis), and the rtl
check passes on the scan netlist of that synthesis and on its routed
netlist before the ECO (`runs/017`). That run,
`make signoff` in a clean clone, reached detailed routing with 0
violations, but stood at -9.8 ps of setup at SS on `blend.write_data`, and
its ECO route stopped (DRT-1231), then left 109 violations on a second try:
`make signoff` at the current commit stops at the ECO stage, and there is
no GDS or whole sign-off run of the new synthesis. The figures below that
name `runs/016` are of the previous synthesis.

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
| clock insertion and skew | 350 ps and 80 ps at every corner | routed, extracted, nominal: 325.2 ps and 70.1 ps at SS, 265.6 and 63.1 at TT, 235.8 and 60.6 at FF (with the 5% late derate 341.5 and 73.6 at SS) | `runs/016`, `make own-checks` | met |
| `axi_clk` root delay | mean within 30 ps of `clk` | -6.5 ps (SS), -13.0 (TT), -16.6 (FF), routed | `runs/016` | met |
| global route | no overflow | 0 on every layer, 26.3% of resources; setup +6.7 ps at SS after repair, hold +18.0 ps (SS) and +10.0 ps (FF) | `runs/016`, 7e299ac | met |
| utilization | 54% at floorplan | 54% at floorplan (run 015, whose core is now frozen), 56.8% routed | `runs/016`, `make own-checks` | met |
| die | 3:2 at 54% | 276.86 x 186.03 um (core 272.54 x 181.71 um), a `signoff` goal, given to the floorplan by `flow/settings.tcl` | `runs/016`, 7e299ac | locked, met |
| SLVT share | at most 28% of cells | 16.1% of 144,708 cells, routed | `runs/016`, `make own-checks` | met |
| scan shift | every chain shifts | 17 chains, 1,375 shifts, pass on the routed netlist | `runs/016`, `make own-checks` | met |
| reset | no control output unknown after reset | 0 unknown of 768 values over 64 cycles on the routed netlist | `runs/016`, `make own-checks` | met |
| routing | no violation, open or short | 0 router violations after the route and the ECO; `signoff` routing passes | `runs/016` | met |
| DRC and LVS | no marker beyond a stock block's; every pin on its net | both pass, 0 database wires missing from the GDS | `runs/016`, `signoff` | met |
| timing after routing | no negative slack in any mode at SS, TT, FF | setup +6.7 ps at SS in func and capture, +7.4 ns in shift; hold +8.0 ps at worst (FF) | `runs/016`, `signoff` | met in run 016; run 017 (new synthesis): -9.8 ps setup at SS after detailed route, extracted, open |
| electrical | Liberty's and the SDC's slew and load limits | slew 0.316 ns at most (SS) against 0.32 ns, 0 pins over; every port buffered | `runs/016`, `signoff` | met |
| power and IR | static drop within 2.4% at the workload's power | 123.2 mW (TT, workload); drop 1.93% VDD, 2.09% VSS | `runs/016`, `signoff` | met |
| memory BIST on the final netlist | passes, and flags a planted fault | both pass on the routed netlist | `runs/016`, `make own-checks` | met |
| RTL against the final netlist | `signoff` rtl check passes | scan netlist of run 017: pass, 21,346 of 21,346 registers, 126 outputs and 1,106 macro inputs proved; routed netlist of run 017 before the ECO: pass, 21,467 of 21,467 registers; run 016 (old synthesis): 6,505 of 19,715 registers differed | `runs/017`, a1e27d6 | open until a whole run passes |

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
| `make flow-cts`, `flow-groute`, `flow-route`, `flow-eco`, `flow-final`, `flow-gds` | the clock tree, global and detailed routing, the extraction and ECO on the routed database, the final database and the GDS |
| `make flow-views` | the hand-off views: GDS, abstract LEF, netlist, SDC, and Liberty and SPEF at SS, TT and FF, each corner in an OpenROAD session of its own (run on run 016's routed database in 4 min 26 s at 4 threads; the kit has one set of extraction rules, so the three SPEF files are the same) |
| `make own-checks` | our own checks on the routed database: floorplan and scan rules, utilization and SLVT share, insertion and skew at every corner, scan shift, the four-state reset simulation and BIST on the netlist |
| `make signoff` | everything above from a clean checkout, then `signoff run` in full (run 017 ran it in a clean clone: synthesis to detailed route passed, and it stopped at the ECO stage) |

CI runs `.ci/run`, which calls `make ci`. A clean-clone run of `.ci/run`
with an empty HOME took 28 min 39 s at bd640ea (the last code commit),
while an rtl check shared the machine: the function branch (model, vectors, bench, mutants) and the flow
branch (synthesis, then the quick placement and its checks) run side by side.
Build results go to `build/`. A stage reruns when the content of its inputs changes, since a fresh checkout
gives every file a new date.
