008 Placement stopped on the scan enable endpoints
==================================================

The RTL of commit 8750c5a was placed with the flow constraints
(``flow/concealer_flow.sdc``) for the first time. That mode leaves
``test_mode`` and ``scan_en`` free, so that capture and shift register paths
are repaired together with the functional ones, and it then cut every path
from the two pins. Synthesis gave 133,101 cells and the die 275.13 x
184.68 um.

Global placement, repair and detailed placement ran for 40 minutes, and the
stage then stopped at its own constraint check before it wrote the
database::

   Warning: There are 21803 unconstrained endpoints.
   Error: 5_place.tcl, 92 check_setup found problems

Cause and fix
-------------

With the false path, the SE pins of the 21,625 scan flops and of the clock
gates had no constrained path left, so they counted as unconstrained
endpoints. The flow mode now bounds the paths from both pins to two core
periods and cuts only their hold (commit e769b6a). The bound keeps the two
fanout trees buffered, and no hold buffers go into them. A constraint check
on an earlier placed database passed with the new file.

The same run showed why the enables must not be held constant in the flow.
A trial global route of run 006's database, placed with ``scan_en`` held at
0, stalled in its first extra iteration for over 20 minutes. The unbuffered
scan enable net had 21,626 pins (``GRT-0002 Maximum degree: 21626``). With
the enable free, the first ``repair_design`` inserted 2,841 buffers in 383
nets, against 1,051 in 364 nets in run 006.

Unchecked
---------

No timing or congestion figures were kept, since the database was not
written. The global placement's own estimate gave 0.08% overflowed tiles
and a top 0.5% congestion of 0.97.
