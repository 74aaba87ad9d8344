009 Coverage
============

The coverage check of ``signoff run --only coverage`` passed on the RTL of
commit ac6482d, with twelve items uncovered. Each was then either reached
by new stimulus in an existing run or shown to be unreachable.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - lines
     - 99.37% (1,898 of 1,910)
     - 99.79% (1,906 of 1,910)
   * - branches
     - 98.70% (914 of 926)
     - 99.46% (921 of 926)
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

Reached by new stimulus
-----------------------

- ``cand_gen.sv:92``, a descriptor beat other than beat 0 while the port
  waits for a frame start. In ``core_reset`` the stream into segment 2 now
  begins with beats 2 and 3 of an earlier descriptor, the first of them
  with the restart bit set, and the run checks at its end that neither
  ``DESC_ERROR`` nor ``RING_ERROR`` was set.
- ``cand_gen.sv:288``, the previous block's chosen vector of a reference
  is invalid. ``edges`` has a new two-block run in which the second block
  must take ``left1`` from its own descriptor. The generator asserts that
  this vector is not (0,0), so a wrong choice shows in the trailer.
- ``select_weights.sv:486``, ``495`` and ``498``, the selector's second
  trailer entry. ``backpressure`` holds ``out_ready`` low for 6,000 cycles
  from beat 42 of the second block, when every drain read of that block has
  been issued and the beat FIFO is full. An earlier or later stall does not
  reach the entry. The run passed with seeds 1 to 7.

Unreachable or not countable
----------------------------

- ``fill_unit.sv:248``, the new-run arm of the drop count. A new run starts
  only after the window answer has reported no held window for 12 cycles,
  so a new-run advance never finds a held window. An sby proof on
  ``block_ctrl`` and ``fill_unit`` with free inputs passes by k-induction at
  depth 24, and fails at step 28 once the window term is taken out of the
  start rule. The proof files were not committed.
- ``filter_coefficients.sv:14``, the luma arm of a function. Every run
  reaches it (the luma terms inside it are counted thousands of times), but
  Verilator 5.046 does not count an ``if`` arm that ends in ``return``
  inside a function. An 18-line example shows the same.
- ``nbr_ring.sv:119``, the beat counter held at 15. It needs a ring of 16
  or more beats without ``nbr_last``. The interface specification now says
  that a malformed ring is discarded and sets ``RING_ERROR``, but no bench
  run sends one, and the reference model does not read ``nbr_last``.
- ``out_stage.sv:64``, a rounded sample above 1023. The weights sum to
  exactly 64 and samples are at most 1023, so the accumulated value never
  exceeds 65,472, below the 65,504 needed.
- ``select_weights.sv:554``, the selector waiting for an engine while it
  offers the blend job. Each engine raises ``blend_ready`` when it issues
  its match-done token, at least 21 cycles before the selector offers the
  job. This is an argument only, not a proof.

All figures are from ``signoff run --only lock,design,bench,coverage`` and
``--only mutants``, on the RTL of ac6482d with the bench of 8e9ad5a.
