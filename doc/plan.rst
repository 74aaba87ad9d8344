Concealer plan
==============

The concealer is the temporal error concealer of a 2160p broadcast decoder.
For every lost 16x16 block it builds up to eight candidate vectors, scores
them against the decoded ring around the block, and writes a weighted blend
of the four cheapest motion-compensated hypotheses from two reference
pictures. It is one flat block in ASAP7 with 13 SRAM macros, clocked at
1.188 GHz (841.75 ps), with its register file on a 594 MHz clock from the
same source. The ports, registers and the arithmetic are specified in the
interface note (Concealer interface); this note covers the units, the
schedule, the memories, the floorplan, the clocks, the power grid and the
test structures, and derives the main sizes and margins.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - unit
     - module
     - job
   * - candidate generator
     - ``cand_gen``
     - descriptor framing and resynchronization, left-vector reuse,
       medians, clamping, pruning
   * - fill unit
     - ``fill_unit``
     - fill stream to bank writes, four slots a reference, window state
   * - bank interface (x2)
     - ``bank_if``
     - four window banks, fill/engine/BIST arbitration, address and output
       registers
   * - interpolation engine (x2)
     - ``interp_engine``
     - read scheduler, alignment mux, horizontal lanes, vertical windows,
       vertical lanes, output skid buffer
   * - neighbor ring
     - ``nbr_ring``
     - ring stream, two ring buffers, header check
   * - matcher (x2)
     - ``matcher``
     - SAD of one reference's candidates
   * - selector
     - ``select_weights``
     - vector and cost stores, ranking, reciprocals, weights, trailer
   * - blender
     - ``blender``
     - weighted sum of both engines, accumulator read-modify-write
   * - output stage
     - ``out_stage``
     - drain, rounding, clipping, trailer, output skid buffer
   * - block controller
     - ``block_ctrl``
     - block start, blocks in flight, status and counters
   * - register file
     - ``axi_regs``
     - AXI4-Lite slave on ``axi_clk``
   * - memory BIST
     - ``mbist``
     - March C- on all 13 macros, start toggle, refusal
   * - wrappers
     - ``sram_bank``, ``sram_acc``, ``sram_vec``, ``reset_sync``
     - macros with their BIST mux, reset synchronizers; the clock gates are
       ICG cells that synthesis inserts, with no RTL wrapper

Block schedule
--------------

A block passes through intake, matching, selection, blending and output.
Matching and blending share the two engines, one a reference. The output
of block n drains from one accumulator buffer while block n+1 accumulates
into the other.

- Intake. ``cand_gen`` turns the descriptor into eight candidate slots.
  A block within a run waits for the chosen vectors of the block before it,
  which arrive at the end of that block's selection, long before its
  blending ends.
- Matching. Each engine reads, for each of its candidates, the 18 ring rows
  at the rounded integer vector and sends 18 samples a row to its matcher.
- Selection. ``select_weights`` ranks the costs of both engines, computes
  the weights and hands each engine its hypotheses in rank order.
- Blending. In pass k both engines compute their k-th hypothesis, and the
  blender adds the two weighted samples of the same position. An engine
  with no k-th hypothesis sends zero beats with weight 0 and reads nothing.
- Output. The finished buffer is drained, rounded and clipped, and the
  trailer follows.

Fill writes take the bank port of one engine for one cycle a window row.
During the selection gap the engines do not read, so fill writes issued
then cost nothing.

Cycle budget
^^^^^^^^^^^^

A luma run is ``LANES + 7`` samples and gives ``LANES`` filtered columns.
A chroma run is ``LANES + 3`` samples. A 16-column luma row takes
``ceil(16 / LANES)`` runs and an 8-column chroma row ``ceil(8 / LANES)``.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 36

   * - phase
     - LANES = 8
     - LANES = 7
     - basis
   * - matching, 4 candidates
     - 144
     - 144
     - 18 ring rows, two reads a row
   * - one hypothesis
     - 68 to 90
     - 113 to 135
     - 23 luma rows x runs, plus 22 chroma rows x runs (one or two reads)
   * - passes, average
     - 226
     - 339
     - 2.51 passes on the sustained workload
   * - selection gap
     - 30
     - 30
     - ranking, reciprocals, normalization
   * - fill writes
     - 64
     - 64
     - one four-bank write a window row of the new slice
   * - total
     - 464
     - 577
     - against 512 and 585 (4096 / LANES)

