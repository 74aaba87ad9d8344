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

The design is **signed off** as release 1.4 (below): run 031 (`runs/031`)
applied its functional ECO, the mend of a trailer sent while a register
reset acts, to release 1.3's routed database, and `make signoff` with
`signoff run --release` ended `SIGNOFF PASS` with every own check
passing. Run 032 (`runs/032`) built release 1.4 again by one `make
signoff` from an empty build folder at 3415db3 and ended `SIGNOFF PASS`
with every own check passing and every figure equal to run 031's. The
target table below is release 1.4's. Release 1.3 (run 029,
commit 6c8e987) is a full implementation of its RTL, built again in run
030 with every stage figure equal, and it is release 1.4's base.
Releases 1.2 (run 028, commit bb36ce9, an ECO on release 1.1's layout),
1.1 (run 025, commit 0eb7445) and 1.0 (run 023, commit 2629ced) are
described after it.

## Targets and results

Figures name the run that made them (records in `runs/`) and the commit of
the RTL that run used. Run 029 is release 1.3's build, a full
implementation of the RTL of b85e202 (unchanged up to 6c8e987), and run
031 is release 1.4, the ECO on that layout at c343fbe, whose sign-off and
own checks gave the routed figures below; run 032 gave the same figures
from an empty build folder at 3415db3. Placement and tree figures are
at the slow corner from placement parasitics unless the run says
otherwise.

| target | specification | measured | run, commit | status |
|---|---|---|---|---|
| block rate | 4,096 lane-cycles a block (512 at 8 lanes) | 518.1 cycles at 7 lanes, 3,626.7 lane-cycles, on the `workload` case with uniform phases | `runs/031`, `signoff` bench (workload run), c343fbe | met, 469 lane-cycles to spare |
| lanes | 7 to 12 accepted, 7 or 8 by the plan | 7 | `runs/001` | set |
| cells | about 50,000 planned; corrected to about 135,000 at 7 lanes (`doc/plan.rst`, Size) | 136,937 synthesized (13 of them macros), 146,267 standard cells routed; by unit in `doc/plan.rst` (Cells by unit, run 020) | `runs/031` | planned size corrected, not missed; sign-off ceiling met |
| testbench | twelve runs pass | 12 of 12 (16 of 16 items), with the directed steps of releases 1.3 and 1.4 | `runs/031`, `signoff` bench | met |
| coverage | 90% of lines and branches | 99.79% lines, 99.46% branches; each item left is answered in `runs/009` | `runs/031`, `signoff` coverage | met, 9.5 points to spare |
| mutants | 85% of 30, 70% of 20 in control | 90% of 30, 90% of 20 in control; each survivor answered in `runs/007`, `runs/009` | `runs/031`, `signoff` mutants | met, 5 and 20 points to spare |
| identification register | `ID` reads the block code and release, unchanged by writes and resets | 0xC0CE0104 in the bench (12 runs) and on the final netlist from a four-state start after both resets; 16 release-field tie pairs, each within 2 um on the routed database | `runs/031`, `signoff` bench, `make reset-xcheck`, `make own-checks` | met |
| placed slack at SS | WNS of -42 ps or better in every mode | func +2.0 ps, capture +2.0 ps, shift +7,497.0 ps (TNS 0 in each) | `runs/014`, 7e299ac | met, 44.0 ps to spare |
| clock insertion and skew | 350 ps and 80 ps at every corner | routed, extracted, nominal (judged): `clk` SS 338.6 ps and 74.9 ps, TT 277.7 and 63.8, FF 247.3 and 62.5; `axi_clk` SS 344.5 and 48.0; derated by 1.05 (not judged): `clk` SS 355.5 and 78.6, `axi_clk` SS 361.7 and 50.4 | `runs/031`, `make own-checks` | met, 5.5 ps of insertion (`axi_clk`, SS) and 5.1 ps of skew (`clk`, SS) to spare; derated insertion over 350 ps |
| `axi_clk` root delay | mean within 30 ps of `clk` | +12.2 ps (SS), +0.5 (TT), -6.2 (FF), routed | `runs/031`, `make own-checks` | met, 17.8 ps to spare |
| global route | no overflow | 0 on every layer; setup -13.9 ps at SS after repair (flow constraints, estimated wires), hold +10.0 ps (FF) | `runs/029` | met (overflow) |
| utilization | 54% at floorplan | 54.7% at floorplan (`runs/029`), 57.5% routed | `runs/031`, `make own-checks` | met |
| die | 3:2 at 54% | 276.86 x 186.03 um (core 272.54 x 181.71 um), a locked goal, given to the floorplan by `flow/settings.tcl` | `runs/029`, `signoff` goals | locked, met |
| SLVT share | at most 28% of cells | 19.1% of 146,267 cells, routed | `runs/031`, `make own-checks` | met, 8.9 points to spare |
| scan shift | every chain shifts | 17 chains, 21,790 scan flops, pass on the routed netlist | `runs/031`, `make scan-shift` | met |
| clock gates in capture | a gated flop holds when its enable is low (`test_mode` high, `scan_en` low) | 30 gates and clones, 291 flops, 64 rounds: pass on the routed netlist; failed on run 019's, with SE on `test_mode` | `runs/031`, `make capture-gate` | met |
| test modes, four-state | no clock gate output unknown in shift or capture | 0 of 1,774 gates unknown in shift from an unknown state and in two capture pulses | `runs/031`, `make test-xcheck` | met |
| reset | no control output unknown after reset | 0 of 768 values unknown on the routed netlist, and `ID` read as 0xC0CE0104 | `runs/031`, `make reset-xcheck` | met |
| routing | no violation, open or short | 0 router violations after release 1.4's ECO route; `signoff` routing passes | `runs/031` | met |
| DRC and LVS | no marker beyond a stock block's; every pin on its net | both pass | `runs/031`, `signoff` | met |
| timing after routing | no negative slack in any mode at SS, TT, FF | setup +2.6 ps at SS in func and capture (TNS 0 in every mode and corner), +6.32 ns in shift (`scan_en` to an SE pin); hold +4.6 ps (FF), +15.5 ps (TT), +24.6 ps (SS); port skew on `clk` 39.8 ps at SS against 42.1 | `runs/031`, `signoff` | met, 2.6 ps of setup, 4.6 ps of hold and 2.3 ps of port skew to spare |
| electrical | Liberty's and the SDC's slew and load limits | slew 0.301 ns at most (SS) against 0.32 ns, 0 pins over; clock slew at TT 37.5 ps against 60 | `runs/031`, `signoff` | met, 18.9 ps and 22.5 ps to spare |
| power and IR | static drop within 2.4% at the workload's power | 123.1 mW (TT, workload; macros at Liberty plus estimate); drop 1.93% VDD (13.5 mV), 2.07% VSS (14.5 mV) | `runs/031`, `signoff` | met, 0.33 points to spare |
| IR drop at 1.25 times peak power (hand-off) | within 3% of 0.7 V (21 mV) on each rail | macros at Liberty plus estimate, as in sign-off: VDD 15.21 mV (2.17%), VSS 16.30 mV (2.33%) at 154.92 mW; estimate alone: 9.78 and 11.54 mV at 88.83 mW, at clock tree buffers; maps in `runs/ir_peak_liberty_*.png` and `runs/ir_peak_estimate_*.png`. The SoC budgets 16.9 and 18.3 mV (sign-off's grid resistance, `doc/integration.rst`, Power) | `runs/031` (macros at Liberty plus estimate), `runs/029` (estimate alone), `make ir-peak` | met, 4.7 mV to spare (2.7 mV on the budget) |
| hand-off views | abstract, timing models and mode constraints fit for the SoC top | abstract: 509 pins on their edges and layers, 24 bump pads; models at SS, TT, FF against the database's timing: 1,618 arcs at each corner within 1% or 0.5 ps (largest difference 1.51 ps, a clock-to-output arc at SS); each mode's constraints read on the hand-off netlist with no message and no unconstrained port or endpoint | `runs/031`, `make views-check` | met |
| memory BIST on the final netlist | passes, and flags a planted fault | both pass on the routed netlist | `runs/031`, `make netlist-bist` | met |
| RTL against the final netlist | `signoff` rtl check passes | pass on the final netlist: 6 of 6 items | `runs/031`, `signoff` | met |

## Release 1.4

Release 1.4 mends one defect of release 1.3 at the ports and reads `ID`
0xC0CE0104. It is a functional ECO on release 1.3's routed database, not a
new implementation.

- **Trailer sent while a register reset acts.** Release 1.3 gave
  `sent_seen`, the register of a sent trailer in block control, the
  register reset, so that a trailer on the second edge of a core reset
  reaches `BLOCK_COUNT`. The same register takes its block out of
  `in_flight`, which is core state. A trailer taken from the second
  `axi_clk` edge that samples `axi_rst_n` low up to the edge before the
  second that samples it high never left flight: `STATUS.BUSY` stayed 1,
  `BUSY_CYCLES` counted every cycle, and every BIST command was refused,
  until a core reset. `sent_seen` now takes no reset of its own. It
  follows `block_sent`, which the core reset clears, so a trailer on the
  second edge of a core reset is still counted.
- **The other signals that release 1.3 moved** onto the register reset or
  off the core reset were read in the RTL for loads in core state. The
  refusal pulse and `bist_fail` reach only `STATUS`, through `event_seen`
  and `fail_seen`. The end pulse and `ring_error_pulse` take no reset, so
  no register reset holds them. `quiet_count` and `idle_q` keep the core
  reset. Only `sent_seen` fed core state.
- **`ID`** reads 0xC0CE0104. Bits 0 to 2 of the release field moved to
  the other cell of their tie pairs, in metal and vias.

The `reg_reset` run of the bench ends with a step that holds a block at
its trailer, gives a register reset of the minimum length, and has the
trailer taken on the fourth `axi_clk` edge of the reset (A4). 50 cycles after
the release it reads `STATUS.BUSY`, reads `BUSY_CYCLES` twice 200 cycles
apart, and starts a BIST, which must run. On release 1.3's RTL (6c8e987)
the step fails with three messages of its own (`runs/031`), and on
release 1.4's all twelve runs pass.

- **Commit**: 3415db3. Its RTL, bench, constraints, flow scripts,
  committed views and sign-off configuration are the release; they equal
  c343fbe's but for the `signoff` target in `Makefile`, which at 3415db3
  also builds release 1.4's synthesis before the sign-off. Later commits
  change only this README, `doc/`, `flow/README.rst` and `runs/`.
- **Signed off**: run 031 (`runs/031`). In the main checkout at c343fbe,
  on the build folder of run 030 with release 1.3's stages, the 1.4
  synthesis, ECO, GDS and views built beforehand from the same commits'
  scripts, `make signoff FLOW_THREADS=8 SIGNOFF_THREADS=7` with `signoff
  run --release` found every stage up to date by content and ended
  `SIGNOFF PASS concealer: 31 passed; not applicable: antenna,
  levels, faults`, the lock, the frozen check and the record (19 of 19
  figures within 2%) among the passes, with every own check passing
  (05:23 to 06:37, 1 h 14 min, beside `make views-check` and `make
  test-xcheck`).
- **From an empty build folder**: run 032 (`runs/032`). In the main
  checkout at 3415db3, with `build/` empty, `make -j 2 signoff
  FLOW_THREADS=8 SIGNOFF_THREADS=7` with `signoff run --release` built
  release 1.3 through the whole flow, release 1.4's synthesis, ECO, GDS
  and views, and ended `SIGNOFF PASS concealer: 31 passed; not
  applicable: antenna, levels, faults` with every own check passing, in
  4 h 28 min. Every sign-off and own-check figure equals run 031's, and
  the built abstract and models equal `views/` byte for byte. `make
  views-check`, `make test-xcheck` and `make ir-peak` were not run on
  that build.
- **Hand-off checks** on the same database: `make views-check` passed (the
  abstract's 509 pins and 24 bump pads; 1,618 arcs at each of SS, TT and
  FF, largest differences 1.51, 1.18 and 1.02 ps, clock-to-output; the
  three modes' constraints on the hand-off netlist; 24 min beside the
  sign-off), and `make test-xcheck` passed (0 of 1,774 clock gates unknown
  in shift and capture, 52 min beside the sign-off). `make ir-peak` passed (VDD 15.21 mV,
  VSS 16.30 mV against 21 mV at 154.92 mW, as in release 1.3; 1 h 13 min,
  most of it the Verilator build, beside the sign-off's end).
- **Building**: `make flow-gds` builds release 1.3 in `build/flow/` from
  the RTL of 6c8e987, which the flow takes from the repository's history
  by `git archive` (a shallow clone stops there), `make eco-gds eco-views`
  builds release 1.4 in `build/flow/1.4/` on top of it, and `make signoff`
  does both and judges release 1.4 (`flow/README.rst`, Release 1.4 ECO).
  Release 1.2's ECO scripts stay in the tree and run at 3253070 (Release
  1.2, Building).
- **The ECO**, from the frozen check against release 1.3's final
  database: 1 cell added (the INVx1), 1 removed (the NOR2), 0 resized, 0
  moved, 8 nets rerouted (the 6 whose wires the ECO took out and 2 that
  the detailed route moved). The register keeps its name,
  `control.sent_seen$_SDFF_PP0_`, and its scan connections.
- **Before and after** (run 029, release 1.3, against run 031, both from
  `signoff`):

  | figure | run 029 (1.3) | run 031 (1.4) |
  |---|---|---|
  | setup, func, SS / TT / FF | +2.6 / +104.3 / +146.6 ps | +2.6 / +104.3 / +146.6 ps |
  | hold, every mode, SS / TT / FF | +24.6 / +15.5 / +4.6 ps | +24.6 / +15.5 / +4.6 ps |
  | `sent_seen` D, setup SS / hold FF (flow's view, the ECO's log before and after) | +298.7 / +64.5 ps | +588.4 / +58.9 ps |
  | port skew on `clk`, SS | 39.8 ps (limit 42.1) | 39.8 ps |
  | clock insertion max, skew, SS (own checks) | `clk` 338.6, 74.9 ps; `axi_clk` 344.7, 48.0 ps | `clk` 338.6, 74.9 ps; `axi_clk` 344.5, 48.0 ps |
  | worst data slew, SS | 0.301 ns | 0.301 ns |
  | power (TT, workload); drop VDD / VSS | 123.1 mW; 1.93% / 2.07% | 123.1 mW; 1.93% / 2.07% |
  | standard cells; utilization; SLVT | 146,267; 57.5%; 19.1% | 146,267; 57.5%; 19.1% |

- **Views**: the abstract and the three mode constraints equal release
  1.3's. In the models the clock-to-output arcs of `s_axi_rvalid` and of
  `s_axi_rdata` bits 0, 1, 2, 4, 6, 11 and 13 are 6.2 to 8.3 ps shorter at
  SS (4.3 to 6.0 at FF), since the register reset's buffered net, which
  gates those outputs, lost the NOR2 and was routed again. Every other
  entry moved by 0.45 ps at most.
- **Open** in 1.4, none of which fails a limit:
  - the bench step takes the trailer on one edge of the register reset,
    A2+4; the other edges from A2 to the one before B2 were not run, and
    `BLOCK_COUNT` after such a trailer is not read;
  - the ECO keeps the register's release 1.3 name, whose `$_SDFF_PP0_`
    no longer tells its kind (the 1.4 synthesis names it `$_DFF_P_`);
  - the block owner's requirements (Verification and sign-off) ask for an
    ECO's RTL and test changes as a patch in `eco/` that make applies to
    a copy, with a sign-off configuration of its own. As for release 1.2,
    `rtl/` and `tb/` hold release 1.4, release 1.3 is built from the
    repository's history, and `signoff/concealer.toml` judges release 1.4
    with a `[frozen]` table;
  - run 032 ran `make signoff` with `-j 2`, so that the two syntheses
    went side by side; `make signoff` without `-j` from an empty build
    folder, which builds the same targets one after another, was not run;
  - release 1.3's open items below stand, but for the sign-off with the
    release bars, which run 031 gave.

## Release 1.3

Release 1.3 mends five defects at the ports, all in the control of the
memory BIST and of the core reset, and reads `ID` 0xC0CE0103. It is a new
implementation of its RTL through the whole flow, not an ECO. Its mend of
the trailer on the second edge of a core reset brought the defect that
release 1.4 mends: a trailer sent while a register reset acts leaves the
core busy and every BIST command refused, until a core reset.

- **BIST start meeting a stream beat.** A command is decided on the `clk`
  edge after it reaches the core, with every stream ready low in the cycle
  before, and a beat taken up to that point counts as a block held: the
  command is refused and the beat's block is processed. In release 1.2 a
  fill beat taken on either of the two edges after the command's
  handshake was lost in the BIST's flush, and its block never came out.
- **BIST start after a core reset.** The core is idle from the end of a
  core reset, so a command in the first cycles after it runs. Release 1.2
  refused one accepted two `clk` cycles after the reset ended.
- **BIST_FAIL** is kept through a core reset and cleared by a register
  reset, as the interface note's Resets table gives for every register.
  Release 1.2 did the reverse.
- **Events on the second reset edge.** A trailer sent, a malformed ring
  taken, a BIST end or a refusal on the second `clk` edge that samples
  `rst_n` low reaches `BLOCK_COUNT` and `STATUS`. Release 1.2 lost the
  trailer and the ring error there.
- **Constraint comments**: `flow/concealer.sdc` and the hand-off
  `concealer_capture.sdc` and `concealer_shift.sdc` say that the clock
  gates follow their enables in capture and are held open by `scan_en` in
  shift.

The bench has a directed step for each of the first four in its regular
runs, and each fails on release 1.2's RTL (`runs/029`). The comments have
no test.

- **Commit**: 6c8e987. Its RTL, constraints, flow scripts, committed
  views and sign-off configuration are the release. Later commits change
  only this README, `doc/` and `runs/`.
- **Signed off**: run 029 (`runs/029`). A clone of main at b85e202 with
  an empty build folder ran `make flow-gds flow-views FLOW_THREADS=8`
  (3 h 10 min). The scan and tree stages' handling of the `ID` tie pairs
  (9ddebc7, 9a96560) was committed and pulled into the clone while
  synthesis ran, so those stages ran with it. The views were committed
  (ec149b0), and on the same build `make signoff FLOW_THREADS=8
  SIGNOFF_THREADS=7` with `signoff run --record` found every stage up to
  date by content and ended `SIGNOFF PASS concealer: 28 passed; not
  applicable: lock, frozen, antenna, levels, faults, record`, with every
  own check passing (36 min). Its figures are `runs/signoff.csv`
  (6c8e987). Then `make signoff FLOW_THREADS=8 SIGNOFF_THREADS=7` in the main
  checkout at 6c8e987, on the same build, found every stage up to date and
  ended `SIGNOFF PASS concealer: 30 passed; not applicable: frozen,
  antenna, levels, faults`, the lock and the record among the passes,
  with every own check passing again (40 min).
- **Hand-off checks** on the same database: `make test-xcheck` passed (0
  of 1,774 clock gates unknown in shift and capture, 38 min beside the
  sign-off). `make views-check` passed (abstract; models at SS, TT, FF,
  1,618 arcs each, largest difference 1.51 ps; the three modes'
  constraints on the hand-off netlist; 12 min), and `make ir-peak` passed
  (VDD 15.21 mV, VSS 16.30 mV against 21 mV at 154.92 mW, 41 min).
  `signoff run --release` was not run on release 1.3.
- **Building**: at 6c8e987, `make flow-gds flow-views` builds release
  1.3 in `build/flow/` from the checked-out RTL, and `make signoff` builds
  it and judges it. From release 1.4 on, `make flow-gds` builds the same
  layout from 6c8e987's RTL as the repository's history holds it
  (Release 1.4, Building).
  This is the first full implementation of the `ID` register, whose tie
  pairs the flow now keeps: the scan stage no longer removes the spare
  cell of each pair and gives the pairs the RVT tie masters, which
  placement's tie repair leaves alone, and the tree stage sets each spare
  on its partner before the first legalization. The own floorplan check
  holds each pair within 2 um.
- **Before and after** (run 028, release 1.2, against run 029, both from
  `signoff`):

  | figure | run 028 (1.2) | run 029 (1.3) |
  |---|---|---|
  | setup, func, SS / TT / FF | +13.6 / +104.3 / +151.9 ps | +2.6 / +104.3 / +146.6 ps |
  | setup, capture, SS | +14.2 ps | +2.6 ps |
  | hold, every mode, SS / TT / FF | +22.7 / +14.5 / +7.6 ps | +24.6 / +15.5 / +4.6 ps |
  | port skew on `clk`, SS | 29.8 ps | 39.8 ps (limit 42.1) |
  | clock insertion max, skew, SS (own checks) | `clk` 322.3, 68.0 ps; `axi_clk` 331.3, 25.9 ps | `clk` 338.6, 74.9 ps; `axi_clk` 344.7, 48.0 ps |
  | worst data slew, SS | 0.296 ns | 0.301 ns |
  | power (TT, workload); drop VDD / VSS | 123.3 mW; 1.93% / 2.08% | 123.1 mW; 1.93% / 2.07% |
  | drop at 1.25 times, VDD / VSS (`make ir-peak`) | 15.22 / 16.32 mV | 15.21 / 16.30 mV |
  | the same, macros at the estimate alone | 6.84 / 7.13 mV | 9.78 / 11.54 mV |
  | standard cells; utilization; SLVT | 147,337; 58.1%; 18.8% | 146,267; 57.5%; 19.1% |

- **Open** in 1.3, none of which fails a limit:
  - the margins are thinner than release 1.2's: 2.6 ps of setup (a
    `fill_data` input into the fill unit's input buffer), 4.6 ps of hold
    at FF (`control.select_bias[11]`), 2.3 ps of port skew on `clk`, 5.3 ps
    of clock insertion (`axi_clk` at SS) and 5.1 ps of skew (`clk` at SS);
    the derated insertion, which the specification does not judge, is
    over 350 ps at SS (355.5 ps on `clk`, 361.9 on `axi_clk`);
  - no step of the bench ends a BIST run on the second edge of a core
    reset, so the end pulse's lack of a core reset is untested, and
    `idle_q`'s reset value cannot be seen at the ports;
  - a start command that reaches the core after the second edge of a core
    reset is lost and sets no bit, as the interface note says; a driver
    bounds its wait (`doc/integration.rst`, Test);
  - the release build is two `make` invocations on one build, the flow at
    b85e202 with two stage commits pulled in before those stages ran, and
    the sign-off part at 6c8e987; no single fresh-clone `make signoff` of
    6c8e987 has ended, and no `signoff run --release`: run 030 began one
    (with the release bars) on a slower machine, and was stopped in its
    sign-off part after 5 h 29 min of flow (`runs/030`);
  - with the macros at the estimate alone, the drop at 1.25 times rose
    from 6.84 / 7.13 mV to 9.78 / 11.54 mV, with the worst points at two
    clock tree buffers (`clock_tree_150`, `clock_tree_7`) instead of the
    east edge; the placement of those buffers on their rails was not
    analysed (the default basis, and sign-off, are unchanged);
  - which resistance of M8 and M9 is right, 0.336 and 0.356 ohm a square
    (the flow's) or 0.401 (sign-off's); the SoC budget takes the larger
    drop;
  - the macros have typical views only, so macro timing at SS and FF, and
    macro power, are estimates.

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
  views and sign-off configuration are the release. The commits after it
  up to 3253070 change only this README, `doc/` and `runs/`.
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
- **Building 1.1 and 1.2**: at 3253070, `make flow-gds flow-views`
  builds release 1.1 in `build/flow/` from the RTL of 0eb7445, which the
  flow takes from the repository's history by `git archive`, `make
  eco-gds eco-views` builds release 1.2 in `build/flow/1.2/` on top of
  it, and `make signoff` does both and judges release 1.2. From release
  1.3 on the Makefile no longer includes the ECO's scripts
  (`flow/eco.mk`, `flow/eco_cone.py`, `flow/tcl/11_eco.tcl`,
  `flow/tcl/eco_slew.tcl`). They stay in the tree for this release, and
  run as they stand at that commit.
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
  - with the macros at the estimate alone, the drop at 1.25 times rose
    from 6.84 / 7.13 mV to 9.78 / 11.54 mV, with the worst points at two
    clock tree buffers (`clock_tree_150`, `clock_tree_7`) instead of the
    east edge; the placement of those buffers on their rails was not
    analysed (the default basis, and sign-off, are unchanged);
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
  and sign-off configuration are the release.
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
| `make flow-place` | release 1.3's RTL (6c8e987, from the repository's history; `FLOW_RTL=worktree` takes the checked-out RTL) through synthesis, scan swap, floorplan, power grid and placement |
| `make flow-cts`, `flow-groute`, `flow-route`, `flow-eco`, `flow-final`, `flow-gds` | the clock tree, global and detailed routing, the extraction and ECO on the routed database, the final database and the GDS |
| `make eco-synth`, `eco-final`, `eco-gds`, `eco-views` | release 1.4 in `build/flow/1.4/`: the synthesis of the checked-out RTL, the functional ECO on release 1.3's final database, its GDS and its views |
| `make flow-views` | release 1.3's hand-off views in `build/flow/views/` (`make eco-views` writes release 1.4's): GDS, abstract LEF, netlist, the top SDC of each mode, and Liberty and SPEF at SS, TT and FF, each corner in an OpenROAD session of its own (about 6 min 30 s at eight threads on run 029's database); `make views-check` holds release 1.4's abstract and models to its database, and `make views-commit` copies its small views into `views/`, which `signoff` holds to the build (`[[rebuilt]]`) |
| `make own-checks` | our own checks on the routed database: floorplan and scan rules (every clock gate's SE from `scan_en` among them), utilization and SLVT share, insertion and skew at every corner, scan shift, the four-state reset simulation, BIST and the clock gates in capture (`make capture-gate`) on the netlist |
| `make routed-image` | `runs/routed.png` from the final database |
| `make ir-peak` | the hand-off IR estimate at 1.25 times peak power: a netlist run of the workload for activity, each macro at its Liberty power plus the estimate as in sign-off (`IR_MACRO_LIBERTY=0`: the estimate alone), drop maps in the build folder (41 min on run 029's database beside `make signoff`, most of it the Verilator build; `IR_SPEF` and `IR_ACTIVITY` reuse an earlier run's parasitics and activity, 5 min 24 s) |
| `make views-check` | the abstract in an empty top die against the ports, sides, layers and bump pads, each corner's model against the database's own timing, and each mode's constraints read on the hand-off netlist (no reader message, no unconstrained port or endpoint) |
| `make test-xcheck` | four-state test modes on the routed netlist in Icarus: no clock gate output unknown while the chains shift from an unknown state, nor in two capture pulses with the macros never written (38 min on run 029's database beside `make signoff`, outside `make own-checks` for its length; pass there, 0 of 1,774 gates unknown) |
| `make signoff` | the flow from a clean checkout to release 1.3's final database, release 1.4's synthesis, ECO, GDS and views, then `signoff run` in full beside `make -k own-checks` on release 1.4; `make ir-peak`, `make test-xcheck` and `make views-check` are not part of it (run 029: the flow 3 h 10 min at eight threads, the sign-off part 36 to 40 min at seven sign-off threads; 31.6 GB at most for one flow tool, 35.7 GB for the sign-off part with `make test-xcheck` beside it; run 030, on a slower machine of the same kind: the flow 5 h 29 min; run 031 on that machine: the ECO 70 min, the GDS and views 15 min, the sign-off part 1 h 14 min; run 032, from an empty build folder with `make -j 2`: 4 h 28 min in all, of which the flow 3 h 15 min, the 1.4 ECO 25 min, the GDS and views 4 min and the sign-off part 44 min) |

CI runs `.ci/run`, which calls `make ci`: the function branch (model,
vectors, bench, mutants, coverage) and the flow branch (synthesis, then
the quick placement and its checks, on the checked-out RTL with
`FLOW_RTL=worktree`) run side by side. A clean-clone run of `.ci/run` with
an empty HOME on seven cores took 24 min 9 s at 3415db3, beside run
032's synthesis and placement (47 min 17 s at 7bd874f, beside the end of
run 031's `make ir-peak`). The later commits change only this README,
`doc/`, `flow/README.rst` and `runs/`, which CI does not read.

Build results go to `build/`. A stage reruns when the content of its inputs changes, since a fresh checkout
gives every file a new date.
