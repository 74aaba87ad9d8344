030 Release 1.3's build repeated on a new machine
=================================================

Run 030 repeats release 1.3's build on a machine of the same kind with no
build cache: the checkout of main at f541a02 (whose RTL, constraints,
flow scripts, views and sign-off configuration equal those of 6c8e987,
the release commit) with ``build/`` pointing to an empty folder, and one
``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=7`` with ``signoff run -j 7
--release`` in place of the plain run. It was meant as release 1.3's
release run, in one invocation and with the release bars. This machine
ran the flow 1.7 times slower than run 029's (5 h 29 min against 3 h 10
min), and the run was stopped in its sign-off part, which started at
00:54:30, so it signs nothing off. What it shows is that the flow repeats
on another machine: every figure that a stage printed equals run 029's,
and the hand-off views came out equal to the committed ones (run 029's)
byte for byte.

.. list-table::
   :header-rows: 1

   * - stage
     - time (run 029's)
     - figures, each equal to run 029's
   * - synthesis
     - 28 min 16 s (15 min 32 s), with the CI rehearsal beside it
     - 136,930 cells with the 13 macros
   * - scan, floorplan, grid
     - 3 min 13 s (2 min 44 s)
     - 21,790 scan flops, 270 clock gates; utilization 54.7%
   * - placement
     - 46 min 58 s (36 min 34 s)
     - setup -1.95 ps at SS (TNS -4.36), hold +12.19 ps
   * - clock tree
     - 15 min 56 s (10 min 19 s)
     - setup +0.44 ps at SS, hold +9.27 ps (FF)
   * - global route
     - 43 min 48 s (25 min 12 s)
     - overflow 0; 1,244,713 um; setup -13.94 ps at SS (TNS -117.67), hold +22.7 (SS), +10.0 (FF)
   * - detailed route
     - 1 h 20 min 44 s (38 min 37 s)
     - 37,836 to 0 violations in 6 iterations
   * - extraction, ECO
     - 1 h 34 min 16 s (54 min 38 s)
     - before: setup -2.6 ps at SS, hold +4.3 ps at FF; 419 hold buffers; the ECO's route 38,275 to 0 violations in 7 iterations; after: setup +7.4 ps (SS), hold +4.6 ps (FF), flow's view
   * - final, GDS, views
     - 16 min 8 s (12 min 25 s)
     - abstract, models at SS, TT and FF, and the three modes' constraints equal to ``views/`` byte for byte

Times are from the stage logs and databases. The routers used their eight
threads throughout (load 8.0), so the difference is the machine's speed:
the detailed router alone took 1 h 4 min 45 s and the ECO's 1 h 5 min 5 s
(run 029: 32 min 40 s for the ECO's). The largest resident set was 30.0
GB, the ECO's detailed route.

Not done
--------

- The sign-off part of ``make signoff`` (``signoff run --release`` beside
  the own checks) was stopped before its end, and ``make test-xcheck``,
  ``make views-check`` and ``make ir-peak`` were not run. Release 1.3
  stays signed off by run 029 alone; no single fresh-checkout ``make
  signoff`` of it, and no ``signoff run --release``, has ended.
- The databases were not compared with run 029's byte for byte, since run
  029's build was on the earlier machine and is gone; the stage figures
  and the views are the comparison.
