015 First full pass on the current RTL
======================================

The RTL of commit 7e299ac with the separate lane mapping (run 014), the
tie-cell and port-buffer steps, the centred M7 pairs and the east bump
column, taken through every stage to GDS with ``make flow-gds`` and judged
by a whole ``signoff run --record`` and ``make own-checks``. Flow at
commit 47cdc9c for placement to detailed route, 60011af for the ECO.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - placement (8 threads)
     - 28 min
     - 224 TIEHI and 571 TIELO cells one a load; 338 input and 139 output
       buffers; flow constraints +2.64 ps setup
   * - clock tree and repair
     - 10 min
     - clk 269.2 / 308.8 / 340.5 ps nominal at SS, skew 71.3 ps (placement
       estimates); 4,852 hold buffers; setup -3.3 ps (SS), hold +15.3 (SS)
       and +9.9 (FF)
   * - global route and repair
     - 18 min
     - 0 overflow, 25.5% of resources; 392 hold buffers; setup -1.4 ps
       (TNS -4.1) at SS, hold +20.2 (SS) and +10.0 ps (FF)
   * - detailed route
     - 28 min, peak 23.4 GB
     - 0 violations
   * - ECO, first form
     - crashed
     - incremental detailed route: ``checkConnectivity break`` on 7,923 nets,
       then a segmentation fault
   * - ECO, second form
     - crashed
     - repair outside an incremental global route: segmentation fault in
       the global router's callback on the first cell swap
   * - ECO, as committed
     - 52 min
     - extracted before: setup -21.2 ps (TNS -26.8) at SS, two matcher ring
       endpoints behind a select register of 221 loads; hold -1.1 ps at
       FF. After 3 resized cells, 3 hold buffers and a full detailed route
       on the updated global route (0 violations, 966,275 um, 1,498,667
       vias): setup -8.2 ps (TNS -15.1), hold +20.0 (SS) and +6.2 ps (FF)

Own checks on the routed database
---------------------------------

``make own-checks`` on ``09_final.odb``:

- floorplan and scan rules: pass; utilization 0.574; 17 chains hold all
  21,025 scan flops, one clock each; 108 M9 pad strips.
- cells: 143,850 standard cells, SLVT 23,286 (16.2%, limit 28%).
- clock tree, extracted parasitics, nominal: ``clk`` at SS 261.1 / 295.3 /
  319.1 ps, skew 58.0 ps; TT 258.5 ps max, skew 50.3; FF 228.4 ps max,
  skew 47.8. With the 5% late derate the SS figures are 335.1 ps and
  60.9 ps. ``axi_clk`` mean -5.0 (SS), -10.7 (TT), -15.0 ps (FF) from
  ``clk``'s. All within 350 ps, 80 ps and 30 ps.
- scan shift: pass, 17 chains, 1,375 shifts.
- reset X-check: pass, 0 unknown of 768 values over 64 cycles.
- netlist BIST on the routed netlist: pass, and the planted stuck bit in
  the cost store is flagged (BIST_FAIL bit 12).

Sign-off
--------

``signoff run signoff/concealer.toml -j 12 --record`` on ``09_final.odb``
ended ``SIGNOFF FAIL concealer (not signed off): 21 passed; failed: rtl,
routing, ir, drc, lvs, slack, electrical`` after 63 minutes, and wrote
runs/signoff.csv (17 figures):

- pass: lock, size, structure (the listed port bits), design, bench (16
  of 16), coverage, equiv, gatesim (24 of 24), mutants, placement, grid,
  crossings, macros, parasitics, corners, power, exceptions, constrained,
  clocks, sdc, goals (the die outline).
- routing: corner-spacing markers on M2 (1,210), M3 (8,210), M4 (1,539)
  and more, after the ECO's second detailed route.
- slack: setup -8.2 ps at SS in ``func`` and ``capture``, 5 of 44,490
  endpoints, -15.2 ps in all, ``matcher0.index_1[0]`` to
  ``matcher0.right_ring_2[9]``; hold passes in every mode and corner.
- electrical: slew up to 0.349 ns at SS and 0.360 ns at FF, against
  0.32 ns, at 140 to 188 pins; no port lacks a buffer now.
- drc and lvs: 23 wires of the database missing from the GDS, and
  M2.S.6 (318), M3.S.6 (1,813), V1.M2.EN.2 (30,129) and V1.S.3 (11)
  markers, first near (210, 105) um. No M9.W.5 at the strip pads.

- power: passes, 123 mW at TT on the workload.
- ir: 4.04% on VDD (28.3 mV at the accumulator column) and 4.48% on VSS
  (31.3 mV at the cost store, south-west), against 2.4%; run 014's
  rehearsal grid gave 7.35% and 6.91%.
- rtl: 6,505 of 19,715 registers' next states and 319 of 1,106 macro
  inputs differ from the RTL, as in run 014; cause not found.

``--only drc,lvs`` on the route before the ECO (``08_route.odb`` through
the finish stage and the GDS, in a folder of its own): LVS passes 7 of 7
and DRC 3 of 3, so the first detailed route is clean and the ECO's second
route made both the missing wires and the markers. That database carries
-21.2 ps of setup at SS and -1.1 ps of hold at FF (the ECO's extraction).
The next step is an ECO that reroutes only what it touched without the
crash, or a second route that streams clean.