The average of 2.51 passes is the expected larger of the two engines'
hypothesis counts when four hypotheses are split between two references
at random. Blocks whose four hypotheses all come from one reference, sent
back to back, leave on average at most 598 cycles apart at eight lanes
(4 x 90 + 238) and 778 at seven (4 x 135 + 238). The sustained average
absorbs them. Above eight lanes the rate does not improve, because a luma
row still takes two runs and the 238 cycles of matching, gap and fill do
not shrink. We therefore hold LANES to 7 or 8, and choose between them by
the synthesized size (see Size).

Window banks
------------

Each reference has four ``fakeram_256x64`` banks. The window is 64 rows
by four slices, and a slice row (16 luma and 8 chroma samples) is four
words of six samples, one in each bank.

- Address ``row * 4 + slot`` in every bank, 256 words.
- Word w of physical slot s is in bank ``(w - s) mod 4``.
- Luma occupies words 1, 2 and 3 (6 + 4 + 6 samples), chroma words 0 and 2
  (6 + 2 samples).

Consecutive luma words run slot s words 1, 2, 3, then slot s+1 words 1, 2,
3. Their banks are ``1-s, 2-s, 3-s, -s, 1-s, ...`` mod 4, so any four
consecutive luma words are in four different banks. The shortest stretch
of four luma words starts at the last sample of a word, which gives
1 + 6 + 4 + 6 = 17 samples, so every luma run up to LANES = 10 is one
read. Chroma words run 0, 2, 0, 2 over consecutive slots. Four of them
starting at a word 0 lie in banks ``-s, 2-s, 3-s, 1-s``, four banks, and
hold at least 1 + 2 + 6 + 2 = 11 samples, one chroma run at eight lanes.
Four starting at a word 2 lie in banks ``2-s, 3-s, 1-s, 2-s``, so the
first and the last share a bank. A chroma run that starts in word 2
(chroma columns 6 and 7 of a slice) is therefore read in two cycles, which
the budget's second chroma read covers.

