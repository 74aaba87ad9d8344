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

The design is **signed off**: `signoff` ended `SIGNOFF PASS concealer: 30
passed` on run 022's database (`runs/022`), at commit 6ef0ee2, and every
own check passed on it. `make signoff` did not run in one piece. It ran in
a fresh clone at 020bed6, its ECO was stopped and changed (c5ef32e) and
the same command run again from the ECO, and `signoff` was run once more
after the views and pending rows were committed (6ef0ee2). Synthesis,
the scan netlist and placement equal run 020's byte for byte. Release
1.0 is not made: the four-state test-mode check and the hand-off IR
script were not run on this database.

## Targets and results

Figures name the run that made them (records in `runs/`) and the commit of
the RTL that run used. Placement and tree figures are at the slow corner
from placement parasitics unless the run says otherwise.

| target | specification | measured | run, commit | status |
|---|---|---|---|---|
| block rate | 4,096 lane-cycles a block (512 at 8 lanes) | 507.4 cycles at 7 lanes, 3,552 lane-cycles | `make bench`, workload run, 7e299ac | met |
| lanes | 7 to 12 accepted, 7 or 8 by the plan | 7 | `runs/001` | set |
| cells | about 50,000 planned; corrected to about 135,000 at 7 lanes (`doc/plan.rst`, Size) | 136,865 synthesized, 146,900 routed, by unit in `doc/plan.rst` (Cells by unit, run 020) | `runs/022` | planned size corrected, not missed; sign-off ceiling met |
| testbench | twelve runs pass | 12 of 12 (16 of 16 items) | `make bench`, 8e9ad5a | met |
| coverage | 90% of lines and branches | 99.79% lines, 99.46% branches; each item left is answered | `runs/009`, 8e9ad5a | met |
| mutants | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20; each survivor answered | `runs/007`, `runs/009` | met |
| placed slack at SS | WNS of -42 ps or better in every mode | func +2.0 ps, capture +2.0 ps, shift +7,497.0 ps (TNS 0 in each) | `runs/014`, 7e299ac | met |
| clock insertion and skew | 350 ps and 80 ps at every corner | routed, extracted, nominal: SS 319.9 ps and 69.5 ps (335.9 ps derated), TT 255.9 and 57.8 (268.7), FF 223.4 and 52.1 (234.6) | `runs/022`, `make own-checks` | met, 30.1 ps and 10.5 ps to spare at SS |
| `axi_clk` root delay | mean within 30 ps of `clk` | +18.4 ps (SS), +5.1 (TT), -2.6 (FF), routed | `runs/022`, `make own-checks` | met, 11.6 ps to spare |
| global route | no overflow | 0 on every layer; setup -32.2 ps at SS after repair (flow constraints, estimated wires), hold +10.0 ps (FF) | `runs/022` | met (overflow) |
| utilization | 54% at floorplan | 54.7% at floorplan, 58.0% routed | `runs/022`, `make own-checks` | met |
| die | 3:2 at 54% | 276.86 x 186.03 um (core 272.54 x 181.71 um), a locked goal, given to the floorplan by `flow/settings.tcl` | `runs/022` | locked, met |
| SLVT share | at most 28% of cells | 19.0% of 146,900 cells, routed | `runs/022`, `make own-checks` | met, 9.0 points to spare |
| scan shift | every chain shifts | 17 chains, 21,790 scan flops, pass on the routed netlist | `runs/022`, `make scan-shift` | met |
| clock gates in capture | a gated flop holds when its enable is low (`test_mode` high, `scan_en` low) | 29 gates and clones, 251 flops, 64 rounds: pass on the routed netlist; failed on run 019's, with SE on `test_mode` | `runs/022`, `make capture-gate` | met |
| reset | no control output unknown after reset | 0 of 768 values unknown on the routed netlist | `runs/022`, `make reset-xcheck` | met |
| routing | no violation, open or short | 0 router violations after the ECO's full route; `signoff` routing passes | `runs/022` | met |
| DRC and LVS | no marker beyond a stock block's; every pin on its net | both pass | `runs/022`, `signoff` | met |
| timing after routing | no negative slack in any mode at SS, TT, FF | setup +10.1 ps at SS in func and capture (TNS 0 in every mode and corner), +7.45 ns in shift; hold +3.7 ps (FF), +11.7 ps (TT), +18.1 ps (SS); port skew on `clk` 23.1 ps at SS against 42.1 | `runs/022`, `signoff` | met, 10.1 ps of setup and 3.7 ps of hold to spare |
| electrical | Liberty's and the SDC's slew and load limits | slew 0.304 ns at most (SS) against 0.32 ns, 0 pins over; clock slew at TT 43.1 ps against 60 | `runs/022`, `signoff` | met, 16 ps and 16.9 ps to spare |
| power and IR | static drop within 2.4% at the workload's power | 123.7 mW (TT, workload); drop 1.93% VDD, 2.08% VSS | `runs/022`, `signoff` | met, 0.32 points to spare |
| IR drop at 1.25 times peak power (hand-off) | within 3% of 0.7 V (21 mV) on each rail | VDD 11.81 mV (1.69%), VSS 11.33 mV (1.62%), at 91.1 mW: workload activity of the routed netlist, macros at their estimate (an estimate: the macros have no power model); maps in `runs/ir_peak_VDD.png`, `runs/ir_peak_VSS.png` | `runs/020`, `make ir-peak` | met, 9.2 mV to spare |
| memory BIST on the final netlist | passes, and flags a planted fault | both pass on the routed netlist | `runs/022`, `make netlist-bist` | met |
| RTL against the final netlist | `signoff` rtl check passes | pass on the final netlist: 6 of 6 items | `runs/022`, `signoff` | met |

