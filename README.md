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

The design is **signed off** as release 1.0 (below): run 023 (`runs/023`)
ran `make signoff FLOW_THREADS=8 SIGNOFF_THREADS=7` once, in one piece, in
a fresh clone of commit 2629ced with an empty build folder, and ended
`SIGNOFF PASS concealer: 30 passed` with every own check passing, in
3 h 24 min. The target table below is release 1.0's. Main has since taken
the changes for release 1.1 (below), which run 024 built in full; 1.1 is
not signed off until its own release run has passed.

## Targets and results

Figures name the run that made them (records in `runs/`) and the commit of
the RTL that run used. Placement and tree figures are at the slow corner
from placement parasitics unless the run says otherwise.

| target | specification | measured | run, commit | status |
|---|---|---|---|---|
| block rate | 4,096 lane-cycles a block (512 at 8 lanes) | 507.4 cycles at 7 lanes, 3,551.8 lane-cycles | `runs/023`, `signoff` bench (workload run), 2629ced | met, 544 lane-cycles to spare |
| lanes | 7 to 12 accepted, 7 or 8 by the plan | 7 | `runs/001` | set |
| cells | about 50,000 planned; corrected to about 135,000 at 7 lanes (`doc/plan.rst`, Size) | 136,865 synthesized (13 of them macros), 146,900 standard cells routed, by unit in `doc/plan.rst` (Cells by unit, run 020) | `runs/023` | planned size corrected, not missed; sign-off ceiling met |
| testbench | twelve runs pass | 12 of 12 (16 of 16 items) | `runs/023`, `signoff` bench | met |
| coverage | 90% of lines and branches | 99.79% lines, 99.46% branches; each item left is answered in `runs/009` | `runs/023`, `signoff` coverage | met, 9.5 points to spare |
| mutants | 85% of 30, 70% of 20 in control | 90% of 30, 90% of 20 in control; each survivor answered in `runs/007`, `runs/009` | `runs/023`, `signoff` mutants | met, 5 and 20 points to spare |
| placed slack at SS | WNS of -42 ps or better in every mode | func +2.0 ps, capture +2.0 ps, shift +7,497.0 ps (TNS 0 in each) | `runs/014`, 7e299ac | met, 44.0 ps to spare |
| clock insertion and skew | 350 ps and 80 ps at every corner | routed, extracted, nominal (judged): SS 319.9 ps and 69.5 ps, TT 255.9 and 57.8, FF 223.4 and 52.1; derated by 1.05 (not judged): SS 335.9 and 73.0, TT 268.7 and 60.7, FF 234.6 and 54.8 | `runs/023`, `make own-checks` | met, 30.1 ps and 10.5 ps to spare at SS (14.1 ps of insertion derated) |
| `axi_clk` root delay | mean within 30 ps of `clk` | +18.4 ps (SS), +5.1 (TT), -2.6 (FF), routed | `runs/023`, `make own-checks` | met, 11.6 ps to spare |
| global route | no overflow | 0 on every layer; setup -32.2 ps at SS after repair (flow constraints, estimated wires), hold +10.0 ps (FF) | `runs/023` | met (overflow) |
| utilization | 54% at floorplan | 54.7% at floorplan, 58.0% routed | `runs/023`, `make own-checks` | met |
| die | 3:2 at 54% | 276.86 x 186.03 um (core 272.54 x 181.71 um), a locked goal, given to the floorplan by `flow/settings.tcl` | `runs/023`, `signoff` goals | locked, met |
| SLVT share | at most 28% of cells | 19.0% of 146,900 cells, routed | `runs/023`, `make own-checks` | met, 9.0 points to spare |
| scan shift | every chain shifts | 17 chains, 21,790 scan flops, pass on the routed netlist | `runs/023`, `make scan-shift` | met |
| clock gates in capture | a gated flop holds when its enable is low (`test_mode` high, `scan_en` low) | 29 gates and clones, 251 flops, 64 rounds: pass on the routed netlist; failed on run 019's, with SE on `test_mode` | `runs/023`, `make capture-gate` | met |
| test modes, four-state | no clock gate output unknown in shift or capture | 0 of 1,784 gates unknown in shift from an unknown state and in two capture pulses | `runs/023`, `make test-xcheck` | met |
| reset | no control output unknown after reset | 0 of 768 values unknown on the routed netlist | `runs/023`, `make reset-xcheck` | met |
| routing | no violation, open or short | 0 router violations after the ECO's full route; `signoff` routing passes | `runs/023` | met |
| DRC and LVS | no marker beyond a stock block's; every pin on its net | both pass | `runs/023`, `signoff` | met |
| timing after routing | no negative slack in any mode at SS, TT, FF | setup +10.1 ps at SS in func and capture (TNS 0 in every mode and corner), +7.45 ns in shift; hold +3.7 ps (FF), +11.7 ps (TT), +18.1 ps (SS); port skew on `clk` 23.1 ps at SS against 42.1 | `runs/023`, `signoff` | met, 10.1 ps of setup, 3.7 ps of hold and 19.0 ps of port skew to spare |
| electrical | Liberty's and the SDC's slew and load limits | slew 0.304 ns at most (SS) against 0.32 ns, 0 pins over; clock slew at TT 43.1 ps against 60 | `runs/023`, `signoff` | met, 16 ps and 16.9 ps to spare |
| power and IR | static drop within 2.4% at the workload's power | 123.7 mW (TT, workload); drop 1.93% VDD, 2.08% VSS | `runs/023`, `signoff` | met, 0.32 points to spare |
| IR drop at 1.25 times peak power (hand-off) | within 3% of 0.7 V (21 mV) on each rail | VDD 7.51 mV (1.07%), VSS 10.20 mV (1.46%), at 89.56 mW: workload activity of the routed netlist, macros at their estimate (an estimate: the macros have no power model); maps in `runs/ir_peak_VDD.png`, `runs/ir_peak_VSS.png` | `runs/023`, `make ir-peak` | met, 10.8 mV to spare |
| hand-off views | abstract and timing models fit for the SoC top | abstract: 509 pins on their edges and layers, 24 bump pads; models at SS, TT, FF against the database's timing: 1,618 arcs at each corner within 1% or 0.5 ps (largest difference 1.27 ps, a clock-to-output arc at SS) | `runs/023`, `make views-check` | met |
| memory BIST on the final netlist | passes, and flags a planted fault | both pass on the routed netlist | `runs/023`, `make netlist-bist` | met |
| RTL against the final netlist | `signoff` rtl check passes | pass on the final netlist: 6 of 6 items | `runs/023`, `signoff` | met |