Three slices are active (the block's own and one on each side) while the
fourth is filled for the next block. The active window is therefore 48
luma columns, with the block at columns 16 to 31, and 64 rows, with the
block at rows 24 to 39. The vector range follows from the filter taps
(3 before and 4 after the integer position):

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - component
     - integer range
     - quarter-pel range
   * - horizontal
     - 16 + ix - 3 >= 0 and 31 + ix + 4 <= 47: -13 to 12
     - -52 to 51
   * - vertical
     - 24 + iy - 3 >= 0 and 39 + iy + 4 <= 63: -21 to 20
     - -84 to 83

Chroma then needs ``floor(qx / 8)`` from -7 to 6 and ``floor(qy / 8)``
from -11 to 10 with taps 1 before and 2 after, which stays inside chroma
columns 0 to 23 and chroma rows 0 to 31. The ring at the rounded vector
(up to 13 horizontally and 21 vertically) stays inside columns 2 to 45 and
rows 2 to 61.

A read takes three cycles from the registered bank address to the aligned
filter window: address register, macro, output register, then the
alignment mux into the window register. The output register sits at the
bank pins, and the alignment cycle also carries the 256-bit bus from the
banks to the lanes, so the banks sit against their engine.

Fill slots
^^^^^^^^^^

Each reference fills its four physical slots in arrival order. The window
of a block is three consecutive slots from ``win_base``. A block within a
run drops the oldest slice of the window; a block that starts a run drops
the whole window (or nothing after a reset or BIST). A new run primes
three slices a reference, 768 fill beats. In a lost picture this comes
once per 240 blocks. Every later block needs one slice a reference, 256
fill beats in 512 cycles, half the port's rate.

Accumulators
------------

A block's 384 output samples are 96 words of four 16-bit sums. Word a
lies in accumulator macro ``a mod 3`` at address ``a / 3 + 32 * buffer``,
so each ``fakeregfile_64x64`` holds two buffers of 32 words. A beat of
eight samples is words 2b and 2b+1, which are always in two different
macros, so one beat a cycle needs one read and one write port a macro.
The drain needs the same read ports, which is why a pass after the first
waits until the previous block has drained. With ``out_ready`` high the
drain takes 49 cycles, well inside the first pass of the next block.

A sum is at most 64 x 1023 = 65,472, because the weights sum to exactly 64
and every hypothesis is clipped to 0..1023 before the blend.

Vector and cost stores
^^^^^^^^^^^^^^^^^^^^^^

The two ``fakeram7_64x28`` macros hold, for up to eight blocks in flight,
the eight candidate vectors (26 bits and a valid bit) and the eight costs
(16 bits and a valid bit) at address ``{block mod 8, slot}``. The selector
writes them as they arrive and reads them back for ranking.

Size
----

The plan estimated 50,000 cells at eight lanes, half of them in the two
engines. The first synthesis (Yosys through OpenROAD-flow-scripts, ASAP7,
LVT first, at the slow corner) gave far more:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - LANES
     - cells
     - area (um2)
     - run
   * - 8
     - 149,307
     - 26,125
     - ``make flow-synth LANES=8``, RTL of commit d3c2d23
   * - 7
     - 135,071
     - 24,400
     - ``make flow-synth LANES=7``, RTL of the same units with the
       engine's timing edits

   * - 7
     - 136,110
     - 25,058
     - ``make flow-synth``, RTL of commit 7e299ac, each filter lane mapped
       by ABC as a module of its own (``runs/014``)

Both are far from 50,000. Seven lanes is the nearer one and still meets
the rate (see the README), so LANES is 7. About 21,800 of the cells are
flip-flops (Cells by unit, below): the vertical windows, the lane
pipelines and the stream and ring buffers. The 32 or 28 filter lanes and the alignment muxes are most
of the logic, because every lane is a full eight-tap filter with its
coefficient selection. The planned size is corrected to about 135,000
cells, and no logic is added or removed to reach a figure. The sign-off
ceiling of 1.5 times 100,000 synthesized cells still holds.

Cells by unit
^^^^^^^^^^^^^

The flat netlist keeps every flop under its RTL name with the instance path,
but its gates have no names. For the split by unit we therefore synthesize
the same RTL a second time, with the flow's own script and the hierarchy
kept, for counting only. In the first two tables the cells, flops and area
(Liberty area of the standard cells) come from that synthesis, and the last
column counts the flops of the flat netlist by name. Every flop keeps its
name down to the routed database, so that column also holds for the routed
block. The third table starts from the flat netlist and reads what the flow
adds from the routed database, by instance name and master, with the area
of each cell's footprint. For a standard cell the footprint equals the
Liberty area. A macro's footprint is larger (702 against 688 um2 for a
window bank).

Generated by ``scripts/report_units.sh`` from the synthesized netlist and
the final database of run 020, and from a synthesis with the hierarchy kept
of the RTL and synthesis script as of d07683a.

.. csv-table::
   :header: "unit", "instance (module)", "cells", "flops", "area (um2)", "flops, flat netlist"
   :widths: 22 34 10 9 11 14
   :delim: ;

   candidate generator; ``candidates`` (``cand_gen``); 2,508; 557; 360; 557
   fill unit; ``fill`` (``fill_unit``); 3,071; 701; 406; 701
   bank interface; ``banks0`` (``bank_if``), 4 macros apart; 1,814; 547; 254; 531
   bank interface; ``banks1`` (``bank_if``), 4 macros apart; 1,814; 547; 254; 531
   interpolation engine; ``engine0`` (``interp_engine``); 47,122; 6,114; 6,435; 6,030
   interpolation engine; ``engine1`` (``interp_engine``); 47,145; 6,114; 6,433; 5,901
   neighbor ring; ``ring`` (``nbr_ring``); 2,855; 1,390; 477; 1,390
   matcher; ``matcher0`` (``matcher``); 5,695; 679; 724; 679
   matcher; ``matcher1`` (``matcher``); 5,564; 679; 700; 679
   selector; ``selector`` (``select_weights``), 2 macros apart; 9,752; 1,763; 1,306; 1,655
   blender; ``blend`` (``blender``), 3 macros apart; 11,854; 1,787; 1,607; 1,747
   output stage; ``output_stage`` (``out_stage``); 2,365; 781; 374; 781
   block controller; ``control`` (``block_ctrl``); 1,214; 442; 182; 442
   register file; ``registers`` (``axi_regs``); 377; 58; 48.4; 56
   memory BIST; ``memory_test`` (``mbist``); 1,167; 110; 131; 110
   reset synchronizer; ``core_reset`` (``reset_sync``); 5; 2; 0.8; 2
   reset synchronizer; ``register_reset`` (``reset_sync``); 5; 2; 0.8; 2
   top level; ``concealer``, own cells; 33; 0; 2.6; 0
   standard cells, hierarchical; ; 144,360; 22,273; 19,695; 21,794
   standard cells, flat; ; 136,852; 21,794; 18,988; 21,794
   hierarchical less flat; ; +7,508; +479; +706;
   ; registers that no logic reads, kept as module outputs; +479; +479; ;
   ; inverters from a flop to a module output; +4,094; ; ;
   ; tie cells, one of each kind a module; +63; ; ;
   ; other logic: cones of those registers, constants held at ports, mapping a module at a time; +2,872; ; ;
   SRAM macros; 2 ``fakeram7_64x28``, 8 ``fakeram_256x64``, 3 ``fakeregfile_64x64``; 13; ; 6,342;
   flat netlist; with the macros; 136,865; 21,794; 25,331;

