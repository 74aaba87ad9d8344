Concealer integration
=====================

The concealer is one flat hard block in ASAP7, 276.86 x 186.03 um, with
13 SRAM macros inside. It runs on ``clk`` at 1.188 GHz (841.75 ps) and
serves its AXI4-Lite registers on ``axi_clk`` at half that rate. Its
streams enter on the west edge, the concealed output leaves on the east
edge, and the register port, the test ports, the clocks and the resets are
on the south edge. The north edge carries no pin. The package lands 24
supply bumps on the block's own M9 pads. This note gives what the SoC
needs to place, clock, constrain, power and test the block. Ports,
registers and stream formats are specified in the interface note
(Concealer interface), and the reasons behind the floorplan, clock tree
and grid in the plan (Concealer plan).

Figures come from full builds, and each names its run and the check that
made it (``signoff`` for the sign-off command, own checks for
``make own-checks``). Release 1.4 (run 031) is a functional ECO on
release 1.3's layout, in which one gate and three tie connections
changed. Its sign-off gave release 1.3's slack, slew, power and drop, and
its own checks the same clock insertion within 0.3 ps (``axi_clk`` at SS
344.5 ps against 344.7), so the figures below are run 029's unless a
section names run 031. Run 032 built release 1.4 again by one ``make
signoff`` from an empty build folder, and its sign-off and own checks
gave run 031's figures. Run 029 built release 1.3 through the whole flow
from its RTL. Its sign-off ended SIGNOFF PASS, with a worst setup slack
of +2.6 ps at SS and a worst hold slack of +4.6 ps at FF, and every own
check passed. Its abstract equals release 1.2's byte for byte, and its
models and mode constraints are those of a new layout (Views). Run 028
was release 1.2, run 025 release 1.1 and run 023 release 1.0. Sections
that quote an earlier run say so.

Placement
---------

The block is placed unrotated (R0). Two things fix its place in the SoC:

- ``clk`` is 2.4 um from the south-west corner, where the SoC clock spine
  ends.
- The package bumps lie on a 50 um grid at (25 + 50i, 25 + 50j) um from
  the block's lower-left corner, VDD where i + j is even. The block's
  origin must therefore sit 25 um west and 25 um south of a VDD bump.

The abstract (``views/concealer.lef``) obstructs the outline on M1 to M9
except around the pins and pads, so no SoC wire crosses the block.

Pins
----

Signal pins are 0.024 x 0.192 um shapes on the die boundary, on M4 on the
west and east edges and on M5 on the south edge. Positions are pin centres
in um, from the die's south edge (west, east) or its west edge (south), as
read from run 020's abstract, whose pins are the same as run 019's. Run
025's abstract, in ``views/``, is the same file as run 020's. On
the west and east edges each bus runs from its highest bit at the south
end to bit 0 at the north end. On the south edge bit 0 is at the west
end.

.. list-table:: West edge, M4
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - ports
     - dir
     - from
     - to
     - pins
   * - ``nbr_valid``, ``nbr_ready``, ``nbr_last``
     - in, out, in
     - 4.43
     - 5.48
     - 3
   * - ``nbr_data[79:0]``
     - in
     - 6.01
     - 76.28
     - 80
   * - ``desc_valid``, ``desc_ready``, ``desc_last``
     - in, out, in
     - 76.81
     - 77.87
     - 3
   * - ``desc_data[63:0]``
     - in
     - 78.40
     - 112.09
     - 64
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 112.62
     - 113.15
     - 2
   * - ``fill_data[127:0]``
     - in
     - 113.68
     - 181.60
     - 128

West pins are 0.53 um apart. The vector and cost stores sit flush with the
west edge, so ``nbr_data`` skips 11.92 to 26.46 um and 32.32 to 46.86 um.

.. list-table:: East edge, M4
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - ports
     - dir
     - from
     - to
     - pins
   * - ``out_valid``, ``out_ready``, ``out_last``
     - out, in, out
     - 4.62
     - 6.44
     - 3
   * - ``out_data[79:0]``
     - out
     - 7.36
     - 151.40
     - 80

East pins are 0.91 um apart. They skip 67.55 to 104.46 um and 109.02 to
145.93 um, and stop at 151.40 um, because the three accumulators are
flush with the east edge.

