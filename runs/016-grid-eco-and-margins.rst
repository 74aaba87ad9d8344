016 Grid, margins and ECO after the first full pass
===================================================

Run 015 left five classes of miss: the rtl check, IR drop, slew, setup
after routing, and DRC, LVS and routing after the ECO. This run finds the
cause of each, changes the flow, and takes the frozen RTL through every
stage again. It reads the synthesis of run 015 (RTL 7e299ac, 136,110
cells) and runs the stage scripts of commit 63185b5 one by one into a build
folder of its own. Its floorplan sized the core from that netlist, which
gives the same core as the frozen size of 6847061 (272.54 x 181.71 um).

Register names in synthesis
---------------------------

The rtl check matches registers by name. Run 015's check found 2,119 RTL
registers and 1,560 netlist flops without a partner, and 6,505 next states
differing in their wake. The Yosys log shows two causes, both in the
``memory -nomap`` step of synth's coarse script:

- ``memory_share`` merges the write ports of a small register array that
  is written a row at a time (``Consolidating write ports of memory
  select_weights.best_mv by address``), and ``opt_mem_widen`` then folds
  it into wider words (``Widening base width of memory best_mv ... by
  factor 2``). ``best_mv[1][24]`` comes out as ``best_mv[0][50]``. 78
  arrays were widened so.
- ``memory_dff`` merges read address registers into the read ports, and
  ``memory_map`` brings them back as copies with no name (11 flops named
  ``_NNNNNN_``).

Writing out the coarse script with ``memory -nomap -nowiden -nordff``
(b562d6b) kept the names: in a trial synthesis no flop was left unnamed,
and only 17 names, the one-hot bits of six recoded state machines, were
not RTL register names. But that netlist (134,458 cells) placed at
-63.0 ps of setup at SS (TNS -1,327 ps) and stood at -91.7 ps after the
tree, against +1.3 ps and -7.9 ps for the previous synthesis through the
same flow. Its worst paths run from ``blend.beat_c[2]`` through the read of
``blend.sum_c`` and a chain of 20 gates into ``blend.write_data``. The
change was reverted (d85dd7b) and the rtl check stays open.

The trial also showed that the floorplan sized the core from the netlist's
area, so that netlist moved the die to 276.37 x 185.76 um, outside the
locked die area. The floorplan now takes the frozen core size from
``flow/settings.tcl`` (6847061).

IR drop
-------

Run 015 dropped 4.04% on VDD at ``blend.accumulator[1]`` and 4.48% on
VSS at ``selector.cost_store``, against 2.4%. Its drop map showed the
interior at 10 to 15 mV and the worst points at the macros and the
south-west corner. The macros draw 4.3 to 7.5 mW each in sign-off's power
figures. We rebuilt the grid on run 015's routed database with each trial's
settings and ran OpenROAD's ``analyze_power_grid`` with run 015's instance
powers and the same bump sources as its ir check:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD (%)
     - VSS (%)
   * - run 015's grid, rebuilt
     - 4.04
     - 4.48
   * - macro grid with its own M5 and M6 straps (1.08 and 2.16 um pitch)
     - 3.45
     - 4.10
   * - M9 straps between the bump columns, alone
     - 3.57
     - 3.80
   * - both
     - 2.99
     - 3.53
   * - and M7 straps over the macros (2.176 um pitch)
     - 2.35
     - 3.56
   * - and M8 and the M9 straps 2.0 um wide at 1.0 um spacing
     - 2.14
     - 3.39
   * - and a macro grid halo of 1.0 um in place of 2.0 um
     - 2.14
     - 2.38
   * - and a halo of 0.5 um
     - 2.13
     - 2.35
   * - and each pad's strips run along its column (committed, b734869)
     - 1.93
     - 2.09
   * - as committed, with the macro straps at 2.16, 2.7 and 4.352 um
     - 2.22
     - 2.33

The VSS worst point stayed at the south-west corner until the halo
changed: the macro grid's 2 um halo stopped the core's M5 straps at
24.8 um, above the first row's rail at 24.3 um beside the cost store, so
that row drew its current along its M2 rail. The rebuilt grid reproduced
run 015's figures exactly before any change.

ECO and the layout after it
---------------------------

``extract_parasitics`` drops the router's patch wires from the database it
works on (sign-off's routing check says so in a note). Run 015's ECO stage
extracted first and wrote its database after, so its GDS lost 23 short M2
wires (KLayout: ``Joining path ... because of short-edged begin or end
segments``) and the deck and the routing check found corner spacing and V1
enclosure markers. The same loss explains the first form of run 015's ECO,
whose incremental route broke 7,923 nets.

Extraction is now a stage of its own (``flow/tcl/8_extract.tcl``) that
writes the routed database's SPEF and no database. The ECO reads that
SPEF, repairs, destroys the wires of the nets on new or changed cells
only, routes incrementally, writes its database, and extracts only after
that, for its last report (972f28e). On run 015's routed database it
resized or added 47 cells, routed 95 nets again with 0 violations left in
about 8 minutes (against 28 for the full route), and took setup from
-21.2 to +0.3 ps at SS and hold from -1.1 to +6.7 ps at FF. The GDS of
that database passed ``--only routing,drc,lvs``: every item passed but the
pending rows, which the run asked to remove.

Slew and setup margins
----------------------

The slew misses of run 015 were all on BUFx10 buffers driving 92 to 123
loads, and its setup miss on a matcher select register of 221 loads behind
three buffers. ``repair_design`` now works to 20% slew and 10%
capacitance margins, ``repair_timing`` after the tree to a 10 ps setup
margin, the flow's constraints cap fanout at 32 (the sign-off modes are
unchanged), and the ECO repairs slew and capacitance on the extracted
parasitics before timing (3c42b92, 63185b5).