.. csv-table::
   :header: "instance", "part", "cells", "flops", "area (um2)", "flops, flat netlist"
   :widths: 12 44 10 9 11 14
   :delim: ;

   ``banks0``; ``banks[*].window_bank`` (4 x ``sram_bank``), 4 macros apart; 660; 0; 63.9; 0
   ``banks0``; own logic; 1,154; 547; 190; 531
   ``banks1``; ``banks[*].window_bank`` (4 x ``sram_bank``), 4 macros apart; 660; 0; 63.9; 0
   ``banks1``; own logic; 1,154; 547; 190; 531
   ``engine0``; ``scheduler`` (``read_scheduler``); 1,972; 386; 270; 386
   ``engine0``; ``alignment`` (``align_mux``); 9,218; 319; 956; 319
   ``engine0``; ``horizontal_coefficients`` (``filter_coefficients``); 143; 0; 12.2; 0
   ``engine0``; ``horizontal[*].lane`` (7 x ``filter_lane``); 9,940; 504; 1,390; 490
   ``engine0``; ``vertical_coefficients`` (``filter_coefficients``); 148; 0; 12.5; 0
   ``engine0``; ``vertical[*].lane`` (7 x ``filter_lane``); 14,231; 644; 1,982; 574
   ``engine0``; ``skid`` (``hyp_fifo``); 3,505; 1,166; 545; 1,166
   ``engine0``; own logic; 7,965; 3,095; 1,266; 3,095
   ``engine0``; own logic: vertical windows (``column_window``, ``column_load``); ; 1,808; ; 1,808
   ``engine0``; own logic: lane and tap selects (``horizontal_select``, ``vertical_select``, ``vertical[*].tap``); ; 954; ; 954
   ``engine0``; own logic: gearbox and beat register (``row_column``, ``beat_*``); ; 233; ; 233
   ``engine1``; ``scheduler`` (``read_scheduler``); 1,911; 386; 264; 380
   ``engine1``; ``alignment`` (``align_mux``); 9,302; 319; 961; 319
   ``engine1``; ``horizontal_coefficients`` (``filter_coefficients``); 143; 0; 12.2; 0
   ``engine1``; ``horizontal[*].lane`` (7 x ``filter_lane``); 9,940; 504; 1,390; 490
   ``engine1``; ``vertical_coefficients`` (``filter_coefficients``); 148; 0; 12.5; 0
   ``engine1``; ``vertical[*].lane`` (7 x ``filter_lane``); 14,231; 644; 1,982; 574
   ``engine1``; ``skid`` (``hyp_fifo``); 3,505; 1,166; 545; 1,058
   ``engine1``; own logic; 7,965; 3,095; 1,266; 3,080
   ``engine1``; own logic: vertical windows (``column_window``, ``column_load``); ; 1,808; ; 1,808
   ``engine1``; own logic: lane and tap selects (``horizontal_select``, ``vertical_select``, ``vertical[*].tap``); ; 954; ; 954
   ``engine1``; own logic: gearbox and beat register (``row_column``, ``beat_*``); ; 233; ; 218
   ``selector``; ``vector_store`` (``sram_vec``), 1 macro apart; 80; 0; 7.7; 0
   ``selector``; ``cost_store`` (``sram_vec``), 1 macro apart; 80; 0; 7.7; 0
   ``selector``; ``g_reciprocal[*].divider`` (4 x ``reciprocal``); 2,544; 172; 305; 172
   ``selector``; ``g_weight[*].divider`` (3 x ``weight_divider``); 1,311; 99; 167; 99
   ``selector``; own logic; 5,737; 1,492; 819; 1,384
   ``blend``; ``accumulator[*].memory`` (3 x ``sram_acc``), 3 macros apart; 522; 0; 48.3; 0
   ``blend``; own logic; 11,332; 1,787; 1,559; 1,747

