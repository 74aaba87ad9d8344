028 Release run 1.2: one ``make signoff`` from a fresh clone
=============================================================

Run 027 ran release 1.2's functional ECO (the ``ID`` register) on release
1.1's stages from run 025 and passed ``signoff --record`` with its views
committed (bb36ce9). This run builds both releases from a fresh clone
with an empty build folder in one ``make`` invocation, as release 1.2,
and runs the hand-off checks, the record and the release run on it.

The run
-------

The clone was made from main at bb36ce9 at 23:18 with an empty build
folder (a link to an empty folder). ``make signoff FLOW_THREADS=8
SIGNOFF_THREADS=7`` ran from 23:18:48 to 04:26:04 (5 h 7 min 16 s) and
returned 0: release 1.1's flow from the RTL of 0eb7445 (taken from the clone's history by
``git archive``), release 1.2's synthesis, cones, ECO, GDS and views, then
``signoff run`` in full beside ``make -k own-checks``. Beside it ran only
file comparisons with runs 025 and 027 and, at 01:28, two one-thread
OpenROAD sessions that wrote the DEF and route guides of this run's and
run 025's global-route databases (2 min). ``make test-xcheck`` and ``make ir-peak`` ran
beside the sign-off part from 03:43. Nothing was stopped, changed or run
again.

Stages
------

Wall clock at eight threads and the largest resident set of the stage's
tool, from a sampler that read every tool process of the clone every 10 s.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
     - figures
   * - release 1.1: synthesis
     - 13 min 7 s
     - 3.4 GB
     - 136,865 cells with the 13 macros
   * - scan, floorplan, grid
     - 2 min 21 s
     - 2.6 GB
     - 21,790 scan flops; utilization 54.7%
   * - placement
     - 38 min 44 s
     - 4.0 GB
     - as run 025
   * - clock tree
     - 10 min 53 s
     - 4.8 GB
     - as run 025
   * - global route
     - 28 min 40 s
     - 7.5 GB
     - overflow 0, as run 025
   * - detailed route
     - 44 min 36 s
     - 24.6 GB
     - 0 violations
   * - extraction
     - 1 min 0 s
     - 0.8 GB
     -
   * - release 1.1's ECO
     - 52 min 29 s
     - 29.6 GB
     - log equal to run 025's but for time and memory lines
   * - release 1.1's final database
     - 3 min 11 s
     - 4.7 GB
     -
   * - release 1.2: synthesis and cones
     - 12 min 37 s
     - 3.4 GB
     - 137,321 cells; the cones of the 23 read-data registers that
       ``ID`` sets
   * - release 1.2's ECO
     - 42 min 4 s
     - 29.8 GB
     - 233 cells in, 92 dead gates out, 24 delay buffers, 1 slew buffer;
       route 0 violations
   * - GDS and views, three corners
     - 7 min 33 s
     - 2.7 GB
     -
   * - ``signoff run`` beside ``make -k own-checks``
     - 48 min 1 s (03:38 to 04:26)
     - 42.9 GB at most for all of the clone's tools together, the
       hand-off checks beside it included (34.0 GB before they started)
     - SIGNOFF PASS; every own check passed

Against runs 025 and 027
------------------------

