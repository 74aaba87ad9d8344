031 Release 1.4: the sent-trailer mend by functional ECO
========================================================

Release 1.3 left a block in flight when its trailer was sent while a
register reset acted (README, Release 1.4). The mend is one register's
reset in ``block_ctrl`` and the ``ID`` release field, so we made it as a
functional ECO on release 1.3's final database rather than a new
implementation.

The defect and the mend
-----------------------

Release 1.3 moved ``sent_seen`` from the core reset to the register
reset, so that a trailer on the second edge of a core reset still reached
``BLOCK_COUNT``. ``sent_seen`` also takes its block out of ``in_flight``.
While ``axi_rst`` is high it is held at 0, so a trailer taken then never
left ``in_flight``, ``busy`` stayed high and ``idle`` never rose. The
register now has no reset and follows ``block_sent``, which the core reset
clears. On the edge where a core reset starts to act ``block_sent`` still
holds the trailer, ``sent_seen`` takes it on the next edge, and the core
reset, which lasts at least two cycles, clears ``in_flight`` after it.

We read the loads of every other register that release 1.3 moved onto
the register reset or off the core reset, in the RTL:

.. list-table::
   :header-rows: 1

   * - register
     - reset in 1.3
     - loads
   * - ``bist_refused_pulse``
     - register reset
     - ``event_seen``, then ``STATUS.BIST_REFUSED``
   * - ``bist_fail``
     - register reset
     - ``fail_seen``, then ``STATUS.BIST_FAIL``
   * - ``bist_done_pulse``
     - none
     - ``stream_hold``, the descriptor unit's new run, the fill unit's clear, ``event_seen``
   * - ``ring_error_pulse``
     - none
     - ``event_seen``
   * - ``quiet_count``, ``idle_q``
     - core reset, idle values
     - ``idle``

Only ``sent_seen`` took the register reset and fed core state. The two
pulses with no reset are held by no register reset.

The bench
---------

The ``reg_reset`` run ends with a step of its own (``trailer_in_register_reset``):
the first part's first block is sent alone and held at its trailer, a
register reset of 4 ``axi_clk`` cycles is given, and ``out_ready`` rises
so that the trailer is taken on A2+4. 50 cycles after B2 the step reads
``STATUS.BUSY``, reads ``BUSY_CYCLES`` twice 200 cycles apart and writes a
BIST start, which must run. The run then sends the first part again in
whole. With the bench of this release on release 1.3's RTL (6c8e987, ``ID``
expected at 0xC0CE0103 for that trial alone) 15 of 16 items passed, and
``reg_reset`` failed on exactly this step::

    reg_reset: trailer taken on A4: STATUS.BUSY after the release: register 0x008 reads 00000001, expected 00000000 (mask 00000001)
    reg_reset: trailer taken on A4: BUSY_CYCLES went from 59 to 265 over 200 cycles with the core empty
    reg_reset: trailer taken on A4: the BIST start after the release was refused, expected it to run

On release 1.4's RTL all twelve runs pass (16 of 16 items, 88 s for the
bench). ``reg_reset`` now simulates 9,802 cycles, against 3,350.
``signoff --only mutants`` caught 27 of 30, and 18 of 20 in control, and
coverage was 99.79% of lines and 99.46% of branches, the figures of
release 1.3. The five survivors lie in ``select_weights``,
``align_mux`` and ``read_scheduler``. Run 029 recorded no list of its
survivors, so whether they are the same five was not checked.

The ECO
-------

