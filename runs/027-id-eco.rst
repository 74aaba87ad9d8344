027 Release 1.2 candidate: the ID register by functional ECO
============================================================

Run 026 showed that the ECO's cone slowed every AXI4-Lite output by up to
101 ps at SS, because it hung two loads on the reset synchronizer's own
output. This run repeats the ECO with the cone starting behind that
flop's repair buffer, writes release 1.2's views, and signs them off.

The run
-------

The build folder was run 026's: release 1.1's stages from run 025, the
1.2 synthesis and its cones. ``make signoff FLOW_THREADS=8
SIGNOFF_THREADS=7`` found only the ECO stage's script changed and ran the
ECO (20:36:44 to 21:12:09, 35 min 25 s, 30.0 GB at most in the detailed
route), the GDS and the views (21:12:30 to 21:18:28), then ``signoff
run`` beside ``make -k own-checks``. ``make views-check`` ran beside
them on the same database.

The ECO
-------

The main lines of ``11_eco.log``, in the flow's view (both corners loaded,
the release 1.1 SPEF before, the ECO's own extraction after):

.. code-block:: text

   eco: before slow setup 7.4 ps (total 0.0), hold 22.7 ps (total 0.0)
   eco: before fast setup 145.3 ps (total 0.0), hold 7.6 ps (total 0.0)
   eco: before read data slow max slack 328.8 ps at registers.read_data[7]$_SDFFE_PP0P_/D
   eco: before read data fast min slack 10.5 ps at registers.read_data[1]$_SDFFE_PP0P_/D
   eco: 233 cells added, 92 dead gates removed
   slew repair: before _137024_/A2 318.1 ps
   slew repair: eco12_slew24790 (BUFx4f_ASAP7_75t_L) drives 2 loads of banks1.bank_wdata[0][18]$_DFFE_PP_/QN
   eco: registers.read_data[19]$_SDFFE_PP0P_/D hold -1.8 ps, setup 439.9 ps: delay buffer added
   eco: banks1.banks[0].window_bank.memory/wd_in[18] hold -17.4 ps, setup 200.9 ps: delay buffer added
   eco: engine1.horizontal_select[360]$_DFFE_PP_/SI hold 8.6 ps, setup 726.8 ps: delay buffer added
   eco: 24 delay buffers
   eco: 0 base cells resized, 0 moved; 416 nets to route, 157 of them rerouted
   [INFO DRT-0199]   Number of violations = 0.
   eco: after slow setup 7.4 ps (total 0.0), hold 22.7 ps (total 0.0)
   eco: after fast setup 145.3 ps (total 0.0), hold 7.6 ps (total 0.0)
   eco: after read data slow min slack 36.5 ps at registers.read_data[12]$_SDFFE_PP0P_/D
   eco: after read data fast min slack 15.0 ps at registers.read_data[12]$_SDFFE_PP0P_/D

The 233 cells are the cones of the 23 read-data registers that ``ID`` sets
(201 gates) and the release field's 32 tie cells. Of the 24 delay
buffers, 20 went to 18 read-data D pins (two each on bits 19 and 31),
three to the macro input behind the slew repair, and one to the SI pin of
``engine1.horizontal_select[360]``, whose driver ``control.status[1]``
now also feeds the cone. The hold read before the route is low by design
(no wire on new nets), and the routed read-data endpoints came out at
15.0 ps or more at FF. The SI buffer is an artefact of that estimate,
since the status flop's net had no parasitics once the cone was on it. Detailed placement moved the new cells by
at most 2.7 um and left every base cell in place.

The read cone in the 1.2 layout, written by ``make eco-image``: the
ECO's gates and delay buffers in green, the release field's tie cells in
yellow, in the rows above the south edge's register pins.

.. image:: eco_area.png

Before and after
----------------

``signoff`` on this run's database against run 025 (release 1.1). TNS is
0 in every mode and corner of both. The read path is the worst path into
the D pins of the 23 changed registers, from the ECO's own report.