Stages
------

The placement, tree and global route ran as a trial beside the synthesis
trial above, so their times include other runs on the machine. The later
stages ran alone but for the sign-off checks of the ECO trial.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - placement (8 threads)
     - 38 min
     - flow constraints +1.3 ps setup, +12.2 ps hold
   * - clock tree and repair
     - 13 min
     - clk 274.2 / 310.4 / 346.6 ps at SS, skew 72.4 ps (placement
       estimates); 4,891 hold buffers; setup -7.9 ps (TNS -15.5) at SS,
       hold +22.4 (SS) and +9.8 ps (FF)
   * - global route and repair
     - 31 min
     - 0 overflow, 26.3% of resources (M2 53.8%, M7 0.4%); 66 buffers for
       39 slew misses; 607 hold buffers; setup +6.7 ps at SS, hold +18.0
       (SS) and +10.0 ps (FF)
   * - detailed route
     - 45 min, peak 24.9 GB
     - 0 violations, 976,804 um, 1,508,276 vias
   * - extraction
     - 1 min
     - SPEF only
   * - ECO
     - 31 min
     - extracted before: setup -3.6 ps at SS (one endpoint), hold +1.2 ps
       at FF, 0 slew and 0 capacitance misses. 53 cells resized or added,
       109 nets routed again, 0 violations. After: setup +6.7 ps, hold
       +18.9 (SS) and +8.0 ps (FF)
   * - finish and GDS
     - 4 min
     - no KLayout path warning

Own checks on the routed database
---------------------------------

``make own-checks`` on the routed database of this run:

- floorplan and scan rules: pass; utilization 0.568; 24 bump pads and 162
  M9 supply shapes; 17 chains hold all 21,025 scan flops, one clock each.
- cells: 144,708 standard cells, SLVT 23,343 (16.1%, limit 28%).
- clock tree, extracted parasitics, nominal: ``clk`` at SS 255.1 / 288.0 /
  325.2 ps, skew 70.1 ps; TT 265.6 ps max, skew 63.1; FF 235.8 ps max,
  skew 60.6. With the 5% late derate the SS figures are 341.5 ps and
  73.6 ps. ``axi_clk`` mean -6.5 (SS), -13.0 (TT), -16.6 ps (FF) from
  ``clk``'s. All within 350 ps, 80 ps and 30 ps.
- scan shift: pass, 17 chains, 1,375 shifts.
- reset X-check: pass, 0 unknown of 768 values over 64 cycles.
- netlist BIST on the routed netlist: pass, and the planted stuck bit in
  the cost store is flagged (BIST_FAIL bit 12).

Sign-off
--------

``signoff run signoff/concealer.toml -D flow=build/flow_pilot -j 12
--record`` on this run's database ended ``SIGNOFF OPEN concealer (not
signed off): 27 passed; open: rtl`` after 38 minutes, and rewrote
runs/signoff.csv:

.. list-table::
   :header-rows: 1

   * - item
     - run 015
     - run 016
   * - setup, worst (SS, func and capture)
     - -8.2 ps, 5 endpoints
     - +6.7 ps
   * - hold, worst (FF)
     - +6.2 ps
     - +8.0 ps
   * - slew, worst (SS)
     - 0.349 ns, 140 pins over 0.32
     - 0.316 ns, 0 over
   * - IR drop, VDD and VSS
     - 4.04% and 4.48%
     - 1.93% (13.5 mV at ``blend.accumulator[1]``) and 2.09% (14.6 mV at
       ``blend.accumulator[0]``)
   * - DRC and LVS
     - 23 wires missing from the GDS, four rules over
     - pass, 0 wires missing
   * - routing
     - corner spacing on M2 to M6
     - 0 violations, opens or shorts
   * - power (TT, workload)
     - 123.0 mW
     - 123.2 mW
   * - clock slew at TT
     - pass
     - 58.8 ps (at most 60)
   * - rtl
     - 6,505 registers differ
     - the same, open

Shift mode has +7.4 ns of setup at SS. The clock slew at TT stands 1.2 ps
inside its limit. The rtl check is the only miss, with the cause above and
no fix that keeps timing yet.

What was not done
-----------------

- ``make signoff`` from a clean checkout was not run. Every stage was
  called directly rather than through make, into ``build/flow_pilot``,
  while ``build/flow`` held the reverted synthesis trial.
- ``make flow-views`` was not run.
- A last trial synthesized with ``memory -nomap -nowiden`` alone (flow
  scripts of a4db6c4, ``build/trial_nowiden``): 135,812 cells, the
  ``best_mv[1]`` flops named, 11 read address copies still unnamed. It
  placed at +4.4 ps of setup and +12.1 ps of hold at SS (flow
  constraints). It was not taken further, and the rtl check was not run
  on it.