``flow/tcl/12_eco.tcl`` on release 1.3's final database, built by run 030
from the RTL of 6c8e987 and taken up to date by content. The main lines
of ``12_eco.log`` (flow's view, both corners loaded, release 1.3's SPEF
before and the ECO's own extraction after):

.. code-block:: text

   eco: before slow setup -3.1 ps (total -5.1), hold 24.6 ps (total 0.0)
   eco: before fast setup 144.0 ps (total 0.0), hold 4.6 ps (total 0.0)
   eco: before sent_seen D setup 298.7 ps (slow), hold 64.5 ps (fast)
   eco: before sent_seen QN setup 35.3 ps (slow) at control.block_count[31]$_SDFFE_PP0P_/D
   eco: _189522_ (NOR2x1_ASAP7_75t_R) replaced by eco14_sent_seen (INVx1_ASAP7_75t_R) on net15693
   eco: release field 0x0104, bits 0 1 2 moved to their other tie cell
   eco: sent_seen D hold 44.3 ps (fast), setup 608.1 ps (slow) before the route
   eco: 1 cells added, 1 removed; 6 nets to route, 6 of them rerouted
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   eco: after slow setup -3.1 ps (total -5.1), hold 24.6 ps (total 0.0)
   eco: after fast setup 144.0 ps (total 0.0), hold 4.6 ps (total 0.0)
   eco: after sent_seen D setup 588.4 ps (slow), hold 58.9 ps (fast)
   eco: after sent_seen QN setup 35.3 ps (slow) at control.block_count[31]$_SDFFE_PP0P_/D

An INVx1 took the place of the NOR2 ``_189522_`` on ``block_sent``'s
buffered QN, and the value nets of release field bits 0, 1 and 2 moved to
their other tie cell. The detailed route left 4 violations after its
first pass and none after its second. The stage ran from 03:58 to 05:08 (70 min at eight threads, beside a
sign-off run at three), 29.5 GB at most in the detailed route, whose two
passes took 33 min 29 s. The flow's view of the whole block is the same
before and after to 0.1 ps. It reads -3.1 ps of setup at SS, as it did
for release 1.3's database, where ``signoff`` reads +2.6 ps (Sign-off).

A first ECO also renamed the register ``control.sent_seen$_DFF_P_``, the
name the 1.4 synthesis gives it. ``signoff --only frozen`` then read each
of the 35 registers that read it as a logic change
(``control.block_count[0]``: "its logic differs from
control.sent_seen$_DFF_P_.QN"), and the clock tree as changed, so the ECO
that we kept leaves the name as it was. On a copy of that first database
``signoff`` passed design, size, structure, placement, equiv and
crossings before it was stopped, and ``make reset-xcheck`` passed.

The frozen check on the kept database, with the register, the NOR2 and
read-data bits 0 to 2 excepted::

    PASS  frozen       8 of 8 items passed
    cells_added 1, cells_removed 1, cells_resized 0, cells_moved 0, nets_rerouted 8

Sign-off
--------

The ECO's GDS and views were built (05:08 to 05:23), the views committed
(c343fbe), and ``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=7`` with
``signoff run -j 7 --release`` in the main checkout at c343fbe found every
stage up to date by content. It ran from 05:23 to 06:37 (1 h 14 min, with
``make views-check`` and ``make test-xcheck`` beside it) and ended::

    SIGNOFF PASS concealer: 31 passed; not applicable: antenna, levels, faults

with ``lock``, ``frozen``, ``rebuilt`` (7 of 7) and ``record`` (19 of 19
figures within 2% of ``runs/signoff.csv``, unchanged from release 1.3)
among the passes. ``rtl`` proved 21,538 registers and 126 outputs against
the RTL, and ``equiv`` 21,794 registers against the 1.4 synthesis. Every
figure of the timing, electrical, power and IR checks equals release
1.3's:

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

Data slew 0.3011 ns at most (SS) against 0.32 ns; clock slew 37.5 ps at
TT; port skew on ``clk`` 39.8 ps against 42.1; power 123.1 mW at TT; drop
13.5 mV on VDD (1.93%) and 14.5 mV on VSS (2.07%) against 2.4%.

Own checks (the same ``make signoff``), all passed:

- floorplan: utilization 0.575, 13 macros, halos, pin sides, 24 bump
  pads, 17 chains with all 21,790 scan flops, 1,774 clock gates with SE
  from ``scan_en``, 16 release-field tie pairs within 2 um;
- cells: 146,267 standard cells, SLVT 19.1%, utilization 57.5%;
- clock tree, routed and extracted: ``clk`` 263.7 to 338.6 ps with 74.9 ps
  of skew at SS, as in release 1.3; ``axi_clk`` 296.5 to 344.5 ps with
  48.0 ps (release 1.3: 344.7); ``axi_clk``'s mean +12.2 / +0.5 / -6.2 ps
  from ``clk``'s at SS / TT / FF;
- scan shift; reset (769 checks with the ``ID`` read, 0 failed, ``ID``
  c0ce0104); netlist BIST with the planted fault; clock gates in capture
  (30 gates, 291 flops, 64 rounds).

Hand-off checks on the same database: ``make views-check`` passed (24 min
at two threads): 509 pins and 24 bump pads in the abstract, 1,618 arcs at
each of SS, TT and FF within 1% or 0.5 ps (largest 1.51, 1.18 and
1.02 ps, clock-to-output), and the three modes' constraints on the
hand-off netlist. ``make test-xcheck`` passed (52 min): 0 of 1,774 clock
gates unknown in shift and in two capture pulses. ``make ir-peak`` passed (06:18
to 07:31, most of it the Verilator build): 15.21 mV on VDD and 16.30 mV
on VSS at 154.92 mW, at the blend accumulators, as in release 1.3. The
estimate-alone basis was not run.

The views
---------

The abstract and the three mode constraints equal release 1.3's byte for
byte. In the models, the clock-to-output arcs of ``s_axi_rvalid`` and of
``s_axi_rdata`` bits 0, 1, 2, 4, 6, 11 and 13 are 6.2 to 8.3 ps shorter at
SS (4.9 to 6.9 at TT, 4.3 to 6.0 at FF). These outputs are gated by the
register reset's buffered net ``net15548``, which lost the NOR2 and was
routed again. Every other entry of the tables moved by 0.45 ps at most.

Before and after
----------------

Release 1.3 (run 029) against release 1.4 (this run), both from
``signoff`` unless named:

.. list-table::
   :header-rows: 1

   * - figure
     - run 029 (1.3)
     - run 031 (1.4)
   * - setup, func, SS / TT / FF (ps)
     - +2.6 / +104.3 / +146.6
     - +2.6 / +104.3 / +146.6
   * - hold, SS / TT / FF (ps)
     - +24.6 / +15.5 / +4.6
     - +24.6 / +15.5 / +4.6
   * - ``sent_seen`` D, setup SS / hold FF, flow's view (ps)
     - +298.7 / +64.5
     - +588.4 / +58.9
   * - ``axi_clk`` insertion max, SS, own checks (ps)
     - 344.7
     - 344.5
   * - power (mW); drop VDD / VSS
     - 123.1; 1.93% / 2.07%
     - 123.1; 1.93% / 2.07%
   * - standard cells; synthesized cells
     - 146,267; 136,917
     - 146,267; 136,937

Not checked, or open
--------------------

- The bench step takes the trailer on A2+4 only. The other edges from A2
  to the one before B2 were not run, and ``BLOCK_COUNT`` after such a
  trailer is not read.
- The register keeps release 1.3's name, ``control.sent_seen$_SDFF_PP0_``,
  whose type tag no longer tells its kind.
- No ``make signoff`` of release 1.4 from an empty build folder was run.
  The build folder was run 030's, and its release 1.3 stages were taken up
  to date by the content of their inputs.
- Release 1.3's thin margins stand unchanged.
