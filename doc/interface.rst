Concealer interface
===================

The concealer replaces a lost 16x16 luma block and its two 8x8 chroma
blocks (4:2:0, 10-bit samples) with a weighted blend of up to four
motion-compensated hypotheses from two reference pictures. This note gives
everything that can be seen at its ports and registers. The arithmetic
that turns inputs into output samples is in the section on block
processing, and the reference model in ``model/`` follows it bit for bit.

Conventions
-----------

- ``clk`` is the core clock (841.75 ps). ``axi_clk`` runs at half its rate
  from the same source, with every rising edge aligned to a rising edge of
  ``clk``.
- Every stream is valid/ready. A beat is transferred on a rising edge of
  ``clk`` at which both ``*_valid`` and ``*_ready`` are high. A source must
  hold its beat and ``*_valid`` until the transfer. The concealer may lower
  a ready at any time.
- A sample is 10 bits, unsigned. Sample *i* of a word or beat lies in bits
  ``[10i+9:10i]``.
- A vector component is a 13-bit two's complement number in quarter-pel
  luma units. The same value counts eighth-pel units for chroma.
- Bits marked reserved are sent as 0 and ignored.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - core clock, pin at the south-west corner
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, sampled by ``clk``
   * - ``axi_clk``
     - in
     - 1
     -
     - register clock, half rate
   * - ``axi_rst_n``
     - in
     - 1
     -
     - register reset, active low, sampled by ``axi_clk``
   * - ``desc_valid``, ``desc_ready``, ``desc_last``
     - in, out, in
     - 1
     - clk
     - descriptor handshake, ``desc_last`` on the fourth beat
   * - ``desc_data``
     - in
     - 64
     - clk
     - descriptor beat
   * - ``nbr_valid``, ``nbr_ready``, ``nbr_last``
     - in, out, in
     - 1
     - clk
     - neighbor ring handshake, ``nbr_last`` on the ninth beat
   * - ``nbr_data``
     - in
     - 80
     - clk
     - ring header or eight ring samples
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1
     - clk
     - reference fill handshake
   * - ``fill_data``
     - in
     - 128
     - clk
     - two window words
   * - ``out_valid``, ``out_ready``, ``out_last``
     - out, in, out
     - 1
     - clk
     - concealed output handshake, ``out_last`` on the trailer
   * - ``out_data``
     - out
     - 80
     - clk
     - eight output samples, or the trailer
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - axi_clk
     - AXI4-Lite write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - axi_clk
     - AXI4-Lite write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - axi_clk
     - AXI4-Lite write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 12
     - axi_clk
     - AXI4-Lite read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - axi_clk
     - AXI4-Lite read data
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in functional use; 1 in scan capture and shift
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17
     - clk, axi_clk
     - chains 0 to 15 on ``clk``, chain 16 on ``axi_clk``

``s_axi_awprot`` and ``s_axi_arprot`` are not provided, since every access
is treated alike. ``scan_out`` is driven low until scan is inserted.

In scan test ``test_mode`` stays at 1 throughout, which holds both
synchronized resets inactive. With ``scan_en`` at 1 the chains shift at up
to 100 MHz and every clock gate is open. With ``scan_en`` at 0 each clock
gate follows its functional enable, and capture is launch-off-capture at
the functional clocks. ``scan_en`` must change only while both clocks are
idle low, with at least one shift period (10 ns) from the last shift edge
to the launch pulse and from the capture pulse to the next shift edge.
``scan_en`` is timed as a shift-mode input, with 2 ns of the 10 ns period
outside the block like the other test ports. A capture has at
most two ``clk`` pulses, since a third can leave clock gates of the
selector unknown while the macros hold unknown data.

Descriptors
-----------

