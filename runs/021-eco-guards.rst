021 The ECO's guards on bad input
=================================

The ECO stage has three guards that no run had met. ``delay_late_captures``
(``flow/tcl/eco_skew.tcl``) stops on a selected flop whose clock pin is on
no net, or on a net that is not a clock net, and ``flow/tcl/8_eco.tcl``
stops before the full detailed route on a net of two or more pins without
a global route guide. We made bad copies of run 019's routed database and
ran the stage on them with the flow's files untouched, so that no stamp
changed.

Inputs
------

The stage reads only ``08_route.odb`` and ``08_route.spef`` from the build
folder. Each bad build folder holds an altered copy of run 019's
``08_route.odb`` and a link to its SPEF. The databases were made with short
odb scripts kept outside the repository, for example:

::

    read_db <run 019 build>/flow/08_route.odb
    set block [ord::get_db_block]
    foreach name {_043318_ _111246_ clock_leaf_clk_198_out} {
        [$block findNet $name] clearGuides
    }
    write_db <bad build>/flow/08_route.odb

The stage was run from the project folder with the command of
``make flow-eco``, at two threads:

::

    FLOW_BUILD=<bad build>/flow FLOW_SETTINGS=flow/settings.tcl \
        openroad -exit -no_init -no_splash -threads 2 flow/tcl/8_eco.tcl

A watcher read the log every second and killed the run once a guard had
been passed, so that the detailed route never got past reading the
design.

.. list-table::
   :header-rows: 1

   * - build
     - change to ``08_route.odb``
     - result
     - time
   * - guide
     - guides of ``_043318_``, ``_111246_`` and ``clock_leaf_clk_198_out``
       cleared
     - stopped on 2 nets without a guide
     - 308 s, 6.0 GB
   * - touched net
     - guides of ``clock_leaf_clk_198_out`` cleared
     - guard passed, killed as the router started
     - 343 s, 6.2 GB
   * - clock
     - ``CLK`` of ``blend.write_data[1][31]`` disconnected,
       ``clock_leaf_clk_198_out`` typed ``SIGNAL``
     - no guard fired, killed after the useful skew
     - 136 s, 4.7 GB

Times are from the start of OpenROAD, and memory is the peak resident size
sampled each second.

Nets without a guide
--------------------

The two nets of two pins were chosen because run 019's ECO left them alone.
A comparison of run 019's ``08_route.odb`` and ``08_eco.odb`` showed that
the ECO moved or resized no existing cell and that its 180 new cells lie
about 44 um or more from the middle of either net.
``clock_leaf_clk_198_out`` is the leaf net whose flops the useful skew
moves onto a new buffer, so the ECO changes it.

The stage repaired the block with the same figures as run 019 and
stopped after 308 s:

::

    eco: 180 cells new or changed, 0 removed, 342 nets to route again
    eco: repaired slow setup 7.6 ps (total 0.0), hold 19.6 ps (total 0.0)
    eco: repaired fast setup 145.3 ps (total 0.0), hold 8.0 ps (total 0.0)
    eco: repaired 0 slew and 0 capacitance violations
    [INFO DPL-0001] Placed 189371 filler instances.
    Error: 8_eco.tcl, 174 the ECO found 2 nets of two or more pins without a global route guide

The incremental global route wrote new guides for the leaf net, which the
ECO had changed, and none for the two nets it had not touched. In the
control run, only the leaf net's guides were cleared, and the guard passed:

::

    eco: wires of 147706 nets taken out; every net of two or more pins has a guide
    [INFO DRT-0149] Reading tech and libs.
    [INFO DRT-0150] Reading design.

It was killed in the same second, while the router was still reading the
design. The guard therefore stops on a net that lost its guides before
the ECO and that the ECO leaves alone. A net that the ECO changes gets new
guides.

Clock pins
----------

Neither clock guard can be reached from an input database.

A flop with its ``CLK`` pin disconnected has no clock, so its D pin is no
longer a setup endpoint and ``find_timing_paths`` does not return it.
``blend.write_data[1][31]`` was the worst endpoint of run 019 (-9.8 ps,
total -42.1 ps). Without its clock, the stage read the following, and the
useful skew started at the next flop:

::

    eco: before slow setup -9.7 ps (total -32.4), hold 12.6 ps (total 0.0)
    useful skew: blend.write_data[2][31]$_DFF_P_ setup -9.7 ps, hold 66.7 ps, output setup 536.7 ps, clock 319.5 ps

The SPEF reader warned twice for each corner that the pin was no longer
on its net (STA-1651).

The same run had ``clock_leaf_clk_198_out`` typed ``SIGNAL``, and it still
put the nine flops left on that net onto a new buffer, as in run 019, which
had ten. A script with the stage's opening lines printed the net's type
after each step. The type was ``SIGNAL`` after ``read_db``, after the SPEF
and after the timing queries that ``delay_late_captures`` makes, and it was
``CLOCK`` after ``global_route -start_incremental``, which ``8_eco.tcl``
calls before ``delay_late_captures``. The global router marks the nets
that carry a clock as clock nets when it starts. Every flop that the setup
query selects is clocked, so its clock net is marked before the check
reads it.

To see the check itself fail, a script read the same bad database with the
stage's opening lines, sourced ``eco_skew.tcl`` unchanged and called
``delay_late_captures`` without the global route. It stopped after 145 s:

::

    Error: skew_without_groute.tcl, 17 useful skew: blend.write_data[2][31]$_DFF_P_ is clocked by clock_leaf_clk_198_out, not a clock net

What was not done
-----------------

- The guard on a flop whose clock pin is on no net was not seen to fail.
  No database can reach it, because an unclocked flop is not a setup
  endpoint.
- The guard on a net that is not a clock net failed only outside the
  stage. Inside it, the incremental global route marks the net first, so
  the guard cannot fire while that order stays.
- The guide guard prints a count only. The two nets were identified by the
  count and the control run, not by the tool.
- The other stops of the stage (a selected flop that drives nothing, a
  skew buffer not found, route violations and unrouted nets) were not
  driven.
- The runs used two threads rather than eight. The repair's summary lines
  matched run 019's log.
- No script was added to the repository. The bad databases and logs stay
  in a build folder outside it.
