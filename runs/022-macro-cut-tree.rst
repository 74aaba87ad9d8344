022 Clock tree cut at the macros: sign-off passes
=================================================

Run 020 failed on its routed clock tree. A stage comparison on its
databases (the arrival at every clock cell's output at SS, from the tree
stage's placement estimate and from the detailed route's SPEF) found the
cause in a few nets that joined sinks on both sides of
``banks0.banks[0]``. The router took them round the macro, and one wire
estimated at 10.0 ps took 43.0 ps. ``clock_tree_68`` sat east of the bank,
its children ``clock_tree_69`` and ``clock_tree_78`` west of it, and
``clock_tree_78``'s children ``clock_tree_83`` and ``clock_tree_85`` east
again, so the branch crossed the bank three times.

020bed6 makes the tree builder cut a set of sinks at a macro that divides
it before cutting it by count. A global route of the tree (2 min, now
``make clock-groute``) showed the detour that the estimate could not: on
run 020's tree it read 410.7 ps and 121.0 ps of insertion and skew at SS
(routed: 376.0 and 117.7), and on this run's tree 364.0 and 77.7.

The run
-------

``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=7`` ran in a fresh clone of
main at 020bed6 with an empty build folder. It did not end in one piece:

1. The first invocation ran synthesis to the ECO. Synthesis, the scan
   netlist and placement came out byte for byte equal to run 020's. The
   ECO was stopped in its detailed route, because its useful skew had
   given buffers to 24 ``fill.beat_buffer`` flops, registers on the
   ``fill_data`` port paths, clocked at up to 325.8 ps against a mean of
   304.1 ps (SS, derated). With the buffer's 28 ps they would have passed
   both sign-off's port skew (42.1 ps from the mean) and our 80 ps of
   tree skew. Run 020's port skew had failed on the same registers
   (``fill.beat_buffer[1][61]`` at 347.2 ps against a mean of 290.4).
2. c5ef32e bounds the useful skew by the tree's own limits, taken from
   its earliest flop, and registers on port paths by the port skew, each
   with a margin. The clone was brought to that commit and the same
   command run again. Every stamp before the ECO was unchanged, so it
   started at the ECO and ran to the end. ``signoff`` then failed only on
   the pending row for port skew, which no longer failed, and on
   ``rebuilt``, because ``views/`` still held run 020's models.
3. 6ef0ee2 took the clock rows out of ``signoff/pending`` and put this
   run's views in ``views/``. ``make signoff-tool SIGNOFF_THREADS=14`` in
   the same folder ran ``signoff`` alone on the same database.

A fresh clone at 6ef0ee2 would build the same database: the commits after
020bed6 change only the ECO's useful skew (whose second run is the one
kept here), the views, the pending rows, the netlist simulation scripts
and documents.

Stages
------

Wall clock at eight threads. Memory was sampled every 10 s up to the
first ECO; the second ECO's peak is the largest resident set that
``/usr/bin/time -v`` reported for the second invocation. A CI rehearsal
and trials of the tree stage at four threads shared the machine.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
     - figures
   * - synthesis
     - 12 min 28 s
     - 3.4 GB
     - 136,865 cells, equal to run 020's netlist
   * - scan, floorplan, grid
     - 2 min 22 s
     - 2.6 GB
     - 21,790 scan flops
   * - placement
     - 33 min 57 s
     - 4.0 GB
     - database equal to run 020's
   * - clock tree
     - 12 min 5 s
     - 4.8 GB
     - 270 gates with 1,514 clones, 275 leaf buffers, 574 clock buffers;
       insertion 336.9 ps and skew 64.1 ps at SS (estimated); setup
       -19.2 ps at SS (total -94.8), hold +7.8 ps at FF
   * - global route
     - 30 min 7 s
     - 7.5 GB
     - overflow 0; setup -32.2 ps at SS (total -416.9), hold +10.0 ps at
       FF; 612 hold buffers
   * - detailed route
     - 41 min 50 s
     - 24.7 GB
     - violations 37,276, 5,192, 3,518, 135, 12, 1, 0
   * - extraction
     - 1 min
     - 0.8 GB
     -
   * - ECO, first (stopped in its route)
     - 49 min
     - 29.8 GB
     - setup -8.6 ps at SS before, +7.9 ps after the repair, with 36
       useful-skew buffers
   * - ECO, second
     - 48 min 34 s
     - 31.3 GB
     - 20 useful-skew buffers (37 flops refused), 78 cells new or changed;
       after the route setup +9.7 ps at SS and hold +3.7 ps at FF (flow
       constraints); route violations 37,178 down to 0
   * - final database and GDS
     - 3 min 26 s
     -
     -
   * - views, three corners
     - 6 min
     -
     -
   * - ``signoff run`` beside ``make -k own-checks``
     - 36 min
     -
     - ``signoff`` 2,090 s; see below

The second invocation took 1 h 33 min 15 s and peaked at 31.3 GB.