.. list-table:: South edge, M5
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - ports
     - dir
     - from
     - to
     - pins
   * - ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n``
     - in
     - 2.41
     - 3.90
     - 4
   * - ``scan_en``
     - in
     - 7.98
     -
     - 1
   * - ``scan_in[0:16]``
     - in
     - 11.58
     - 69.47
     - 17
   * - ``scan_out[0:16]``
     - out
     - 73.12
     - 131.00
     - 17
   * - ``test_mode``
     - in
     - 134.60
     -
     - 1
   * - ``s_axi_araddr[0:11]``, ``s_axi_arready``, ``s_axi_arvalid``
     - in, out, in
     - 141.04
     - 157.26
     - 14
   * - ``s_axi_awaddr[0:11]``, ``s_axi_awready``, ``s_axi_awvalid``
     - in, out, in
     - 158.51
     - 174.73
     - 14
   * - ``s_axi_bready``, ``s_axi_bresp[0:1]``, ``s_axi_bvalid``
     - in, out, out
     - 175.98
     - 179.72
     - 4
   * - ``s_axi_rdata[0:31]``, ``s_axi_rready``, ``s_axi_rresp[0:1]``,
       ``s_axi_rvalid``
     - out, in, out, out
     - 180.97
     - 224.65
     - 36
   * - ``s_axi_wdata[0:31]``, ``s_axi_wready``, ``s_axi_wstrb[0:3]``,
       ``s_axi_wvalid``
     - in, out, in, in
     - 225.90
     - 272.08
     - 38

The clock and reset pins are about 0.5 um apart, the test pins 3.6 um and
the register pins 1.25 um. The pin order follows the port table of the
plan (Concealer plan, Floorplan) and is written by
``flow/tcl/3_floorplan.tcl``, which spreads each group evenly over the
stretches of its edge that no flush macro covers.

Clocks
------

``clk`` and ``axi_clk`` come from one source. Every rising edge of
``axi_clk`` must meet a rising edge of ``clk`` at the pins, because the
paths between the two domains are timed as ordinary synchronous paths with
no synchronizer. The block's constraints drive both pins through a
BUFx2_ASAP7_75t_R, so the SoC drives them at least that hard.

``axi_clk`` has a short tree whose mean insertion is matched to that of
``clk``. The specification limits insertion to 350 ps and skew to 80 ps at
every corner, judged on the nominal arrival (the late arrival with the 5%
OCV derate taken off). For balancing with the neighbouring decoder blocks
we also give the derated figures, which the SoC's own timing will see with
the same derate.

The clock insertion figures for balancing are those of run 029, release
1.3:

.. list-table:: Insertion at the flops, run 029, own checks (routed, extracted)
   :header-rows: 1
   :widths: 12 10 10 22 12 20 14

   * - clock
     - corner
     - flops
     - nominal min / mean / max (ps)
     - skew (ps)
     - derated by 1.05: max, skew (ps)
     - slew (ps)
   * - ``clk``
     - SS
     - 21,736
     - 263.7 / 296.3 / 338.6
     - 74.9
     - 355.5, 78.6
     - 53.0
   * - ``clk``
     - TT
     - 21,736
     - 213.9 / 238.5 / 277.7
     - 63.8
     - 291.6, 67.0
     - 37.5
   * - ``clk``
     - FF
     - 21,736
     - 184.8 / 208.5 / 247.3
     - 62.5
     - 259.7, 65.6
     - 29.7
   * - ``axi_clk``
     - SS
     - 58
     - 296.7 / 308.8 / 344.7
     - 48.0
     - 361.9, 50.4
     - 19.6
   * - ``axi_clk``
     - TT
     - 58
     - 227.8 / 239.2 / 274.7
     - 46.9
     - 288.4, 49.2
     - 13.6
   * - ``axi_clk``
     - FF
     - 58
     - 191.1 / 202.5 / 236.9
     - 45.8
     - 248.8, 48.1
     - 12.9

In run 029 the mean of ``axi_clk`` lies +12.5 ps (SS), +0.7 ps (TT) and
-6.0 ps (FF) from that of ``clk`` (own checks, limit 30 ps). Release 1.2
(run 028) had ``clk`` at 254.3 to 322.3 ps with 68.0 ps of skew at SS,
and release 1.0 (run 023) at 250.4 to 319.9 ps with 69.5 ps.

Run 019, an earlier build that also met both limits, is kept for
comparison:

.. list-table:: Insertion at the flops, run 019, own checks (routed, extracted)
   :header-rows: 1
   :widths: 12 10 10 22 12 20 14

   * - clock
     - corner
     - flops
     - nominal min / mean / max (ps)
     - skew (ps)
     - derated by 1.05: max, skew (ps)
     - slew (ps)
   * - ``clk``
     - SS
     - 21,736
     - 274.3 / 303.1 / 344.9
     - 70.6
     - 362.1, 74.1
     - 57.2
   * - ``clk``
     - TT
     - 21,736
     - 220.0 / 245.6 / 281.4
     - 61.3
     - 295.4, 64.4
     - 40.0
   * - ``clk``
     - FF
     - 21,736
     - 192.0 / 215.8 / 249.3
     - 57.3
     - 261.8, 60.2
     - 31.3
   * - ``axi_clk``
     - SS
     - 58
     - 292.0 / 303.7 / 330.2
     - 38.2
     - 346.7, 40.1
     - 19.2
   * - ``axi_clk``
     - TT
     - 58
     - 222.2 / 233.4 / 259.7
     - 37.5
     - 272.7, 39.4
     - 13.4
   * - ``axi_clk``
     - FF
     - 58
     - 184.8 / 196.2 / 221.6
     - 36.8
     - 232.6, 38.7
     - 11.6

