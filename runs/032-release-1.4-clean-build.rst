032 Release 1.4 from an empty build folder
==========================================

Release 1.4 built and judged by one ``make signoff`` from an empty build
folder. The ``signoff`` target in ``Makefile`` builds release 1.4's
synthesis (``eco-synth``), which the ``size``, ``equiv`` and ``gatesim``
items read, beside release 1.4's GDS and views (``eco-gds``,
``eco-views``), from commit 3415db3 on. No limit, check, script of the
flow or file of the release differs from c343fbe's. ``make -n signoff``
in a clean clone lists the 1.4 synthesis (``build/flow/1.4/01_synth.v``)
before the base flow's stages.

The run
-------

In the main checkout at 3415db3, with ``build/`` an empty folder::

    make -j 2 signoff FLOW_THREADS=8 SIGNOFF_THREADS=7 \
        SIGNOFF="signoff run signoff/concealer.toml -j 7 --release"

``-j 2`` let the 1.4 synthesis run beside the base flow's synthesis; every
stage keeps its own thread count. The command ran from 20:50 to 01:18
(4 h 28 min 8 s by its own clock) and ended with exit code 0. A
clean-clone rehearsal of ``.ci/run`` (``env -i``, empty HOME, seven cores)
passed at 3415db3 in 24 min 9 s beside the run's synthesis and placement.

.. list-table::
   :header-rows: 1

   * - part
     - end, time
     - figures
   * - both syntheses, side by side
     - 21:17, 27 min
     - 136,930 cells (release 1.3's RTL), 136,950 (release 1.4's), each with the 13 macros
   * - scan, floorplan, grid
     - 21:19, 2 min
     - 21,790 flops swapped, 270 clock gates; utilization 0.547
   * - placement
     - 21:57, 38 min, with the CI rehearsal beside it
     -
   * - clock tree
     - 22:07, 10 min
     - setup +0.4 ps at SS, hold +9.3 ps at FF
   * - global route
     - 22:32, 25 min
     - 1,244,713 um; setup -13.9 ps at SS (TNS -117.7), hold +22.7 ps (SS), +10.0 ps (FF)
   * - detailed route, extraction
     - 23:12, 40 min
     - 37,836 to 0 violations
   * - release 1.3's ECO, final database
     - 00:05, 53 min
     - before: setup -2.6 ps (SS), hold +4.3 ps (FF); the ECO's route from 38,275 violations to 0; after: setup +7.4 ps (SS), hold +4.6 ps (FF), 0 slew and 0 capacitance violations (flow's view)
   * - release 1.4's ECO
     - 00:30, 25 min
     - every ``eco:`` line of ``12_eco.log`` equal to run 031's: the NOR2 ``_189522_`` replaced by the INVx1 ``eco14_sent_seen``, release field bits 0 to 2 moved, 6 nets routed, 4 then 0 violations, ``sent_seen`` D setup +588.4 ps (SS) and hold +58.9 ps (FF)
   * - GDS, views
     - 00:34, 4 min
     - abstract and the three Liberty models equal to ``views/`` byte for byte (``cmp``)
   * - sign-off part
     - 01:18, 44 min
     - below

Every figure in the table that run 030's or run 031's record gives
equals it. The 1.4 synthesis's count from Yosys's statistics (136,950)
was not recorded before; ``size`` counts 136,937, as in run 031. The databases were not compared with earlier ones byte
for byte, since those build folders are gone.

Sign-off
--------

``signoff run -j 7 --release`` ended::

    SIGNOFF PASS concealer: 31 passed; not applicable: antenna, levels, faults

The three items that had stopped passed: ``size`` (136,937 cells with the
macros; 127,601 logic cells and 21,794 registers), ``equiv`` (126 of 126
outputs and 21,794 of 21,794 registers proved against the 1.4
synthesis) and ``gatesim`` (24 of 24, the synthesized netlist among
them). ``lock``, ``frozen`` (8 of 8: 1 cell added, 1 removed, 0 resized,
0 moved, 8 nets rerouted), ``rebuilt`` (7 of 7) and ``record`` (19 of 19
within 2% of ``runs/signoff.csv``, which this run did not rewrite) passed
too. The figures equal run 031's:

.. list-table:: Slack by mode and corner, signoff (ps)
   :header-rows: 1

   * - mode
     - setup SS / TT / FF
     - hold SS / TT / FF
   * - func
     - +2.6 / +104.3 / +146.6
     - +24.6 / +15.5 / +4.6
   * - capture
     - +2.6 / +104.3 / +146.6
     - +24.6 / +15.5 / +4.6
   * - shift
     - +6,316.2 / +6,799.6 / +7,031.5
     - +24.6 / +15.5 / +4.6

Port skew on ``clk`` 39.8 ps at SS against 42.1; data slew 0.3011 ns at
most against 0.32 ns; power 123.1 mW at TT on the workload; drop 13.5 mV
on VDD (1.93%) and 14.5 mV on VSS (2.07%) against 2.4%. ``rtl`` proved
21,538 registers against the RTL.

The own checks of the same ``make signoff`` all passed, with run 031's
figures: utilization 0.575 and the floorplan and scan rules; 146,267
standard cells, SLVT 19.1%; ``clk`` at SS 263.7 to 338.6 ps with 74.9 ps
of skew, ``axi_clk`` at SS 296.5 to 344.5 ps with 48.0 ps, its mean
+12.2 / +0.5 / -6.2 ps from ``clk``'s at SS / TT / FF; scan shift; reset
(769 checks with the ``ID`` read, 0 failed); netlist BIST; clock gates in
capture.

Not run
-------

``make views-check``, ``make test-xcheck`` and ``make ir-peak`` are not
part of ``make signoff`` and were not run on this build; their figures
stay run 031's. The layout picture was not written again.