A descriptor is four 64-bit beats, sent in order, with ``desc_last`` high
on the fourth beat only. Bits ``[51:0]`` of each beat hold two vectors,
and bits ``[63:52]`` hold header fields. A vector is 26 bits: ``[12:0]``
horizontal, ``[25:13]`` vertical. The two bits ``[63:62]`` of every beat
give the beat number, so a receiver can find the start of a descriptor.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - beat
     - bits
     - field
   * - 0
     - ``[25:0]``
     - ``left0``: vector of the left neighbor, list 0
   * - 0
     - ``[51:26]``
     - ``top0``: vector of the top neighbor, list 0
   * - 0
     - ``[52]``
     - ``new_run``: this block starts a run
   * - 0
     - ``[53]``
     - ``restart``: first block after the SoC restarts its streams
   * - 0
     - ``[57:54]``
     - ring sides available: ``[54]`` top, ``[55]`` left, ``[56]`` right, ``[57]`` bottom
   * - 0
     - ``[61:58]``
     - reserved
   * - 1
     - ``[25:0]``
     - ``topright0``: vector of the top-right neighbor, list 0
   * - 1
     - ``[51:26]``
     - ``col0``: collocated vector in reference 0
   * - 1
     - ``[59:52]``
     - ``bx``: block column, 0 to 239
   * - 1
     - ``[61:60]``
     - reserved
   * - 2
     - ``[25:0]``
     - ``left1``
   * - 2
     - ``[51:26]``
     - ``top1``
   * - 2
     - ``[59:52]``
     - ``by``: block row, 0 to 134
   * - 2
     - ``[61:60]``
     - reserved
   * - 3
     - ``[25:0]``
     - ``topright1``
   * - 3
     - ``[51:26]``
     - ``col1``
   * - 3
     - ``[59:52]``
     - vector valid bits: ``[52]`` left0, ``[53]`` top0, ``[54]`` topright0, ``[55]`` col0, ``[56]`` left1, ``[57]`` top1, ``[58]`` topright1, ``[59]`` col1
   * - 3
     - ``[61:60]``
     - reserved
   * - all
     - ``[63:62]``
     - beat number, 0 to 3

A descriptor whose beat numbers are not 0, 1, 2, 3 in order, or whose
``desc_last`` is not on beat 3 alone, is malformed. The concealer discards
it up to and including its next beat with ``desc_last``, sets
``STATUS.DESC_ERROR`` and goes on with the next descriptor. The block's
ring and slices are not consumed, so the SoC must resynchronize the
streams by a core reset and a restart.

A run is a sequence of blocks of one block row with consecutive ``bx``.
The first block of every run has ``new_run`` set.

Neighbor ring
-------------

A ring is nine 80-bit beats, ``nbr_last`` high on the ninth only. Beat 0
is a header. Beats 1 to 8 carry the 64 ring samples of the lost block's
decoded neighbors in the luma picture, one side after the other.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - beat
     - bits
     - contents
   * - 0
     - ``[7:0]``, ``[15:8]``
     - ``bx`` and ``by`` of the block
   * - 0
     - ``[16]``
     - ``restart``
   * - 0
     - ``[79:17]``
     - reserved
   * - 1, 2
     - samples 0 to 7
     - top side: row -1, columns 0 to 7, then 8 to 15
   * - 3, 4
     - samples 0 to 7
     - left side: column -1, rows 0 to 7, then 8 to 15
   * - 5, 6
     - samples 0 to 7
     - right side: column 16, rows 0 to 7, then 8 to 15
   * - 7, 8
     - samples 0 to 7
     - bottom side: row 16, columns 0 to 7, then 8 to 15

Positions are relative to the block's top-left luma sample. Every ring
has all nine beats. The samples of a side that the descriptor marks
unavailable are ignored. A header whose ``bx`` or ``by`` differs from the
descriptor of the block that uses the ring sets ``STATUS.RING_ERROR``, and
the block is processed all the same. A ring whose ``nbr_last`` comes on any
beat but the ninth is malformed. It is discarded whole and sets
``STATUS.RING_ERROR``.

Reference fill
--------------