In run 019 the mean of ``axi_clk`` lay +0.6 ps (SS), -12.2 ps (TT) and
-19.5 ps (FF) from that of ``clk`` (own checks, limit 30 ps). Note that
its derated maximum at SS, 362.1 ps, is above the 350 ps that the
specification sets on the nominal figure.

The port budgets count from the mean clock arrival at the block's
registers as ``signoff`` measures it, so the SoC balances the registers
that talk to the block to these means. They are not final either:

.. list-table:: Mean clock arrival at the registers, signoff (func)
   :header-rows: 1
   :widths: 22 14 16 16 16

   * - clock
     - run
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 020
     - 290.4
     - 235.1
     - 206.3
   * - ``axi_clk``
     - 020
     - 301.5
     - 233.2
     - 196.9
   * - ``clk``
     - 019
     - 296.1
     - 240.5
     - 211.6
   * - ``axi_clk``
     - 019
     - 297.6
     - 229.3
     - 193.2

Port budgets
------------

Every budget is a delay outside the block, counted from the mean clock
arrival at the block's registers. An input budget is the share of the
period that the SoC takes to bring data to the pin. An output budget is
the share that the SoC needs from the pin to its capturing register. The
minimum delays are 0, so the block accepts an input that changes at the
mean clock arrival, and its outputs change no earlier than that. Inputs
are driven by a BUFx2_ASAP7_75t_R and every output carries 4 fF. Clock
uncertainty is 25 ps for setup and 8 ps for hold, with 5% OCV derates.

.. list-table:: Budgets in ``func`` and ``capture``
   :header-rows: 1
   :widths: 40 14 16 15 15

   * - ports
     - clock
     - interface
     - input (ps)
     - output (ps)
   * - ``desc_valid``, ``desc_last``, ``desc_data``, ``nbr_valid``,
       ``nbr_last``, ``nbr_data``, ``out_ready``
     - ``clk``
     - streams
     - 340
     -
   * - ``fill_valid``, ``fill_data``
     - ``clk``
     - fill
     - 460
     -
   * - ``desc_ready``, ``nbr_ready``, ``fill_ready``, ``out_valid``,
       ``out_last``, ``out_data``
     - ``clk``
     - streams
     -
     - 380
   * - ``s_axi_*``
     - ``axi_clk``
     - registers
     - 840
     - 840
   * - ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - test
     - 340
     - 380
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``axi_clk``
     - test
     - 340
     - 380

In ``shift`` both clocks run at 10 ns and every port has 2 ns in and out.
The reset pins have no budget. Each is asynchronous, and only the wire to
the first stage of its synchronizer is bounded, to one period of its own
clock, with no hold check.

The budgets are set in ``flow/concealer.sdc`` through the sign-off
command's ``at_mean_arrival``, which names the register whose clock
arrives nearest the mean as the reference of every port delay. Two
effects move a port path away from that reference:

- Skew at the port registers. Every register on a port path must lie
  within 5% of the period (42.1 ps) of the mean. Run 025 measured
  29.6 ps at SS, 27.1 ps at TT and 26.8 ps at FF (``signoff``, 0 of 711
  port registers over; run 023: 23.1, 22.8 and 22.5 ps). Run 020 had failed this limit with 56.8 ps at SS.
  The ECO's useful skew now keeps every register on a port path 8 ps
  inside it.
- Input hold at FF. ``signoff`` times one corner at a time and takes the
  register nearest the fast corner's mean as reference, while the flow
  takes the one nearest the mean of both corners, which is clocked earlier
  at FF. The flow therefore read input hold about 10 ps better than
  sign-off (run 018: ``fill_data[2]`` at +8.8 ps in the flow and -1.3 ps
  in ``signoff``). The ECO (``flow/tcl/eco_ports.tcl``) now gives every
  flop D or SI pin that an input reaches with under 20 ps of hold slack at
  FF, and with 60 ps of setup slack at SS to spare, a BUFx2 of its own. In
  run 019 it added 83 such buffers and left out one pin, a clock gate's
  enable from ``fill_valid``, at +17.0 ps in the flow's view. In run 020
  it added 28 and again left out a clock gate's enable from
  ``fill_valid``, at +19.5 ps in the flow's view.

