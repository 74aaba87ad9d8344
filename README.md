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

The design is **signed off** as release 1.2 (below): run 028 (`runs/028`)
built it from a fresh clone of commit bb36ce9 with an empty build folder
in one `make signoff FLOW_THREADS=8 SIGNOFF_THREADS=7`, which made
release 1.1's layout from its commit, added the identification register
by a functional ECO on it, and ended `SIGNOFF PASS concealer: 31 passed`
with every own check passing. The target table below is release 1.2's.
Releases 1.1 (run 025, commit 0eb7445) and 1.0 (run 023, commit 2629ced)
are described after it.

## Targets and results

Figures name the run that made them (records in `runs/`) and the commit of
the RTL that run used. Run 028 is release 1.2's build at bb36ce9: release
1.1's layout from the RTL of 0eb7445, and the 1.2 RTL's ECO on it. Placement and tree figures are at the slow corner
from placement parasitics unless the run says otherwise.

| target | specification | measured | run, commit | status |
|---|---|---|---|---|
| block rate | 4,096 lane-cycles a block (512 at 8 lanes) | 518.1 cycles at 7 lanes, 3,626.7 lane-cycles, on the `workload` case with uniform phases | `runs/028`, `signoff` bench (workload run), bb36ce9 | met, 469 lane-cycles to spare |
| lanes | 7 to 12 accepted, 7 or 8 by the plan | 7 | `runs/001` | set |
| cells | about 50,000 planned; corrected to about 135,000 at 7 lanes (`doc/plan.rst`, Size) | 137,321 synthesized (13 of them macros), 147,337 standard cells routed; by unit in `doc/plan.rst` (Cells by unit, run 020) | `runs/028` | planned size corrected, not missed; sign-off ceiling met |
| testbench | twelve runs pass | 12 of 12 (16 of 16 items) | `runs/028`, `signoff` bench | met |
| coverage | 90% of lines and branches | 99.79% lines, 99.46% branches; each item left is answered in `runs/009` | `runs/028`, `signoff` coverage | met, 9.5 points to spare |
| mutants | 85% of 30, 70% of 20 in control | 90% of 30, 90% of 20 in control; each survivor answered in `runs/007`, `runs/009` | `runs/028`, `signoff` mutants | met, 5 and 20 points to spare |
| identification register | `ID` reads the block code and release, unchanged by writes and resets | 0xC0CE0102 in the bench (12 runs) and on the final netlist from a four-state start after both resets | `runs/028`, `signoff` bench, `make reset-xcheck` | met |
| functional ECO on release 1.1's layout | base cells neither moved nor resized; only the changed cone's cells listed | 258 cells added, 92 removed, 0 resized, 0 moved, 497 nets rerouted; ports, pins, outline, clock tree, placement and logic unchanged but for the 23 read-data registers and 92 gates listed | `runs/028`, `signoff` frozen | met |
| placed slack at SS | WNS of -42 ps or better in every mode | func +2.0 ps, capture +2.0 ps, shift +7,497.0 ps (TNS 0 in each) | `runs/014`, 7e299ac | met, 44.0 ps to spare |
| clock insertion and skew | 350 ps and 80 ps at every corner | routed, extracted, nominal (judged): SS 322.3 ps and 68.0 ps, TT 262.4 and 60.2, FF 232.5 and 57.2; derated by 1.05 (not judged): SS 338.4 and 71.4, TT 275.5 and 63.2, FF 244.1 and 60.0 | `runs/028`, `make own-checks` | met, 27.7 ps and 12.0 ps to spare at SS (11.6 ps of insertion derated) |
| `axi_clk` root delay | mean within 30 ps of `clk` | +21.0 ps (SS), +7.0 (TT), -1.3 (FF), routed | `runs/028`, `make own-checks` | met, 9.0 ps to spare |
| global route | no overflow | 0 on every layer; setup -2.2 ps at SS after repair (flow constraints, estimated wires), hold +10.0 ps (FF), in release 1.1's flow | `runs/028` (equal to `runs/025`) | met (overflow) |
| utilization | 54% at floorplan | 54.7% at floorplan, 58.1% routed | `runs/028`, `make own-checks` | met |
| die | 3:2 at 54% | 276.86 x 186.03 um (core 272.54 x 181.71 um), a locked goal, given to the floorplan by `flow/settings.tcl` | `runs/028`, `signoff` goals | locked, met |
| SLVT share | at most 28% of cells | 18.8% of 147,337 cells, routed | `runs/028`, `make own-checks` | met, 9.2 points to spare |
| scan shift | every chain shifts | 17 chains, 21,790 scan flops, pass on the routed netlist | `runs/028`, `make scan-shift` | met |
| clock gates in capture | a gated flop holds when its enable is low (`test_mode` high, `scan_en` low) | 29 gates and clones, 251 flops, 64 rounds: pass on the routed netlist; failed on run 019's, with SE on `test_mode` | `runs/028`, `make capture-gate` | met |
| test modes, four-state | no clock gate output unknown in shift or capture | 0 of 1,781 gates unknown in shift from an unknown state and in two capture pulses | `runs/028`, `make test-xcheck` | met |
| reset | no control output unknown after reset | 0 of 768 values unknown on the routed netlist | `runs/028`, `make reset-xcheck` | met |
| routing | no violation, open or short | 0 router violations after the ECO's route; `signoff` routing passes | `runs/028` | met |
| DRC and LVS | no marker beyond a stock block's; every pin on its net | both pass | `runs/028`, `signoff` | met |
| timing after routing | no negative slack in any mode at SS, TT, FF | setup +13.6 ps at SS in func, +14.2 in capture (TNS 0 in every mode and corner), +6.74 ns in shift (`scan_en` to an SE pin); hold +7.6 ps (FF), +14.5 ps (TT), +22.7 ps (SS); port skew on `clk` 29.8 ps at SS against 42.1; the `ID` read path +317.9 ps of setup at SS and +15.0 ps of hold at FF (flow's view) | `runs/028`, `signoff` | met, 13.6 ps of setup, 7.6 ps of hold and 12.3 ps of port skew to spare |
| electrical | Liberty's and the SDC's slew and load limits | slew 0.296 ns at most (SS) against 0.32 ns, 0 pins over; clock slew at TT 40.8 ps against 60 | `runs/028`, `signoff` | met, 24.1 ps and 19.2 ps to spare |
| power and IR | static drop within 2.4% at the workload's power | 123.3 mW (TT, workload; macros 78.0 mW, Liberty plus estimate); drop 1.93% VDD (13.5 mV), 2.08% VSS (14.6 mV) | `runs/028`, `signoff` | met, 0.32 points to spare |
| IR drop at 1.25 times peak power (hand-off) | within 3% of 0.7 V (21 mV) on each rail | macros at Liberty plus estimate, as in sign-off: VDD 15.22 mV (2.17%), VSS 16.32 mV (2.33%) at 155.20 mW; estimate alone: 6.84 and 7.13 mV at 89.11 mW; maps in `runs/ir_peak_liberty_*.png` and `runs/ir_peak_estimate_*.png`. The SoC budgets 16.9 and 18.3 mV (sign-off's grid resistance, `doc/integration.rst`, Power) | `runs/028`, `make ir-peak` | met, 4.7 mV to spare (2.7 mV on the budget) |
| hand-off views | abstract, timing models and mode constraints fit for the SoC top | abstract: 509 pins on their edges and layers, 24 bump pads; models at SS, TT, FF against the database's timing: 1,618 arcs at each corner within 1% or 0.5 ps (largest difference 1.18 ps, a clock-to-output arc at SS); each mode's constraints read on the hand-off netlist with no message and no unconstrained port or endpoint | `runs/028`, `make views-check` | met |
| memory BIST on the final netlist | passes, and flags a planted fault | both pass on the routed netlist | `runs/028`, `make netlist-bist` | met |
| RTL against the final netlist | `signoff` rtl check passes | pass on the final netlist: 6 of 6 items | `runs/028`, `signoff` | met |

## Release 1.2

Release 1.2 adds `ID` at 0x018, read-only, 0xC0CE0102: the block code
0xC0CE and the release 0x0102 (`doc/interface.rst`, Identification).
Software could not tell releases 1.0 and 1.1 apart, since they have the
same register map and reset values. Each bit of the release field comes
from a tie cell of its own, with one of the other value beside it, so
that a later release can change the field in metal. It is the one RTL
change after the freeze, and it enters release 1.1's routed database by a
functional ECO (`flow/README.rst`, Release 1.2 ECO), not by a new
implementation.

- **Commit**: bb36ce9. Its RTL, constraints, flow scripts, committed
  views and sign-off configuration are the release. Later commits change
  only this README, `doc/` and `runs/`.
- **Signed off**: run 028 (`runs/028`). A fresh clone at bb36ce9 with an
  empty build folder ran one `make signoff FLOW_THREADS=8
  SIGNOFF_THREADS=7` (5 h 7 min): release 1.1's flow, release 1.2's
  synthesis, cones, ECO, GDS and views, then `signoff run` beside the own
  checks. It ended `SIGNOFF PASS concealer: 31 passed` (the frozen check
  among them) and every own check passed. Release 1.1's databases came
  out equal to run 025's byte for byte but the global-route one (4 bytes;
  equal DEF and route guides), release 1.2's final database
  equal to run 027's, and the views equal to the committed ones. On the
  same database `make test-xcheck`, `make ir-peak` on both macro power
  bases and `make views-check` passed. On the same build `signoff run
  --record` ended `SIGNOFF PASS concealer: 30 passed` and wrote
  `runs/signoff.csv` unchanged, and `signoff run --release` against it
  ended `SIGNOFF PASS concealer: 31 passed` with the release bars.
- **Building 1.1 and 1.2**: `make flow-gds flow-views` builds release
  1.1 in `build/flow/` from the RTL of 0eb7445, which the flow takes from
  the repository's history by `git archive` (a shallow clone stops at
  synthesis with a message). `make eco-gds eco-views` builds release 1.2
  in `build/flow/1.2/` on top of it, and `make signoff` does both and
  judges release 1.2. Release 1.1's own sign-off stays at 0eb7445.