The routed tree
---------------

Our clock tree check on the detailed-routed database before the ECO read
SS insertion 251.4 to 315.8 ps and skew 64.4 ps, and the registers on
port paths lay within 24.7 ps of the mean arrival (derated; the same
measure counted 256 registers over on run 020's routed database, as
``signoff`` did on its final one). On the final database:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (ps, nominal)
     - skew (ps)
     - derated max (ps)
     - slew (ps)
   * - SS
     - 250.4 to 319.9
     - 69.5
     - 335.9
     - 60.2
   * - TT
     - 198.1 to 255.9
     - 57.8
     - 268.7
     - 43.1
   * - FF
     - 171.2 to 223.4
     - 52.1
     - 234.6
     - 34.4

``axi_clk``'s mean lies +18.4, +5.1 and -2.6 ps from ``clk``'s at SS, TT
and FF (30 ps allowed).

Sign-off
--------

``make signoff-tool SIGNOFF_THREADS=14`` at 6ef0ee2 took 31 min:

::

    PASS  clocks       24 of 24 items passed, 1465 s
    PASS  routing      6 of 6 items passed, 1830 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS concealer: 30 passed; not applicable: frozen, antenna, levels, faults

The ``signoff`` run of the second ``make signoff`` had given the same
figures and failed only on ``clocks`` (the stale pending row) and
``rebuilt``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 020
     - run 022
   * - setup WNS at SS, TT, FF (func, capture)
     - +8.6, +109.7, +147.8 ps
     - +10.1, +101.1, +144.2 ps
   * - hold at SS, TT, FF
     - +16.9, +12.8, +5.0 ps
     - +18.1, +11.7, +3.7 ps
   * - shift setup at SS, TT, FF
     - +7.45 ns
     - +7.45, +7.62, +7.71 ns
   * - TNS, every mode and corner
     - 0
     - 0
   * - port skew on clk at SS, TT, FF (42.1 ps)
     - 56.8 ps, fails
     - 23.1, 22.8, 22.5 ps; 0 of 711 registers over
   * - clock slew at TT (60 ps)
     - 55.6 ps
     - 43.1 ps
   * - slew (0.32 ns)
     - 0.312 ns
     - 0.304 ns
   * - IR drop VDD, VSS (2.4%)
     - 1.94%, 2.09%
     - 1.93%, 2.08%
   * - power (TT, workload)
     - 124.9 mW
     - 123.7 mW
   * - routing, DRC, LVS
     - pass
     - pass (0 violations, opens or shorts)
   * - cells, routed
     - 147,688
     - 146,900

The worst setup path at SS runs from ``matcher1.index_1[0]`` to
``matcher1.left_ring_2[0]``, the worst hold at FF from
``selector.list_mv[0][1]`` into the scan input of
``matcher1.left_ring_2[5]``. The abstract and the three timing models of
this run passed their checks (``scripts/check_abstract.tcl``,
``scripts/check_timing_model.tcl`` at SS, TT and FF, run by hand on the
final database).

Own checks
----------

All passed in the second invocation, on ``09_final.odb``:

- floorplan and scan rules: 17 chains hold all 21,790 scan flops, and all
  1,784 clock gates and clones take SE from ``scan_en``;
- cells: 146,900 standard cells, SLVT 19.0% (28% allowed), utilization
  58.0%;
- clock tree: as above;
- scan shift (17 chains), four-state reset (0 of 768 values unknown),
  netlist BIST with its planted fault, and the clock gates in capture
  (29 gates, 13 of them clones, 251 flops, 64 rounds).

The four-state test-mode check (``make test-xcheck``) and the hand-off
IR script were not run on this database.

A trial not adopted
-------------------

With run 022's tree on global-route wires the registers of
``fill.beat_buffer`` stood 42.9 ps after the mean, so a second tree stage
was tried on the same placement: leaf sizing repeated on global-route
wires, and pads at the input of every branch whose latest flop lay more
than a pad ahead of the tree's latest. From a global route of the padded
tree, skew fell to 42.0 ps and the port registers to 16.8 ps from the
mean, with 593 BUFx2 pads, and tree-stage setup at SS improved from
-19.2 to -12.0 ps. It was not routed. The routed tree of this run
already met both limits (the port registers at 25.0 ps after the ECO),
so the trial stays on the branch ``trial-branch-padding``.

What was not done
-----------------

- ``make signoff`` did not run in one piece from a clean checkout: the
  ECO was run twice, and ``signoff`` a second time after the views and
  pending rows were committed.
- ``signoff run --record`` was not run; the ``record`` check passed
  against run 019's figures.
- The blend path (``blend.beat_c`` to ``blend.write_data``) is still
  closed by useful skew, not at its cause. At the tree stage it launched
  at 328.4 ps behind a clone of the ``valid_b`` gate and was captured at
  272.7 ps, over 23 levels of logic.
- ``scan_en`` is still held constant in every timed mode.
