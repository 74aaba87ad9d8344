023 Release run: ``make signoff`` in one piece from a clean clone
===================================================================

Run 022 reached SIGNOFF PASS, but in pieces: its ECO was stopped and run
again after a change, and ``signoff`` was run a second time after the views
and pending rows were committed. This run repeats the sign-off with no
change in between, as release 1.0.

The run
-------

``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=7`` ran once, in a fresh
clone of main at 2629ced with an empty build folder, from 19:29:48 to
22:53:36 (3 h 23 min 54 s wall clock). It built synthesis through the ECO,
the final database, the GDS and the views, then ran ``signoff run`` in
full beside ``make -k own-checks``, and returned 0. Nothing was stopped,
changed or run again.

Stages
------

Wall clock at eight threads, and the largest resident set of the stage's
tool, both from a sampler that read every tool process of the clone every
10 s. From 22:15 on, the four-state test-mode check and the hand-off IR
script (below) ran beside the views and sign-off on the same final
database.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
     - figures
   * - synthesis
     - 11 min 20 s
     - 3.3 GB
     - 136,865 cells with the 13 macros; netlist equal to run 022's
   * - scan, floorplan, grid
     - 1 min 50 s
     - 2.6 GB
     - 21,790 scan flops, 270 clock gates with SE on ``scan_en``;
       utilization 54.7%
   * - placement
     - 30 min 10 s
     - 4.0 GB
     - 21,734 flops in 16 chains on ``clk``, 56 on ``axi_clk``
   * - clock tree
     - 9 min 50 s
     - 4.8 GB
     - insertion 272.8 to 336.9 ps, skew 64.1 ps at SS (estimated);
       setup -19.2 ps at SS (total -94.8), hold +7.8 ps at FF
   * - global route
     - 23 min 50 s
     - 7.5 GB
     - overflow 0; setup -32.2 ps at SS (total -416.9), hold +10.0 ps at
       FF; 612 hold buffers
   * - detailed route
     - 36 min 30 s
     - 24.5 GB
     - 0 violations, 0 antenna violations
   * - extraction
     - 50 s
     - 0.8 GB
     -
   * - ECO
     - 46 min 50 s
     - 30.1 GB
     - setup -8.6 ps at SS before, +7.9 ps after the repair, +9.7 ps after
       the route; hold at FF -1.7, +4.3, +3.7 ps (flow constraints); 78
       cells new or changed; route 0 violations
   * - final database and GDS
     - 2 min 50 s
     - 4.7 GB
     -
   * - views, three corners
     - 5 min 30 s
     - 2.8 GB
     - abstract, netlist, three mode constraints, Liberty and SPEF at SS,
       TT, FF
   * - ``signoff run`` beside ``make -k own-checks``
     - 33 min 20 s
     - 19.4 GB (one ``signoff`` tool)
     - SIGNOFF PASS; every own check passed

Against run 022
---------------

Every product of the run equals run 022's but one placement detail. The
synthesized netlist, the scan netlist, the grid and the tree stage's,
detailed route's, ECO's and final databases are equal byte for byte (the
global route database differs in its stored guides only; its log's figures
are equal). The placed database differs in one cell's orientation
(``_194249_``, an XNOR2x2 at the same place, S in run 022 and FS here),
which the mirroring step at the end of placement left differently; the
tree stage's placement repair turned it the same way in both runs. The GDS
differs in its date only, and the views in ``views/`` equal this run's
byte for byte.

The figures of ``signoff`` and of our own checks are therefore run 022's.

Sign-off
--------

::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  slack        54 of 54 items passed, 930 s
    PASS  clocks       24 of 24 items passed, 1724 s
    PASS  routing      6 of 6 items passed, 1974 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS concealer: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - run 023 (``signoff``)
     - limit
   * - setup WNS, func and capture, at SS, TT, FF
     - +10.1, +101.1, +144.2 ps
     - 0
   * - setup WNS, shift, at SS, TT, FF
     - +7.45, +7.62, +7.71 ns
     - 0
   * - TNS, every mode and corner
     - 0
     - 0
   * - hold WNS, every mode, at SS, TT, FF
     - +18.1, +11.7, +3.7 ps
     - 0
   * - port skew on ``clk``
     - 23.1 ps at SS, 0 of 711 port registers over
     - 42.1 ps
   * - clock slew at TT
     - 43.1 ps
     - 60 ps
   * - power at TT, workload
     - 123.7 mW (macros 78.0 mW from their Liberty views)
     -
   * - IR drop VDD, VSS
     - 1.93%, 2.08% (14.6 mV on VSS)
     - 2.4%
   * - routing, DRC, LVS
     - 0 router violations; deck and LVS pass
     -
   * - cells
     - 136,852 standard cells synthesized, 146,900 placed; utilization 58.4% (``signoff``)
     -

Port margins, worst port path of each group in ``func``, read from
``signoff``'s timing reports (setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - ports
     - setup at SS (ps)
     - hold at FF (ps)
   * - fill inputs
     - +17.2 (``fill_data``)
     - +12.7 (``fill_data``)
   * - descriptor and ring inputs
     - +29.2 (``desc_data``)
     - +14.7 (``nbr_data``)
   * - ``out_ready``
     - +106.5
     - +25.3
   * - stream outputs
     - +52.2 (``out_valid``)
     - +41.9 (``out_data``)
   * - register inputs
     - +298.2 (``s_axi_awvalid``)
     - +25.0 (``s_axi_awaddr``)
   * - register outputs
     - +309.6 (``s_axi_rdata``)
     - +53.7 (``s_axi_arready``)
   * - ``scan_in``
     - +163.6
     - +17.0
   * - ``scan_out``
     - +58.6
     - +60.0