The margins left at the ports below are run 029's (release 1.3) and run
028's (release 1.2): the worst port path of each group in ``func``, setup
at SS and hold at FF, both read from ``signoff``'s timing tables of that
mode, which give the worst path at each endpoint (run 023's, release 1.0,
are in that release's version of this note). The fill inputs keep the
least margin, 2.6 ps at ``fill_data`` into the fill unit's input buffer.
At FF no endpoint's worst hold path starts at ``out_ready``, so the tables
give none for it.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ports
     - run 029 setup at SS (ps)
     - run 029 hold at FF (ps)
     - run 028 setup at SS (ps)
     - run 028 hold at FF (ps)
   * - fill inputs
     - +2.6 (``fill_data``)
     - +12.0 (``fill_valid``)
     - +14.2 (``fill_data``)
     - +21.9 (``fill_data``)
   * - descriptor and ring inputs
     - +34.5 (``desc_data``)
     - +21.1 (``desc_data``)
     - +34.7 (``desc_data``)
     - +17.6 (``desc_data``)
   * - ``out_ready``
     - +50.0
     - none in the tables
     - +95.6
     - +22.3
   * - stream outputs
     - +29.6 (``out_valid``)
     - +38.6 (``out_data``)
     - +37.2 (``out_valid``)
     - +41.6 (``out_data``)
   * - register inputs
     - +284.5 (``s_axi_awvalid``)
     - +23.1 (``s_axi_bready``)
     - +298.2 (``s_axi_awvalid``)
     - +20.9 (``s_axi_araddr``)
   * - register outputs
     - +237.2 (``s_axi_rdata``)
     - +56.2 (``s_axi_arready``)
     - +274.0 (``s_axi_rvalid``)
     - +60.7 (``s_axi_arready``)
   * - ``scan_in``
     - +192.0
     - +26.3
     - +163.4
     - +25.5
   * - ``scan_out``
     - +57.3
     - +60.0
     - +46.4
     - +58.4

Resets
------

``rst_n`` resets the core and ``axi_rst_n`` the registers. Both are active
low and asynchronous to the block. Each passes two flip-flops of its own
clock, for assertion as for release, before it reaches any logic or port,
so both clocks must run during a reset.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 8 ``clk`` cycles (6.73 ns)
     - Clears every core pipeline and drops the blocks in flight. The
       output stops without a trailer, the window slots are emptied and
       the registers keep their values.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles (6.73 ns)
     - Returns the registers to their reset values and ends any access.
       The core keeps running, and blocks in flight finish with the
       ``BIAS`` they took at their start.

No order is required. Either reset can be asserted alone, or both
together, and released in either order. At power-up we assert both with
both clocks running and release them after at least 8 ``clk`` cycles. On
run 025's final netlist no control output was unknown in the 64 cycles
after such a release (own checks, 768 values). Every stream ready and
``out_valid`` are low from the second ``clk`` edge that samples ``rst_n``
low until the second edge that samples it high, and the ``s_axi_*``
handshakes likewise on ``axi_clk``. No reset alone issues a BIST start.

After a core reset the SoC restarts its streams:

- Each input port takes its next beat as the first beat of a frame, so
  every stream restarts at a frame start.
- The SoC sets ``restart`` on the first descriptor (beat 0, bit 53), the
  first ring (header, bit 16) and the first slice of each reference (word
  0 of the first beat, bit 62) of the block from which it restarts. That
  block must start a run.
- Each stream discards whole frames until one with ``restart`` arrives,
  and ``STATUS.SYNC_WAIT`` stays high until all three have.
- The fabric sends the restarted run's slices afresh, since the window
  slots were emptied.
- The receiver of the output drops the unfinished block, which has no
  trailer, and can find its place again by the block position in the next
  trailer.

Identification
--------------

From release 1.2 the register file has ``ID`` at 0x018 (interface note,
Identification). It reads 0xC0CE0104 in release 1.4: the block code 0xC0CE
and the release 1.4. A driver reads it first and selects its handling by
the release field, since releases 1.0 and 1.1 have the same register map
and reset values and read 0 at 0x018.

Each bit of the release field ``[15:0]`` is driven by a tie cell of its own
value, and a tie cell of the other value stands unused beside it:
``registers.release_field[N].tie.tie_high`` (TIEHIx1, RVT) and
``registers.release_field[N].tie.tie_low`` (TIELOx1, RVT) for bit N. The
flow keeps both cells of each pair and sets them side by side, and the own
floorplan check holds each pair within 2 um. A later release changes a bit
by moving the bit's net from the output pin of one cell (H) to that of the
other (L), or back, in the metal and via layers alone. The block code is
plain logic.

Test
----

The block has full scan with 17 chains and a memory BIST for its 13
macros. ``test_mode`` is 0 in functional use and 1 throughout scan test,
where it holds both synchronized resets inactive. ``scan_en`` selects
shift (1) or capture (0). It drives the SE pin of every scan flop and of
every clock gate, so the gates are open while the chains shift and follow
their functional enables in capture, which makes the enable logic
testable.

- Shift runs at up to 100 MHz on both clocks. The clocks may shift
  together or alone.
- Capture is launch-off-capture at the functional clocks, ``clk`` at
  841.75 ps and ``axi_clk`` at 1683.5 ps, and is timed in the ``capture``
  mode.
- ``scan_en`` changes only while both clocks are idle low, with at least
  10 ns from the last shift edge to the launch pulse and from the capture
  pulse to the next shift edge. It is timed in the ``shift`` mode as an
  input with the shift ports' 2 ns budget at 10 ns, to the SE pin of every
  scan flop and clock gate. On run 025's final database ``signoff`` gave
  it a worst setup slack of +6,741.4 ps at SS
  (``engine1.skid.out_data[7]``) and a worst hold slack of +38.1 ps at FF
  (``matcher1.total[1][1]``).

Scan flops are SDFH cells, which have only an inverted output, so every
stage inverts. A chain of odd length delivers the complement of what was
shifted in.

.. list-table:: Chains, run 025, own checks (scan shift simulation)
   :header-rows: 1
   :widths: 30 25 45

   * - chain
     - clock
     - flops
   * - 0 to 14
     - ``clk``
     - 1,359 each
   * - 15
     - ``clk``
     - 1,349
   * - 16
     - ``axi_clk``
     - 56

The 21,790 scan flops are every flop but the four of the reset
synchronizers. The simulation on run 025's final netlist shifted 1,423
cycles through every chain with ``clk`` alone, ``axi_clk`` alone and both.
Runs 019, 020 and 023 had the same chain lengths.

Run 020 is the first build with the gates' SE on ``scan_en``. Its own
floorplan check found all 1,807 clock gates and clones taking SE from
``scan_en``, so its ``capture`` timing is read with the gates following
their enables. The capture check on run 020's final netlist saw SE low
at every gate sample in 64 capture rounds, and the 29 gates it sampled
(13 of them clones) held and loaded their flops as their enables asked.
Run 019 still had SE on ``test_mode`` and its ``capture`` timing was read
with every gate open. In run 023 the floorplan check found all 1,784 gates
and clones on ``scan_en``; the capture check saw SE high at none of 1,856
gate samples in 64 rounds, and its 29 gates (13 clones) held and loaded
251 flops as their enables asked. The four-state test-mode check
(``make test-xcheck``) found none of the 1,784 gates unknown while the
chains shifted from an unknown state, nor in two capture pulses. In run
025 the floorplan check found all 1,781 gates and clones on ``scan_en``;
the capture check saw SE high at none of 1,856 gate samples in 64 rounds,
with the same 29 gates and 251 flops; and ``make test-xcheck`` found none
of the 1,781 gates unknown.

The memory BIST runs March C- on all 13 macros at once from a register
command, in functional mode:

- The SoC stops its streams until no block is in flight and the output
  has drained, then writes 1 to ``CONTROL.BIST_START`` (0x000, bit 0).
- The command is refused, and sets ``STATUS.BIST_REFUSED``, unless the
  core is idle. A descriptor, ring or slice accepted for a block that has
  not started also counts as busy.
- While BIST runs, ``STATUS.BIST_RUNNING`` is high and every stream ready
  is low. A run took 2,580 ``clk`` cycles on run 025's final netlist
  (own checks).
- At the end ``STATUS.BIST_DONE`` is set, and ``STATUS.BIST_FAIL``
  (bits 28:16) holds one bit a macro. ``BIST_DONE`` is cleared by
  writing 1. ``BIST_FAIL`` holds the last run's result until the next run
  or a register reset, and writes leave it.
- BIST leaves the window slots empty, so the next descriptor starts a run
  and the fabric sends its slices afresh.
- A core reset during a run, or one that starts to act after the command
  reaches the core, can end the command with neither ``BIST_DONE`` nor
  ``BIST_REFUSED`` (interface note, Memory BIST). A driver that resets the
  core then issues the command again, and bounds its wait for either bit
  by 2,600 ``clk`` cycles.

Power
-----

The package lands alternating VDD and VSS bumps on a 50 um grid over the
block. Each lands on a 16 um M9 pad, drawn as five 1.6 um strips, which
the abstract lists as a supply pin (``VDD_bump_i_j``, ``VSS_bump_i_j``).
The east column lies 1.86 um inside the die's east edge, so its four pads
are cut back to the core and keep two strips.

.. list-table:: Bumps, centres in um from the lower-left corner
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x
     - 25
     - 75
     - 125
     - 175
     - 225
     - 275
   * - 175
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 125
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 75
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 25
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

M8 and M9 carry supply only. Every signal is on M1 to M7, and the pins are
on M4 and M5.

The specification allows 3% of 0.7 V (21 mV) of static drop on each rail
at 1.25 times peak power. Peak power is the sustained workload of the
testbench (back-to-back lost pictures, eight candidates a block, random
vector phases). Static drop is linear in current, so sign-off judges the
block at the workload's power against 2.4% (16.8 mV). ``signoff`` computes
the power at TT from the workload's activity and counts each macro at its
Liberty power plus the specification's estimate (2.5 mW for each 256x64
bank, 1.0 mW for each other macro). Of run 029's 123.1 mW the macros
take about 77.9 mW, 52.9 mW from the Liberty views and 25.0 mW of
estimates (``make ir-peak``'s split of the same workload). Each
net is analysed statically with its 486 feed points spread over its pads
(45 on a whole pad, 18 on a cut one).

.. list-table:: Sign-off power and IR, run 029, signoff (TT, workload)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - limit
   * - power
     - 123.1 mW
     -
   * - drop on VDD
     - 13.5 mV (1.93%)
     - 16.8 mV (2.4%)
   * - drop on VSS
     - 14.5 mV (2.07%)
     - 16.8 mV (2.4%)

Both worst points lie at blend accumulator macros on the east side. At
1.25 times that power the block draws about 220 mA, some 18.3 mA a bump
on each rail (derived from run 029's 123.1 mW at 0.7 V).

In the SoC the drop of the package and the SoC grid above the bumps adds
to the block's own, so the 21 mV limit is shared between them. The
block's own drop at 1.25 times peak power comes from ``make ir-peak``
(``scripts/ir_peak.sh`` and ``scripts/ir_peak.tcl``):

- The workload run of the testbench on the final netlist gives the
  activity. The counts of its first four blocks are taken off, so that
  reset and the first window fill do not dilute the peak.
- Each standard cell's power comes from that activity at TT. Each macro
  draws its Liberty power plus the specification's estimate, as in
  sign-off. With ``IR_MACRO_LIBERTY=0`` it draws the estimate alone.
- Every instance's power is scaled by 1.25, and the grid is analysed
  statically with each net fed at the same points on its pads as in
  sign-off. Each rail is held to the whole 21 mV.

.. list-table:: Drop at 1.25 times peak power, make ir-peak (TT, workload)
   :header-rows: 1
   :widths: 34 22 22 22

   * - macro power
     - analysed
     - VDD
     - VSS
   * - Liberty plus estimate (default)
     - 154.92 mW
     - 15.21 mV (2.17%)
     - 16.30 mV (2.33%)
   * - estimate alone
     - 88.83 mW
     - 9.78 mV (1.40%)
     - 11.54 mV (1.65%)

The block's own drop at 1.25 times peak power is the first row, 15.21 mV
on VDD and 16.30 mV on VSS (run 029). Both worst points lie at M1 supply pins of the
blend accumulator macros on the east edge, at (270.47, 127.73) um on VDD
and (270.47, 169.78) um on VSS. The second row is taken at less power than
sign-off's own analysis at 1 times, so it is not a bound, and its worst
points lie at two clock tree buffers, ``clock_tree_150`` on VDD at
(146.18, 125.01) um and ``clock_tree_7`` on VSS at (19.76, 35.10) um.
Both rows are estimates, because the macros have no power model. Run 029
gave both rows on release 1.3's database, from 123.93 mW of workload
power (cells 46.06 mW, macros 77.87 mW) and 71.06 mW (macros 25.00 mW).
Release 1.2 (run 028) gave 15.22 and 16.32 mV on the first row and 6.84
and 7.13 mV on the second, whose worst points then lay on the east edge.

The script's grid model is not sign-off's. ``make ir-peak`` takes M8 and M9
at 0.336 and 0.356 ohm a square (the flow's layer resistance) and feeds a
2 um square at each point, where ``signoff`` uses 0.401 ohm a square and
1.6 um squares. A trial copy of the script with sign-off's values gave
17.00 mV on VDD and 18.00 mV on VSS on run 025's database, which matches
sign-off's 1-times drop scaled by 1.25 (16.9 and 18.3 mV). Until the
right resistance is settled, the SoC should budget the larger for the
block at 1.25 times peak power: 16.9 mV on VDD and 18.3 mV on VSS. Run
029's sign-off drop scaled by 1.25 gives 16.9 and 18.1 mV, within that
budget.

On the estimate basis, run 023's database gave 10.20 mV on VSS with the
same case, and run 025's 7.13 mV. In run 023 the clock buffer
``clock_tree_154`` (BUFx24, 51.3 uW at 1.25 times) stood at the east end
of a row that the halo of ``banks1.banks[2]`` cuts short, where the VSS
rail at y = 129.60 um runs 4.2 um past its last via stack. All of the
buffer's current ran along that stub of M1 and M2. Run 025's tree places
the same buffer (``clock_tree_152``) one row higher, on a rail fed from
both ends, where the drop is 5.58 mV. With that buffer's power set to 0,
run 023's database gave 7.21 mV, and with its power moved onto the cell at
the stub's end, run 025's gave 9.91 mV. In run 029 the worst points on
this basis are again clock tree buffers, ``clock_tree_150`` (9.78 mV on
VDD) and ``clock_tree_7`` (11.54 mV on VSS); their rails were not
analysed.

The SoC's drop from its supply to the block's bumps must therefore stay
within 21 mV less the block's own drop, on each rail: 4.1 mV on VDD and
2.7 mV on VSS with the budget above.

Views
-----

``make eco-views`` writes release 1.4's hand-off views from its final
database into ``build/flow/1.4/views/``, after the GDS stage. Release
1.4's abstract and mode constraints (run 031) equal release 1.3's byte for
byte. In its models the clock-to-output arcs of ``s_axi_rvalid`` and seven
``s_axi_rdata`` bits are 6.2 to 8.3 ps shorter at SS, because the ECO
routed the register reset's buffered net again, and every other entry
moved by 0.45 ps at most. Release 1.3's abstract (run 029) equals release
1.2's byte for byte. Its models and mode
constraints are those of a new layout: against release 1.2's, the largest
entries of the arcs' tables at SS moved by -131.6 to +125.6 ps, most at
``scan_out`` and ``s_axi_rdata``, and the ``clk`` budgets take another
reference register, the flop nearest the mean clock arrival.
``make views-check`` holds each model to the database it was written
from (run 029: largest difference 1.51 ps, a clock-to-output arc at SS).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - ``concealer.gds``
     - the layout, copied from ``make flow-gds``
   * - ``concealer.lef``
     - abstract: signal pins, the 24 supply pads on M9, and an obstruction
       over the outline on M1 to M9 that leaves each pin and pad open by
       the layer's spacing
   * - ``concealer.v``
     - the final netlist, with scan and the ECO cells
   * - ``concealer_func.sdc``, ``concealer_capture.sdc``,
       ``concealer_shift.sdc``
     - the block's constraints of each mode for the top, with their values
       filled in and the written reason above every exception
   * - ``concealer_SS.lib``, ``concealer_TT.lib``, ``concealer_FF.lib``
     - timing models at each corner
   * - ``concealer_SS.spef``, ``concealer_TT.spef``, ``concealer_FF.spef``
     - extracted parasitics. The kit has one set of extraction rules, so
       the three files are the same but for their date line.

The mode constraints keep the clocks, the case analysis, the reset bounds
and the port budgets, each budget against the register nearest the mean
clock arrival (``-reference_pin``). They leave out the clock uncertainty,
the derates, the input drivers and the output loads, which are the top's
own, and they do not propagate the clocks.

Reading the constraints
^^^^^^^^^^^^^^^^^^^^^^^

Every ``-reference_pin`` is the clock pin of a register inside the block,
so the mode constraints can only be read where the block's own netlist is
loaded. They are meant to be read in one way:

- with the block's routed netlist (``concealer.v``) and the parasitics of
  the corner (``concealer_<corner>.spef``), either for the block alone or
  with the block flat in the top's netlist,
- with one mode and one corner a session, because OpenSTA can neither
  replace nor unset an input delay that has a reference pin,
- with propagated clocks, so that each budget counts from the clock
  arrival at its reference register and not from the ideal edge.

In a flat top every name is taken below the block's instance, and the port
budgets are dropped, since the top's own paths run through the block's
pins.

Timing against the models
^^^^^^^^^^^^^^^^^^^^^^^^^

A top that times the block through its Liberty model has no register pin
to refer to and reads none of the mode constraints. It uses the model's
arcs instead. Each setup, hold and clock-to-output arc counts from the
edge at the ``clk`` or ``axi_clk`` pin and already contains the block's
clock insertion and its own part of the port path, so the top times its
side of every port path against the arcs and needs no budget from the
block. The top sets no latency for the block's tree, so the insertion is
not counted twice, and balances the registers that talk to the block
against the insertion below.

.. list-table:: Clock insertion in run 025's models, rising edge at the pin
   :header-rows: 1
   :widths: 16 12 36 36

   * - clock
     - corner
     - model clock tree path, min / max (ps)
     - flops, from the Clocks table, min / max (ps)
   * - ``clk``
     - SS
     - 232.0 / 308.2
     - 255.1 / 322.3
   * - ``clk``
     - TT
     - 186.6 / 253.0
     - 202.6 / 262.4
   * - ``clk``
     - FF
     - 163.3 / 225.9
     - 175.6 / 232.5
   * - ``axi_clk``
     - SS
     - 281.0 / 316.3
     - 305.1 / 330.9
   * - ``axi_clk``
     - TT
     - 218.8 / 250.7
     - 234.9 / 260.4
   * - ``axi_clk``
     - FF
     - 185.6 / 215.6
     - 197.3 / 222.4

Both columns are nominal. The model's figures are its
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, written with an
ideal edge at the pin. The Clocks table drives the pin through a BUFx2 and
counts the flops only, and its figures lie 7 to 24 ps higher. We did not split that difference
further. Note that the setup and hold arcs are scalars, so the SoC's clock
transition at the pin does not change them. The models are written in
``func`` only and have no arc at ``test_mode`` or ``scan_en``, so the
``capture`` and ``shift`` modes are timed with the netlist and the mode
constraints.

Building the views
^^^^^^^^^^^^^^^^^^

``flow/tcl/10_views.tcl`` works one corner at a time, in an OpenROAD
session of its own, because a model written with several corners loaded
takes the slow corner's delays into the fast view. For each corner it
reads the final database, that corner's standard-cell Liberty and the
macros' typical Liberty, extracts the parasitics, writes the SPEF and
reads it back. It then reads the ``func`` constraints, sets ideal drive on
every input and propagated clocks, takes off the uncertainty and the
derates, and writes the timing model with ``write_timing_model``. At TT it
also writes the abstract, the netlist and the mode constraints. The models
therefore carry:

- nominal delays at their corner from the extracted wires, with the
  block's clock insertion inside every arc from a clock pin,
- no OCV derate and no clock uncertainty, so the SoC applies its own to
  the model's arcs,
- no port budget, and no driver delay on the inputs (outputs are tables in
  the load).

Run 025's views were written by the current script and are committed in
``views/`` (the abstract, the Liberty models and the mode constraints);
they equal run 024's byte for byte. At SS their ``clk`` to ``out_valid``
arc is 648.8 ps rising at 1.44 fF (run 023: 632.9 ps), and the ``clk``
pin's longest clock tree path is 308.2 ps rising and 330.2 ps falling
(the shortest 232.0 and 248.5 ps). Its abstract's obstruction reaches the
north edge at y = 186.03 um, and each mode's constraints give every port
delay against a ``-reference_pin``. ``make views-check`` on run 025's
database: the abstract passed, and each corner's model agreed with the
database's own timing at 1,618 arcs within 1% or 0.5 ps (largest
difference 1.27 ps, a clock-to-output arc at SS, as in run 023).

``make views-check`` also reads each mode's constraints in the way given
above, on the hand-off netlist with the TT Liberty, one mode a session
(``scripts/check_view_sdc.tcl``). It reads no parasitics, since none of
its findings depends on wire delay. It fails on any message from the
reader (a name that matches nothing, an unknown pin or command), on an
input other than a clock without an input delay, an output without an
output delay, an unclocked register or an unconstrained endpoint, and on a
missing file. On run 023's views the ``func`` and ``capture`` constraints
read without a message, with all 364 inputs other than the clocks and all
143 outputs constrained and no endpoint unconstrained. The ``shift``
constraints failed. They hold ``scan_en`` at 1, and OpenSTA then takes the
output of every clock gate as constant, so no clock reaches the registers
behind the gates, the ``clk`` reference register among them. That left
31,597 endpoints unconstrained, among them 80 ``out_data`` and 14
``scan_out`` ports. The same file without that case analysis passed, and
so did all three modes of run 024's and run 025's views, where ``shift``
times ``scan_en`` as an input: 364 inputs and 143 outputs constrained, no
endpoint unconstrained. A copy of the ``func`` constraints with ``desc_valid`` misspelt failed on
two STA-0366 warnings and on ``desc_valid`` without an input delay.

The views of run 019 came from an earlier version of the script and must
not be used. Its Liberty models have no wire delay, because the script
wrote the SPEF but never read it (at SS, 320 ps for ``clk`` to
``out_valid`` at 1.44 fF against 611 ps with the SPEF read). It wrote one
SDC, for ``func``, whose port delays count from the clock edge at the pin,
and its abstract's obstruction stops 0.34 um short of the north edge.

Estimates
---------

Some figures rest on models that the kit gives only in part, and are
estimates:

- The SRAM macros have a typical Liberty view only. Timing derates them
  by 10%, twice the 5% of the standard cells, and every path that touches
  a macro is an estimate. The SS and FF timing models load the same
  typical macro view.
- The macros have no power model beyond their Liberty tables. ``signoff``
  adds 2.5 mW to each 256x64 bank and 1.0 mW to each other macro, 25 mW in
  all, to their Liberty power, and ``make ir-peak`` does the same by
  default at 1.25 times peak power. Power and both IR figures are therefore
  estimates.
- The workload's activity comes from a simulation without cell delays, so
  glitch power is left out.
