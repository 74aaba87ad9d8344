Runs
====

Each row is a run of the flow on the full design at LANES = 8 unless noted.
Slack is at the slow corner with 5% derates, 10% on the macros and 25 ps of
setup uncertainty, in the ``func`` mode, from placement parasitics. Hold
before the tree is read with ideal clocks. Figures that rest on the macros'
typical-only Liberty are estimates. Overflow and DRC counts need global and
detailed routing, which these runs did not reach.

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

Run 001 also synthesized LANES = 7 (135,071 cells, 24,400 um2 with
macros). The placed layout of run 003, with the supply straps left out:

.. image:: placed.png
