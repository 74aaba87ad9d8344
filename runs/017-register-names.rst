017 Register names kept through synthesis, from a clean checkout
=================================================================

Run 016 passed every sign-off check but ``rtl``, which pairs the final
netlist's registers with the RTL's by name and leaves the fan-out of an
unpaired register unproved. This run changes synthesis so that every RTL
register with a load keeps its name and its own flop, and takes the frozen
RTL (7e299ac) through every stage by ``make signoff`` in a fresh clone of
the repository with an empty build folder.

Register names in synthesis
---------------------------

Each step was judged by ``signoff run --only rtl`` on the scan netlist
(a configuration that points ``odb`` at ``02_scan.odb``), which takes 10 to
24 minutes against 33 on the routed netlist.

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - rtl check on the scan netlist
   * - run 016 (memory step as synth's)
     - 136,110
     - (on the routed netlist) 6,505 of 19,715 next states differ; 2,119
       RTL and 1,560 netlist registers without a partner
   * - ``memory -nowiden``, and no ``memory_dff`` on the ten memories
       whose read address register it merges (a112b9c)
     - 134,910
     - 6,570 of 21,226 next states not proved (297 differ, 6,273 depend on
       an unpaired register); 364 RTL and 32 netlist registers without a
       partner; 316 of 1,106 macro inputs
   * - and no ``fsm`` pass, and ``-keepdc`` on every ``opt`` ahead of flop
       mapping (a1e27d6)
     - 136,865
     - pass: 21,346 of 21,346 registers' next states, clocks and resets,
       126 of 126 outputs and 1,106 of 1,106 macro inputs proved (594 s)

The 364 registers left by the first change fell in three groups, read from
the check's list of points:

- recoded state machines: ``fsm`` re-encoded eight, such as
  ``selector.phase`` (3 bits in the RTL, 8 in the netlist) and
  ``engine1.scheduler.state`` (3 and 6);
- merged equal registers: ``opt_merge`` kept one of each set of flops with
  the same inputs, such as ``column_load[0]`` to ``[6]`` of an engine,
  which the RTL computes alike for the columns of one lane group, and the
  per-element ``element_select`` copies of the alignment muxes;
- constant registers: ``opt_dff`` replaced flops with a constant input by
  the constant, such as ``partial[0][0]`` of each filter lane.

``opt_merge -keepdc`` does not merge flops whose power-up value has
unknown bits, and ``opt_dff -keepdc`` does not replace such a flop by a
constant; no flop here has an initial value. The last row's synthesis
has 21,794 flops and 270 clock gates against 21,013 and 244, and 1.3% more
cell area (25,330.6 against 25,011.9 um2).

A trial of the same synthesis with a plain ``opt_expr`` after each
``-keepdc`` opt (so that only flops are guarded) gave 136,416 cells and the
same slack as a1e27d6 on the scan netlist without wires (OpenSTA, SS,
``func``: +51.5 ps against +52.1 ps). ``-keepdc`` therefore does not
lengthen the logic, and was kept as committed.

Stages
------

``make signoff`` in the clone, eight threads, nothing else on the machine
but the rtl checks and short timing reports above. Times are wall clock.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis and scan
     - 13 min
     - 136,865 cells; ten memories left out of ``memory_dff``
   * - placement
     - 34 min
     - flow constraints -17.8 ps setup (TNS -123.1 ps), +12.2 ps hold;
       a112b9c's synthesis had placed at +3.5 ps through the same flow
   * - clock tree and repair
     - 13 min
     - setup -7.2 ps, hold +9.4 ps at SS (flow constraints)
   * - global route and repair
     - 32 min
     - 0 overflow; setup -25.6 ps at SS (TNS -236.5 ps), hold +22.1 ps
       (SS) and +9.9 ps (FF)
   * - detailed route
     - 47 min
     - 0 violations
   * - ECO, first form
     - stopped
     - extracted before: setup -9.8 ps at SS (TNS -42.1 ps), hold -0.2 ps
       at FF, one slew miss; 65 cells new or changed, 129 nets to route
       again; repair left setup at -9.8 ps. Its detailed route stopped
       with DRT-1231 (no access point for the SE pin of
       ``memory_test.acc_raddr[5]``, on the scan enable tree)
   * - ECO, with the retry (bd640ea)
     - 46 min, then stopped
     - the same repair (65 cells, 129 nets); the first route stopped on
       the same pin, the wires of 77 nets within 1 um of its cell were
       taken out, and the second route in the same session ended after 64
       iterations with 109 violations (62 shorts, 30 end-of-line
       keep-outs, 8 metal spacing and others); the stage failed and
       ``make signoff`` stopped there
   * - finish, GDS, own checks, sign-off
     - not run
     - no routed database past the ECO

The worst paths after routing all end on the top sum bits of
``blend.write_data`` (bits 31 and 63 of a word, -9.8 to -0.2 ps, seven
endpoints). They start at ``blend.beat_c``, look up the write place in
the PLACE table, select the old word from ``rdata_q``, and add the 16-bit
sums: 24 cells at placement. The same path was also the worst of run 016
and of a112b9c's placement (+6.1 ps there). The ECO sizes and swaps Vt
only, since rebuffering needs global routes that a routed database does
not give back, and it did not move these paths.

The rtl check on the routed netlist
-----------------------------------

``signoff run --only rtl`` with ``odb`` pointed at the routed database
before the ECO (``08_route.odb``, a configuration of its own in the
build folder) passed 6 of 6 items in 784 s: 21,467 of 21,467 registers'
next states, clocks and resets, 126 of 126 outputs and 1,106 of 1,106
macro inputs proved equal to the RTL, compared with ``scan_en`` and
``test_mode`` at 0. There is no netlist after the ECO, since that stage
failed.

What was not done
-----------------

- No whole sign-off run: the ECO stopped, so there is no final database
  or GDS of this synthesis. ``runs/signoff.csv`` still holds run 016's
  figures, and the README's sign-off figures are run 016's.
- The DRT-1231 stop is the one that ``signoff help closing`` (asap7, at 20,000 cells and more) describes for an ECO's
  route on a routed block. Taking out the nearby wires and routing again
  in the same OpenROAD session did not serve: the second route left 109
  violations. Not tried: writing the database after the failed route and
  routing again in a new session, or taking out the wires of the scan
  enable net's other pins first.
- The setup miss on ``blend.write_data`` was not repaired. The run of
  a112b9c's synthesis placed at +3.5 ps through the same flow, and run
  016 ended at +6.7 ps, so this path's margin differs by some 20 ps
  between runs of the same flow on nearly the same netlist. Not tried: useful skew on the ``blend.write_data``
  flops, whose outputs go straight to the accumulator macros.
