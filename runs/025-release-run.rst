025 Release run 1.1: ``make signoff`` from a fresh clone
=========================================================

Run 024 built the release 1.1 changes and, after a second ECO, passed
``signoff --record``; its views and record were committed (0eb7445). This
run rebuilds the block from a fresh clone with an empty build folder, as
release 1.1, and runs the hand-off checks on it.

The run
-------

The clone was made from main at 54c88e0 at 11:32 with an empty build
folder, while run 024's record was still to be written. ``make flow-gds
flow-views FLOW_THREADS=8`` (the flow part of ``make signoff``) ran from
11:32:32 to 14:44:18 on eight cores, beside run 024's ``signoff
--record`` and ``make views-check`` (until 12:18) and a CI rehearsal
(12:27 to 12:51). The clone was then fast-forwarded to 0eb7445, which adds
only run 024's views, ``runs/signoff.csv`` and documents (no input of any
flow stage), after its built views had been found equal to the committed
ones byte for byte. ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=7``
then found every stage up to date by content, copied the GDS into the
views folder again (the views target's one unconditional step), and ran
``signoff run`` in full beside ``make -k own-checks``, from 14:44:18 to
15:27:41 (43 min 22 s), and returned 0. ``make test-xcheck`` and
``make ir-peak`` ran beside it on the same final database. The run is therefore one build in two ``make``
invocations, not one: the split was made so that the record of run 024
could be committed while this run's flow ran. Nothing was stopped,
changed or run again.

Stages
------

Wall clock at eight threads and the largest resident set of the stage's
tool, from a sampler that read every tool process of the clone every 10 s.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
     - figures (flow constraints)
   * - synthesis
     - 13 min 0 s
     - 3.4 GB
     - 136,865 cells with the 13 macros
   * - scan, floorplan, grid
     - 2 min 50 s
     - 2.6 GB
     - 21,790 scan flops, 270 clock gates on ``scan_en``; utilization
       54.7%
   * - placement
     - 36 min 40 s
     - 4.0 GB
     - worst setup +1.26 ps at SS, hold +12.15 ps
   * - clock tree
     - 11 min 10 s
     - 4.8 GB
     - insertion 272.4 to 337.2 ps, skew 64.7 ps at SS (estimated);
       setup -2.9 ps at SS (total -2.9), hold +7.8 ps at FF
   * - global route
     - 30 min 10 s
     - 7.5 GB
     - overflow 0; setup -2.2 ps at SS (total -4.2), hold +10.0 ps at FF
   * - detailed route
     - 36 min 50 s
     - 24.4 GB
     - 0 violations, 0 antenna violations
   * - extraction
     - 40 s
     - 0.8 GB
     -
   * - ECO
     - 48 min 20 s
     - 29.7 GB
     - setup +6.5 ps at SS before, +14.9 after the repair, +13.6 after
       the route (TNS 0); hold at FF +1.4, +10.0, +7.6 ps; 425 cells new
       or changed; route 0 violations
   * - final database and GDS
     - 3 min 30 s
     - 4.7 GB
     -
   * - views, three corners
     - 6 min 50 s
     - 2.7 GB
     - abstract, netlist, three mode constraints, Liberty and SPEF at SS,
       TT, FF
   * - ``signoff run`` beside ``make -k own-checks``
     - 43 min 20 s
     - 38.6 GB at most for all of the clone's tools together, the two
       hand-off checks beside it included
     - SIGNOFF PASS; every own check passed

Against run 024
---------------

Every stage's log equals run 024's (with its second ECO) once the lines
of time and memory are set aside. The
synthesized netlist and the scan, floorplan and grid databases are equal
byte for byte. This run's placed database equals the three placements of
the same inputs made for run 024 byte for byte (sha256 94e85bda...), so
four placements from equal inputs at eight threads are now equal; run
024's own placement differs from all four in 6 bytes of an internal table
and has an equal DEF. From there this run's databases differ from run
024's by the same kind of difference: 720 bytes in the tree database, 726
in the routed, ECO and final databases, and an equal routed SPEF (but its
date line) and final DEF. The GDS equals run 024's once the dates in its
library and structure headers are set aside (22,271,560 records, 242 of
them dated). The views equal the committed ones byte for byte, so
``rebuilt`` passes.

Sign-off
--------

``make signoff``'s ``signoff run``::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  slack        54 of 54 items passed, 1266 s
    PASS  ir           2 of 2 items passed, 1436 s
    PASS  routing      6 of 6 items passed, 2571 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS concealer: 30 passed; not applicable: frozen, antenna, levels, faults

Worst slack by mode and corner, setup and hold (ps); total negative slack
is 0 in every mode and corner:

.. list-table::
   :header-rows: 1

   * - mode
     - SS
     - TT
     - FF
   * - ``func``
     - +13.6, +22.7
     - +104.5, +14.5
     - +152.4, +7.6
   * - ``capture``
     - +14.3, +22.7
     - +104.5, +14.5
     - +152.4, +7.6
   * - ``shift``
     - +6,741.4, +22.7
     - +7,068.0, +14.5
     - +7,248.7, +7.6

Against release 1.0 (run 023, both from ``signoff``):

.. list-table::
   :header-rows: 1

   * - figure
     - run 023
     - run 025
     - limit
   * - setup WNS, ``func``, at SS, TT, FF
     - +10.1, +101.1, +144.2 ps
     - +13.6, +104.5, +152.4 ps
     - 0
   * - setup WNS, ``shift``, at SS, TT, FF
     - +7.45, +7.62, +7.71 ns (D pins; ``scan_en`` held at 1)
     - +6,741.4, +7,068.0, +7,248.7 ps (``scan_en`` to an SE pin)
     - 0
   * - hold WNS, every mode, at SS, TT, FF
     - +18.1, +11.7, +3.7 ps
     - +22.7, +14.5, +7.6 ps
     - 0
   * - ``scan_en`` in ``shift``: setup at SS, hold at FF
     - not timed
     - +6,741.4 ps (``engine1.skid.out_data[7]``), +38.1 ps
       (``matcher1.total[1][1]``); 23,571 SE endpoints in the report
     - 0
   * - timed endpoints
     - 136,677
     - 160,239
     -
   * - port skew on ``clk``, ``func`` at SS
     - 23.1 ps
     - 29.6 ps, 0 of 711 port registers over
     - 42.1 ps
   * - data slew at SS; clock slew at TT
     - 0.304 ns; 43.1 ps
     - 0.318 ns (``_137024_/A2``); 40.8 ps
     - 0.32 ns; 60 ps
   * - power at TT, ``workload``
     - 123.7 mW (cells 45.7, macros 78.0)
     - 123.3 mW (cells 45.3, macros 78.0)
     -
   * - IR drop VDD, VSS
     - 1.93%, 2.08%
     - 1.93%, 2.08% (13.5 and 14.6 mV, at ``blend.accumulator[1]`` and
       ``[0]``)
     - 2.4%
   * - ``block_cycles``, ``block_lane_cycles``
     - 507.4, 3,551.8 (old ``workload`` case)
     - 518.1, 3,626.7 (uniform phases)
     - 4,096 lane-cycles
   * - cells placed; cell area; wire length
     - 146,900; 22,220 um2; 1.014 m
     - 147,171; 22,246 um2; 1.018 m
     -
   * - routing, DRC, LVS
     - 0 router violations; deck and LVS pass
     - the same
     -
   * - coverage, mutants
     - 99.79% lines, 99.46% branches; 90% and 90%
     - the same
     - 90%; 85% and 70%

The data slew at SS is 1.9 ps under its limit (run 023: 16 ps), at an
input of ``_137024_``; it was not traced further. The port skew grew by
6.5 ps, on ``fill.beat_buffer[1][65]``.

Port margins, worst port path of each group in ``func``, read from
``signoff``'s timing reports (setup at SS, hold at FF), against run 023:

.. list-table::
   :header-rows: 1

   * - ports
     - setup at SS (ps)
     - hold at FF (ps)
     - run 023 setup, hold (ps)
   * - fill inputs
     - +14.3 (``fill_data``)
     - +22.6 (``fill_data``)
     - +17.2, +12.7
   * - descriptor and ring inputs
     - +34.8 (``desc_data``)
     - +18.3 (``desc_data``)
     - +29.2, +14.7
   * - ``out_ready``
     - +95.6
     - +23.0
     - +106.5, +25.3
   * - stream outputs
     - +37.2 (``out_valid``)
     - +40.9 (``out_data``)
     - +52.2, +41.9
   * - register inputs
     - +298.6 (``s_axi_awvalid``)
     - +24.5 (``s_axi_awaddr``)
     - +298.2, +25.0
   * - register outputs
     - +290.7 (``s_axi_rdata``)
     - +53.5 (``s_axi_arready``)
     - +309.6, +53.7
   * - ``scan_in``
     - +163.4
     - +26.2
     - +163.6, +17.0
   * - ``scan_out``
     - +46.4
     - +58.4
     - +58.6, +60.0

Own checks
----------

All passed within ``make signoff``, on ``09_final.odb``:

- floorplan and scan rules: utilization 0.580, 13 macros, halos, pin
  sides, 24 bump pads, 17 chains holding all 21,790 scan flops, and all
  1,781 clock gates and clones taking SE from ``scan_en`` (run 023:
  1,784);
- cells: 147,171 standard cells, SLVT 27,691 (18.8%, 28% allowed);
- clock tree (routed, extracted, nominal): ``clk`` SS 255.1 to 322.3 ps,
  skew 67.2 ps (338.4 ps derated); TT 202.6 to 262.4, 59.8; FF 175.6 to
  232.5, 56.9; ``axi_clk`` mean +20.5, +6.6, -1.7 ps from ``clk``'s
  (limit 30 ps);
- scan shift through all 17 chains with each clock alone and both;
  four-state reset (768 values, 0 unknown); netlist BIST (2,580 cycles)
  with its planted fault caught; clock gates in capture (29 gates, 13 of
  them clones, 251 flops, 64 rounds, SE high at 0 of 1,856 gate samples).

Hand-off checks
---------------

Run on this run's final database and views:

- ``make test-xcheck``, 39 min beside ``make signoff``: 0 of 1,781 clock
  gates unknown in shift from an unknown state and in two capture pulses;
  TEST XCHECK PASS.
- ``make ir-peak``, 38 min beside ``make signoff``: the workload run on the
  final netlist, 71.28 mW (cells 46.28 mW from their activity, macros
  25.00 mW at the specification's estimate), analysed at 1.25 times
  (89.11 mW). Worst drop on VDD 6.84 mV (0.98%) at (263.76, 139.59) um, on
  VSS 7.13 mV (1.02%) at (263.68, 181.44) um, both on M1 at filler cells
  by the east edge; 21 mV allowed. IR PEAK PASS. The figure is an
  estimate, because the macros have no power model. On run 023's database
  the same case gave 7.44 and 10.20 mV, worst at two clock tree buffers
  (``clock_tree_83``, ``clock_tree_154``); the tree here differs (the blend
  gates' move and the leaf sizing after it), and why those two points
  fell was not analysed. The maps are ``ir_peak_VDD.png`` and
  ``ir_peak_VSS.png``.
- ``make views-check``, 9 min 26 s beside the ``signoff --record`` run:
  the abstract passed (509 signal pins by name, on their edges and
  layers; the 24 bump pads as M9 supply pins; obstructions on M1 to M9
  open only at pins and pads); the models at SS, TT and FF passed, each
  with 1,618 arcs within 1% or 0.5 ps of the database's own timing
  (largest difference 0 ps in setup and hold, and 1.27, 0.95 and 0.78 ps
  in clock-to-output); and each mode's constraints, ``func``,
  ``capture`` and ``shift``, read on the hand-off netlist at TT without a
  message, with 364 inputs and 143 outputs constrained and no endpoint
  unconstrained.

Record and release
------------------

After ``make signoff``, in the same folder at the same commit:

1. ``signoff run signoff/concealer.toml -j 8 --record --out
   build/signoff/record``, 15:34 to 16:09 (35 min 33 s, ``make
   views-check`` beside it): ``SIGNOFF PASS concealer: 29 passed; not
   applicable: frozen, antenna, levels, faults, record``. It wrote the
   same 17 figures as run 024's record: ``runs/signoff.csv`` came out
   unchanged.
2. ``signoff run signoff/concealer.toml -j 12 --release --out
   build/signoff/release``, 16:15 to 16:56 (40 min 16 s, a CI rehearsal
   beside it): ``PASS  record  19 of 19 items passed`` and ``SIGNOFF PASS
   concealer: 30 passed; not applicable: frozen, antenna, levels,
   faults``, with the release bars applied (its report gives ``release:
   true``, nothing left out).

What was not done
-----------------

- The release build ran in two ``make`` invocations (above), not in one
  ``make signoff``.
- The data slew at SS, 1.9 ps under its limit, and the fall of the drop
  at 1.25 times peak power against run 023's database were not traced.
- What decides the 6-byte difference of run 024's placement, and the
  720-to-726-byte differences of the later databases, was not found.
- The macros have typical views only, so macro timing at SS and FF and
  macro power stay estimates.