.. csv-table::
   :header: "step", "instances", "cells", "area (um2)"
   :widths: 28 44 11 11
   :delim: ;

   synthesized standard cells; flat netlist; 136,852; 18,988
   synthesized buffers removed; rebuffered by the repair below; -9,214; -716
   synthesized tie cells removed; replaced by a tie cell a load; -2; -0.1
   scan; 21,790 flops swapped to SDFH under their own names, chains stitched by wire; 0; +1,588
   tie cells; one a load, named after the load; +1,255; +54.9
   port buffers; ``input*``, ``output*``; +476; +35.0
   repair buffers; ``place*``, ``fanout*``, ``load_slew*``, ``wire*``, ``max_length*``, ``rebuffer*``; +10,070; +1,117
   gates cloned by timing repair; ``clone*``; +13; +1.3
   clock gate clones; ``<gate>_clone*``; +1,537; +478
   clock leaf buffers; ``clock_leaf_clk_*``, ``clock_leaf_axi_clk_*``, ``clock_leaf_macro_*``; +302; +51.7
   clock tree buffers; ``clock_tree_*``; +285; +114
   clock trunk buffers and axi_clk delay cells; ``clk_trunk_*``, ``axi_clk_trunk_*``, ``axi_clk_delay_*``; +12; +2.5
   hold buffers; ``hold*``; +6,036; +581
   ECO skew buffers; ``eco_skew_*``; +38; +10.0
   ECO input hold buffers; ``eco_port_*``; +28; +2.0
   clock gates resized; 270 gates; 0; +11.3
   other cells resized or swapped in Vt; 1,292 cells; 0; +5.8
   routed standard cells; ; 147,688; 22,324
   of which on scan chains; 4,124 hold buffers, 153 repair buffers, 17 port buffers, 1 ECO input hold buffers, of which 196 also drive functional pins; (4,295);
   SRAM macros; ; 13; 6,496
   taps; ``TAP_TAPCELL_ROW_*``, ``PHY_EDGE_ROW_*``; 6,601; 192
   fill and decap; ``FILLER_*``, 98,910 of them decap; 189,036; 18,157
   all instances; ; 343,338; 47,170

The two engines hold about two thirds of the cells and of the area, and in
each engine the fourteen filter lanes hold about half. The alignment mux is
the next largest part of an engine. The vertical windows are most of the
engine's own flops, and their tap muxes are in its own logic.

The hierarchical synthesis comes out 5.5% above the flat one, and the first
table splits the difference:

- Registers that no logic reads are kept as module outputs, while the flat
  synthesis removes them with the logic that feeds only them. They are the low bits of
  every filter lane's sum (two in a horizontal lane, ten in a vertical
  lane), bits of the beat word, skid FIFO and pass context of ``engine1``,
  16 read data bits in each bank interface, vector bits in the selector,
  drain bits in the blender and two bits of ``status_clear`` in the
  register file.
- ASAP7's DFFHQN has only QN. Where a flop drives a module output, the
  mapping of that module must put an inverter behind it, while the flat
  mapping folds the inversion into the logic that reads the flop.
- Each module gets its own tie cells, and ABC maps each module on its own,
  with no constant carried in through a port.

The cells of a unit therefore read about 5% high against the flat netlist,
mostly at the unit's outputs. The flops in the last column are exact.

From the flat netlist to the routed block the flow adds about 10,100 cells
net. The repair at placement takes out every buffer that synthesis
inserted and buffers those nets again from the placement, for about 600
cells more. Net of that, hold buffers are the largest addition, and most of
them sit on the scan chains, where the path from one flop to the next is a
short wire. The scan swap adds no cells but adds area, because SDFH is
larger than DFFHQN. The routed count in the README (146,965) is the routed
standard cells, without the macros, taps, fill and decap.

