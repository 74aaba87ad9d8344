018 Useful skew in the ECO, and the whole block routed again
=============================================================

Run 017 reached detailed routing with 0 violations but -9.8 ps of setup at
SS, and its ECO stopped in the route. This run changes only the ECO stage
(4a19cc2) and takes run 017's routed database (``08_route.odb`` and its
SPEF, same synthesis and flow, frozen RTL 7e299ac) through the ECO, the
final database, the GDS, our own checks and a whole sign-off run. The
stages before the ECO were not run again: their stamps matched.

Diagnosis
---------

On run 017's routed database with its SPEF (OpenSTA in OpenROAD, flow
constraints, SS), the worst path, ``blend.beat_c[2]`` to
``blend.write_data[0][31]``, read:

::

    330.4 ^ blend.beat_c[2]$_DFFE_PP_/CLK     (behind _193022__clone12, an ICG leaf)
   1099.8 ^ blend.write_data[0][31]$_DFF_P_/D  data arrival
   1118.9 ^ blend.write_data[0][31]$_DFF_P_/CLK (clock_leaf_clk_198, a free leaf)
     -7.0   slack (VIOLATED)

The launching flops, behind a clock gate, were clocked 53 ps after the
capturing ones in the same period. All 192 ``blend.write_data`` flops had
39.8 ps or more of hold slack at FF on their D pins and 404 ps or more of
setup slack on their outputs, which go to the accumulator macros, so a
later capture clock costs nothing there. The ECO of run 017 repairs setup
by sizing and Vt only and had left -9.8 ps.

Changes
-------

- ``flow/tcl/eco_skew.tcl``: each flop with less than 20 ps of setup slack
  at SS, at least 30 ps of hold slack at FF, 100 ps of setup slack on its
  outputs, and a clock arriving by 325 ps (derated, SS), is moved onto a
  new RVT BUFx12f below its leaf driver, one buffer a leaf net. A trial on
  run 017's database with an SLVT BUFx12f (about 14 ps) took the worst
  setup only from -9.8 to -0.2 ps before any repair.
- ``flow/tcl/8_eco.tcl``: after the repair, every signal wire is taken out
  and the whole block is routed again on the guides (every net of two or
  more pins had one: checked on ``08_route.odb``, 0 without).

Results
-------

The ECO (``make flow-gds`` in the clean clone, eight threads) took 56 min:

- useful skew: 42 flops on 21 new buffers (30 of them
  ``blend.write_data``), 12 flops refused (late clock or little output
  slack) and one clock gate enable left out;
- repair: 1 slew buffer, no setup miss left, 75 hold buffers for 71
  endpoints; 97 cells new or changed;
- detailed route: 147,774 nets routed again in 38 min (violations
  37,849, 5,344, 3,650, 147, 6, 0), peak 30.3 GB;
- extracted after the ECO (flow constraints): setup +8.6 ps at SS, hold
  +18.8 ps (SS) and +5.6 ps (FF), 0 slew or capacitance misses.

``signoff run signoff/concealer.toml -D flow=<clean clone>/build/flow -j 10
--record`` from the project folder ended, after 41 minutes:

::

    OPEN  slack        51 of 54 items passed, 1210 s
            fail hold/func/FF: -0.001322 ns (at least 0), fill_data[2] to fill.beat_buffer[0][2]$_DFFE_PP_/D; 1 of 45450 endpoints miss, by 0.001322 ns in all
    SIGNOFF OPEN concealer (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - run 016
     - run 018
   * - setup, worst at SS (func and capture)
     - +6.7 ps
     - +8.6 ps (``matcher0.index_1[0]`` to ``matcher0.left_ring_2[0]``),
       TNS 0; TT +113.5 ps, FF +155.6 ps; shift +7.42 ns at SS
   * - hold, worst
     - +8.0 ps (FF)
     - -1.3 ps at FF in every mode, one endpoint (``fill_data[2]``); SS
       +9.4 ps, TT +8.8 ps
   * - slew and capacitance
     - 0.316 ns, 0 over
     - 0.306 ns at SS, 0 over; 15.2 fF at most
   * - clock slew at TT, port skew at SS
     - 58.8 ps
     - 40.0 ps (at most 60); 39.4 ps (at most 42.1)
   * - IR drop, VDD and VSS
     - 1.93% and 2.09%
     - 1.94% and 2.08%
   * - power (TT, workload)
     - 123.2 mW
     - 124.2 mW
   * - routing, DRC, LVS
     - pass
     - pass: 0 violations, opens or shorts; 0 wires missing from the GDS
   * - rtl
     - open (6,505 registers differ)
     - pass, 6 of 6 items (883 s)

``make -k own-checks`` on the same database passed in 24 min: floorplan
and scan rules, utilization 58.0% routed, SLVT 19.1% of 146,882 cells,
insertion and skew (SS: 274.1 to 345.5 ps, skew 71.5 ps; TT 62.2 ps; FF
58.1 ps; ``axi_clk`` mean -0.7, -13.4 and -20.6 ps from ``clk``), scan
shift through 17 chains (1,423 shifts), 0 unknown of 768 control values
after reset, and the memory BIST with its planted fault.

The hold miss
-------------

Only input port paths read under +9.6 ps at FF in signoff (fill_data[2],
[78], [44], [49] and nbr_valid, -1.3 to +1.0 ps). The flow's extracted
view of the same database read fill_data[2] at +8.8 ps. The input budgets
count from the register that ``at_mean_arrival`` picks: signoff times one
corner at a time and takes the register nearest the fast corner's mean,
while the flow loads both corners and takes the one nearest both means.
The ECO's hold margin of 8 ps therefore did not cover input paths. Run 019
adds a delay buffer for those.

What was not done
-----------------

- The clean clone's ``make signoff`` was not called as one target; its
  stages were (``make flow-gds``, then ``make -k own-checks``), and
  ``signoff`` was run from the project folder so that the lock is
  compared (from the clone it was not applicable).
- The guard that stops the ECO when a net has no guide was not seen to
  fail on a bad input.
