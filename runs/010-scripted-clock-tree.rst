010 Scripted clock tree
=======================

The trial tree of run 005 missed both limits (739 ps latest, 157 ps skew),
because the tree builder treated the 183 clock gates as sinks of the root
and grew a deep subtree below each. ``flow/tcl/6_cts.tcl`` now builds the
tree by script:

- each SRAM gets a clock buffer at its pins, since its clock pins load as
  much as fifty flops;
- each clock gate is cloned, one clone per cluster of about 12 flops, with
  the enable and test enable shared, and flops without a gate get a leaf
  buffer, so that every flop sits behind exactly one leaf driver;
- a buffer trunk runs from the south-west pin east and then north to the
  centre of the registers, and a balanced tree of four levels feeds the
  leaf drivers from there;
- four passes size the leaf drivers toward the mean arrival, with a 60 ps
  slew guard at the clock pins;
- ``axi_clk`` has its own trunk and gets delay buffers at its tap until its
  mean matches that of ``clk``.

The attempts were made on a copy of run 006's database, with placement
parasitics and clock wires estimated on M5. Insertion is the latest rising
arrival at the flops from the clock port.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - clk at SS, min / mean / max (ps)
     - skew at SS (ps)
   * - run 005
     - tree builder
     - 582 / 632 / 739
     - 157
   * - A1
     - LVT, clusters of 24, four levels
     - 371 / 401 / 465
     - 95
   * - A4
     - wide leaf clusters split
     - 371 / 399 / 450
     - 80
   * - S1
     - A4 in SLVT
     - 319 / 344 / 387
     - 68
   * - S4
     - clusters of 12, SRAM buffers
     - 293 / 325 / 356
     - 63
   * - F2
     - single-flop clusters allowed, slew guard
     - 289 / 322 / 358
     - 69
   * - L5
     - F2 in LVT
     - 341 / 377 / 421
     - 80

Distance sets the floor. The farthest flops lie about 440 um of wire from
the south-west pin, and a repeated buffer chain costs about 0.5 to 0.6 ps
per um on the M5 estimate. Of the latest arrival, about 10 ps is spent at
the port, 145 ps in the trunk, 30 to 50 ps in each tree level and 35 to
55 ps in the leaf driver. The plan's figure of about 300 ps was for a
200 x 133 um die.

We therefore made two departures from the plan. The clock buffers and
gates are SLVT, because the same tree in LVT ends at 421 ps. The trunk keeps
the default width at double spacing, because M6 and M7 allow a width of
0.032 um or of 0.16 um and more, so a double-width wire breaks the width
table.

A further fault was found on the way. ``estimate_parasitics`` gives the
clock wire RC only to nets of type CLOCK, and synthesis leaves gated clock
nets as SIGNAL, so they were estimated at the kit's signal RC. The stage now
marks every clock net CLOCK, which cut the trunk from 155 to 131 ps in a
test.

Result on the placement of this session
---------------------------------------

The stage ran on the placement of the RTL of commit 00e2a48 (132,540 cells),
with the flow constraints, in 14.8 minutes at 8 threads and 4.8 GB.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - min / mean / max (ps)
     - skew (ps)
   * - clk
     - SS
     - 283.5 / 320.8 / 357.0
     - 73.5
   * - clk
     - FF
     - 192.8 / 223.3 / 255.3
     - 62.6
   * - axi_clk
     - SS
     - 312.1 / 316.1 / 318.3
     - 6.2
   * - axi_clk
     - FF
     - 203.2 / 207.2 / 210.2
     - 7.0

The ``axi_clk`` mean is 4.6 ps (SS) and 16.1 ps (FF) below that of ``clk``,
within the 30 ps allowed. Skew meets 80 ps at both corners. The latest
arrival misses 350 ps by 7 ps at SS. The tree has 583 clock buffers and
1,563 gate clones. After repair, setup is -110.4 ps at SS and hold is
+16.4 ps (SS) and +7.6 ps (FF). The setup misses are the filter lane sums,
which the placement of this database had left at -124.9 ps because of the
scan enable bound of run 008.

Unchecked
---------

These are placement estimates. TT was read in a separate session on an
earlier attempt only. Capture and shift modes were not timed after the
tree.