## Release 1.0

- **Commit**: 2629ced. Its RTL, constraints, flow scripts, committed views
  and sign-off configuration are the release. Later commits change only
  this README, `doc/` and `runs/` (the run records, the pictures, and
  `runs/signoff.csv`, which `signoff run --record` wrote from the release
  build).
- **Signed off**: run 023, one `make signoff` from a clean clone at that
  commit: `SIGNOFF PASS concealer: 30 passed` and every own check passing.
  On the same build, `signoff run --record` wrote `runs/signoff.csv`,
  and `signoff run --release` against it ended `SIGNOFF PASS concealer:
  30 passed`. On the same final database: `make test-xcheck` passed,
  `make ir-peak` gave 7.51 mV on VDD and 10.20 mV on VSS against 21 mV
  (an estimate: the macros have no power model), and `make views-check`
  passed (the abstract, and the models at SS, TT and FF).
- **Targets**: the table above; each row that names `runs/023` was
  measured on the release build.
- **Views**: `make flow-views` (after `make flow-gds`) writes the GDS, the
  abstract LEF, the netlist, the top constraints of each mode, and Liberty
  and SPEF at SS, TT and FF into `build/flow/views/`; `make views-check`
  checks the abstract and the models, and `make views-commit` copies the
  small views into `views/`. The views in `views/` equal the release
  build's byte for byte, and `signoff` holds them to the build
  (`rebuilt`). How the SoC uses them is in `doc/integration.rst`.
- **Open** in 1.0, none of which fails a limit (the changes for 1.1,
  below, address all but the macro views):
  - the blend path (`blend.beat_c` to `blend.write_data`) meets setup at
    SS only through the ECO's useful skew, not by a fix at its cause;
  - `scan_en` is held constant in every timed mode, so its own
    transitions are untimed and the SoC keeps 10 ns between a shift edge
    and a capture pulse (`doc/integration.rst`, Test);
  - hold at FF is +3.7 ps, thinner than run 019's +6.0 ps, because the
    ECO's useful skew does not look at a flop's scan-input hold
    (`runs/023`); flat timing at the SoC top may read a block's hold a few
    picoseconds worse than the block alone;
  - the macros have typical views only, so macro timing at SS and FF, and
    macro power, are estimates;
  - the peak-power figure rests on the testbench's workload run, whose
    sub-sample phases are not uniform (`doc/plan.rst`, Power);
  - placement is not bit-for-bit repeatable: one cell's orientation
    differed between runs 022 and 023, and the tree stage made the two
    equal again.

## Release 1.1 (in preparation)

Main carries these changes over release 1.0, each aimed at one of its
open items. Run 024 (`runs/024`) built them in one `make signoff` from a
fresh clone of 53aa5ca, up to a setup miss after the ECO, against which
the last change is made.

