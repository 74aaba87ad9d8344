026 Release 1.2 trial: the ID register by functional ECO on release 1.1
=========================================================================

Release 1.2 adds the identification register ``ID`` (0x018, 0xC0CE0102)
by a functional ECO on release 1.1's final database (``flow/README.rst``,
Release 1.2 ECO). This run tried the ECO stage on run 025's database and
took the result through ``signoff``. It found one fault in the ECO, which
run 027 repairs.

The run
-------

The build folder held run 025's release 1.1 stages, copied, with the
synthesis and the scan database made again from the release commit by
``make flow-synth flow-scan`` (the synthesis equal to run 025's but for
its source paths, the scan database equal byte for byte) and every stamp
written for the current scripts. ``make eco-cone`` made the 1.2 synthesis
(137,334 cells against 1.1's 136,865) and its cones, and ``make signoff
FLOW_THREADS=8 SIGNOFF_THREADS=7`` then ran only the ECO, the GDS, the
views and the sign-off, from 19:06:53 to 20:33 (ECO 35 min 28 s).
``make test-xcheck``, ``make ir-peak`` on both bases and ``make
views-check`` ran beside it on the same database.

Before this run the ECO stage had been tried once more on run 025's
database without the hold step. Its route read hold at 0.8 ps at FF at
``banks1.banks[0].window_bank.memory/wd_in[18]``, behind the slew repair's
buffer: the gate's input no longer waits for the slow edge of the 93 um
net, and the new route is shorter than the old detour. The hold step and
the slew repair's wire-free estimate come from that trial.

The ECO
-------

.. code-block:: text

   eco: before slow setup 7.4 ps (total 0.0), hold 22.7 ps (total 0.0)
   eco: before fast setup 145.3 ps (total 0.0), hold 7.6 ps (total 0.0)
   eco: 233 cells added, 92 dead gates removed
   slew repair: before _137024_/A2 318.1 ps
   slew repair: eco12_slew24790 (BUFx4f_ASAP7_75t_L) drives 2 loads of banks1.bank_wdata[0][18]$_DFFE_PP_/QN
   eco: banks1.banks[0].window_bank.memory/wd_in[18] hold -17.4 ps, setup 200.9 ps: delay buffer added
   eco: 24 delay buffers
   eco: 0 base cells resized, 0 moved; 389 nets to route, 156 of them rerouted
   eco: after slow setup 7.4 ps (total 0.0), hold 22.7 ps (total 0.0)
   eco: after fast setup 145.3 ps (total 0.0), hold 7.6 ps (total 0.0)
   eco: after read data fast min slack 15.0 ps at registers.read_data[13]$_SDFFE_PP0P_/D

``signoff`` passed every check but ``rebuilt`` (30 passed), which failed
because ``views/`` still held release 1.1's models and constraints. The
frozen check gave 258 cells added, 92 removed, 0 resized, 0 moved and 498
nets rerouted. Setup and hold equalled run 025's in every mode and corner,
and the worst data slew at SS fell from 0.3181 ns to 0.2959 ns.

The fault
---------

The new models showed every AXI4-Lite output later at SS: 214 of the SS
model's 1,904 table entries moved by more than 1% or 0.5 ps, the largest
by 101.3 ps (``s_axi_rdata[9]``, 769.9 against 871.1 ps), and
``s_axi_arready`` by 91.5 ps (657.1 against 748.6 ps). These paths start
at the ``axi_clk`` reset synchronizer, ``register_reset.second_stage``,
whose DFFHQNx1 drove only one buffer in release 1.1. The ECO hooked the
new cone onto the flop's own output net, which then carried 14.9 fF, and
the flop's delay rose from 52.5 to 115.4 ps at SS. Slack at
``s_axi_arready`` stayed at +383.8 ps, so no check failed, but the top
would have lost 100 ps of its budget. From run 027 on, a register's cone
starts behind the buffers that repair put on its output, as a port's
does.

Other results
-------------

- ``make test-xcheck`` passed (0 of 1,781 gates unknown), and ``make
  views-check`` passed: abstract; models at SS, TT and FF with 1,618 arcs
  each, largest difference 1.18, 0.89 and 0.74 ps; the three modes'
  constraints.
- ``make ir-peak``: 155.20 mW analysed, VDD 15.22 mV, VSS 16.32 mV (Liberty
  plus estimate); 89.11 mW, 6.84 and 7.13 mV (estimate alone). Both equal
  run 025's.
- The abstract equalled release 1.1's byte for byte. The mode constraints
  did not: each ``clk`` budget's reference register, the register nearest
  the mean clock arrival at TT, changed from ``engine0.beat_word[16]`` to
  ``matcher0.sum_4[3][6]``. The first one's clock arrives 0.68 ps earlier
  after the ECO (224.40 against 223.72 ps, views' TT parasitics), the
  second one's within 0.01 ps of before (223.35 ps). The tree's cells,
  places and sinks are unchanged (frozen check), so the shift comes from
  the ECO's route near the clock wires; which wire was not traced.

Not checked
-----------

The scan, capture-gate, reset and BIST checks ran in ``make signoff`` and
passed; they were not compared in detail here, since run 027 replaces
this database.
