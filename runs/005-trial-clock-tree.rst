005 Trial clock tree
====================

A trial tree was built on the placed database of run 003 with
``flow/tcl/6_cts.tcl``: LVT BUFx12 as root and tree buffer, sink
clustering, clock wires estimated on M5, and the 13 macro clock pins hung on
the nearest register leaf after the tree was built. The stage took 3.6
minutes.

.. list-table::
   :header-rows: 1

   * - clock
     - flops
     - insertion min / mean / max (ps)
     - skew (ps)
     - limits (ps)
   * - clk
     - 20,349
     - 582 / 632 / 739
     - 157
     - 350 and 80
   * - axi_clk
     - 58
     - 214 / 222 / 266
     - 52
     - 350 and 80

The core tree misses both limits. The macro clock pins arrive at 636 to
690 ps, inside the flop spread. With no repair after the tree, and the port
budgets taken from the mean arrival, slack at the slow corner is:

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - func
     - -210.9
     - -168,207.9
     - -364.8
   * - capture
     - -185.1
     - -2,890.7
     - -364.8
   * - shift
     - 7,371.1
     - 0
     - -364.8

The loss against placement follows from the skew.

Diagnosis
---------

The tree builder reported that the root net ``clk`` drives the 183 clock
gates as its sinks, with an average sink wire of 376 um, and that each gate
then gets a tree of its own, up to seven levels deep::

   [INFO CTS-0098] Clock net "clk"
   [INFO CTS-0099]  Sinks 183
   [INFO CTS-0101]  Average sink wire length 375.87 um
   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0099]  Sinks 2812
   [INFO CTS-0102]  Path depth 6 - 7
   [INFO CTS-0036]  inserted 96 delay buffers

So the insertion is the sum of a trunk from the south-west corner to gates
spread over the whole 282 x 190 um die, the gate itself, and a second tree
below it, and the latency balancing between gated and free branches adds
the delay buffers. The plan's figure of about 300 ps was for a 200 x 133 um
die with a single-level tree.

A second tree with tighter clusters (``-sink_clustering_size 30
-sink_clustering_max_diameter 60 -balance_levels``) gave 565 / 622 / 717 ps
and 152 ps of skew on ``clk``. Clustering settings therefore move the
figures by a few percent only, which supports the diagnosis above.

Next steps
----------

- Build the root trunk from the corner to the clock gates by script, at
  double width and spacing on M6 and M7, and let the tree builder grow only
  the gate subtrees (``clock_tree_synthesis -clk_nets``).
- Merge enables in RTL so that fewer of the 183 gates each need a tree of
  their own.
- Repeat with the die that a smaller netlist gives.

Unchecked
---------

Only the slow corner was measured. Timing repair after the tree, hold
repair at the fast corner and the shift-mode hold repair were not run.
