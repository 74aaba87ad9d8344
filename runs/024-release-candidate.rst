024 Release 1.1 candidate: the closing changes in one full run
================================================================

Release 1.0 (run 023) left six items open. This run builds the flow with
the changes that close five of them, in one ``make signoff`` from a fresh
clone, so that its views and its record can be committed ahead of the
release run.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - commit
     - why
   * - ``shift`` times ``scan_en`` as an input with the shift ports' 2 ns
       budget; the flow checks its hold
     - 330ea88
     - review finding 19: every timed mode held ``scan_en`` constant
   * - the ECO's useful skew needs D and SE hold of 30 ps, gives an SI pin
       under 30 ps a BUFx2 first, and hold is repaired to 10 ps
     - 1b29731
     - run 023's hold at FF fell to +3.7 ps on scan inputs of delayed flops
   * - the ``workload`` case draws every vector's phases uniformly
     - fba338a
     - the peak-power case has random phases
   * - ``make views-check`` reads each mode's constraints on the hand-off
       netlist
     - feaabd0
     - the constraints can be read only with the block's netlist
   * - placement ends without ``optimize_mirroring``
     - 6c2500f
     - runs 022 and 023 placed one cell differently from equal inputs
   * - the tree stage hangs the clock gates of ``blend.beat_c`` one buffer
       higher
     - 53aa5ca
     - the blend path met setup only through the ECO's useful skew

The run
-------

``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=7`` ran in a fresh clone of
main at 53aa5ca with an empty build folder, from 06:57:44. Two placement
runs (below) and a CI rehearsal shared the machine during its placement.
The ECO's route left setup at -9.8 ps at SS, so the run was stopped at
10:07 while it wrote the views, before ``signoff``. The ECO was changed
(b379350, below) and ``make flow-gds flow-views`` then ran the ECO, the
final database and the views again in the same clone and build folder;
the content stamps rebuilt nothing before the ECO.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
     - figures (flow constraints)
   * - synthesis
     - 11 min 10 s
     - 3.4 GB
     - netlist equal to run 023's, as are the scan, floorplan and grid
       databases
   * - scan, floorplan, grid
     - 2 min 20 s
     - 2.6 GB
     -
   * - placement
     - 37 min 30 s
     - 4.0 GB
     - every cell in its row's orientation; worst setup +1.26 ps at SS
       (run 023: +2.17), hold +12.15 ps
   * - clock tree
     - 11 min 20 s
     - 4.8 GB
     - insertion 272.4 to 337.2 ps, skew 64.7 ps at SS (run 023: 272.8 to
       336.9, 64.1); setup -2.9 ps at SS, total -2.9 (run 023: -19.2,
       total -94.8); hold +7.8 ps at FF
   * - global route
     - 29 min 10 s
     - 7.5 GB
     - overflow 0; setup -2.2 ps at SS, total -4.2 (run 023: -32.2, total
       -416.9); hold +10.0 ps at FF; 575 hold buffers (run 023: 612)
   * - detailed route
     - 40 min 40 s
     - 24.9 GB
     - 0 violations, 0 antenna violations
   * - extraction
     - 50 s
     - 0.8 GB
     -
   * - ECO
     - 48 min 20 s
     - 29.8 GB
     - setup +6.5 ps at SS before (run 023: -8.6), +8.7 after the repair,
       **-9.8 ps after the route** (total -22.4); hold at FF +1.4, +10.0,
       +8.1 ps (run 023: -1.7, +4.3, +3.7); 10 flops delayed, 10 scan
       input delays, 384 hold buffers; route 0 violations
   * - final database and GDS
     - 3 min 20 s
     - 4.7 GB
     -

Setup after the ECO
-------------------

The ECO's route left setup at -9.8 ps at SS, on
``matcher1.edge_difference_2[7][7]`` and seven more endpoints of the same
matcher (total -22.4 ps). Before the ECO the block had +6.5 ps there. The
paths run through ``fanout24386``, a BUFx6f that the ECO's
``repair_design`` added under ``place10707``, whose net had 33 loads
against the flow's fanout limit of 32 (``set_max_fanout`` in the flow
constraints). The ECO read the new net on wire-load estimates, at +8.7 ps
after its repair, and the routed net gave 45.7 fF and 68 ps of slew at the
buffer's output::

    32   45.7   68.8   37.4  510.0 v fanout24386/Y (BUFx6f_ASAP7_75t_SL)
     8    8.5   21.9   68.2  578.2 v place10703/Y (BUFx6f_ASAP7_75t_SL)
    ...
                              -9.8   slack (VIOLATED)

Sign-off limits neither fanout nor this net, so the split bought nothing.
``flow/tcl/8_eco.tcl`` now lifts the fanout limit for the ECO, which then
repairs slew and capacitance only, as it already repairs setup without
rebuffering. The ECO stage with that change, run again on this run's routed
database, is the second ECO of this run (below).