The concealer holds a 64-row window of each reference picture around the
block row, four slices wide. A slice is 16 luma columns and the 8 chroma
columns under them. Window row *r* (0 to 63) is picture luma row
``16*by - 24 + r``. For even *r* it carries Cb row ``8*by - 12 + r/2``,
and for odd *r* Cr row ``8*by - 12 + (r-1)/2``. The fabric pads rows and
columns outside the picture.

A slice of one reference is 128 fill beats: window rows 0 to 63, two beats
a row. A beat is two 64-bit window words, the lower word in
``fill_data[63:0]``. A word holds six samples in bits ``[59:0]`` and four
spare bits ``[63:60]``.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - beat of row
     - word
     - samples 0 to 5
   * - 0, ``[63:0]``
     - 0
     - chroma columns 0 to 5
   * - 0, ``[127:64]``
     - 1
     - luma columns 0 to 5
   * - 1, ``[63:0]``
     - 2
     - luma columns 6 to 9, chroma columns 6 and 7
   * - 1, ``[127:64]``
     - 3
     - luma columns 10 to 15

The spare bits of word 0 of the first beat of a slice are its flags:
``[60]`` slice start, ``[61]`` reference (0 or 1), ``[62]`` restart. All
other spare bits are 0.

For each reference, slices arrive in column order. The two references'
slices may interleave, a whole slice at a time, but neither reference may
run more than one slice ahead of the other. The port holds a slice that
has no free slot, and a slice of the other reference behind it would then
wait for ever. A run starting at block
``bx`` needs slices ``bx-1``, ``bx`` and ``bx+1`` of both references
before its first block can start, and every later block ``b`` of the run
needs slice ``b+1``. The fabric sends no slice beyond ``bx_last+1`` for a
run whose last block is ``bx_last``, and starts the next run's slices
after it. The concealer holds four slices of each reference. When no slot
of its reference is free, the port takes at most the slice's first two
beats and then holds ``fill_ready`` low until a slot is free.

Concealed output
----------------

Each block gives 49 beats: 48 beats of eight samples, then the trailer
with ``out_last``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - beats
     - samples 0 to 7
   * - 0 to 31
     - luma row ``n/2``, columns ``8*(n%2)`` to ``8*(n%2)+7``
   * - 32 to 39
     - Cb row ``n-32``, columns 0 to 7
   * - 40 to 47
     - Cr row ``n-40``, columns 0 to 7

.. list-table:: Trailer
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - ``[7:0]``, ``[15:8]``
     - ``bx``, ``by`` of the block's descriptor
   * - ``[16]``
     - chosen vector of reference 0 is valid
   * - ``[27:17]``, ``[38:28]``
     - chosen vector of reference 0, horizontal and vertical, 11-bit two's
       complement, 0 when its valid bit is 0
   * - ``[39]``
     - chosen vector of reference 1 is valid
   * - ``[50:40]``, ``[61:51]``
     - chosen vector of reference 1, 0 when its valid bit is 0
   * - ``[77:62]``
     - best cost
   * - ``[79:78]``
     - reserved

Blocks leave in the order of their descriptors. With the output ready, a
block's first beat leaves within 1,600 ``clk`` cycles of the later of its
last input and the trailer of the block before.

Block processing
----------------

Candidates
^^^^^^^^^^

The effective ``new_run`` of a block is the descriptor's ``new_run``,
``restart``, or 1 for the first descriptor after a core reset or after a
BIST run.

Within a run (effective ``new_run`` 0), the left vector of list *r* is
replaced by the chosen vector of reference *r* of the previous block, with
its valid bit, when that is valid. Otherwise the descriptor's left vector
and valid bit are used.

Each reference *r* has four candidate slots, numbered ``4r + k``:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - k
     - candidate
   * - 0
     - component-wise median of ``left_r``, ``top_r`` and ``topright_r``;
       valid only when all three are valid
   * - 1
     - ``col_r``
   * - 2
     - ``left_r``
   * - 3
     - ``top_r``

