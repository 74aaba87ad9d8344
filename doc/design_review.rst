Plan review
===========

The plan was reviewed before design work against the requirements alone.
Each finding below comes with the case that fails, its severity, the fix
that is now in the plan or the specification, and the testbench run or
flow run that covers it. Testbench runs are named by their ``+test=``
argument. A second set of cases, found later by reading the plan and the
RTL, follows the first.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 32 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A single candidate, or costs 2, 1500, 1600 and 1700 with bias 4,
       gives weights 64, 0, 0, 0, and 64 does not fit a 6-bit weight. A
       bias of 0 with no available side divides by zero. A half-pel edge
       reaches about 1,406 and overflows the 16-bit sum.
     - serious
     - 7-bit weights from 0 to 64 summing to 64, a 10 x 7 multiply, every
       hypothesis clipped to 0..1023 before the blend, and a bias register
       that stores 1 when written 0.
     - ``weights`` (single, dominant, half-pel edge, bias 0 with no side)
   * - 2
     - Eight vectors, the position, side and valid bits and the new-run
       flag need about 237 bits, four times a 64-bit beat.
     - serious
     - A descriptor is four beats with a beat number in each, the last
       marked by ``desc_last``. A malformed descriptor is discarded and
       flagged.
     - every run (the testbench encodes descriptors from the interface
       note); ``core_reset`` (beats with the wrong number after a reset)
   * - 3
     - Yosys ``clockgate`` moves a load enable to the ICG and leaves the
       synchronous reset on D, so a register held by back-pressure never
       sees its reset.
     - serious
     - ``clockgate`` is applied only to registers without reset.
     - ``core_reset`` (reset under output back-pressure); the four-state
       reset simulation; gate-level runs from random starts
   * - 4
     - A core reset at fill beat 101 of 256 and output beat 20 of 49: the
       fill unit takes beat 102 as a row start, and the SoC sees a 69-beat
       packet.
     - serious
     - Every ready and valid is gated by the synchronized reset. The
       streams carry frame marks (beat numbers, ``nbr_last``, the slice
       start flag, the trailer). After a core reset each stream discards
       frames until a restart frame.
     - ``core_reset`` (several stream positions, first-cycle access)
   * - 5
     - BIST was started once, so the toggle and its core copy rest at 1.
       A register reset alone returns the toggle to 0 and BIST starts by
       itself in mid-traffic. A core reset alone fires a start on release.
     - serious
     - While either synchronized reset is active, the core copy follows
       the toggle.
     - ``toggle_resets`` (each reset alone in each cycle of a crossing
       after an odd number of starts)
   * - 6
     - An RVT BUFx12 tree takes about 363 ps at SS, and the corner entry
       adds one or two stages, about 420 ps against 350 ps.
     - serious
     - LVT is the first Vt for flops, clock gates and clock buffers, with
       clock wires estimated on M5 and M6, and a trial tree on the first
       placed database.
     - trial clock tree and the insertion and skew report at every corner
   * - 7
     - One feed point per bump gives about 4.2% of drop against 2.4%, and
       the old split of 7 mV above M7 and 10 mV below added up to 17 mV.
     - serious
     - 13 mV from bump to M7 and 3.8 mV below, a 16 um M9 pad under each
       bump fed at points spread over it, M8 straps of about 2 um at a
       close pitch, M7 sized over the engine tiles.
     - signoff ``ir`` with sources at the bump pads
   * - 8
     - BIST started during a lost picture collides with fill writes,
       streams accumulator contents as output and leaves zeroed windows
       marked valid.
     - moderate
     - BIST starts only when the core is idle, otherwise it sets
       ``BIST_REFUSED``. Every stream ready is low during BIST, and the
       next descriptor is a new run.
     - ``bist`` (start in mid-traffic is refused, output undisturbed)
   * - 9
     - With ``out_ready`` one beat in four, the drain of block n overlaps
       the second pass of block n+1, two reads on one accumulator port.
     - moderate
     - A pass after the first waits until the previous block has drained.
     - ``backpressure`` (out_ready one beat in four)
   * - 10
     - At 9 and 10 lanes a block takes about 464 cycles against 455 and
       410, because a luma row still takes two runs.
     - moderate
     - LANES is held to 7 or 8.
     - ``workload`` (``FIGURE block_cycles`` and ``FIGURE lanes`` against
       4096 lane-cycles); the cell count at the first synthesis
   * - 11
     - 1,090 macro inputs need 50 ps of hold, not about 600, and the
       accumulators have 142 inputs on a 28 um edge with no channel.
     - moderate
     - The accumulator write mask is tied high (898 pins remain), every
       macro gets a pin channel, and about 4,500 hold cells are in the
       area budget.
     - fast-corner hold after the tree and after routing; the utilization
       report
   * - 12
     - The size check allows 1.5 times ``cells``, which was read as a
       ceiling of 75,000.
     - not a fault
     - ``cells`` is 100,000, twice the estimate, so the check fails only
       above 150,000 cells. The 50,000 target is tracked by our own count.
     - the synthesis cell count in the run records

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 32 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - After a core reset alone, each stream resumes at its own next frame
       start, so the descriptor, the ring and the slices belong to
       different blocks, and the output is wrong with no error flagged.
     - serious
     - A restart flag in the first frame of each stream. After a core
       reset every stream discards frames until its restart frame, and the
       SoC restarts all three from one new-run block. The ring header
       carries the block position, and a mismatch sets ``RING_ERROR``.
     - ``core_reset``
   * - 14
     - A reset pin with an asynchronous clear on its synchronizer changes
       ``desc_ready`` and ``out_valid`` inside the setup window of SoC
       flops, and a register reset can be sampled by the core halfway.
     - serious
     - Each reset pin passes through two flip-flops of its own clock for
       assertion as well as release, and no register has an asynchronous
       reset. The minimum reset lengths include that delay.
     - ``core_reset``, ``reg_reset``, ``both_resets``; static timing of
       the reset paths (``set_max_delay``)
   * - 15
     - BIST started after the last block of a run has drained overwrites
       slices that the fabric has already sent for the next run.
     - moderate
     - BIST is refused while any descriptor, ring or fill slice, whole or
       partial, is held for a block that has not started. BIST empties
       the slots, and the fabric sends no slice beyond a run's last block
       plus one.
     - ``bist`` (a start after the run drained, with part of the next
       run's first slice held and then a whole slice of each reference
       held, must be refused, and that run is then checked beat by beat)
   * - 16
     - The plan states that four consecutive chroma words always lie in
       four banks. For a run that starts at word 2 of a chroma row the
       fourth word falls in the bank of the first, so a single read cycle
       cannot fetch it.
     - moderate
     - The engine reads such a run in two cycles, and the plan's bank
       mapping and read counts say so.
     - ``workload`` (random vector phases, so chroma runs start at every
       word, though how often each start word occurs was not counted)