Placement repeatability
-----------------------

``optimize_mirroring`` ended placement in runs 022 and 023, and gave cell
``_194249_`` the orientations S and FS from equal inputs. Run again from
the database written just before it, it gave the same 36,973 flips at 1, 4
and 8 threads, with and without address-space randomisation, and with
other heap settings, except with ``GLIBC_TUNABLES`` set to a malloc mmap
threshold of 4,096 or 8,192 bytes, where it gave run 022's 36,974 flips.
Its choice follows where the database's objects lie in memory. The cell
was not at a tie: with its neighbour ``_194250_`` unmirrored, FS gives
6,258 DBU of HPWL on its three nets and S 6,328, and with the neighbour
mirrored 6,376 and 6,210, so the result depends on which of the two the
step visits first. The tree stage's detailed placement returns every cell
to its row's orientation, so the step's 1.1% of HPWL did not outlast
placement. It was taken out.

Without it, three more place stages ran from run 023's grid database
(equal to this run's) at eight threads: two from a working tree (2,195 s
and 2,093 s) and one through ``make flow-place`` in another clone. All
three wrote the same ``05_place.odb`` byte for byte. This run's differs
from them in 6 bytes, a swap of three small numbers in an internal table,
and its DEF equals theirs. The tree stage run on the first of them at
eight threads wrote a tree database whose DEF equals this run's, with 711
bytes of the same kind differing. This run's placement shared the machine
with two others and a CI rehearsal; what the internal order follows was
not found.

``scan_en`` in ``shift``
------------------------

``signoff`` did not time this run. With the new constraints on run 023's
final database (``signoff run --only timing``, 40 min at three threads),
``shift`` times ``scan_en`` to 23,574 SE pins of scan flops and clock
gates, at a worst setup slack of +6,724 ps at SS
(``engine0.column_window[3][93]``) and a worst hold slack of +40.5 ps at
FF (``matcher1.total[1][1]``). The mode's other figures were unchanged:
hold +18.1, +11.7 and +3.7 ps at SS, TT and FF, and the 20,948 D pins,
already timed in ``shift`` at 10 ns, at +7,454.7 ps at SS or more. The
shift setup WNS moves from +7,454.7 ps to +6,724 ps, now on ``scan_en``.
In the flow's own view of run 023's routed database, the SE pins of the
flops the ECO delays kept 150 ps of hold or more at FF.

Scan-input hold and the hold margin
-----------------------------------

The ECO's own steps, run on run 023's routed database with probes
between them, showed the cause of run 023's +3.7 ps. After the useful
skew, the ECO read ``matcher1.left_ring_2[5]/SI`` at +9.7 ps of hold at FF,
above its 8 ps margin, so hold repair left it, and the routed block gave
+3.7 ps: the ECO read the delayed flop's clock at 329.0 ps at SS, the
routed block at 335.9 ps. Five more SI pins went from 8.0 to 11.5 ps in
the ECO's view to 5.0 to 7.1 ps routed. A global-route estimate of the new
nets read 330.1 ps, so a hold repair after legalization would not have
seen it either. The repaired endpoints that were not delayed lost up to
2.3 ps in the ECO's route (``blend.accumulator[2].memory.memory/wdata_in[26]``,
8.0 to 5.7 ps).

