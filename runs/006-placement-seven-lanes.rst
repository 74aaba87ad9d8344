006 Placement at seven lanes
============================

The RTL of commit 1304383 (seven lanes, the filter sum cut to one
carry-propagate add per stage) was synthesized, floorplanned, given its grid
and placed with the flow of that commit. Synthesis gave 133,093 cells. The
floorplan is 275.18 x 184.68 um (core 270.86 x 180.36 um), and the placed
design holds 133,122 standard cells, of which 21,625 are scan flops in 16
chains of up to 1,349 on ``clk`` and one chain of 56 on ``axi_clk``. Placement
took 33 minutes at 8 threads.

Slack is read with ``scripts/report_timing.tcl`` at the slow corner, with ideal
clocks, placement parasitics, 5% derates, 10% on the macros and 25 ps of
setup uncertainty.

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - func
     - -29.3
     - -143.8
     - -6.3
   * - capture
     - 1.5
     - 0
     - 2.3
   * - shift
     - 7,510.3
     - 0
     - 2.3

Every mode is within the goal of -42 ps. Setup repair started from -127.2 ps
with 499 violating endpoints and ended at -29.9 ps with 9, mostly by Vt
swaps::

   0*    | ... | -127.239 | -31429.2 | -11889.7 | 499 | engine0.vertical\[4\].lane.sum\[21\]$_DFFE_PP_/D
   final | ... |  -29.882 | -21869.0 |   -151.1 |   9 | engine0.vertical\[4\].lane.sum\[21\]$_DFFE_PP_/D

The remaining misses run inside the vertical filter lanes, from a
``lane.partial`` register through two carry-save levels and the 23-bit sum.
Our own count gives 5.1% SLVT cells (limit 28%) and 54.3% utilization.

Pins outside the die
--------------------

A trial global route of this database warned about 509 pins::

   [WARNING GRT-0036] Pin scan_out[16] is outside die area.

``place_pin`` takes the pin's centre as its location, so every pin stood half
outside the die edge. The floorplan now places pins with
``-force_to_die_boundary``, which pushes each pin inward until its outer edge
lies on the boundary, and ``scripts/check_floorplan.tcl`` fails any pin that
reaches outside the die. On this database the check printed, among others::

   FAIL test_mode reaches outside the die
   FAIL scan_out[9] reaches outside the die

Unchecked
---------

Hold was read with ideal clocks only. The trial global route ran on a
database without a clock tree, so its overflow figures were not used.