## Documents

- `doc/plan.rst`: the specification, with the schedule, memories,
  floorplan, clocks, power grid and test structures, and the derivation of
  the main sizes and margins.
- `doc/interface.rst`: every port, frame format and register, fully enough
  to verify from, and the arithmetic of a block bit for bit.
- `doc/design_review.rst`: the findings of the plan review and the runs that
  cover them.
- `doc/integration.rst`: pins, clocks, port budgets, resets, test, power and views for the SoC.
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
| `make flow-views` | the hand-off views: GDS, abstract LEF, netlist, the top SDC of each mode, and Liberty and SPEF at SS, TT and FF, each corner in an OpenROAD session of its own (8 min at two threads on run 020's database); `make views-check` holds the abstract and the models to the database, and `make views-commit` copies the small views into `views/`, which `signoff` holds to the build (`[[rebuilt]]`) |
| `make own-checks` | our own checks on the routed database: floorplan and scan rules (every clock gate's SE from `scan_en` among them), utilization and SLVT share, insertion and skew at every corner, scan shift, the four-state reset simulation, BIST and the clock gates in capture (`make capture-gate`) on the netlist |
| `make routed-image` | `runs/routed.png` from the final database |
| `make ir-peak` | the hand-off IR estimate at 1.25 times peak power: a netlist run of the workload for activity, macros at their estimate, drop maps in `runs/` (41 min on run 020's database, most of it the Verilator build) |
| `make views-check` | the abstract in an empty top die against the ports, sides, layers and bump pads, and each corner's model against the database's own timing |
| `make test-xcheck` | four-state test modes on the routed netlist in Icarus: no clock gate output unknown while the chains shift from an unknown state, nor in two capture pulses with the macros never written (44 min on run 020's database, outside `make own-checks` for its length; pass there, 0 of 1,807 gates unknown) |
| `make signoff` | everything above from a clean checkout, the views, then `signoff run` in full beside `make -k own-checks` (run 022 ran it from a clean clone, in two invocations and a third `signoff` run) |

CI runs `.ci/run`, which calls `make ci`: the function branch (model,
vectors, bench, mutants, coverage) and the flow branch (synthesis, then
the quick placement and its checks) run side by side. A clean-clone run
of `.ci/run` with an empty HOME took 20 min 48 s at c5ef32e, while run
022's ECO (8 threads) shared the machine.
Build results go to `build/`. A stage reruns when the content of its inputs changes, since a fresh checkout
gives every file a new date.
