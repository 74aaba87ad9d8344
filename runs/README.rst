Runs
====

Runs 001 to 005 are at LANES = 8 unless noted, and later runs at LANES = 7.
Slack is at the slow corner with 5% derates, 10% on the macros and 25 ps of
setup uncertainty, in the ``func`` mode, from placement parasitics. Hold
before the tree is read with ideal clocks. Runs 010 and 011 read the flow
constraints with the tree built, from placement and global route parasitics,
and give hold at SS and FF. Figures that rest on the macros' typical-only
Liberty are estimates. The DRC column counts the router's own markers.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - :doc:`001-first-synthesis`
     - scan netlist
     -
     -
     -
     -
     -
     - 27,766 (cells 21,270, macros 6,496)
   * - :doc:`002-scan-enable-at-speed`
     - placement, stopped in repair
     - -2,874.7
     - -26,945,912
     -
     -
     -
     -
   * - :doc:`003-placement`
     - detailed placement
     - -63.9
     - -2,094.0
     - -6.3
     -
     -
     - 29,021 (cells 22,525)
   * - :doc:`004-flow-checks-on-bad-input`
     - checks only
     -
     -
     -
     -
     -
     -
   * - :doc:`005-trial-clock-tree`
     - trial clock tree
     - -210.9
     - -168,207.9
     - -364.8
     -
     -
     -
   * - :doc:`006-placement-seven-lanes`
     - detailed placement
     - -29.3
     - -143.8
     - -6.3
     -
     -
     - 26,518 (cells 20,022)
   * - :doc:`007-mutants`
     - function only
     -
     -
     -
     -
     -
     -
   * - :doc:`008-placement-stopped-on-enables`
     - placement, stopped at its constraint check
     -
     -
     -
     -
     -
     -
   * - :doc:`009-coverage`
     - function only
     -
     -
     -
     -
     -
     -
   * - :doc:`010-scripted-clock-tree`
     - clock tree and repair
     - -110.4
     - -14,525.7
     - +16.4 (SS), +7.6 (FF)
     -
     -
     - 28,192 (cells 21,696)
   * - :doc:`011-global-route`
     - global route, no repair
     - -135.3
     - -33,219.3
     - +12.2 (SS), -3.3 (FF)
     - 0
     -
     -
   * - :doc:`013-detailed-route`
     - detailed route, GDS, DRC and LVS (run 011's database)
     - -135.3 (global route)
     - -33,219.3 (global route)
     - +12.2 (SS), -3.3 (FF) (global route)
     - 0
     - 0 (router)
     - 28,192 (cells 21,696)
   * - :doc:`012-placement-split-sum`
     - global route and repair
     - -95.7 (tree: -84.4, placed: -57.9)
     - -2,013.1 (tree: -725.9)
     - +22.2 (SS), +9.7 (FF)
     - 0
     -
     -
   * - :doc:`014-rehearsal-and-lanes-apart`
     - whole sign-off on run 012's routed database; placement of the new
       synthesis
     - -76.0 (sign-off, old synthesis); +2.0 (placed, new)
     - -953.9 (sign-off); 0 (placed)
     - -5.2 (FF, sign-off)
     - 0
     - 0 (router), M9.W.5 at 14 pads (deck)
     - 21,975 cells (sign-off)
   * - :doc:`015-first-full-pass`
     - GDS, ECO, whole sign-off run
     - -8.2 (sign-off, SS)
     - -15.2 (sign-off)
     - met in every mode and corner (sign-off)
     - 0
     - 0 (router); deck: M2.S.6, M3.S.6, V1.M2.EN.2, V1.S.3 after the ECO
     - 21,913 cells, 57.4% (own check)
   * - :doc:`016-grid-eco-and-margins`
     - GDS, incremental ECO, whole sign-off run (open: rtl)
     - +6.7 (sign-off, SS)
     - 0 (sign-off)
     - +8.0 (FF, sign-off)
     - 0
     - 0 (router); deck, LVS and routing check pass
     - 21,633 cells, 56.8% (own check)
   * - :doc:`017-register-names`
     - detailed route; the ECO's route left 109 violations (stopped)
     - -9.8 (extracted, SS, before the ECO)
     - -42.1 (extracted, before the ECO)
     - -0.2 (FF, extracted, before the ECO)
     - 0
     - 0 (router, first route); 109 after the ECO's second route
     -
   * - :doc:`018-useful-skew-eco`
     - GDS, ECO with useful skew and a full route, whole sign-off run
       (open: slack, hold)
     - +8.6 (sign-off, SS)
     - 0 (sign-off)
     - -1.3 (FF, sign-off, one input path)
     - 0
     - 0 (router); deck, LVS and routing check pass
     - 22,224 cells, 58.0% (own check)
   * - :doc:`019-input-hold`
     - GDS, ECO with input hold buffers, whole sign-off run
     - +7.9 (sign-off, SS)
     - 0 (sign-off)
     - +6.0 (FF, sign-off)
     - 0
     - 0 (router); deck, LVS and routing check pass
     - 22,230 cells, 58.0% (own check)
   * - :doc:`020-clean-make-signoff`
     - sign-off (clean clone, two invocations); clocks fail
     - +8.6 (SS)
     - 0
     - +5.0 (FF)
     - 0
     - 0 (router); deck, LVS and routing check pass
     - 22,324 cells, 58.2% (own check)
   * - :doc:`021-eco-guards`
     - checks only (ECO on bad copies of run 019's routed database)
     -
     -
     -
     -
     -
     -
   * - :doc:`022-macro-cut-tree`
     - sign-off passes (clean clone; ECO run twice, sign-off run again)
     - +10.1 (SS)
     - 0
     - +3.7 (FF)
     - 0
     - 0 (router); deck, LVS and routing check pass
     - 22,220 cells, 58.0% (own check)
   * - :doc:`023-release-run`
     - sign-off passes; one ``make signoff`` from a clean clone (release 1.0)
     - +10.1 (SS)
     - 0
     - +3.7 (FF)
     - 0
     - 0 (router); deck, LVS and routing check pass
     - 22,220 cells, 58.0% (own check)
   * - :doc:`024-release-candidate`
     - ECO on the routed database, twice; sign-off passes after the second, record written (release 1.1 changes)
     - +13.6 (SS)
     - 0
     - +7.6 (FF)
     - 0
     - 0 (router)
     -
   * - :doc:`025-release-run`
     - sign-off passes; release 1.1 from a fresh clone (flow, then ``make signoff``)
     - +13.6 (SS)
     - 0
     - +7.6 (FF)
     - 0
     - 0 (router); deck, LVS and routing check pass
     - 22,246 cells, 58.0% (own check)
   * - :doc:`026-id-eco-trial`
     - release 1.2's ECO (the ID register) on run 025's database; sign-off passes but for the views, and the ECO slowed the AXI outputs by up to 101 ps at SS
     - +13.6 (SS)
     - 0
     - +7.6 (FF)
     - 0
     - 0 (router); deck, LVS and routing check pass
     - 258 cells added, 92 removed (frozen check)
   * - :doc:`027-id-eco`
     - release 1.2's ECO with the cone behind the reset synchronizer's buffer; sign-off passes with release 1.2's views (release 1.2 candidate)
     - +13.6 (SS)
     - 0
     - +7.6 (FF)
     - 0
     - 0 (router); deck, LVS and routing check pass
     - 258 cells added, 92 removed, 0 moved; 58.1% (own check)
   * - :doc:`028-release-run`
     - sign-off passes; release 1.2 from a fresh clone in one ``make signoff`` (release 1.1's flow, the ECO, views, sign-off)
     - +13.6 (SS)
     - 0
     - +7.6 (FF)
     - 0
     - 0 (router); deck, LVS and routing check pass
     - 258 cells added, 92 removed, 0 moved; 58.1% (own check)
   * - :doc:`029-release-1.3`
     - release 1.3, a full implementation of the mended RTL; sign-off passes
     - +2.6 (SS)
     - 0
     - +4.6 (FF)
     - 0
     - 0 (router); deck, LVS and routing check pass
     - 146,267 standard cells; 57.5% (own check)
   * - :doc:`030-release-1.3-repeat`
     - release 1.3's build repeated on a new machine, stopped in its sign-off part; stage figures and views equal to run 029's
     - +7.4 (SS, flow's view)
     - 0
     - +4.6 (FF, flow's view)
     - 0
     - 0 (router)
     - not judged
   * - :doc:`031-release-1.4-eco`
     - release 1.4: functional ECO on release 1.3's final database, signed off with the release bars
     - +2.6 (SS)
     - 0
     - +4.6 (FF)
     - 0
     - 0 (router); deck, LVS and routing check pass
     - 1 cell added, 1 removed, 0 moved; 57.5% (own check)
   * - :doc:`032-release-1.4-clean-build`
     - release 1.4 by one ``make signoff`` from an empty build folder (release 1.3's flow, the 1.4 synthesis and ECO, views, sign-off); figures equal to run 031's
     - +2.6 (SS)
     - 0
     - +4.6 (FF)
     - 0
     - 0 (router); deck, LVS and routing check pass
     - 1 cell added, 1 removed, 0 moved; 57.5% (own check)

Run 001 also synthesized LANES = 7 (135,071 cells, 24,400 um2 with
macros). The placed layout of run 012, with the supply straps left out (the routed
layout of run 031, release 1.4, written by ``make routed-image`` from its
final database, is ``routed.png``, and the read cone of release
1.2's ECO in run 027 is ``eco_area.png``; the drop maps at 1.25 times peak
power on release 1.3's database, from run 029's ``make ir-peak``, are
``ir_peak_liberty_VDD.png`` and ``ir_peak_liberty_VSS.png`` (macros at
Liberty plus estimate) and ``ir_peak_estimate_VDD.png``
and ``ir_peak_estimate_VSS.png`` (estimate alone; ``ir_peak_VDD.png`` and
``ir_peak_VSS.png`` are run 025's, on release 1.1)):

.. image:: placed.png