The tables are regenerated from the project root with
``scripts/report_units.sh <flow build folder> "<run>"``. The hierarchical
synthesis takes about nine minutes at two threads and is reused while the
RTL, the synthesis script and the constraints stay the same. The rest takes
about ten seconds.

Clocks and resets
-----------------

``clk`` enters at the south-west corner. ``axi_clk`` comes from the same
source at half the rate, so paths between the two domains are timed as
ordinary synchronous paths, with no synchronizer. Register values reach
the core as levels. The BIST start command crosses as a toggle, and the
core keeps its own copy, loaded from the toggle while either synchronized
reset is active, so that no reset alone can issue a command.

Each reset pin passes through two flip-flops of its own clock, for
assertion as well as release, so no asynchronous edge reaches a port or a
register. The synchronized reset acts synchronously on every other
register, which keeps them scan-replaceable, and forces every stream ready
and valid low. In ``capture`` and ``shift``, ``test_mode`` forces the
synchronized resets inactive, and ``scan_en`` opens the clock gates in
``shift``.

Clock tree
^^^^^^^^^^

The tree must stay within 350 ps of insertion delay and 80 ps of skew at
the registers, at every corner. Flops are LVT. A buffered trunk on M6 and
M7 runs from the south-west pin to the centre of the register mass, and a
balanced tree grows from there. Macro clock pins hang on the register
tree. ``axi_clk`` gets a short tree whose root delay matches the mean
``clk`` insertion within 30 ps.

The tree is built by script, because the tree builder grew a deep subtree
below each of the 183 clock gates and reached 739 ps. Every clock gate is
cloned, one clone per cluster of about 12 flops, so that every flop sits
behind one leaf driver and the tree above is balanced over alike drivers.
The die is 277 x 186 um, not the 200 x 133 um that the first estimate of
300 ps assumed, and the farthest flops are about 440 um of wire from the
pin. Two choices follow from the measurements:

- Clock buffers and clock gates are SLVT. The same tree in LVT ends at
  421 ps at SS, and in SLVT at about 357 ps.
- The trunk is routed at double spacing and the default width. M6 and M7
  allow a width of 0.032 um or of 0.16 um and more, so a double-width
  wire breaks the width table.
- A set of sinks that a macro divides is cut at that macro before it is
  cut by count. Run 020's tree split by count alone, and the router took
  the nets that crossed banks0.banks[0] round it: one wire estimated at
  10 ps took 43 ps, and the routed skew was 118 ps against 68 ps
  estimated. A global route of the tree shows such detours in two minutes,
  where the placement estimate cannot.

Floorplan
---------

::

   N  +--------+------------------------------+------------------------------+--------+
      | fill   | B0 MY | ENG0 core | B1 R0    | B4 MY | ENG1 core | B5 R0    |  ACC0  |
   W  | desc   | B2 MY | lanes and | B3 R0    | B6 MY |           | B7 R0    |  ACC1  |  E
      | nbr    |       | V windows |          |       |           |          |  ACC2  |  out
      | cand   +------------------------------+------------------------------+ blend  |
      | VEC    |  matcher, selector, bank-to-blender pipeline                | output |
      | COST   |                                                             |        |
   S  +--clk---+------- AXI4-Lite pins, axi_regs, mbist, scan ports -------------------+

- The die is a 3:2 rectangle at 54% starting utilization (standard cells
  and macros over the core). It is set from the scan netlist and locked at
  RTL freeze.
- Each engine is a tile of four banks, two stacked on each side of the
  engine core with their pin edges facing it (west column MY, east column
  R0).
- The accumulators are stacked on the east edge, pins facing the blender,
  next to the output pins.
- Macros are flush with a core edge or at least 14 um from any edge or
  macro, so every row keeps its taps, with a 2 um halo and a pin channel
  with room for five delay cells an input pin.
- Pins follow the port table: streams west, output east, registers and
  test ports south, clocks and resets at the south-west corner.

Hold allowance
^^^^^^^^^^^^^^

The macro Liberty views ask for 50 ps of hold on every input at every
corner. With the accumulator write mask tied high, 898 macro input pins
remain (592 on the banks, 234 on the accumulators, 72 on the vector and
cost stores). At five delay cells a pin we allow about 4,500 cells and
400 um2 in the area budget.

Power grid
----------

The package puts alternating VDD and VSS bumps on a 50 um grid at
``(25 + 50i, 25 + 50j)`` um from the die's lower left, VDD where i + j is
even. Each VDD bump serves about 5,000 um2.

