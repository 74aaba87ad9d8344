007 Mutants
===========

The mutants check simulates the testbench on the RTL as Yosys writes it
before it plants any mutant. That baseline failed its smoke run, with data
that changed from run to run, while the plain RTL passed every run.

Cause
-----

``read_scheduler`` wrote two fields at a variable offset
(``result[8 * bank +: 8]`` in ``bank_addresses`` and the pass context
half selected by ``parity``). Yosys writes each as a ``$shiftx`` with a
negative shift, printed as a part-select that starts below bit 0::

   assign _04447_ = _34721_[$signed(_04445_) +: 32];

The in-range bits of such a select read normally, as Icarus does. Verilator
5.046 cuts the index to the width of the vector and reads from bit 0, and
warns on exactly these 12 sites (``SELRANGE``). Every bank address byte
but the first was then 0, and the engines read bank words that were never
written, which Verilator fills at random. The first diverging signal was
``engine0.scheduler.next_token[59:28]`` near cycle 788 (RTL ``0x5e5d5d5d``,
Yosys netlist ``0x0000005d``). A techmapped netlist contains no such select,
so the gate-level netlist is not affected.

Both writes now use constant offsets (commit 8750c5a). ``bank_addresses``
through Yosys and Verilator equals the old RTL on all 65,536 inputs.

Survivors
---------

With the fix the check ran to the end and scored 26 of 30 over all modules
(bar 26) and 18 of 20 in control logic (bar 14). Six mutants survived. One
needed a better test. The ``core_reset`` run now sends each stream the
last frame of the segment before its restart frames, and those must be
discarded. This kills the ``frame_drop`` mutant of ``nbr_ring``, which took
a stale ring frame as the next block's.

.. list-table::
   :header-rows: 1

   * - mutant
     - outcome
     - evidence
   * - ``nbr_ring.sv:96``, ``frame_drop`` stuck at 0
     - caught by ``core_reset``
     - output mismatch from block 6 with the mutant
   * - ``align_mux.sv:133``, position 1 below ``end_position`` stuck at 1
     - equivalent
     - an sby k-induction proof on ``align_mux`` with free inputs, for
       windows of 18 and 19: no read has both its first and end position
       at 1 or less. The same property at position 16 fails, so the proof
       is not vacuous.
   * - ``select_weights.sv:563``, ``second_valid`` stuck at 0
     - equivalent by reasoning
     - the mutant lets a block start while the selector's second trailer
       entry is full, but that block's first accumulator write still waits
       for its buffer, which is busy until the queued trailers have left.
       The mutant passed all runs, also the ``backpressure`` stall that now
       fills the second entry (run 009).
   * - ``select_weights.sv:554``, ``tag[1]`` stuck at 1
     - equivalent by reasoning
     - ``tag`` changes only while neither store is accessed, and each block
       writes every word it reads back under one tag.
   * - ``read_scheduler.sv:364``, ``blend_valid[1]`` stuck at 0
     - equivalent by reasoning
     - the selector reads it only as ``blend_valid & ~blend_ready``, and in
       the one state where it is high both versions drive ready high.
   * - ``read_scheduler.sv:175``, ``chroma_samples > 9`` stuck at 1
     - changes throughput only
     - one extra read for a chroma run that starts at column 7. Output is
       unchanged, and the workload slows from 507.4 to 530.0 cycles a
       block (3,710 lane-cycles, under the 4,096 limit).

No test was added for the last five. The throughput mutant could only be
caught by a rate bound tighter than the specification's, which we did not
add. None of the twelve runs filled the selector's second trailer entry. A
long-stall stimulus reaches it but catches no drawn mutant, so it was left
out of the bench at first. It was added later for coverage (run 009).

After the new test the check scored 27 of 30 over all modules and 18 of 20
in control logic, and the bench passed 16 of 16 with the twelve runs taking
0.68 s of simulation. Both were run with ``signoff run --only`` on a copy
of the project.
