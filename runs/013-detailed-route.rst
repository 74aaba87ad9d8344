013 Detailed route and the first GDS
====================================

The global route database of run 011 (RTL of commit 00e2a48, no repair at
global route, -135.3 ps setup at SS) was taken through the detailed route
and finish stages, and streamed to GDS. This database is not a sign-off
candidate, because its setup misses are known. It was routed to learn the
router's time and whether the floorplan routes clean.

Detailed routing took 38.7 minutes at 8 threads and 23.7 GB, and ended
clean after four optimization iterations::

   [INFO DRT-0199]   Number of violations = 34024.
   [INFO DRT-0199]   Number of violations = 4591.
   [INFO DRT-0199]   Number of violations = 2896.
   [INFO DRT-0199]   Number of violations = 60.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:51:15, elapsed time = 00:31:30, memory = 21512.15 (MB), peak = 23098.95 (MB)

The routed signal wire is 969,215 um long with 1,487,383 vias, on M2
(206,293 um), M3 (363,231), M4 (260,087), M5 (66,552), M6 (72,179) and M7
(872). Nothing is routed above M7.

Sign-off checks on this database
--------------------------------

``signoff run --only placement,macros,grid,routing,antenna`` and
``--only drc,lvs`` were run on a copy of the configuration that points at
this build.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - placement
     - pass, 4 of 4
     - 142,114 cells, 58.2% utilization, farthest cell 12.4 um from a tap
   * - macros
     - pass, 15 of 15
     -
   * - grid
     - pass, 7 of 7
     -
   * - routing
     - pass, 6 of 6
     - 0 router violations, 0 opens in 143,240 signal nets, 0 shorts
   * - antenna
     - not applicable
     - the kit has no antenna rules
   * - lvs
     - pass, 7 of 7
     - the macros are black boxes taken as their LEF pins
   * - drc
     - fail, 3 of 4
     - one rule, M9.W.5, at 13 bump pads; 258 rules ran on 107 of 532
       windows, and the GDS equals the database

Faults found on the way
-----------------------

- The DRC deck found one rule broken, M9.W.5 (``Max. width of M9 :
  2000nm``), at the 16 um bump pads. The pads are now five 1.6 um strips on
  a 3.2 um pitch (commit 48023a8). That grid has not yet been through DRC.

- The detailed route stage stopped at once twice, on parasitic settings
  that need Liberty units (ORD-0013) and on ``-bottom_routing_layer``
  (DRT-0509), fixed in commit 7308861.
- KLayout refused the temporary GDS name ``concealer.gds.tmp`` because it
  takes the format from the file name. The rule now writes
  ``concealer.tmp.gds``.
- The netlist of this database names 575 clock buffer output nets after
  their buffers, which Verilog forbids. The tree stage now names them apart
  (commit 93525dd), so the gate-level checks of
  signoff were not run on this database.

Unchecked
---------

Timing, power, IR drop and the gate-level checks were not run on this
database.

The routed layout:

.. image:: routed.png