Each valid candidate is clamped, horizontal to -52..51 and vertical to
-84..83. A candidate equal, after clamping, to a valid candidate of the
same reference in a lower slot is made invalid. When no slot is valid,
slot 0 becomes the zero vector and valid.

Matching
^^^^^^^^

For candidate ``(qx, qy)`` the integer vector is ``rx = (qx + 2) >> 2``,
``ry = (qy + 2) >> 2`` (arithmetic shifts). Its cost is the sum of
absolute differences between each ring sample of an available side and
the reference luma sample at the same position moved by ``(rx, ry)``. With
no side available every cost is 0. A cost fits 16 bits.

Selection and weights
^^^^^^^^^^^^^^^^^^^^^

Valid candidates are ranked by cost, ties to the lower slot. The first
``n = min(4, count)`` are the block's hypotheses. ``bias`` is the value of
the ``BIAS`` register that the block took at its start (Registers), at
least 1.
For each hypothesis, with ``d = cost + bias``:

- ``rcp = floor(2**24 / d)``
- ``total`` is the sum of ``rcp`` over the hypotheses
- for ranks 1 to n-1, ``w = floor(64 * rcp / total)``
- for rank 0, ``w = 64`` minus the other weights

The chosen vector of reference *r* is its best-ranked valid candidate; it
is invalid when reference *r* has no valid candidate. The best cost is the
cost of rank 0.

Interpolation
^^^^^^^^^^^^^

A hypothesis with vector ``(qx, qy)`` from reference *r* gives 16x16 luma
and two 8x8 chroma predictions from that reference's window. The block's
own luma lies at window columns 16 to 31 and rows 24 to 39; its chroma at
window chroma columns 8 to 15 and chroma rows 12 to 19, where chroma row
*j* of Cb is window row ``2j`` and of Cr window row ``2j+1``.

Luma uses ``ix = qx >> 2``, ``fx = qx & 3`` (and ``iy``, ``fy``) and the
8-tap filters below over taps ``t = 0..7`` at offset ``t - 3``. Chroma
uses ``ix = qx >> 3``, ``fx = qx & 7`` and the 4-tap filters at offset
``t - 1``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - phase
     - luma taps
   * - 0
     - 0, 0, 0, 64, 0, 0, 0, 0
   * - 1
     - -1, 4, -10, 58, 17, -5, 1, 0
   * - 2
     - -1, 4, -11, 40, 40, -11, 4, -1
   * - 3
     - 0, 1, -5, 17, 58, -10, 4, -1

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - phase
     - chroma taps
   * - 0
     - 0, 64, 0, 0
   * - 1
     - -2, 58, 10, -2
   * - 2
     - -4, 54, 16, -2
   * - 3
     - -6, 46, 28, -4
   * - 4
     - -4, 36, 36, -4
   * - 5
     - -4, 28, 46, -6
   * - 6
     - -2, 16, 54, -4
   * - 7
     - -2, 10, 58, -2

The horizontal pass comes first. For output sample ``(x, y)`` and each
tap row ``v``:

- ``h(v) = (sum over t of c_fx[t] * p(x0 + x + ix + t - o, v) + 2) >> 2``
- ``s = (sum over t of c_fy[t] * h(y0 + y + iy + t - o) + 512) >> 10``
- the hypothesis sample is ``s`` clipped to 0..1023

where ``(x0, y0)`` is the block's window origin, ``o`` the tap offset, and
the shifts are arithmetic. Phase 0 reproduces the integer sample exactly.
With the clamped vector range every tap lies inside the three window
slices of the block.

Blend and output
^^^^^^^^^^^^^^^^

Each output sample is ``acc = sum over hypotheses of w * s``, which fits
16 bits, and leaves the block as ``min(1023, (acc + 32) >> 6)``.

Registers
---------