The limit is 3% of 0.7 V at 1.25 times peak power. Static drop scales with
current, so we sign off 2.4% (16.8 mV) at the workload's power, with
2.5 mW added to each bank and 1.0 mW to each other macro as estimates. An
engine tile draws about 18 mW over 7,300 um2 (2.5 W/mm2), about 18 mA a
VDD bump. Most of the drop is in thin M9 and in M8, so the budget is split:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - part
     - budget
     - structure
   * - bump to M7
     - 13 mV
     - 16 um M9 pad under each bump, drawn as five 1.6 um strips since M9
       may be at most 2 um wide, M8 straps of about 2 um in VDD/VSS
       pairs at a close pitch
   * - M7 to the rails
     - 3.8 mV
     - M7 straps sized over the engine tiles, M5 and M6 straps, M1 and M2
       rails
   * - total
     - 16.8 mV
     - 2.4% of 0.7 V

In the IR run each bump feeds its pad at points spread over the pad. M8
and M9 carry power only, and signals use M1 to M7. The bank buses run on
M4 and M6 between the M5 and M7 straps.

Two details of the drawn grid follow from the first whole sign-off run
(``runs/014``), which dropped 51 mV over the east macro column:

- The M7 pairs are centred in the core, so that the last pair lies over
  the accumulator column at the east edge. The M8 straps end at the last
  M7 strap they meet, so they then cross that column too.
- A bump whose 16 um pad does not fit the core gets its pad cut back to
  the core, as long as one 1.6 um strip fits. The east column of bumps,
  1.9 um from the die's edge, is fed that way: 24 pads in all.

The first full pass (``runs/015``) still dropped 4.04% on VDD at an
accumulator and 4.48% on VSS at the cost store. Trials on its placement
(``runs/016``) found three causes, and the grid now answers each:

- The macros draw 4 to 8 mW each through M4 pins that only one or two
  core M5 straps crossed. Each macro now has its own M5, M6 and M7 straps
  at 1.08, 2.16 and 2.176 um pitch, joined up to M8.
- The macro grid's halo of 2 um cut the core straps short of the rails of
  the first row beside a macro. The halo is now 0.5 um, inside the 2 um
  placement halo.
- Only M7, at 5% of its tracks, carried current across the M8 rows. M9
  now carries 2 um VDD and VSS straps between the bump columns, each
  pad's strips run on along its column to within 1.2 um of the next bump,
  and M8 is 2.0 um wide at 1.0 um spacing.

The hand-off figure is the static drop at 1.25 times peak power against 3%
of the supply (21 mV), from ``make ir-peak`` (scripts/ir_peak.sh). Peak
power is taken from the testbench's ``workload`` run, whose vectors
``model/gen_cases.py`` draws to match the peak case:

- Every block has eight distinct valid candidates (the generator redraws a
  block until all eight survive pruning), the fill port has no gaps and
  the output is never held. Both engines blend in every block: 16 of 32
  blocks split their hypotheses two and two, 16 three and one.
- Every descriptor vector gets a horizontal and a vertical quarter-sample
  phase, each drawn uniformly, and the chroma eighth-sample phases follow
  from the vector. Phases 2 and 3 are placed below the whole-sample
  position that the vector rounds to, so that the ring cost favours no
  phase.
- Within a run the chosen vector of a block returns as the next block's
  left candidate, so a few vectors fill many blends, and the blended
  phase shares of one seed can lie 10 points or more from uniform. The
  generator therefore takes the first seed from 112 whose four horizontal
  and four vertical shares all lie within 4 points of 25%, asserts it,
  and prints the histogram below.
- The activity is taken from the run's steady part, from the fourth
  trailer on, which leaves out reset and the first window fill but keeps
  one new-run start (a 2160p row has one in 240 blocks).

The 128 blended hypotheses have these luma phases, in percent, against
6.25% for each pair and 25% for each phase with uniform phases:

.. list-table::
   :header-rows: 1

   * - vertical
     - horizontal 0
     - 1
     - 2
     - 3
     - all
   * - 0
     - 4.7
     - 4.7
     - 9.4
     - 8.6
     - 27.3
   * - 1
     - 14.8
     - 3.9
     - 0.8
     - 2.3
     - 21.9
   * - 2
     - 3.1
     - 3.1
     - 7.0
     - 10.9
     - 24.2
   * - 3
     - 6.2
     - 10.9
     - 5.5
     - 3.9
     - 26.6
   * - all
     - 28.9
     - 22.7
     - 22.7
     - 25.8
     -

