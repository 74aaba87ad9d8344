019 Input hold in the ECO: the whole sign-off passes
====================================================

Run 018 passed every sign-off check but ``slack``, where one input path
missed hold by 1.3 ps at FF. This run adds ``flow/tcl/eco_ports.tcl`` to
the ECO (0ff4206) and takes run 017's routed database (frozen RTL 7e299ac,
the synthesis that keeps every register's name) through the ECO, the
final database and the GDS again, in a fresh clone with a copy of run
018's build folder; only the ECO and later stages ran, since no other
stage's inputs had changed.

The change
----------

signoff times one corner at a time, and its ``at_mean_arrival`` then
takes as the reference of the input budgets the register nearest the
fast corner's mean clock arrival. The flow loads both corners and takes
the register nearest both means, which is clocked earlier at FF, so the
flow read input hold at FF about 10 ps better: ``fill_data[2]`` to
``fill.beat_buffer[0][2]`` was +8.8 ps in the ECO's extracted report of
run 018 and -1.3 ps in signoff. Register-to-register hold agreed: signoff
read none under +9.6 ps.

After its hold repair the ECO now puts a BUFx2 in front of each flop data
pin (D or SI) that an input port reaches with under 20 ps of hold slack
at FF, where the pin has 60 ps or more of setup slack at SS. A trial on
run 018's database took ``fill_data[2]`` from +8.8 to +16.5 ps in the
flow's view, for 26 ps of its 138 ps of setup slack.

The ECO
-------

``make flow-gds`` (eight threads), 63 min for the ECO, final database and
GDS:

- useful skew as in run 018: 21 buffers, 42 flops;
- repair: 1 slew buffer, 75 hold buffers (71 endpoints), then 83 input
  delay buffers (one pin left out: a clock gate's enable from
  ``fill_valid``, +17.0 ps); 180 cells new or changed;
- detailed route of all 147,706 nets: 37 min 47 s, violations 36,972,
  5,554, 3,614, 120, 6, 0; peak 30.7 GB;
- extracted (flow constraints): setup +7.9 ps at SS, hold +20.1 ps (SS)
  and +6.0 ps (FF), 0 slew or capacitance misses.

Sign-off
--------

``signoff run signoff/concealer.toml -D flow=<this clone's build>/flow
-j 10 --record`` from the project folder ended ``SIGNOFF FAIL ... failed:
slack`` after 42 minutes, with every timing item met and one fail of the
check itself:

::

    FAIL  slack        54 of 55 items passed, 1420 s
            fail pending/*: nothing fails under the pending row concealer:slack: remove the row

The row was removed (c4826db), and the same command without ``--record``
(``-j 12``) was run again on the same database. It ended after 40 minutes:

::

    PASS  slack        54 of 54 items passed, 1332 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS concealer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures below are of both runs, which read the same database.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (TNS)
     - hold
   * - func, capture
     - SS
     - +7.9 ps (0), ``blend.beat_c[2]`` to ``blend.write_data[2][31]``
     - +20.1 ps
   * - func, capture
     - TT
     - +114.4 ps (0)
     - +13.4 ps
   * - func, capture
     - FF
     - +155.8 ps (0)
     - +6.0 ps, ``control.bias_seen[8]`` to ``control.select_bias[8]``
   * - shift
     - SS, TT, FF
     - +7.42, +7.58, +7.67 ns (0)
     - +20.1, +13.4, +6.0 ps

Output setup and hold: +41.2 ps and +33.7 ps at worst. Slew 0.306 ns at
most (0.32), capacitance 15.7 fF at most; clock slew at TT 40.0 ps (60);
port skew 38.9 ps at SS (42.1). IR drop 1.94% (VDD) and 2.08% (VSS);
power 124.2 mW (TT, workload). Routing: 0 violations, opens or shorts;
DRC and LVS pass, 0 wires missing from the GDS; the rtl check passed 6 of
6 items on the final netlist (888 s).

``make -k own-checks`` in the clone passed in 24 min: utilization 58.0%,
SLVT 19.1% of 146,965 cells, insertion 274.3 to 344.9 ps and skew 70.6 ps
at SS (TT 61.3 ps, FF 57.3 ps), ``axi_clk`` mean +0.6, -12.2 and -19.5 ps
from ``clk``, scan shift through 17 chains, 0 unknown of 768 control values
after reset, and the memory BIST with its planted fault.

What was not done
-----------------

- ``make signoff`` was not run as one target from an empty build folder:
  synthesis to detailed route ran so in run 017, and the ECO onward ran
  here from a copy of that build folder.
- The ECO's guards (a net without a guide, a flop without a clock net)
  were not seen to fail on a bad input.
- Setup at SS stands at +7.9 ps on the same ``blend.write_data`` path as
  in run 017; the margin is thin, and a change before the ECO moves it.
