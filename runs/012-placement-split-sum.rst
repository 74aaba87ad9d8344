012 Placement with the carry-save level moved
=============================================

The RTL of commit 7e299ac (the fifth carry-save level
ahead of the sum register) was synthesized and placed with the flow
constraints bounded to the shift cycle. Synthesis gave 133,938 cells, the
die is 274.59 x 184.41 um, and 20,969 scan flops sit in 16 chains of up to
1,311 on ``clk`` and one of 56 on ``axi_clk``. Placement took 51 minutes at
6 threads. Slack is read with ``scripts/report_timing.tcl`` as in run 006.

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
   * - func
     - -57.9
     - -334.3
     - -6.4
   * - capture
     - -4.7
     - -39.3
     - +0.9
   * - shift
     - 7,437.6
     - 0
     - +0.9

The ``func`` mode misses the goal of -42 ps by 16 ps. The worst paths are
again filter lane sums, now from a ``lane.partial`` register through one
carry-save level and the carry-propagate add (-57.9 ps at
``engine0.horizontal[6].lane.sum[17]``). The add itself is the cause: the
path runs through about 20 AND-OR gates in a row, so synthesis maps the
adder as a ripple of carry terms. A log-depth carry network for the adders
(Yosys ships Kogge-Stone and Sklansky maps for its carry unit) is the next
change to judge at placement.

The tree stage on this database gave 286.8 / 321.5 / 354.2 ps min, mean and
max at SS with 67.4 ps of skew, and 196.9 / 224.1 / 252.1 ps with 55.2 ps
at FF. The ``axi_clk`` mean lies 16.4 ps (SS) and 26.5 ps (FF) below that of
``clk``.
After the tree, repair at SS left setup at -84.4 ps with a total of
-725.9 ps over 22 endpoints, all filter lane sums, and hold at +21.5 ps (SS)
and +5.3 ps (FF). Against run 010 (the old sum stage and a placement swamped
by the scan enable bound) the total fell from -14,525.7 ps to -725.9 ps.

The global route stage then ran on this database with the constraints read
with the tree built. Global routing left no overflow (26.4% of resources in
use). Repair at global route took setup from -102.1 ps over 938 endpoints
to -95.7 ps with a total of -2,013.1 ps, and added 581 hold buffers, leaving
hold at +22.2 ps (SS) and +9.7 ps (FF). The setup repair gives up on the
filter lane sums (``RSZ-0062``), so the carry-propagate add must get faster
before detailed routing is worth running on this RTL.
