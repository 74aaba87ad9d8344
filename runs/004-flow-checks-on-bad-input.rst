004 Flow checks on bad input
============================

Each check of the flow was run once on an input that it must refuse. The
inputs were scratch copies outside the repository.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``scripts/check_floorplan.tcl``
     - settings with ``s_axi_*`` moved from the south to the east edge
     - 107 failures, exit 1
   * - ``scripts/check_floorplan.tcl``
     - ``flow/settings.tcl`` on the same floorplan
     - passed
   * - ``read_constraints``
     - an SDC naming the port ``desc_nothing`` and the pin ``nothing/D``
     - stage stopped
   * - ``check_constraints``
     - the floorplan database, whose scan inputs are not yet stitched
     - stage stopped on 20,403 unconstrained endpoints
   * - ``check_supply_pins``
     - the grid database with the VDD pin of one cell disconnected
     - stage stopped
   * - ``check_power_grid`` alone
     - the same database
     - passed

The floorplan check with the wrong side printed::

   FAIL settings: s_axi_* is not on the south edge
   ok   utilization 0.540 at floorplan
   ok   13 macros: orientation, clearance and pin edges
   ok   macro halos clear
   FAIL s_axi_araddr[0] on the south edge, wanted east
   ...
   check_floorplan: 107 failures

The SDC with missing objects stopped with::

   [WARNING STA-0366] port 'desc_nothing' not found.
   Error: constraints in /tmp/bad.sdc match nothing: [WARNING STA-0366] port 'desc_nothing' not found.

OpenSTA reports a missing object only as a warning, so ``read_constraints``
captures the messages of ``read_sdc`` and stops on any of them.

The disconnected supply pin gave ``[INFO PSM-0040] All shapes on net VDD
are connected.`` from ``check_power_grid``, because that command sees only
the shapes of the net. ``check_supply_pins`` now walks every supply pin and
stopped with ``1 supply pins are not on their supply net``. It runs in the
grid, placement and tree stages, after ``global_connect``.

An illegal macro stops the floorplan stage itself, which checks every macro
against the core and the 14 um rule after placing it. That branch was not
driven by a bad input.