Margins against run 019
-----------------------

Run 019's thinnest figures were setup +7.9 ps at SS, hold +6.0 ps at FF,
insertion 344.9 ps nominal at SS and VSS drop 2.08%. This run has setup
+10.1 ps, insertion 319.9 ps and VSS drop 2.08%. Hold at FF is thinner,
+3.7 ps, and the timing reports and the ECO's log show why. The three
worst hold endpoints at FF are scan inputs of flops whose clock the ECO
delayed for setup (useful skew):

::

    +3.7 ps  matcher1.left_ring_2[5]/SI          from selector.list_mv[0][1]
    +5.0 ps  matcher1.edge_difference_2[6][8]/SI  from engine1.scheduler.parity
    +5.5 ps  matcher0.edge_difference_2[12][8]/SI from ring.ring_samples[75]

``flow/tcl/eco_skew.tcl`` admits a flop when its D pin has 30 ps of hold
slack at FF (``matcher1.left_ring_2[5]`` had 96.2 ps there), but does not
look at its SI pin, whose path from the previous flop of the chain is
short. The hold repair that follows raised every endpoint to its 8 ps
margin in its own view (40 endpoints, 42 buffers, wire-load estimates on
the nets without parasitics); the ECO's report after legalization read
+4.3 ps at FF, and after the route +3.7 ps. A useful-skew
step that also counted the SI pin's hold, or a hold repair after
legalization, would keep the margin; neither was made for this release.

Own checks
----------

All passed within ``make signoff``, on ``09_final.odb``:

- floorplan and scan rules: utilization 0.580, 13 macros, halos, pin
  sides, 24 bump pads, 17 chains holding all 21,790 scan flops, and all
  1,784 clock gates and clones taking SE from ``scan_en``;
- cells: 146,900 standard cells, SLVT 27,916 (19.0%, 28% allowed);
- clock tree (routed, extracted, nominal): ``clk`` SS 250.4 to 319.9 ps,
  skew 69.5 ps (335.9 ps derated); TT 198.1 to 255.9, 57.8; FF 171.2 to
  223.4, 52.1; ``axi_clk`` mean +18.4, +5.1, -2.6 ps from ``clk``'s;
- scan shift through all 17 chains with each clock alone and both;
  four-state reset (0 unknown); netlist BIST with its planted fault
  caught; clock gates in capture (29 gates, 13 of them clones, 251 flops,
  64 rounds, SE high at 0 of 1,856 gate samples).

Hand-off checks
---------------

Run on this run's final database and views, outside ``make signoff``:

- ``scripts/test_xcheck.sh`` (``make test-xcheck``), 32 min: 0 of 1,784
  clock gates unknown in shift from an unknown state and in two capture
  pulses; TEST XCHECK PASS.
- ``scripts/ir_peak.sh`` (``make ir-peak``), 31 min: the workload run on
  the final netlist, 71.65 mW (cells 46.65 mW from their activity, macros
  25.00 mW at the specification's estimate), analysed at 1.25 times
  (89.56 mW). Worst drop on VDD 7.51 mV (1.07%) at (60.21, 148.77) um on
  M1, at ``clock_tree_83``; on VSS 10.20 mV (1.46%) at (146.18, 129.60) um,
  at ``clock_tree_154``; 21 mV allowed. IR PEAK PASS. The figure is an
  estimate, because the macros have no power model. Run 020's figure was
  11.81 and 11.33 mV on another clock tree; the difference was not
  analysed. The maps are ``ir_peak_VDD.png`` and ``ir_peak_VSS.png``.
- ``make views-check``: 12 min 35 s beside the ``signoff --record`` run:
  the abstract passed (509 signal pins by name, on their edges and
  layers; the 24 bump pads as M9 supply pins; obstructions on M1 to M9
  open only at pins and pads), and the models at SS, TT and FF passed:
  at each corner 1,618 arcs agree with the database's own timing within
  1% or 0.5 ps (largest difference 0 ps in setup and hold, and 1.27, 0.95
  and 0.78 ps in clock-to-output). 32 ports have an arc on neither side:
  ``scan_en``, ``test_mode``, and the unread inputs and constant outputs
  that the sign-off configuration lists as allowed.

Record and release
------------------

After ``make signoff``, in the same folder at the same commit:

1. ``signoff run signoff/concealer.toml -j 12 --record --out
   build/signoff/record``, 35 min (``make views-check`` beside it):
   ``SIGNOFF PASS concealer: 29 passed; not applicable: frozen, antenna,
   levels, faults, record``. It wrote this run's 17 figures to
   ``runs/signoff.csv``, which held run 019's; the moved ones are setup
   slack (7.9 to 10.1 ps), hold slack (6.0 to 3.7 ps), power (124.2 to
   123.7 mW), cell area, wire length and timed endpoints.
2. ``signoff run signoff/concealer.toml -j 12 --release --out
   build/signoff/release``, with the new record: 35 min, with a CI
   rehearsal beside it: ``PASS  record  19 of 19 items passed`` and
   ``SIGNOFF PASS concealer: 30 passed; not applicable: frozen, antenna,
   levels, faults``, with the release bars applied (its report gives
   ``release: true``, nothing left out).

``signoff`` refuses ``--release`` and ``--record`` together (a release
compares its figures with the record), hence the two runs.

What was not done
-----------------

- The blend path (``blend.beat_c`` to ``blend.write_data``) is still
  closed by the ECO's useful skew, not at its cause.
- ``scan_en`` is held constant in every timed mode.
- Hold at FF is +3.7 ps, against +6.0 ps in run 019 (cause above, not
  fixed).
- The placement step is not bit-for-bit repeatable (one cell's
  orientation differed from run 022's); the cause inside the mirroring
  step was not traced.
