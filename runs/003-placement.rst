003 Placement at full size
==========================

The scan netlist of run 001 was floorplanned, given its grid and placed with
``flow/tcl/5_place.tcl``: timing-driven global placement at a density of
0.62, scan stitching, ``repair_design``, detailed placement, setup repair of
the worst paths and a second detailed placement. Slack is read at the slow
corner with ideal clocks, placement parasitics, 5% derates, 10% on the
macros and 25 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - func
     - -63.9
     - -2,094.0
     - -6.3
   * - capture
     - -18.5
     - -251.4
     - 33.4
   * - shift
     - 7,503.6
     - 0
     - 33.4

The goal is -42 ps or better in every mode, so ``func`` misses it by 22 ps.
Setup repair started from -115.1 ps and 1,729 violating endpoints and ended
at -68.0 ps with 279, mostly by Vt swaps (3,089 of 3,222 resized cells)::

   0*    | ... | -115.086 | -30921.6 | -72261.4 | 1729 | engine0.vertical\[0\].lane.partial\[85\]$_DFFE_PP_/D
   final | ... |  -68.049 | -24619.3 |  -2544.0 |  279 | engine0.horizontal\[0\].lane.sum\[16\]$_DFFE_PP_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

Worst paths
-----------

All ten worst ``func`` paths run inside the horizontal filter lanes, from a
``lane.partial`` register to a ``lane.sum`` register:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - start
     - end
   * - -63.9
     - ``engine0.horizontal[0].lane.partial[2]``
     - ``engine0.horizontal[0].lane.sum[16]``
   * - -55.6
     - ``engine0.horizontal[1].lane.partial[38]``
     - ``engine0.horizontal[1].lane.sum[17]``
   * - -52.5
     - ``engine1.horizontal[3].lane.partial[38]``
     - ``engine1.horizontal[3].lane.sum[16]``
   * - -35.2
     - ``engine0.horizontal[6].lane.partial[38]``
     - ``engine0.horizontal[6].lane.sum[17]``

The worst path has 24 cells after the clock-to-output of 69.7 ps: a chain
of MAJ, XNOR, AO21, OA211 and OR4 cells that reduces several partial
products and then propagates a carry to bit 16, at 25 to 45 ps a cell, all
SLVT already. That is more than the one 16-bit carry-propagate add per
stage that the timing rules allow. The sum stage of ``filter_lane`` must be
split, or fewer partials added per stage. The next endpoints after the
lanes are the neighbor ring input registers at -6.3 ps from ``nbr_data``.

Cells and area
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells
     - 159,783 (LVT 42,303, RVT 102,819, SLVT 14,661)
   * - SLVT share
     - 9.2% (limit 28%)
   * - utilization
     - 54.0% at floorplan, 56.4% placed
   * - cells added since synthesis
     - 10,476 (buffers and resized or cloned gates, taps aside)
   * - stage time
     - 36 minutes, most of it in the timing-driven global placement

``scripts/check_floorplan.tcl`` passed on the floorplan and on the placed
database, with all 20,403 scan flops on 17 chains and one clock per chain.
``signoff run signoff/concealer.toml --early build/flow/05_place.odb``
ended in ``SIGNOFF PARTIAL`` with lock, placement (taps), exceptions,
constrained and sdc passed.

A first attempt at this run reached the same point (-52.2 ps, -536.1 ps)
and was lost at ``write_db`` because its script was edited while it ran.

Unchecked
---------

Hold is read with ideal clocks and means little before the tree. Routing
congestion was not estimated.