- **The ECO**, from the frozen check against release 1.1's final
  database: 258 cells added (201 cone gates, 32 tie cells, 24 delay
  buffers, 1 slew buffer), 92 removed (the old cones' dead gates), 0
  resized, 0 moved, 497 nets rerouted (the 157 whose wires the ECO took
  out, the new nets, and neighbours that the detailed route moved).
- **Before and after** (run 025, release 1.1, against run 028, both from
  `signoff`; TNS 0 in every mode and corner of both):

  | figure | run 025 (1.1) | run 028 (1.2) |
  |---|---|---|
  | setup, func, SS / TT / FF | +13.6 / +104.5 / +152.4 ps | +13.6 / +104.3 / +151.9 ps |
  | setup, capture, SS | +14.3 ps | +14.2 ps |
  | hold, every mode, SS / TT / FF | +22.7 / +14.5 / +7.6 ps | +22.7 / +14.5 / +7.6 ps |
  | read path into the changed registers, setup SS / hold FF (flow's view) | +328.8 / +10.5 ps | +317.9 / +15.0 ps |
  | worst data slew, SS | 0.318 ns | 0.296 ns |
  | register ports: outputs' worst setup at SS; inputs' worst hold at FF | +290.7 ps; +24.5 ps | +274.0 ps; +20.9 ps |
  | power (TT, workload); drop VDD / VSS | 123.3 mW; 1.93% / 2.08% | 123.3 mW; 1.93% / 2.08% |
  | standard cells; utilization | 147,171; 58.0% | 147,337; 58.1% |

- **Also changed**, from the review of release 1.1:
  - the worst data slew at SS, 0.318 ns against 0.32 ns, came from an
    SDFHx1 flop driving 93 um of M5 and M6 to a gate beside its macro,
    which the repair after global route had buffered in run 023 but not
    in run 025, whose estimate there came out under its 20% margin. The
    ECO buffers that net (`flow/tcl/eco_slew.tcl`), and the worst slew is
    now 0.296 ns, 24.1 ps to spare (release 1.0: 16 ps). Six more nets of
    the same kind lie between 0.28 and 0.30 ns;
  - `make ir-peak` counts each macro at its Liberty power plus the
    estimate, as `signoff` does: VDD 15.22 mV and VSS 16.32 mV at
    155.20 mW, against 6.84 and 7.13 mV at 89.11 mW with the estimate
    alone, the basis of releases 1.0 and 1.1, which was taken at less
    power than sign-off's own 1-times analysis. On sign-off's grid
    resistance the drop would be about 10% higher, so the SoC budgets
    16.9 mV on VDD and 18.3 mV on VSS for the block
    (`doc/integration.rst`, Power);
  - the fall of that drop on VSS from 10.20 mV (run 023) to 7.13 mV
    (run 025) was traced to one BUFx24 of the clock tree, which run 023
    placed at the dead end of a VSS rail cut short by a macro halo and
    run 025 one row higher on a rail fed from both ends.
- **Views**: the abstract equals release 1.1's byte for byte. The models
  differ at the AXI4-Lite ports: the read address setup arcs fell by up
  to 65 ps, and the AXI outputs' clock-to-output arcs rose by 7 to 46 ps
  at SS, since the new cone loads the register file's reset net. The mode
  constraints differ only in the name of the `clk` budgets' reference
  register, the one nearest the mean clock arrival (`runs/027`).
- **Open** in 1.2, none of which fails a limit:
  - the AXI outputs' 7 to 46 ps at SS (above); the ECO could hang its
    cone on a buffer of its own instead;
  - which resistance of M8 and M9 is right, 0.336 and 0.356 ohm a square
    (the flow's layer resistance) or 0.401 (sign-off's);
    the SoC budget takes the larger drop;
  - the macros have typical views only, so macro timing at SS and FF, and
    macro power, are estimates;
  - the 4 bytes by which run 028's global-route database differs from
    run 025's (equal DEF and guides, equal routed database after it), and
    run 024's 6-byte placement difference, were not traced.

## Release 1.1

- **Commit**: 0eb7445. Its RTL, constraints, flow
  scripts, committed views and sign-off configuration are the release.
  Later commits change only this README, `doc/` and `runs/` (the run
  records and pictures).
- **Signed off**: run 025. A fresh clone of main at 54c88e0 with an empty
  build folder ran `make flow-gds flow-views FLOW_THREADS=8`, the flow
  part of `make signoff` (3 h 12 min). Its views equalled those committed
  from run 024 byte for byte, and the clone was fast-forwarded to 0eb7445,
  which adds only those views, `runs/signoff.csv` and documents, no input
  of any stage. `make signoff FLOW_THREADS=8 SIGNOFF_THREADS=7` then found
  every stage up to date by content and ended `SIGNOFF PASS concealer: 30
  passed` with every own check passing (43 min). So the release build is
  one build in two `make` invocations, not one. On the same final
  database: `make test-xcheck` passed, `make ir-peak` gave 6.84 mV on VDD
  and 7.13 mV on VSS against 21 mV (an estimate: the macros have no power
  model), and `make views-check` passed (the abstract, the models at SS,
  TT and FF, and the three modes' constraints). On the same build
  `signoff run --record` ended `SIGNOFF PASS concealer: 29 passed` and
  wrote `runs/signoff.csv` unchanged, and `signoff run --release` against
  it ended `SIGNOFF PASS concealer: 30 passed`.
- **Changes from 1.0**, each aimed at one of its open items:
  - `scan_en` is timed: the `shift` mode takes it as an input with the
    shift ports' 2 ns budget at 10 ns, to the SE pin of every scan flop
    and clock gate, in place of a case analysis that held it at 1, and
    the flow checks its hold (review finding 19). Run 025: worst setup
    +6,741.4 ps at SS, worst hold +38.1 ps at FF, 160,239 endpoints timed
    against 136,677.
  - The ECO's useful skew looks at every data pin: a flop needs 30 ps of
    hold at D and SE, an SI pin under 30 ps gets a BUFx2 first, and hold
    is repaired to 10 ps. Hold at FF is +7.6 ps (release 1.0: +3.7 ps).
  - The blend path (`blend.beat_c` to `blend.write_data`) is closed at its
    cause: the tree stage hangs the clock gates of `blend.beat_c` one
    buffer higher. Setup after the tree is -2.9 ps at SS (release 1.0:
    -19.2), +6.5 ps before the ECO (-8.6); the ECO's useful skew takes 10
    flops for margin (45), none under 9.9 ps.
  - The ECO lifts the flow's fanout limit, since in run 024 its split of a
    33-load net cost 18 ps of setup after the route. Setup after the ECO
    is +13.6 ps at SS (release 1.0: +10.1).
  - The `workload` case draws every vector's quarter-sample phases
    uniformly, with eight distinct valid candidates a block
    (`doc/plan.rst`, Power grid). Power 123.3 mW (123.7), static drop
    unchanged, `block_lane_cycles` 3,626.7 (3,551.8), since more blocks
    take three passes.
  - Placement ends without `optimize_mirroring`, whose choice followed the
    heap's layout. Run 025's placement equals the three made from equal
    inputs for run 024 byte for byte; run 024's own placement differs
    from them in 6 bytes of an internal table, with an equal DEF, and the
    cause was not found.
  - `make views-check` also reads each mode's constraints on the hand-off
    netlist, the one way they can be read (`doc/integration.rst`, Views).
- **Open** in 1.1, none of which fails a limit:
  - the macros have typical views only, so macro timing at SS and FF, and
    macro power, are estimates;
  - the worst data slew at SS is 0.318 ns against 0.32 ns (release 1.0:
    0.304 ns), at one input; it was not traced;
  - run 024's placement differed from four others in 6 bytes of an
    internal table (equal DEF), cause not found; the tree stage and later
    databases of run 025 differ from run 024's by up to 726 bytes of the
    same kind, with equal DEF, SPEF, GDS (but its dates) and views;
  - the drop at 1.25 times peak power fell from 10.20 mV (run 023's
    database, same case) to 7.13 mV on VSS, with the worst point moved
    from a clock tree buffer to the east edge; why was not analysed.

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
- **Targets**: release 1.0's figures are in `runs/023` (its target table
  is this README's at 2629ced).
- **Views**: `make flow-views` (after `make flow-gds`) writes the GDS, the
  abstract LEF, the netlist, the top constraints of each mode, and Liberty
  and SPEF at SS, TT and FF into `build/flow/views/`; `make views-check`
  checks the abstract and the models, and `make views-commit` copies the
  small views into `views/`. At 2629ced the views in `views/` equal
  release 1.0's build byte for byte, and `signoff` holds them to the
  build (`rebuilt`). How the SoC uses them is in `doc/integration.rst`.
- **Open** in 1.0, none of which fails a limit (the changes for 1.1,
  above, address all but the macro views):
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
| `make flow-place` | release 1.1's RTL, taken from its commit in the repository's history, through synthesis, scan swap, floorplan, power grid and placement (a shallow clone stops here) |
| `make flow-cts`, `flow-groute`, `flow-route`, `flow-eco`, `flow-final`, `flow-gds` | the clock tree, global and detailed routing, the extraction and ECO on the routed database, the final database and the GDS |
| `make flow-views` | the hand-off views: GDS, abstract LEF, netlist, the top SDC of each mode, and Liberty and SPEF at SS, TT and FF, each corner in an OpenROAD session of its own (6 min 50 s at eight threads on run 025's database); `make views-check` holds the abstract and the models to the database, and `make views-commit` copies the small views into `views/`, which `signoff` holds to the build (`[[rebuilt]]`) |
| `make eco-synth`, `eco-cone`, `eco-final`, `eco-gds`, `eco-views` | release 1.2: the checked-out RTL's synthesis, the fan-in cones of the read-data registers that `ID` sets, the functional ECO on release 1.1's final database, its GDS and its views, all in `build/flow/1.2/` (`flow/README.rst`, Release 1.2 ECO) |
| `make eco-image` | `runs/eco_area.png`, the ECO's read cone in the 1.2 layout with its new cells highlighted |
| `make own-checks` | our own checks on the routed database: floorplan and scan rules (every clock gate's SE from `scan_en` among them), utilization and SLVT share, insertion and skew at every corner, scan shift, the four-state reset simulation, BIST and the clock gates in capture (`make capture-gate`) on the netlist |
| `make routed-image` | `runs/routed.png` from the final database |
| `make ir-peak` | the hand-off IR estimate at 1.25 times peak power: a netlist run of the workload for activity, each macro at its Liberty power plus the estimate as in sign-off (`IR_MACRO_LIBERTY=0`: the estimate alone), drop maps in the build folder (41 min on run 028's database beside `make signoff`, most of it the Verilator build; `IR_SPEF` and `IR_ACTIVITY` reuse an earlier run's parasitics and activity, 6 min) |
| `make views-check` | the abstract in an empty top die against the ports, sides, layers and bump pads, each corner's model against the database's own timing, and each mode's constraints read on the hand-off netlist (no reader message, no unconstrained port or endpoint) |
| `make test-xcheck` | four-state test modes on the routed netlist in Icarus: no clock gate output unknown while the chains shift from an unknown state, nor in two capture pulses with the macros never written (44 min on run 028's database beside `make signoff`, outside `make own-checks` for its length; pass there, 0 of 1,781 gates unknown) |
| `make signoff` | the flow from a clean checkout to release 1.1's database, release 1.2's ECO, its GDS and views, then `signoff run` in full on release 1.2 beside `make -k own-checks`; `make ir-peak`, `make test-xcheck` and `make views-check` are not part of it (run 028: one invocation in a fresh clone, 5 h 7 min at eight flow threads and seven sign-off threads, 34.0 GB at most for the clone's tools together) |

CI runs `.ci/run`, which calls `make ci`: the function branch (model,
vectors, bench, mutants, coverage) and the flow branch (synthesis, then
the quick placement and its checks, on the checked-out RTL) run side by
side. A clean-clone run of `.ci/run` with an empty HOME on eight cores,
beside run 028's record run, took 25 min 22 s at 778c5be; later commits
change only documents.

Build results go to `build/`. A stage reruns when the content of its inputs changes, since a fresh checkout
gives every file a new date.