The register file is an AXI4-Lite slave on ``axi_clk`` with a 12-bit
byte address. Address bits ``[1:0]`` are ignored. It accepts a write when
the address and the data are both valid and takes one access at a time.
Every response is OKAY. Addresses not listed read 0 and ignore writes.
``s_axi_wstrb`` is ignored: every write is a whole word.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 14 50

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``CONTROL``
     - W
     - 0
     - ``[0]`` BIST_START: writing 1 issues a BIST start command. Reads 0.
   * - 0x004
     - ``BIAS``
     - RW
     - 0x0010
     - ``[15:0]`` bias added to every cost. A write of 0 stores 1.
   * - 0x008
     - ``STATUS``
     - R, W1C
     - 0
     - see below
   * - 0x00C
     - ``BLOCK_COUNT``
     - R
     - 0
     - blocks whose trailer has been sent, modulo 2**32
   * - 0x010
     - ``BUSY_CYCLES``
     - R
     - 0
     - ``clk`` cycles with a block in flight, modulo 2**32
   * - 0x014
     - ``LANES``
     - R
     - LANES
     - ``[4:0]`` lanes per interpolation engine
   * - 0x018
     - ``ID``
     - R
     - 0xC0CE0104
     - ``[31:16]`` block code 0xC0CE, ``[15:8]`` major release, ``[7:0]``
       minor release. Writes are ignored.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 12 20 68

   * - bits
     - name
     - meaning
   * - ``[0]``
     - BUSY
     - a block is in flight, or output beats are waiting
   * - ``[1]``
     - BIST_RUNNING
     - the memory BIST runs
   * - ``[2]``
     - BIST_DONE
     - a BIST run has ended (sticky, write 1 to clear)
   * - ``[3]``
     - BIST_REFUSED
     - a start command was refused (sticky, write 1 to clear)
   * - ``[4]``
     - DESC_ERROR
     - a malformed descriptor was discarded (sticky, write 1 to clear)
   * - ``[5]``
     - RING_ERROR
     - a ring header did not match its block (sticky, write 1 to clear)
   * - ``[6]``
     - SYNC_WAIT
     - some input stream is discarding frames until a restart
   * - ``[28:16]``
     - BIST_FAIL
     - one bit a macro, 1 = failed in the last BIST run: ``[23:16]`` banks 0 to 7
       (0 to 3 reference 0), ``[26:24]`` accumulators 0 to 2, ``[27]`` vector
       store, ``[28]`` cost store. It is kept through a core reset and
       cleared by a register reset, and writes leave it.

A block starts once its descriptor, ring and slices are held and the
engines are free, within 40 ``clk`` cycles of the later of its last input
and the trailer of the block before. It takes ``BIAS`` then, and is in
flight until at most 4 cycles after its trailer is sent. ``BUSY_CYCLES``
counts these cycles and ``STATUS.BUSY`` shows them.

Core counters and status bits are read as they stand at the ``axi_clk``
edge that accepts the read address. An event at a port reaches them within
6 ``clk`` cycles. Sticky bits are kept in the core. A status event and a
clear of the same bit in one cycle leave the bit set.

A write and a read of one register presented in the same ``axi_clk``
cycle are both accepted, and the read returns the value from before the
write.

Identification
^^^^^^^^^^^^^^

``ID`` tells software which block it drives and in which release. The
block code 0xC0CE stands in ``[31:16]`` in every release. The release field
holds the major release in ``[15:8]`` and the minor release in ``[7:0]``,
and release 1.4 reads 0x0104. A driver reads ``ID`` first and selects its
handling of the block by the release field. The value is fixed in the
design. Neither reset changes it, and writes to it are ignored.

Each bit of the release field is driven by a tie cell, and a tie cell of
the other value stands beside it. A later release can therefore change the
field with the metal and via layers alone.

Memory BIST
^^^^^^^^^^^