Release 1.1's part of this run repeats run 025 from a clean folder. The
synthesized netlist equals run 025's but for the source path attributes
(this run's RTL lies under the build folder), and the scan, floorplan,
grid, placement, tree, routed, ECO and final databases equal run 025's
byte for byte. The global-route database alone is 4 bytes shorter than run
025's; its DEF and route guides, written from both, are equal, and the
detailed route after it again equals run 025's. The routed and ECO SPEF
equal run 025's but for the date line.

Release 1.2's synthesis, its cone script and its list of removed gates
equal run 027's byte for byte, and so does the final database of the ECO.
The GDS equals run 027's but for the dates in its library and structure
headers (22,296,446 records, 242 of them dated). The built views equal
the committed ones (run 027's) byte for byte, so ``rebuilt`` passes. The
ECO log's lines below equal run 027's.

The ECO
-------

The main lines of ``11_eco.log`` (flow's view: both corners loaded, the
release 1.1 SPEF before, the ECO's own extraction after):

.. code-block:: text

   eco: before slow setup 7.4 ps (total 0.0), hold 22.7 ps (total 0.0)
   eco: before fast setup 145.3 ps (total 0.0), hold 7.6 ps (total 0.0)
   eco: before read data slow max slack 328.8 ps at registers.read_data[7]$_SDFFE_PP0P_/D
   eco: before read data fast min slack 10.5 ps at registers.read_data[1]$_SDFFE_PP0P_/D
   eco: 233 cells added, 92 dead gates removed
   slew repair: before _137024_/A2 318.1 ps
   slew repair: eco12_slew24790 (BUFx4f_ASAP7_75t_L) drives 2 loads of banks1.bank_wdata[0][18]$_DFFE_PP_/QN
   eco: 24 delay buffers
   eco: 0 base cells resized, 0 moved; 416 nets to route, 157 of them rerouted
   [INFO DRT-0199]   Number of violations = 333.
   [INFO DRT-0199]   Number of violations = 0.
   eco: after slow setup 7.4 ps (total 0.0), hold 22.7 ps (total 0.0)
   eco: after fast setup 145.3 ps (total 0.0), hold 7.6 ps (total 0.0)
   eco: after read data slow max slack 317.9 ps at registers.read_data[19]$_SDFFE_PP0P_/D
   eco: after read data fast min slack 15.0 ps at registers.read_data[12]$_SDFFE_PP0P_/D

In these lines ``max`` is setup and ``min`` is hold, each the worst
path into the D pins of the 23 changed read-data registers at that
corner: setup +317.9 ps at SS and hold +15.0 ps at FF after the ECO
(hold +36.5 ps at SS). The whole block's worst setup (7.4 ps in the
flow's view, +13.6 ps in ``signoff``) lies elsewhere and did not move.
The detailed route took four passes (333, 21, 14 and 0 violations).

The changed area, written by ``make eco-image`` from run 027's final
database, which equals this run's byte for byte: the ECO's gates and
delay buffers in green, the release field's tie cells in yellow.

.. image:: eco_area.png

Sign-off
--------

``make signoff``'s ``signoff run`` (``-j 7``), from 03:38 to 04:26::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  frozen       8 of 8 items passed, 500 s
    PASS  rtl          6 of 6 items passed, 1174 s
    PASS  ir           2 of 2 items passed, 1424 s
    PASS  electrical   19 of 19 items passed, 1532 s
    PASS  slack        54 of 54 items passed, 1540 s
    PASS  drc          3 of 3 items passed, 1838 s
    PASS  routing      6 of 6 items passed, 2838 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS concealer: 31 passed; not applicable: antenna, levels, faults

(selected lines; every other check passed as well). Its figures equal
run 027's record in ``signoff.csv`` and run 027's sign-off figures all but
the RTL simulation time (1.09 s against 0.88 s).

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
     - +104.3, +14.5
     - +151.9, +7.6
   * - ``capture``
     - +14.2, +22.7
     - +104.3, +14.5
     - +151.9, +7.6
   * - ``shift``
     - +6,741.4, +22.7
     - +7,067.8, +14.5
     - +7,248.2, +7.6

The frozen check against release 1.1's final database (this run's own
``build/flow/09_final.odb``): ports, pins, pin order, outline, clock tree,
placement and logic unchanged but for the listed exceptions (the 23
read-data registers and the 92 removed gates), and no listed name left
unused. Its figures: cells_added 258, cells_removed 92, cells_resized 0,
cells_moved 0, nets_rerouted 497.

Before and after
----------------

Release 1.1 (run 025) against release 1.2 (this run), both from
``signoff`` unless named:

.. list-table::
   :header-rows: 1

   * - figure
     - run 025 (1.1)
     - run 028 (1.2)
     - limit
   * - setup, ``func``, SS / TT / FF (ps)
     - +13.6 / +104.5 / +152.4
     - +13.6 / +104.3 / +151.9
     - 0
   * - setup, ``capture``, SS (ps)
     - +14.3
     - +14.2
     - 0
   * - setup, ``shift``, SS / TT / FF (ps)
     - +6,741.4 / +7,068.0 / +7,248.7
     - +6,741.4 / +7,067.8 / +7,248.2
     - 0
   * - hold, every mode, SS / TT / FF (ps)
     - +22.7 / +14.5 / +7.6
     - +22.7 / +14.5 / +7.6
     - 0
   * - read path into the changed registers, setup SS / hold FF (ps, flow's view)
     - +328.8 / +10.5
     - +317.9 / +15.0
     -
   * - port skew on ``clk``, ``func`` at SS (ps)
     - 29.6
     - 29.8
     - 42.1
   * - worst data slew, SS
     - 0.3181 ns (``_137024_/A2``)
     - 0.2959 ns (``_137181_/A2``)
     - 0.32 ns
   * - power (TT, workload), drop VDD / VSS
     - 123.3 mW, 1.93% / 2.08%
     - 123.3 mW, 1.93% / 2.08%
     - 2.4%
   * - synthesis cells; standard cells placed; cell area; wire
     - 136,865; 147,171; 22,246 um2; 1.018 m
     - 137,321; 147,337; 22,259 um2; 1.019 m
     -
   * - utilization; SLVT share (own checks)
     - 58.0%; 18.8%
     - 58.1%; 18.8%
     - 28% SLVT
   * - ``clk`` insertion and skew at SS (own check)
     - 255.1 to 322.3 ps, 67.2 ps
     - 254.3 to 322.3 ps, 68.0 ps
     - 350 ps, 80 ps
   * - ``axi_clk`` mean against ``clk``, SS / TT / FF (own check)
     - +20.5 / +6.6 / -1.7 ps
     - +21.0 / +7.0 / -1.3 ps
     - 30 ps

Port margins, the worst port path of each group in ``func`` (setup at SS,
hold at FF), read from ``signoff``'s timing tables of this run and run
025 by the same script (which gives run 025's published figures):

.. list-table::
   :header-rows: 1

   * - ports
     - run 028 setup, hold (ps)
     - run 025 setup, hold (ps)
   * - fill inputs
     - +14.2, +21.9
     - +14.3, +22.6
   * - descriptor and ring inputs
     - +34.7, +17.6
     - +34.8, +18.3
   * - ``out_ready``
     - +95.6, +22.3
     - +95.6, +23.0
   * - stream outputs
     - +37.2, +41.6
     - +37.2, +40.9
   * - register inputs
     - +298.2 (``s_axi_awvalid``), +20.9 (``s_axi_araddr[8]``)
     - +298.6 (``s_axi_awvalid``), +24.5 (``s_axi_awaddr[3]``)
   * - register outputs
     - +274.0 (``s_axi_rvalid``), +60.7 (``s_axi_arready``)
     - +290.7 (``s_axi_rdata[11]``), +53.5 (``s_axi_arready``)
   * - ``scan_in``
     - +163.4, +25.5
     - +163.4, +26.2
   * - ``scan_out``
     - +46.4, +58.4
     - +46.4, +58.4

The register outputs' worst setup fell by 16.7 ps and the register
inputs' worst hold by 3.6 ps, both through the ECO's cone on the register
file's reset net and read address; the other groups moved by under 1 ps.

The read path into the changed registers is the flow's view from the
ECO's log (above); ``signoff`` reports only the block's worst paths. The
ECO's 258 cells raised the placed cells by 166 (258 added, 92 removed).
The ``clk`` insertion minimum moved by 0.8 ps and the ``axi_clk`` means by
up to 0.5 ps, with the tree unchanged (the frozen check's clock tree item
passed): the ECO's new wires changed the extracted coupling near some
clock nets. The data slew repair is release 1.2's own change
(``flow/README.rst``, Release 1.2 ECO).

Own checks
----------

All passed within ``make signoff``, on release 1.2's ``09_final.odb``:

- floorplan and scan rules: utilization 0.581, 13 macros, halos, pin
  sides, 24 bump pads, 17 chains holding all 21,790 scan flops, all
  1,781 clock gates and clones taking SE from ``scan_en``;
- cells: 147,337 standard cells, SLVT 27,736 (18.8%, 28% allowed);
- clock tree (routed, extracted, nominal): ``clk`` SS 254.3 to 322.3 ps,
  skew 68.0 ps (338.4 ps derated); TT 202.2 to 262.4, 60.2; FF 175.4 to
  232.5, 57.2; ``axi_clk`` mean +21.0, +7.0, -1.3 ps from ``clk``'s
  (limit 30 ps);
- scan shift through all 17 chains with each clock alone and both;
  four-state reset (768 values, 0 unknown) and the ``ID`` read after it
  (769 checks, 0 failed: 0xC0CE0102 with an OKAY response); netlist BIST
  (2,580 cycles) with its planted fault caught; clock gates in capture
  (29 gates, 251 flops).

Hand-off checks
---------------

On this run's final database, beside the sign-off part and the record
run:

- ``make test-xcheck``, 03:43 to 04:27 (simulation 2,586 s): 0 of 1,781
  clock gates unknown in shift from an unknown state and in two capture
  pulses; TEST XCHECK PASS.
- ``make ir-peak`` (Liberty plus estimate, the default), 03:43 to 04:24:
  workload power 124.16 mW (147,337 cells 46.28 mW, macros 77.87 mW, of
  which 52.87 mW Liberty and 25.00 mW estimate), analysed at 1.25 times,
  155.20 mW. VDD 15.22 mV (2.17%) at (270.47, 127.73) um and VSS
  16.32 mV (2.33%) at (270.47, 169.78) um, both on M1 supply pins of
  ``blend.accumulator[1]`` and ``[0]``; 21 mV allowed; IR PEAK PASS. The
  maps equal run 027's (``ir_peak_liberty_VDD.png``,
  ``ir_peak_liberty_VSS.png``) byte for byte.
- ``make ir-peak IR_MACRO_LIBERTY=0`` with the same parasitics and
  activity, 04:26 to 04:33: 71.28 mW (macros 25.00 mW), analysed at
  89.11 mW; VDD 6.84 mV (0.98%) at (263.76, 139.59) um and VSS 7.13 mV
  (1.02%) at (263.68, 181.44) um, at filler cells on M1 by the east edge;
  IR PEAK PASS. The maps equal run 027's and are committed as
  ``ir_peak_estimate_VDD.png`` and ``ir_peak_estimate_VSS.png``
  (``ir_peak_VDD.png`` and ``ir_peak_VSS.png`` stay run 025's).
- At 1 times, ``signoff``'s own analysis above (Liberty plus estimate):
  123.3 mW, VDD 13.5 mV (1.93%), VSS 14.6 mV (2.08%), against 2.4%.
- ``make views-check``, 04:26 to 04:37 beside the record run: the abstract (509 signal
  pins on their edges and layers, 24 bump pads, obstructions open only
  at pins and pads), the models at SS, TT and FF (1,618 arcs each within
  1% or 0.5 ps; largest difference 0 ps in setup and hold and 1.18,
  0.89 and 0.74 ps in clock-to-output), and
  each mode's constraints read on the hand-off netlist: passed.

Record and release
------------------

After ``make signoff``, in the same folder at the same commit:

1. ``signoff run signoff/concealer.toml -j 7 --record --out
   build/signoff/record``, 04:26:22 to 05:13:34 (47 min 12 s, ``make
   views-check``, ``make ir-peak IR_MACRO_LIBERTY=0`` and a CI rehearsal
   beside it): ``SIGNOFF PASS concealer: 30 passed; not applicable:
   antenna, levels, faults, record``. It wrote the same 17 figures as run
   027's record: ``runs/signoff.csv`` came out unchanged.
2. ``signoff run signoff/concealer.toml -j 7 --release --out
   build/signoff/release``, 05:13:38 to 06:03:04 (49 min 26 s), with
   the release bars applied (its report gives ``release: true``, nothing
   left out): ``PASS  record  19 of 19 items passed`` and ``SIGNOFF PASS
   concealer: 31 passed; not applicable: antenna, levels, faults``.

What failed or went unchecked
-----------------------------

- Nothing failed. No pending row exists, in ``signoff`` or in the bench.
- The picture of the changed area was drawn from run 027's final
  database, not from this run's; the two are equal byte for byte.
- The global-route database's 4-byte difference from run 025's (equal
  DEF and guides, equal routed database after it) was not traced, nor
  the 6 bytes of run 024's placement.
- The AXI4-Lite outputs' clock-to-output arcs are 7.4 to 45.6 ps later
  at SS than in release 1.1 (run 027, Views), because the ECO's cone
  loads the register file's reset net behind ``place15108``. It was left
  as it is in release 1.2; ``s_axi_arready`` keeps +433.2 ps of slack at
  SS in the top constraints (run 027).
- The hand-off drop comes from the script's grid model, with M8 and M9
  at the flow's 0.336 and 0.356 ohm a square against sign-off's 0.401.
  The SoC budget takes the larger drop (16.9 and 18.3 mV, from
  sign-off's 1-times drop scaled by 1.25); which resistance is right was
  not settled.
- The macros have typical views only, so macro timing at SS and FF and
  macro power stay estimates.