The useful skew now gives each delayed flop's SI pin under 30 ps of hold a
BUFx2, and hold is repaired to 10 ps. The whole ECO stage with both
changes on run 023's routed database (6 threads, 63 min, 31.1 GB): 35 SI
delays, 420 hold buffers, route 0 violations, and after extraction setup
+9.5 ps at SS and hold +7.6 ps at FF (run 023's ECO: +9.7 and +3.7). In
this run's first ECO: 10 SI delays, 384 hold buffers, hold +8.1 ps at FF.

The blend path
--------------

The tree stage now hangs the clock gates of ``blend.beat_c`` on the input
of their bottom buffer. On run 023's placement this took the blend path
after the tree from -19.2 ps to +5.4 ps at SS, with insertion and skew
unchanged. In this run the worst setup after the tree is -2.9 ps at SS
(total -2.9), after global route -2.2 ps (total -4.2), and +6.5 ps before
the ECO, with no negative endpoint. The ECO's useful skew then took
10 flops with 9.9 to 19.9 ps of setup for margin, among them
``blend.write_data[2][31]`` (+17.2 ps) and ``blend.write_data[0][31]``
(+18.2 ps); in run 023 it took 45, four of them under 0 ps.

The workload
------------

The ``workload`` case now draws every vector's quarter-sample phases
uniformly (``doc/plan.rst``, Power grid). Measured on run 023's database
(``signoff run --only power,ir``, and ``make ir-peak``), since ``signoff``
did not run here:

.. list-table::
   :header-rows: 1

   * - figure
     - old case
     - new case
   * - horizontal whole-sample share of the blended hypotheses
     - 35.2%
     - 28.9%
   * - ``block_cycles`` at 7 lanes (``signoff`` bench)
     - 507.4
     - 518.1
   * - ``block_lane_cycles`` (limit 4,096)
     - 3,551.8
     - 3,626.7
   * - power at TT (cells, macros)
     - 123.7 mW (45.7, 78.0)
     - 123.3 mW (45.3, 78.0)
   * - IR drop VDD, VSS
     - 1.93%, 2.08%
     - 1.93%, 2.08%, at the same places
   * - ``make ir-peak``: workload, analysed
     - 71.65 mW, 89.56 mW
     - 71.24 mW, 89.05 mW
   * - ``make ir-peak``: VDD, VSS
     - 7.51 mV, 10.20 mV
     - 7.44 mV, 10.20 mV

Cell power moved by -0.9%, and the run is 3.2% longer since more blocks
take three passes (16 of 32, against 12), which is where the +2.1% in
``block_cycles`` comes from. The block rate moves the ``record`` figures
by more than 2%, so the record must be written again.

The second ECO
--------------

``make flow-gds flow-views`` in the same clone at b379350 reran the ECO
from this run's routed database (10:07 to 10:56). Its ``repair_design``
found nothing to mend and ``place10707`` kept its 33 loads. The rest
matched the first ECO: 10 flops delayed, 10 SI delays, 384 hold buffers,
20 input hold delays, 425 cells new or changed, route 0 violations. In
the flow's extracted view:

.. list-table::
   :header-rows: 1

   * - ECO
     - setup at SS before, repaired, routed (ps)
     - hold at FF before, repaired, routed (ps)
   * - run 023
     - -8.6, +7.9, +9.7
     - -1.7, +4.3, +3.7
   * - run 024, first
     - +6.5, +8.7, -9.8 (total -22.4)
     - +1.4, +10.0, +8.1
   * - run 024, second (b379350)
     - +6.5, +14.9, +13.6 (total 0)
     - +1.4, +10.0, +7.6

In run 023 the flow's routed view and ``signoff`` agreed (setup +9.7 and
+10.1 ps, hold +3.7 and +3.7 ps), but ``signoff`` has not read this
database.

``make own-clock-tree`` on the final database after the second ECO passed
(routed, extracted, nominal): ``clk`` at SS 255.1 to 322.3 ps, skew
67.2 ps (run 023: 250.4 to 319.9, 69.5); TT max 262.4 ps, skew 59.8; FF
max 232.5 ps, skew 56.9; limits 350 ps and 80 ps. No other own check ran.

Sign-off of the second ECO's database and the record
---------------------------------------------------

``make flow-gds flow-views`` finished the views in the same clone at
54c88e0 (documents only after b379350, so the content stamps rebuilt only
the fast corner's model, whose session had been stopped). ``make
views-check`` then passed: the abstract, the models at SS, TT and FF
(1,618 arcs each within 1% or 0.5 ps, largest difference 1.27 ps, a
clock-to-output arc at SS) and, for the first time, all three modes'
constraints read on the hand-off netlist, ``shift`` included (364 inputs
and 143 outputs constrained, no unconstrained endpoint).

With the run's views copied into the clone's ``views/``, ``signoff run
signoff/concealer.toml -j 7 --record`` (11:34 to 12:18, seven cores beside
the release run's synthesis and placement) ended ``SIGNOFF PASS
concealer: 29 passed`` and wrote ``runs/signoff.csv``. Worst slack, setup
and hold (ps):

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

Total negative slack is 0 in every mode and corner. ``signoff`` agrees
with the flow's extracted view (+13.6 ps and +7.6 ps). The worst setup
path in ``shift`` is now ``scan_en`` to an SE pin. Power at TT on the
``workload`` case is 123.3 mW (cells 45.3, macros 78.0); static drop
1.93% on VDD and 2.08% on VSS. The record moved from release 1.0's on
``block_lane_cycles`` (3,551.8 to 3,626.7), ``timed_endpoints``
(136,677 to 160,239, the SE pins that ``shift`` now times), ``exceptions``
(10 to 9, the case analysis on ``scan_en`` in ``shift`` gone) and the
slacks. These views and this record are committed; the release run must
rebuild the views byte for byte.

What was not done
-----------------

- The ECO's fanout change has not been through a full run, so setup after
  routing with it is not measured.
- The own checks (``make own-checks``) did not run on this run's
  database, except ``make own-clock-tree`` and ``make views-check``.
- ``make ir-peak`` and ``make test-xcheck`` were not run on this run's
  database.