A BIST start command starts March C- on all 13 macros at once, with
all-zero and all-one words: up(w0); up(r0,w1); up(r1,w0); down(r0,w1);
down(r1,w0); up(r0). The command reaches the core on the first ``clk``
edge after the handshake of its write and is decided on the next edge.
Every stream ready is low between these two edges. The command is refused,
and sets ``BIST_REFUSED``, unless the core is idle: no block in flight, no
output beat waiting, and no descriptor, ring or fill slice, whole or
partial, accepted for a block that has not started. A descriptor, ring or
fill beat taken before the decision therefore refuses the command, and the
beat is kept and its block processed. A command while BIST runs is
ignored.

While BIST runs every stream ready is low. At the end of the run
``BIST_DONE`` is set, and the streams take beats again within 2,600
``clk`` cycles of the command's handshake. ``BIST_FAIL`` is cleared when a
run starts. BIST leaves the window slots empty, so the next descriptor is
taken as a new run, and the fabric must send that run's slices afresh.

A core reset refuses a command that waits for its decision, and sets
``BIST_REFUSED``, when the second ``clk`` edge that samples ``rst_n`` low
is the edge at which the command reaches the core. A command that reaches
the core later in the reset is lost and sets no bit. A run that a core
reset cuts ends without ``BIST_DONE``, unless it ended on that second edge.
``BIST_FAIL`` then holds what the run found before the reset.

Resets
------

``rst_n`` and ``axi_rst_n`` are each sampled by two flip-flops of their
own clock, in assertion and in release, before they act on any logic or
port. Both clocks must run during a reset.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Clears every core pipeline and drops the blocks in flight. The
       output stops without a trailer. Window slots are emptied. The
       registers keep their values. Every stream ready and ``out_valid``
       are low from the second ``clk`` edge that samples ``rst_n`` low
       until the second edge that samples it high.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - Returns the registers to their reset values and ends any access.
       The core keeps running. A block takes ``BIAS`` when it starts, so
       blocks in flight finish with the old value. ``s_axi_*ready`` and
       ``s_axi_*valid`` are low from the second ``axi_clk`` edge that
       samples ``axi_rst_n`` low until the second that samples it high.

Each start command crosses to the core as a toggle. While either reset is
active inside the core, the core's copy of the toggle follows it, so no
reset alone issues a command.

After a core reset, each input port takes its next beat as the first beat
of a frame, so the SoC must restart its streams at frame starts. Each
stream then discards whole frames until one that carries ``restart``: a
descriptor whose beat 0 has it, a ring whose header has it, a slice of
each reference whose first beat has it (each reference leaves its wait at
its own restart slice). Frames discarded in this wait set no error bit.
The SoC sets ``restart`` on the first descriptor, ring and slices of both
references of the block from which it restarts, which must start a run.
While a stream is in step, ``restart`` marks a new run in a descriptor and
is otherwise ignored.

While the descriptor port waits for its restart descriptor, a beat
numbered other than 0 is discarded alone.

``STATUS.SYNC_WAIT`` reads 0 while a core reset acts and 1 within 6
``clk`` cycles after it ends. It falls once the restart descriptor's last
beat and the first beats of the restart ring and of both restart slices
have been taken.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - fill write and engine read on one bank in one cycle
     - the fill write goes first and the engine read waits a cycle; they
       never address the same slice
   * - blend read-modify-write and output drain on the accumulators
     - the second and later passes of a block wait until the previous
       block has drained; the first pass only writes
   * - AXI write and read of one register in one cycle
     - both done, the read returns the old value
   * - BIST start while a block is in flight or held
     - refused, ``BIST_REFUSED`` set
   * - BIST start while BIST runs
     - ignored
   * - BIST start and a stream beat
     - a beat taken before the decision refuses the command, ``BIST_REFUSED``
       set; the beat is kept and its block processed
   * - BIST start and a core reset
     - a command waiting for its decision is refused, ``BIST_REFUSED`` set,
       and one that reaches the core later in the reset is lost; a run that
       the reset cuts sets no ``BIST_DONE`` (Memory BIST)
   * - status event and W1C clear of one bit in one cycle
     - the bit stays set
   * - descriptor, ring and fill beats arriving together
     - order free: the three ports are independent
