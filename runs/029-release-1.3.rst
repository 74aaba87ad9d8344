029 Release 1.3: a full implementation of the mended RTL
========================================================

Release 1.2 had five defects at the ports, in the control of the memory
BIST and of the core reset (README, Release 1.3). Their mends change
registers and their resets in ``block_ctrl``, ``mbist`` and ``nbr_ring``,
and add one hold signal from ``mbist`` to the three stream units, so we
built release 1.3 through the whole flow rather than as an ECO on release
1.2's layout. This is the first full implementation of the ``ID``
register, and two stages had to learn to keep its tie pairs.

The mends
---------

- BIST start and a stream beat. ``mbist`` decided a start command on the
  edge after the command reached the core, from an ``idle`` that
  ``block_ctrl`` registers from ``accept_seen``, itself a register of the
  port handshakes. The readies stayed high until ``bist_active`` was set,
  so a beat taken on the two edges before the decision was not counted.
  The fill unit opened the slice on it, and the flush at the end of the
  BIST emptied the slice's state, so the rest of the slice was dropped as
  out of frame. Every stream ready is now low in the cycle before the
  decision (``bist_hold``, which is ``mbist``'s ``start``), and ``idle``
  adds the handshakes of the edge before (``idle_q && accept_seen == 0``).
  A beat taken up to the edge on which the command reaches the core
  refuses it, and none can be taken on the decision edge.
- BIST start after a core reset. ``quiet_count`` and ``idle`` reset to 0,
  so ``idle`` rose about four cycles after the reset. Both now reset to
  their idle values (3 and 1).
- ``BIST_FAIL``. ``bist_fail`` took the core reset. It now takes the
  register reset alone, and so does the refusal pulse; the end pulse
  follows ``finish_compare``, which the core reset clears, and takes no
  reset of its own, so that a register reset never cuts the pulse that
  clears the streams after a run.
- Events on the second reset edge. ``out_stage`` registers ``block_sent``
  on E2, and ``block_ctrl`` cleared ``sent_seen`` on the next edge;
  ``nbr_ring`` registers the ring beat on E2 and cleared
  ``ring_error_pulse`` on the next. ``sent_seen`` now takes the register
  reset and ``ring_error_pulse`` no reset. A start command that the core
  reset meets on its decision edge is refused.
- The constraint comments on the clock gates in capture and shift.

The bench
---------

The bench allows twelve runs, and has them, so the directed cases are
steps inside four runs. ``bist`` races a fill, a descriptor and a ring
beat against a start command at N, N+1 and N+2 (N the ``axi_clk`` edge
that takes the write) and checks the refusal or the run and then the
block's output against the vectors; ``core_reset`` starts BIST on R2 and
R2+2 and sends a trailer and the last beat of a two-beat ring on E2;
``toggle_resets`` meets a command with a core reset on the edge where it
reaches the core; ``bist_fault`` reads ``BIST_FAIL`` after a core reset,
a ``STATUS`` write and a register reset. On release 1.2's RTL (3253070)
``core_reset``, ``toggle_resets``, ``bist`` and ``bist_fault`` fail on
exactly these steps, for example::

    bist: fill beat at N+1: the beat was taken on edge N+1 and the command ran the BIST, expected it to be refused
    core_reset: trailer on E2: register 0x00c reads 00000008, expected 00000009
    core_reset: short ring on E2: register 0x008 reads 00000000, expected 00000020
    bist_fault: BIST_FAIL after a core reset alone: reads 00000004, expected 10000000

On the release 1.3 RTL all twelve runs pass, ``signoff --only mutants``
catches 27 of 30 and 18 of 20 in control (no survivor in the three
changed modules, which the draw reached five times), and coverage is
99.79% of lines and 99.46% of branches. The simulated cycles of the bench
rose from 94,826 to 140,462. Each mend was also undone alone in a scratch
copy of the RTL, and each of seven was caught by its own step. Two were
not: ``idle_q``'s reset value, which no port can see since the earliest
decision after a reset reads an ``idle_q`` registered from live terms,
and the end pulse's reset, since no step ends a run on E2.

The tie pairs
-------------

Release 1.2 added the pairs of tie cells of the ``ID`` release field by
ECO. Through the flow they met two steps made for synthesis's own tie
cells: the scan stage removes a tie cell without a load, which would have
taken the spare of each pair, and placement's ``repair_tie_fanout`` puts a
new tie cell beside each load. The scan stage now keeps the 32 cells of
the field and gives them the RVT masters, which the tie repair does not
work on, and stops unless it finds 32. Global placement left each spare
where it fell, 13.3 to 50.5 um from its partner, so the tree stage sets it
on its partner before its first legalization. The own floorplan check
holds each pair within 2 um on the routed database. On this run's
``05_place.odb`` it failed 16 times, as it should::

    FAIL release field bit 0: tie cells 13.67 um apart, at most 2.0
    ...
    FAIL release field bit 11: tie cells 50.45 um apart, at most 2.0

and on ``06_cts_tree.odb`` it passed.

The run
-------

A clone of main at b85e202 with an empty build folder ran ``make
flow-gds flow-views FLOW_THREADS=8`` from 14:25:27 to 17:35:48 (3 h 10 min
21 s), exit 0. The two stage changes above were committed (9ddebc7,
9a96560) and pulled into the clone before synthesis ended, so the scan and
tree stages ran with them. The views were then committed (ec149b0), the
clone was fast-forwarded, and ``make signoff`` found every stage up to
date by content.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 15 min 32 s
     - 136,930 cells with the 13 macros
   * - scan, floorplan, grid
     - 2 min 44 s
     - 21,790 scan flops, 270 clock gates; utilization 54.7%
   * - placement
     - 36 min 34 s
     - setup -2.0 ps at SS, hold +12.2 ps (flow constraints, placement parasitics)
   * - clock tree
     - 10 min 19 s
     - setup +0.4 ps at SS; hold +20.6 (SS), +9.3 (FF); insertion 277.5 to 341.4 ps, skew 63.8 ps (SS)
   * - global route
     - 25 min 12 s
     - overflow 0; 1,244,713 um; setup -13.9 ps at SS (total -117.7), hold +22.7 (SS), +10.0 (FF)
   * - detailed route
     - 38 min 37 s
     - 37,836 to 0 violations in 6 iterations
   * - extraction, ECO
     - 54 min 38 s
     - before: setup -2.6 ps at SS, hold +4.3 ps at FF; after: +7.4 ps and +4.6 ps (flow's view)
   * - final, GDS, views
     - 12 min 25 s
     - abstract equal to release 1.2's byte for byte

The largest resident set was 31.6 GB, the ECO's detailed route. The ECO
gave 41 flops a later clock (29 of them a BUFx2 on SI first), repaired
the one setup miss left by sizing three cells, added 419 hold buffers and
193 delay buffers at input-port endpoints, and routed the whole block
again (38,275 to 0 violations in 7 iterations, 32 min 40 s).

The worst setup path at global route ended on ``blend.write_data[1][15]``,
and before the ECO on ``matcher1.edge_difference_2[11][7]``; the useful
skew took both. Global route read -13.9 ps, worse
than release 1.1's -2.2, and the routed block was 11.3 ps better.

Sign-off
--------

``make signoff`` with ``signoff run -j 7 --record`` in place of the plain
run (17:37:52 to 18:14:16, 36 min 24 s) found every stage up to date and
ended::

    SIGNOFF PASS concealer: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` was not applicable because the clone's parent folder has no copy
of the locked limits, ``frozen`` because release 1.3 freezes nothing,
and ``record`` because this run wrote the 17 figures of
``runs/signoff.csv`` (6c8e987). Then ``make signoff FLOW_THREADS=8
SIGNOFF_THREADS=7`` in the main checkout at 6c8e987, which adds those
figures, on the same build (18:22:28 to 19:02:42, 40 min 14 s) ended::

    SIGNOFF PASS concealer: 30 passed; not applicable: frozen, antenna, levels, faults

with ``lock`` and ``record`` (17 of 17 figures as recorded) among the
passes and every own check passing again. Its other figures: data slew
0.3011 ns at most (SS, ``_137125_/A2``) against 0.32 ns, so the ECO's 3%
margin held; clock slew 37.5 ps at TT against 60; port skew on ``clk``
39.8 ps at SS against 42.1 (``fill.beat_buffer[0][118]``); power 123.1 mW
at TT; drop 13.5 mV on VDD (1.93%) and 14.5 mV on VSS (2.07%) against
2.4%. The largest resident set of a sign-off tool was 21.0 GB.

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

TNS is 0 in every mode and corner. The worst setup path is an input,
``fill_data`` into ``fill.beat_buffer[1][123]`` at SS (release 1.2:
+14.2 ps at ``fill_data``), and the worst hold path ends on
``control.select_bias[11]`` at FF.

Own checks (the same ``make signoff``):

- floorplan: utilization 0.575 routed, macros, halos, pin sides, 24 bump
  pads, 17 chains with all 21,790 scan flops, 1,774 clock gates with SE
  from ``scan_en``, 16 release-field tie pairs within 2 um: passed;
- cells: 146,267 standard cells, SLVT 19.1% (limit 28%), utilization
  57.5%;
- clock tree, routed and extracted: ``clk`` 263.7 to 338.6 ps with 74.9 ps
  of skew at SS, ``axi_clk`` 296.7 to 344.7 ps with 48.0 ps; ``axi_clk``'s
  mean +12.5 / +0.7 / -6.0 ps from ``clk``'s at SS / TT / FF;
- scan shift, reset (768 values, 0 unknown; ``ID`` read c0ce0103),
  netlist BIST with the planted fault, clock gates in capture (30 gates,
  291 flops, 64 rounds): passed.

Hand-off checks on the same database: ``make test-xcheck`` passed (0 of
1,774 gates unknown; 37 min 51 s beside the sign-off). ``make views-check``
passed (12 min 8 s): the abstract's 509 pins on their edges and layers
and its 24 bump pads; 1,618 arcs at each of SS, TT and FF within 1% or
0.5 ps of the database (largest 1.51, 1.18 and 1.02 ps, clock-to-output);
each mode's constraints read on the hand-off netlist with 364 inputs and
143 outputs constrained. ``make ir-peak`` passed (41 min 17 s): 15.21 mV
on VDD and 16.30 mV on VSS at 154.92 mW, at the blend accumulators on the
east edge, as in release 1.2. With ``IR_MACRO_LIBERTY=0`` and the same
SPEF and activity (5 min 24 s) it gave 9.78 mV and 11.54 mV at 88.83 mW,
against release 1.2's 6.84 and 7.13 mV, with the worst points at
``clock_tree_150`` and ``clock_tree_7``; their rails were not analysed.
The peak of all the clone's tools together was 35.7 GB, with the sign-off,
the own checks and ``make test-xcheck`` side by side.

Before and after
----------------

Release 1.2 (run 028) against release 1.3 (run 029), both from
``signoff`` unless named:

.. list-table::
   :header-rows: 1

   * - figure
     - run 028 (1.2)
     - run 029 (1.3)
   * - setup, func, SS / TT / FF (ps)
     - +13.6 / +104.3 / +151.9
     - +2.6 / +104.3 / +146.6
   * - hold, SS / TT / FF (ps)
     - +22.7 / +14.5 / +7.6
     - +24.6 / +15.5 / +4.6
   * - port skew on ``clk``, SS (ps)
     - 29.8
     - 39.8
   * - ``clk`` insertion max and skew, SS, own checks (ps)
     - 322.3, 68.0
     - 338.6, 74.9
   * - worst data slew, SS (ns)
     - 0.296
     - 0.301
   * - power (mW); drop VDD / VSS
     - 123.3; 1.93% / 2.08%
     - 123.1; 1.93% / 2.07%
   * - standard cells; utilization; SLVT
     - 147,337; 58.1%; 18.8%
     - 146,267; 57.5%; 19.1%

Not checked, or open
--------------------

- Every margin is thinner than release 1.2's: setup 2.6 ps (SS), hold
  4.6 ps (FF), port skew 2.3 ps, insertion 5.3 ps (``axi_clk``, SS) and
  skew 5.1 ps (``clk``, SS). The cause of the fill input's 11.6 ps loss
  against release 1.2 was not traced.
- The release build is one build in two ``make`` invocations, and the
  flow began at b85e202 with two stage commits pulled in while synthesis
  ran. No single fresh-clone ``make signoff`` of 6c8e987 was run, and
  ``signoff run --release`` was not run.
- No step of the bench ends a BIST run on E2, and ``idle_q``'s reset value
  cannot be seen at the ports (The bench).
- A start command that reaches the core after E2 is lost, as the
  interface note says.
- The estimate-basis drop at the two clock tree buffers was not analysed.
- M8 and M9 sheet resistance and the typical-only macros stay open as in
  release 1.2.