.. list-table::
   :header-rows: 1

   * - figure
     - run 025 (1.1)
     - run 027 (1.2)
   * - setup, func, SS / TT / FF (ps)
     - +13.6 / +104.5 / +152.4
     - +13.6 / +104.3 / +151.9
   * - setup, capture, SS (ps)
     - +14.3
     - +14.2
   * - setup, shift, SS / TT / FF (ps)
     - +6,741.4 / +7,068.0 / +7,248.7
     - +6,741.4 / +7,067.8 / +7,248.2
   * - hold, every mode, SS / TT / FF (ps)
     - +22.7 / +14.5 / +7.6
     - +22.7 / +14.5 / +7.6
   * - read path into the changed registers, setup SS / hold FF (ps, flow's view)
     - +328.8 / +10.5
     - +317.9 / +15.0
   * - worst data slew, SS
     - 0.3181 ns (``_137024_/A2``)
     - 0.2959 ns (``_137181_/A2``)
   * - power (TT, workload), drop VDD / VSS
     - 123.3 mW, 1.93% / 2.08%
     - 123.3 mW, 1.93% / 2.08%
   * - standard cells, utilization (own check)
     - 147,171, 58.0%
     - 147,337, 58.1%
   * - clock insertion max and skew, ``clk`` SS (own check)
     - 322.3 ps, 67.2 ps
     - 322.3 ps, 68.0 ps

The frozen check against release 1.1's final database passed all eight
items (ports, pins, pin order, outline, clock tree, placement, logic, and
the listed exceptions) and gave 258 cells added, 92 removed, 0 resized, 0
moved and 497 nets rerouted: the 157 whose wires the ECO took out, the new
nets, and the neighbours that the detailed route moved. ``equiv`` against
the 1.2 synthesis and ``rtl`` against the 1.2 RTL passed (21,794 and
21,532 registers). Every own check in ``make signoff`` passed, with the
same figures as run 025 but for the cells: the scan chains, 0 of 768
values unknown after reset and ``ID`` read as 0xC0CE0102 from the
four-state start, the BIST with its planted fault, and the clock gates in
capture.

Views
-----

``make views-check`` passed: the abstract, the models at SS, TT and FF
(1,618 arcs each, largest difference 1.18, 0.89 and 0.74 ps), and each
mode's constraints on the hand-off netlist. The views were then copied to
``views/``.

- The abstract equals release 1.1's byte for byte.
- The models differ at the AXI4-Lite ports. At SS, 219 of 1,904 table
  entries moved by more than 1% or 0.5 ps. The setup arcs of
  ``s_axi_araddr`` and ``s_axi_arvalid`` fell by up to 65.1 ps, since the
  new cone is faster than the old one. The clock-to-output arcs of the 37
  AXI outputs rose by 7.4 to 45.6 ps (``s_axi_arready`` 657.1 against
  699.0 ps, ``s_axi_rdata[12]`` by 30.5 ps), and no other output's arc
  moved by more than 0.7 ps. The register file's reset
  net behind the synchronizer's buffer ``place15108`` now also feeds two
  cone gates: 19.6 fF against 13.9, its slew 99.5 against 68.4 ps, and the
  NAND2 after it 152.9 against 111.2 ps. Slack at ``s_axi_arready`` is
  +433.2 ps at SS (release 1.1: +474.7), read with OpenSTA on the views'
  SS parasitics and the ``func`` constraints.
- The mode constraints differ in one name: each ``clk`` budget's
  reference register, the one nearest the mean clock arrival at TT, is
  now ``output_stage.fifo_entry[3][41]`` (release 1.1:
  ``engine0.beat_word[16]``). The tree is unchanged, but the ECO's route
  moved clock arrivals by fractions of a picosecond (in run 026 the old
  reference by 0.68 ps), and among 21,736 flops another one came nearest.
  The budgets' values are unchanged.

Hand-off checks and record
--------------------------

On the same database, beside the record run:

- ``make test-xcheck``: pass, 0 of 1,781 clock gates unknown in shift and
  in both capture pulses (36 min of simulation).
- ``make ir-peak`` (Liberty plus estimate): 124.16 mW of workload power,
  analysed at 155.20 mW; VDD 15.22 mV (2.17%) and VSS 16.32 mV (2.33%), at
  the blend accumulator macros on the east edge; maps
  ``ir_peak_liberty_VDD.png`` and ``ir_peak_liberty_VSS.png``. With
  ``IR_MACRO_LIBERTY=0`` and the same parasitics and activity: 89.11 mW,
  6.84 and 7.13 mV. Both equal run 025's.
- ``signoff run --record``, with the views committed: ``SIGNOFF PASS
  concealer: 30 passed``. It wrote ``signoff.csv`` with the new cell area
  (22,258.6 um2), synthesis cells (137,321) and wire length
  (1,018,920 um); setup and hold slack, power and block rate are
  unchanged.

Not checked
-----------

- The run started from a build folder that held run 025's stages, not
  from a fresh clone; the release run must build both from scratch.
- The cause of each clock arrival change was not traced.
- ``signoff run --release`` was not run, since run 027 is a candidate
  and not the release build.