Clock gate test enable
----------------------

Moving every clock gate's SE from ``test_mode`` to ``scan_en`` changes the
test architecture, so the change was reviewed once against the
requirements and the plan alone. The review accepted it with conditions.
Its findings and what was done about each follow.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 32 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - With SE on ``test_mode`` every gate is open in capture, so no
       capture observes a gate's enable logic, its latch or the hold of
       its registers.
     - serious
     - SE on ``scan_en`` for every gate and clone (flow/tcl/2_scan.tcl).
       A gated flop must hold in capture when its enable is low.
     - ``make capture-gate`` on the routed netlist; it fails on run 019's
       netlist, where SE was on ``test_mode``
   * - 18
     - Clock-gating setup and hold at ENA now count in ``capture`` at the
       functional clocks, against each clone's own clock arrival.
     - moderate
     - No constraint disables clock-gating checks in any mode.
     - ``signoff`` timing of ``capture`` at SS, TT and FF
   * - 19
     - Every timed mode holds ``scan_en`` constant, so its fall before the
       launch pulse is never timed, and the flow bounds it by a
       ``set_max_delay`` of 8 ns.
     - moderate
     - The interface specification states launch-off-capture, with
       ``scan_en`` changing only while both clocks are idle and a shift
       period on either side of capture. The ``shift`` mode now times
       ``scan_en`` as an input with the shift ports' 2 ns budget at
       10 ns, to the SE pin of every scan flop and clock gate (23,574
       endpoints), in place of the case analysis that held it at 1. The
       flow keeps its 8 ns bound on ``scan_en`` and now checks its hold.
       On run 023's final database these constraints gave ``scan_en`` a
       worst setup slack of +6,724 ps at SS and a worst hold slack of
       +40.5 ps at FF (``signoff run --only timing``), and on run 025's,
       the release 1.1 build, +6,741.4 ps and +38.1 ps (``signoff``).
     - ``signoff`` timing of ``shift`` at SS, TT and FF
   * - 20
     - At the start of shift the gates' enables are unknown, and a gate
       whose output went unknown would corrupt its chain segment.
     - moderate
     - With SE high the gate passes the clock whatever ENA is.
     - ``make test-xcheck`` (four-state, shift from an unknown state)
   * - 21
     - In capture the macros' read data are unknown, and an enable cone
       fed by them could make a gate's output unknown, and with it the
       capture of its whole group.
     - moderate
     - No enable lies within one register stage of a macro's read data,
       so two capture pulses leave every gate known (run 020). The
       nearest, 43 gates of the selector, are two stages from the cost
       and vector stores, and a third pulse made 33 of them unknown in a
       trial, so capture is limited to two ``clk`` pulses (interface
       specification, ports).
     - ``make test-xcheck`` (four-state capture with unwritten macros)
   * - 22
     - A clone made by the tree or a cell added by an ECO could take SE
       from another net.
     - minor
     - scripts/check_floorplan.tcl traces every ICG's SE through buffers
       to the ``scan_en`` port.
     - ``make flow-check`` in CI (placed) and ``make own-checks`` (routed)
   * - 23
     - The memory BIST on the netlist must run with the gates working.
     - minor
     - The testbench ties ``test_mode`` and ``scan_en`` low, and so does
       the netlist BIST run that uses it.
     - ``make netlist-bist``
