001 First synthesis of the full RTL
===================================

We synthesized the complete RTL at both accepted lane counts with the
settings of ``flow/config.mk`` (slow corner, LVT first, empty adder map,
``-noabc``, clock gating of reset-free enables) and swapped the flops for
scan.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - flops
     - clock gates
     - area with macros (um2)
   * - 7
     - 135,071
     - 20,319
     - 191
     - 24,400
   * - 8
     - 149,307
     - 20,407
     - 183
     - 26,125

The plan estimated 50,000 cells. At eight lanes the netlist is three times
that, with 10,660 buffers and ties, so about 138,600 cells count against the
locked ceiling of 1.5 times 100,000. The ceiling is met with 8% to spare,
and the plan's own 50,000 target is missed. The flops alone are 20,400, of
which each interpolation engine holds about 5,300 (1,792 in its column
window, 1,056 in its skid buffer). The cell count is for the RTL owners to
reduce, since no flow setting changes the register count.

The Vt mix at synthesis is 22,827 LVT, 107,089 RVT and 19,378 SLVT cells
(13% SLVT).

Consequences for the floorplan
------------------------------

The scan netlist holds 21,270 um2 of standard cells and 6,496 um2 of
macros. At 54% utilization and 3:2 this gives a core of 277.61 x 185.22 um
and a die of 281.93 x 189.54 um, against the plan's first estimate of about
200 x 133 um. The bump grid then holds 6 x 4 bumps, 12 on each rail.

Unchecked
---------

The netlist was not simulated here. The RTL was still being edited while
these runs were made, so the counts move with it.
