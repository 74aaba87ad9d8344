011 Global route
================

The tree database of run 010 (RTL of commit 00e2a48) was taken through
``flow/tcl/7_groute.tcl``. Global routing itself took 35 seconds and left no
overflow on any layer, with 26% of the derated resources in use::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              726417        392402           54.02%             0 /  0 /  0
   M3             1409570        612318           43.44%             0 /  0 /  0
   M4             1185651        421401           35.54%             0 /  0 /  0
   M5             1210809        116540            9.62%             0 /  0 /  0
   M6              937995        126575           13.49%             0 /  0 /  0
   M7              952983          1555            0.16%             0 /  0 /  0
   Total          6423425       1670791           26.01%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1226405 um

Repair on false endpoints
-------------------------

Setup repair at global route then ran for 20 minutes over 1,168 endpoints
without finishing an iteration, starting from -281.0 ps at ``nbr_ready``.
The stage had read the constraints without ``::clock_tree_built``, so the
port budgets counted from an ideal clock against a 300 ps tree. The output
paths lost the tree's delay and the input paths gained a hold miss of the
same size (-273.4 ps at ``scan_in[16]``). We stopped the run, and the stage
now marks the tree as built before it reads the constraints (commit
fdde0d3). A copy of the stage without repair wrote the database, and read
again with the tree marked, it gives:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - SS
     - -135.3
     - -33,219.3
     - +12.2
   * - FF
     - +144.4
     - 0
     - -3.3

The setup misses are the filter lane sums (-135.3 ps at
``engine0.vertical[4].lane.sum[21]``), the blender write data and one
matcher ring register. The whole stage without repair took 9.2 minutes and
6.5 GB at 8 threads, and placed 185,464 fill and decap cells.

The detailed route stage then stopped twice at its first line (ORD-0013 for
parasitic settings without Liberty units, and DRT-0509 for
``-bottom_routing_layer``), and was fixed in commit 7308861.

Unchecked
---------

The repair of the stage, now with the tree marked as built, has not run to
its end on this database.
