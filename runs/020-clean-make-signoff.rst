020 make signoff from a clean clone: timing met, the routed clock tree missed
============================================================================

This run built the design as it is to be released, from a fresh clone of
main (abe6a8b) with an empty build folder, by ``make signoff
FLOW_THREADS=8 SIGNOFF_THREADS=7``. It carries three changes against run
019: the clock gates' SE on ``scan_en`` instead of ``test_mode``, the
removal of ``rtl/clock_gate.sv``, and the die outline as a locked goal.
The synthesized netlist equals run 019's byte for byte (136,865 cells).

The command did not run in one piece. The ECO's repair left -0.4 ps at SS
(below), so the run was stopped in the ECO's detailed route, the ECO was
changed (41bdc41), the clone was brought to that commit, and the same
``make signoff`` was run again in the same build folder. Every stage
before the ECO kept its content stamp, so the second command started at
the ECO. Timing then met at every corner in every mode, but ``signoff``
failed its ``clocks`` check on port skew, and our own routed clock tree
check failed on insertion and skew. Both come from the routed tree, which
was already so before the ECO.

Stages
------

Times are wall clock at eight threads, with peak memory sampled every
10 s. Other work shared the machine throughout (other runs at two threads,
the CI rehearsal during the ECO route).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
     - figures
   * - synthesis
     - 9 min 55 s
     - 3.3 GB
     - 136,865 cells, equal to run 019's netlist
   * - scan, floorplan, grid
     - 2 min 5 s
     - 2.4 GB
     - 21,790 scan flops, 270 clock gates on ``scan_en``
   * - placement
     - 30 min 42 s
     - 4.0 GB
     - setup +2.2 ps (func and capture), +7,524.6 ps (shift); hold +12.2 ps
       (estimated wires, ideal clocks)
   * - clock tree
     - 11 min 48 s
     - 4.8 GB
     - setup -26.1 ps at SS (total -164.1), hold +9.8 ps at FF; insertion
       345.1 ps and skew 68.4 ps at SS (estimated)
   * - global route
     - 40 min 13 s
     - 7.5 GB
     - overflow 0; setup -38.6 ps at SS (total -955.6), hold +9.4 ps at
       FF; 1,095 hold buffers
   * - detailed route
     - 46 min 43 s
     - 24.6 GB
     - violations 37,306, 5,529, 3,646, 134, 5, 3, 3, 0
   * - extraction
     - 1 min 1 s
     - 0.8 GB
     -
   * - ECO, first (stopped)
     - 14 min 57 s
     - 18.8 GB
     - setup -16.9 ps at SS before, -0.4 ps after the repair
   * - ECO, second
     - 60 min 33 s
     - 29.7 GB
     - setup +8.6 ps at SS and hold +5.0 ps at FF after the route (flow
       constraints); route violations 37,226, 5,563, 3,907, 102, 0
   * - final database and GDS
     - 4 min 1 s
     - 4.7 GB
     -
   * - ``signoff run`` beside ``make -k own-checks``
     - 47 min 25 s
     - 6.4 GB (signoff's own process)
     - see below

The second ``make signoff`` took 1 h 52 min 24 s and peaked at 31.1 GB
(``/usr/bin/time -v``).

The ECO
-------

The detailed route left setup at -16.9 ps at SS, against -9.8 ps in run
017, on the same ``blend.beat_c`` to ``blend.write_data`` paths and on
``fill_valid`` to ``fill.holding``. At the tree stage the worst path
launched from ``blend.beat_c[0]``, clocked at 340.2 ps behind its gate,
and was captured by ``blend.write_data[2][31]`` at 286.3 ps. The ECO's
useful skew took 35 buffers, and the repair ended at -0.4 ps on
``fill.holding``, whose buffer gave 15.5 of its 15.8 ps:

::

    eco: before slow setup -16.9 ps (total -106.7), hold 9.6 ps (total 0.0)
    useful skew: 33 buffers, 14 endpoints left as they were
    eco: repaired slow setup -0.4 ps (total -0.4), hold 21.8 ps (total 0.0)

41bdc41 added a second useful-skew pass after the repair for flops still
under 5 ps, raised the latest-arrival bound from 325 to 335 ps (a buffer
adds at most about 28 ps, under the tree's 362 ps derated), and repairs
setup to an 8 ps margin. A trial of the stage up to its route read +1.6 ps
without the margin and +9.5 ps with it. The second ECO made 38 skew
buffers (three on the second pass), 123 hold buffers and 28 input hold
buffers:

::

    eco: repaired slow setup 9.5 ps (total 0.0), hold 21.8 ps (total 0.0)
    eco: after slow setup 8.6 ps (total 0.0), hold 20.8 ps (total 0.0)
    eco: after fast setup 134.6 ps (total 0.0), hold 5.0 ps (total 0.0)

Sign-off
--------

::

    FAIL  clocks       18 of 24 items passed, 2259 s
            fail port_skew/func/SS/clk: 0.05683 ns (at most 0.042087), fill.beat_buffer[1][61]$_DFFE_PP_/CLK at 0.3472, mean 0.2904; 256 of 711 port registers over
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL concealer (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 019
     - run 020
   * - setup WNS at SS, TT, FF (func, capture)
     - +7.9, +114.4, +155.8 ps
     - +8.6, +109.7, +147.8 ps
   * - hold at SS, TT, FF
     - +20.1, +13.4, +6.0 ps
     - +16.9, +12.8, +5.0 ps
   * - shift setup at SS
     - +7.42 ns
     - +7.45 ns
   * - TNS, every mode and corner
     - 0
     - 0
   * - port skew on clk at SS (42.1 ps)
     - 38.9 ps
     - 56.8 ps, fails
   * - clock slew at TT (60 ps)
     - 40.0 ps
     - 55.6 ps
   * - slew (0.32 ns)
     - 0.306 ns
     - 0.312 ns
   * - IR drop VDD, VSS (2.4%)
     - 1.94%, 2.08%
     - 1.94%, 2.09%
   * - power (TT, workload)
     - 124.2 mW
     - 124.9 mW
   * - routing, DRC, LVS
     - pass
     - pass (0 violations, opens or shorts)
   * - cells, routed
     - 146,965
     - 147,688
   * - block_lane_cycles
     - 3,551.8
     - 3,551.8

The worst setup path at SS now ends in ``engine0.vertical[4].lane``, the
worst hold at FF on ``banks1.bank_wdata[2][59]`` into its window bank.

Own checks
----------

``make -k own-checks`` stopped at the clock tree check, whose recipe line
failed before the netlist simulations of the same recipe (fce63aa makes
each check a target of its own). Those simulations were then run by hand
on the same database, and the new capture check with them.

- floorplan and scan rules: pass, 17 chains hold all 21,790 scan flops,
  1,807 clock gates and clones take SE from ``scan_en``;
- cells: 147,688, SLVT 19.2%, utilization 58.2%;
- clock tree: fail. SS insertion 258.6 to 376.9 ps, skew 118.3 ps, slew
  72.8 ps; TT 316.0 and 110.4 ps; FF 285.1 and 106.6 ps (350 and 80 ps
  allowed). ``axi_clk`` mean +10.1, -2.9 and -10.5 ps from ``clk``;
- scan shift, four-state reset and netlist BIST: pass;
- ``make capture-gate``: pass, 29 gates (13 clones) holding with their
  enable low and loading with it high, 255 flops, 64 rounds.
- ``make test-xcheck`` (run apart, 44 min in Icarus): pass, no clock gate
  output unknown while shifting from an unknown state, and 0 of 1,807 in
  two capture pulses with the macros never written (625 and 1,036 flops
  unknown after them).

The routed tree
---------------

The same clock tree check on the detailed-routed database before the ECO
(``08_route.odb``) read 376.0 ps and 117.7 ps at SS, so the ECO did not
cause the miss. The tree stage had estimated 345.1 ps and 68.4 ps. The
latest flop, ``engine0.vertical[5].lane.partial[0][8]``, is clocked
through ``clock_tree_78``, which drives seven tree buffers over 46 um,
and the stage into ``clock_tree_83`` (a BUFx24 with 3.2 fF of load) takes
70.2 ps at SS, derated. ``banks0.banks[0]`` is clocked at 382 ps, 56 ps
later than the tree stage's estimate. Run 019, on the same tree scripts,
routed within 1 ps of its estimate. The clock nets of both final DEF files
add up alike (a short script summed the routed segments of every net with
``USE CLOCK``): 50.0 mm in run 020 against 49.1 mm in run 019, with M2
13.5 and 13.1 mm, M3 19.0 and 18.7 mm, M4 10.6 and 10.6 mm, M5 5.8 and
5.9 mm. So the route made no general detour, and the miss lies in some
branches, such as ``clock_tree_78_out`` (150 um for seven loads). Their
routed layers and resistance against the tree stage's M5 estimate were
not compared in this run.

What was not done
-----------------

- ``make signoff`` ran in two invocations, not in one piece.
- The clock misses are not fixed. They need a change at the tree or its
  routing and a new run from there.
- The blend path was again closed by useful skew, not at its cause.
- Timing ``scan_en`` as an input of the shift mode, which the review of
  the clock gate change asked for, was not tried.
