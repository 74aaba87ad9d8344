014 A whole sign-off run on a routed rehearsal, and the lanes mapped apart
=========================================================================

Two pieces of work ran side by side: the routed rehearsal, which took the
global route database of run 012 (RTL of commit 7e299ac, -95.7 ps of setup
known) through detailed route, finish and GDS and ran the whole sign-off on
it; and synthesis trials against the filter-lane setup miss of run 012.

Rehearsal
---------

The rehearsal's grid is the one of run 012, with the old 16 um bump pads.
Detailed routing took 32.4 minutes at 8 threads (peak 23.4 GB) and ended with
0 violations; 983,431 um of wire and 1,523,357 vias. ``signoff run`` on a
copy of the configuration that points at this build (``-D flow=`` was added
for that) took 45 minutes at ``-j 6`` and ended::

   SIGNOFF FAIL concealer (not signed off): 22 passed; failed: rtl, structure, ir, drc, slack, electrical, record

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause and fix
   * - bench, coverage, mutants, gatesim, design, equiv, crossings
     - pass (gatesim 24 of 24)
     -
   * - placement, macros, grid, routing, lvs, parasitics, corners
     - pass
     -
   * - clocks, sdc, constrained, exceptions, goals
     - pass
     -
   * - structure
     - fail: 4 constant outputs, 26 unread inputs
     - all are in the specification (reserved descriptor bits, byte offsets,
       write strobes, write data above bit 15, OKAY responses); listed under
       ``[[allow]]`` with their reasons
   * - electrical
     - fail: slew up to 15.4 ns at 348 pins; 75 ports without a buffer
     - one TIEHI drove 225 pins: ``repair_tie_fanout`` after global
       placement; ``buffer_ports`` after the scan chains are stitched
   * - ir
     - fail: VDD 7.35% (51.5 mV), VSS 6.91% (48.4 mV), against 2.4%
     - the drop was about 10 mV over the core and 20 to 51 mV over the east
       macro column: no M7 or M8 reached it, and no bump column stood there
       (its pads did not fit the core). M7 pairs are now centred in the core
       and a pad is cut back to the core when one strip fits: 24 pads
   * - drc
     - fail: M9.W.5 at 14 pads
     - this grid still had 16 um pads; the 1.6 um strips are in the new grid
   * - slack
     - setup -76.0 ps at SS (67 endpoints, the filter lanes); hold -5.2 ps at
       FF (5 endpoints, ``nbr_last`` and its neighbours from the west ports)
     - setup: the synthesis change below; hold: the scripted ECO on the
       routed database (``flow/tcl/8_eco.tcl``)
   * - rtl
     - fail: 6,434 of 19,785 registers' next states differ from the RTL:
       6,077 unmatched, 357 differing, 6 undecided; 2,199 RTL registers and
       1,490 netlist registers without a partner
     - not found. ``equiv`` (synthesis against final netlist) passes and the
       bench passes on both netlists. Open, in signoff/pending
   * - record
     - error: no row in runs/signoff.csv
     - a ``--record`` run on the sign-off candidate

The power figure of this run was 122.95 mW at TT on the workload.

The project's routed clock-tree report found the timer without wire
parasitics (OpenRCX results reach it only through SPEF); it now writes the
SPEF and reads it for each corner. On this database it gives, nominal at SS,
262.2 / 293.4 / 339.4 ps min, mean and max and 77.1 ps of skew; with the 5%
late derate, 356.3 ps and 81.0 ps. The report now judges the nominal
arrival, the tree's own delay, and prints the derated figures beside it.

Synthesis trials
----------------

.. list-table::
   :header-rows: 1

   * - trial
     - cells
     - worst slack of the synthesized netlist, no wires (ps)
   * - as run 012
     - 133,938
     - +10.0 (a matcher path)
   * - ABC target 620 ps (speed script)
     - 133,938, identical
     - +10.0
   * - ABC area script (``ABC_AREA = 1``), 841.75 or 620 ps
     - 175,670, identical for both targets
     - +158.3
   * - filter lanes mapped as modules of their own
     - 136,110
     - +105.8

Neither ABC script reads the target, so ``ABC_CLOCK_PERIOD_IN_PS`` changed
nothing. The area script breaks the size ceiling of 150,000 cells. ABC maps
each module for its best delay and then recovers area on every path up to
that module's longest, so in the flat design the lanes' adds were relaxed to
the longest path elsewhere. Keeping each filter lane a module through ABC
(``SYNTH_SEPARATE_MODULES``), then flattening, was taken.

Placed with the flow of commit 47cdc9c less the tie and port-buffer steps,
at SS from placement parasitics: ``func`` +2.0 ps (TNS 0), ``capture``
+2.0 ps, ``shift`` +7,497.0 ps, hold with ideal clocks -6.3 ps. The goal of
-42 ps is met in every mode. The die is 276.86 x 186.03 um (core 272.54 x
181.71 um).

A trial tree with leaf clusters of 24 and tree fan-out 16 on run 012's
placement was worse than the stage's 12 and 12: still four levels, mean
336.1 and latest 362.6 ps derated at SS; it was dropped.

The CI branch of the flow with the quick placement took 6 min 56 s after
synthesis and passed its checks and the early sign-off.