- `scan_en` is timed: the `shift` mode takes it as an input with the shift
  ports' 2 ns budget at 10 ns, to the SE pin of every scan flop and clock
  gate, and the flow checks its hold (review finding 19). On run 023's
  database: worst setup +6,724 ps at SS, worst hold +40.5 ps at FF.
- The ECO's useful skew looks at every data pin: a flop needs 30 ps of
  hold at D and SE, an SI pin under 30 ps gets a BUFx2 first, and hold is
  repaired to 10 ps. The ECO on run 023's routed database gave hold +7.6 ps
  at FF (release 1.0: +3.7 ps).
- The blend path is closed at its cause: the tree stage hangs the clock
  gates of `blend.beat_c` one buffer higher. Run 024: setup -2.9 ps at SS
  after the tree (release 1.0: -19.2), +6.5 ps before the ECO (-8.6).
- The `workload` case draws every vector's quarter-sample phases
  uniformly, with eight distinct valid candidates a block
  (`doc/plan.rst`, Power grid): 123.3 mW and the same drop as before on
  run 023's database, `block_lane_cycles` 3,626.7 of 4,096.
- Placement ends without `optimize_mirroring`, whose choice followed the
  heap's layout. Three placements from equal inputs were equal byte for
  byte; run 024's differs from them in 6 bytes of an internal table, with
  an equal DEF.
- `make views-check` also reads each mode's constraints on the hand-off
  netlist, the one way they can be read (`doc/integration.rst`, Views).
- The ECO lifts the flow's fanout limit, since in run 024 its split of a
  33-load net cost 18 ps of setup after the route (-9.8 ps at SS). The
  ECO run again with it on run 024's routed database gave setup +13.6 ps
  at SS and hold +7.6 ps at FF in the flow's extracted view (run 023's
  ECO: +9.7 and +3.7). On that database `signoff run --record` ended
  `SIGNOFF PASS concealer: 29 passed` with the same two figures, and
  `make views-check` passed in every mode; its views and its record
  (`runs/signoff.csv`) are committed.

Still to do for 1.1: the release run from a fresh clone, which must
rebuild those views byte for byte, `signoff --release`, and the hand-off
checks on its database. Still open beyond 1.1: the macros have
typical views only, so macro timing at SS and FF and macro power are
estimates.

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
| `make flow-views` | the hand-off views: GDS, abstract LEF, netlist, the top SDC of each mode, and Liberty and SPEF at SS, TT and FF, each corner in an OpenROAD session of its own (5 min 30 s at eight threads on run 023's database); `make views-check` holds the abstract and the models to the database, and `make views-commit` copies the small views into `views/`, which `signoff` holds to the build (`[[rebuilt]]`) |
| `make own-checks` | our own checks on the routed database: floorplan and scan rules (every clock gate's SE from `scan_en` among them), utilization and SLVT share, insertion and skew at every corner, scan shift, the four-state reset simulation, BIST and the clock gates in capture (`make capture-gate`) on the netlist |
| `make routed-image` | `runs/routed.png` from the final database |
| `make ir-peak` | the hand-off IR estimate at 1.25 times peak power: a netlist run of the workload for activity, macros at their estimate, drop maps in `runs/` (31 min on run 023's database, most of it the Verilator build) |
| `make views-check` | the abstract in an empty top die against the ports, sides, layers and bump pads, each corner's model against the database's own timing, and each mode's constraints read on the hand-off netlist (no reader message, no unconstrained port or endpoint) |
| `make test-xcheck` | four-state test modes on the routed netlist in Icarus: no clock gate output unknown while the chains shift from an unknown state, nor in two capture pulses with the macros never written (32 min on run 023's database, outside `make own-checks` for its length; pass there, 0 of 1,784 gates unknown) |
| `make signoff` | the flow from a clean checkout to the GDS, the views, then `signoff run` in full beside `make -k own-checks`; `make ir-peak`, `make test-xcheck` and `make views-check` are not part of it (run 023: one invocation in a clean clone, 3 h 24 min at eight flow threads and seven sign-off threads, 30.1 GB at most) |

CI runs `.ci/run`, which calls `make ci`: the function branch (model,
vectors, bench, mutants, coverage) and the flow branch (synthesis, then
the quick placement and its checks) run side by side. A clean-clone run
of `.ci/run` with an empty HOME took 19 min 45 s on this tree, less the
sentences that give the `--release` result, while a 12-thread `signoff`
run shared the machine.
Build results go to `build/`. A stage reruns when the content of its inputs changes, since a fresh checkout
gives every file a new date.