Whole-sample hypotheses are 28.9% horizontally and 27.3% vertically, and
4.7% in both directions (6.25% uniform). The earlier vectors, drawn around
a true motion, gave 35.2% and 32.8%. In chroma, 25.8% are whole-sample
horizontally and 10.9% vertically, against 12.5%.

On run 023's final database, ``signoff`` gives 123.3 mW with these vectors
against 123.7 mW with the earlier ones: the cells draw 45.3 mW instead of
45.7 mW, and the macros 78.0 mW in both. Four more blocks of three passes
(16 against 12) make the run 3.2% longer, so the cells spend 2.2% more
energy on the same 32 blocks at about the same power. The static drop is
unchanged at 1.93% on VDD and 2.08% on VSS, both at an accumulator. In
``make ir-peak`` on the same database the cells draw 46.2 mW in the steady
part instead of 46.7 mW, and the drop at 1.25 times is 7.44 mV on VDD and
10.20 mV on VSS, against 7.51 and 10.20 mV. On run 025's database, the
release 1.1 build, ``signoff`` gives 123.3 mW with the same drop, and
``make ir-peak`` 46.28 mW of cells and 6.84 mV on VDD and 7.13 mV on VSS.

Test
----

- Full scan: 16 chains on ``clk`` and one on ``axi_clk``, stitched by
  location, with no chain mixing clocks or ending on a synchronizer's
  first stage. Flops are mapped to DFFHQN and swapped to SDFH after
  synthesis, so chains invert.
- Clock gates for datapath registers without reset are ICG cells that
  synthesis inserts, with SE on ``scan_en``. Every gate is open while the
  chains shift, and in capture each gate follows its functional enable, so
  the enable logic is captured and timed in the ``capture`` mode. The
  gates that the clock tree clones share the original's SE net. A register
  with a synchronous reset is never gated that way, because the gate would
  block the reset edge.
- Capture is launch-off-capture at the functional clocks. ``scan_en``
  changes only with both clocks idle low and a shift period on either
  side (interface specification, ports). The ``shift`` mode times it as
  an input with the 2 ns port budget, and ``func`` and ``capture`` hold it
  at 0.
- The memory BIST runs March C- on all 13 macros in parallel, reports
  pass and fail a macro, and is shown in the testbench on RTL and on the
  final netlist, with one run that plants a stuck bit in a macro model.

Timing rules
------------

- A register stage holds at most one 16-bit carry-propagate add and a 4:1
  mux, or half of a 10x6 multiply.
- Every bus between units is registered at its source and at its sink.
- The macro read path keeps 240 ps for clock-to-output at SS with the 10%
  derate on typical-only views (218 ps in the Liberty view).
- The only exceptions are the reset inputs (bounded by ``set_max_delay``)
  and test-mode case analysis. There is no multicycle path.
- LVT is the first Vt. RVT and SLVT are used for repair and recovery, and
  SLVT stays at or below 28% of cells.
- Placed slack at SS with scan, clock gates, 5% OCV and 25 ps uncertainty
  must be within 5% of the period (-42 ps) before routing.

RTL freeze
----------

The RTL is frozen as of commit 7e299ac (the last change to a module that
synthesis reads; the bench and model have changed since, the RTL has not).
Later, ``rtl/clock_gate.sv``, which no module instantiated, was removed,
and run 020's synthesized netlist equals run 019's byte for byte. The first full pass
(``runs/015``) called for no RTL change: after the separate mapping of the
filter lanes, setup closes in the flow, and the misses it left are in the
flow, the grid or open sign-off items (signoff/pending).

The die outline is locked with it: 276.86 x 186.03 um, 51,504 um2, with
the core at 272.54 x 181.71 um inside a 2.16 um margin. It stands in the
locked limits as a goal on ``die_area_um2``, and flow/settings.tcl
gives the core size to the floorplan, so that a change in the netlist's
area no longer moves the outline (a trial synthesis in ``runs/016`` would
have shrunk it to 276.37 x 185.76 um).

A later RTL change needs a reason from a report, a review or a failing
test, named in its commit message.
