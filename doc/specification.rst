Pyrope-PREC specification
=========================

Pyrope-PREC precodes four downlink layers onto sixteen antennas and compresses
the result for one 100 MHz carrier at 30 kHz subcarrier spacing. It is one flat
ASAP7 block, ``pyrope_prec``, with ten SRAM macros, closed at 1.0625 GHz
(941 ps) at SS, 0.63 V, 100 C. Descriptors and layer grids enter on the left
edge and weights on the bottom edge. Each cycle one layer word is broadcast to
four antenna rows of four complex multipliers, which produce one antenna sample
each. Two compressors, each taking two rows, pack the samples into block
floating point, and a packer and a sender build the U-plane sections for the
framer in the notch of the L-shaped outline.

This document is the contract for the RTL, the reference model and the
testbench, and it describes the pipeline, memories and clocks as built. You
will find port timing and the registers in the interface specification, the
outline, macro placement, pins, power grid and scan stitching in the floorplan
document, and what the chip must provide in the integration notes.

Terms
-----

A *window* is 1 to 16 consecutive PRBs described by one descriptor. A *block*
is the compressed form of one PRB for one antenna (12 resource elements). A
*section* is one antenna's part of a window on the output stream, a 4-byte
section header followed by one 28-byte block for each PRB of the window. A
*pass* is the 12 cycles in which the array reads the layer words of one PRB
once and produces the samples of four antennas. A *slot* is one cycle of
issue, which covers one resource element of one PRB in one pass.

Rates
-----

A 100 MHz carrier at 30 kHz spacing has 273 PRBs of 12 resource elements in
every symbol. The array takes 4 cycles per resource element, but the section
stream needs more, so the stream sets the rate. A full window sends 912 beats
at one beat a cycle, 4.75 cycles per resource element, against the 8 cycles
that the requirements allow.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Symbol (1/28 ms)
     - 35.71 us at 1.0625 GHz
     - 37,946 cycles
   * - Array, full window of 16 PRBs
     - 16 x 12 x 4, and 2 cycles for the first weight prefetch
     - 770 cycles
   * - Section of a full window
     - 4 + 28 x 16 bytes in 8-byte beats
     - 452 bytes, 57 beats
   * - Section stream, full window
     - 16 x 57 beats
     - 912 cycles, 4.75 per resource element
   * - Section stream, 1-PRB window
     - 16 x 4 beats, against 50 cycles of the array
     - 64 cycles, 5.33 per resource element
   * - Full carrier at the port
     - 17 full windows and one 1-PRB window
     - 15,568 cycles, 41% of a symbol

The table counts one beat a cycle. Gaps within windows that span both output
banks raise the rate to about 4.85 cycles per resource element (section Output
ring and sender). The constraints use a period of 941 ps, slightly shorter
than 1/1.0625 GHz, so a symbol holds a few more cycles than the table shows.
Because the array is faster than the port, the output ring fills, admission
waits for ring space and the array idles between windows. Back-pressure from
the framer therefore costs throughput directly.

Antenna rows
------------

The top level, array, weight buffer and packer take the parameter
``ANTENNA_ROWS``, which is 4, and each of the two compressors takes two rows.
A resource element takes 16 / ``ANTENNA_ROWS`` = 4 cycles of the array. The
requirements plan 2 rows and accept 2 to 4 after a trial synthesis, and the
value is the one whose cell count comes nearest the estimate of about 47,000
cells. Only 4 is built.

The trial synthesis (run record t01_antenna_rows) built the whole design at
two rows and the array alone at both counts. The standard-cell counts below
leave out the SRAM macros. The figures for the whole design at four rows are
estimates, the design at two rows with the growth of the array added, and on
the second line also the logic of two more compressors, to allow for the wider
compressors of the four-row design.

.. list-table::
   :header-rows: 1

   * - Design
     - Cells
     - Share of 47,000
   * - Array alone, 2 rows
     - 16,671
     -
   * - Array alone, 4 rows
     - 32,990
     -
   * - Whole design, 2 rows, synthesized
     - 31,493
     - 0.67
   * - Whole design, 4 rows, array growth added
     - 47,812
     - 1.02
   * - Whole design, 4 rows, with two more compressors
     - 49,960
     - 1.06

The first synthesis of the whole four-row design counted 52,499 cells, 1.12 of
the estimate (run s02_four_rows), because the trial left out the next-weight
register, the 12-word readback of the compressors and the four packer words.
Four rows remain the nearer value (two rows are 0.67 of it). The design's size
estimate is therefore corrected to about 51,000 synthesized standard cells and
about 63,000 placed after routing (run r08_signoff), against the requirements' first
estimate of about 47,000. Nothing was added or removed to move the count.

The fixed memories serve four rows because the weights of a pass are fetched
once into a next-weight register ahead of the pass (section Weight prefetch),
and each compressor writes the samples of its two rows as one 64-bit word
(section Compressors).

Input formats
-------------

Descriptors arrive on ``desc_*`` as packets of exactly two 64-bit beats, with
``desc_tlast`` on the second beat.

.. list-table:: Descriptor beat 0
   :header-rows: 1

   * - Bits
     - Field
   * - 8:0
     - Start PRB (0 to 272)
   * - 13:9
     - PRB count n (1 to 16)
   * - 29:14
     - eAxC base
   * - 41:30
     - Section ID
   * - 42
     - Weight swap
   * - 47:43, 52:48, 57:53, 62:58
     - Matrix index of PRB 0, 1, 2 and 3
   * - 63
     - Reserved, ignored

Beat 1 holds the matrix indices of PRBs 4 to 15, five bits each, PRB 4 in
bits 4:0 up to PRB 15 in bits 59:55. Bits 63:60 are ignored. Indices of PRBs at
or beyond n are ignored.

A layer-grid window arrives on ``grid_*`` as one packet of 12 x n beats, in
PRB order and within a PRB in resource-element order. A beat is one resource
element of four layers. Layer l occupies bits 32l+31:32l, with I in the low 16
bits and Q in the high 16 bits, both two's complement.

A weight set arrives on ``wgt_*`` as one packet of 16 x m beats for m
matrices (1 to 32). Matrix j occupies beats 16j to 16j+15, one antenna a per
beat in order. In a beat, the weight of layer l occupies bits 24l+23:24l, with
I in the low 12 bits and Q in the high 12 bits, two's complement Q1.11. Bits
127:96 are ignored.

Arithmetic
----------

For antenna a, resource element r and layer l, with layer sample x and weight
w, the array computes the exact complex sum

``P = sum over l of (wI x xI - wQ x xQ)``, ``Q = sum over l of (wI x xQ + wQ x xI)``

which fits 31 bits. Each sum s is scaled by 2^-11, rounded to nearest with ties
away from zero and saturated to 16 bits:

``y = sat16((s + 1024 - (s < 0)) >> 11)`` with an arithmetic shift, where
``sat16`` clamps to -32768 and 32767.

Block floating point
--------------------

A block holds the 24 values (I and Q of 12 resource elements) of one PRB and
one antenna. Its exponent e is the smallest value from 0 to 7 for which every
value v of the block satisfies ``-256 x 2^e <= v < 256 x 2^e``. Each mantissa
is ``sat9(round(v / 2^e))``, rounded to nearest with ties away from zero and
saturated to -256 and 255. Rounding can carry a value past 255 (for example
v = 511 gives e = 1 and mantissa 256), and such a value saturates to 255.

The block is 28 bytes. Byte 0 is udCompParam, with the exponent in bits 3:0 and
zero in bits 7:4. Bytes 1 to 27 hold the 24 mantissas as a bit stream, most
significant bit first, in the order RE 0 I, RE 0 Q, RE 1 I and so on up to
RE 11 Q, nine bits each. The first bit of the stream is bit 7 of byte 1.

Sections and the output stream
------------------------------

The section header is four bytes in network order.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - 7:0
     - Section ID bits 11:4
   * - 1
     - 7:4
     - Section ID bits 3:0
   * - 1
     - 3
     - rb, 0
   * - 1
     - 2
     - symInc, 0
   * - 1
     - 1:0
     - Start PRB bits 9:8
   * - 2
     - 7:0
     - Start PRB bits 7:0
   * - 3
     - 7:0
     - n

A section is the header followed by the blocks of PRBs 0 to n-1, 4 + 28n bytes
in all.

Each section is one packet on ``sec_*``. Stream byte 8j+b goes in beat j, bits
8b+7:8b. ``sec_tkeep`` is all ones except on the last beat of a section with an
even n, where it is 0x0F. Bytes outside ``sec_tkeep`` are zero. ``sec_tuser``
holds the eAxC ID, eAxC base + a (modulo 2^16), on every beat of antenna a's
section. Sections leave in window order, and within a window in antenna order
0 to 15.

Processing order
----------------

Windows are issued in admission order, and within a window PRBs p = 0 to n-1
in order. Within a PRB the array makes four passes, k = 0 to 3, and within a
pass it reads the resource elements r = 0 to 11, one slot a cycle. Each layer
word is broadcast to all four rows, and in pass k row j produces antenna
4k + j. A pass therefore gives the blocks of four antennas of one PRB, and
each layer word is read four times per PRB.

Layer words of a window sit at bank addresses ``12p + r`` for PRB p and
resource element r. Weights of matrix j for antenna a sit at address
``8j + a/2`` of the even (a even) or odd (a odd) SRAM of a weight bank, so
pass k with matrix j needs address ``8j + 2k`` of both SRAMs (antennas 4k and
4k+1, rows 0 and 1) and address ``8j + 2k + 1`` of both (antennas 4k+2 and
4k+3, rows 2 and 3).

A window of n PRBs takes 48n slots and two issue cycles more, in which the
weights of its first pass are fetched. When the next window is admitted before
the last slot of the current one, it follows with exactly two cycles without a
slot. In steady operation the ring is full and the next window is admitted
later, after the array has drained.

Weight prefetch
---------------

The weight buffer holds a next-weight register of four 96-bit words, one for
each row. Half 0 holds rows 0 and 1 and half 1 rows 2 and 3, each half under a
clock gate of its own. Each half is loaded by one prefetch read, which reads
one address of the even and the odd SRAM of a bank in the same cycle. The
weight operand registers of the sixteen ``prec_cmac`` load from the
next-weight register at the first slot (r = 0) of every pass, at the edge
that ends that slot's R stage.

Within a window, slot r = 0 of a pass carries the prefetch read of half 0 for
the next pass and slot r = 1 that of half 1. The next pass is pass k+1 of the
same PRB, with the same matrix, or pass 0 of PRB p+1, with that PRB's matrix.
The last pass of a window prefetches nothing. The read of half 0 lands at the
same edge at which the operands load, so the operands take the weights of the
current pass and the register those of the next one.

At the start of every window the sequencer first issues the two prefetch
reads of its pass 0 of PRB 0, half 0 and then half 1, in two cycles with no
slot, and the first slot in the cycle after. This holds whether the array is
idle or the previous window has just issued its last slot, so no window
depends on a prefetch that an earlier window carried. The prefetch reads of a
window always use that window's own weight bank, and a window that swaps reads
the bank that it swaps in.

While ``stall`` is high, every I and R register holds, the prefetch state
included. A held prefetch read keeps its SRAM enable and registered address,
so the macro repeats the read, as for a layer read. Weight writes of a reload
are never held, and the bank that is being written is never driven with
``hold``. The reload bank opens for writing only when the I stage no longer
issues or prefetches from it and no held R-stage prefetch read of it remains,
that is once the last window that uses it has issued its last slot.

Pipeline
--------

The sequencer issues one slot a cycle, and each stage passes it on at every
edge where ``stall`` is low. The table lists the stages as built.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Stage
     - Unit
     - Registers and work
   * - I
     - Sequencer
     - Issue registers: valid, layer bank and address, prefetch valid and
       half, weight bank and address, and the slot tag (window slot, PRB,
       pass, resource element, last slot of the window). The fields of the
       window in issue sit beside them.
   * - R
     - Sequencer
     - The SRAMs read the I addresses. The R registers hold valid, prefetch
       valid and half, the banks, the weight load flag (set for r = 0) and
       the tag of the words on the SRAM outputs. A prefetch read lands in its
       half of the next-weight register at the end of the stage.
   * - M1
     - Array
     - Operand registers of the sixteen ``prec_cmac``. The layer operand
       loads on every valid slot, straight from the layer SRAM output through
       the bank select, and the weight operands load from the next-weight
       register when the weight load flag is set, each under a clock gate of
       its own.
   * - M2
     - Array
     - Four 23-bit partial products in each ``prec_cmac``. Each weight is
       split at bit 6 into an unsigned low part and a signed high part, so
       that a product fits one stage.
   * - M3
     - Array
     - For each row, the I and Q sums of layers 0 and 1 and of layers 2 and
       3, 30 bits each
   * - S1
     - Array
     - For each row, the 31-bit I and Q sums
   * - S2
     - Array
     - For each row, the rounded and saturated 16-bit sample (``s_i``,
       ``s_q``), with ``s_valid`` and ``s_tag``
   * - C
     - Compressor
     - Word write into the compressor SRAM while the two exponents build up,
       then readback of the pass's 12 words, each scaled, rounded and
       saturated into the mantissa register
   * - P
     - Packer
     - The four 256-bit ring words of a pass with the header merged for
       PRB 0, their ring addresses one cycle later, then one write a cycle

Compressors
-----------

Compressor c takes rows 2c and 2c+1, which in pass k carry antennas 4k+2c and
4k+2c+1. Each cycle of a pass it writes one full 64-bit word into its 128x64
two-port SRAM, at address ``48 x (PRB bit 0) + 12 x pass + r``, so the SRAM
holds two PRB slots of 48 words.

.. list-table:: Compressor SRAM word
   :header-rows: 1

   * - Bits
     - Value
   * - 15:0
     - I of row 2c
   * - 31:16
     - Q of row 2c
   * - 47:32
     - I of row 2c+1
   * - 63:48
     - Q of row 2c+1

Two exponent trackers, one for each antenna, build up while the pass is
written. At the last sample of the pass (r = 11) both exponents, the SRAM
place and the tag are kept, and the readback starts in the same cycle. The
read address of word 0 is presented in the cycle of the last sample, so the
macro reads word 0 at the edge at which it writes word 11. The 12 words are
read back to back, one a cycle, and each word's four values are scaled by
their antenna's exponent, rounded with ties away from zero and saturated to
9 bits into a mantissa register of 12 words of four values. Both blocks are
given together with ``blk_valid`` 13 cycles after the cycle of the last
sample (``BLOCK_LATENCY`` in ``prec_compressor``).

The last sample of the next pass comes 12 cycles later, in the cycle after
the last read address of this pass, so the read port runs back to back across
passes and PRBs without a bubble. The block's exponents and tag go to output
registers of their own with ``blk_valid``, because the next pass's last sample
replaces the kept values at that edge.

Latency
-------

The table follows the last slot of a pass (r = 11) with no stall. Cycle 0 is
the cycle in which it is in the I stage.

.. list-table:: Latency without a stall
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Work
   * - 0
     - I. The layer SRAM takes the address at the edge that ends the cycle.
   * - 1
     - R. The layer word is on the SRAM output.
   * - 2 to 5
     - M1, M2, M3 and S1
   * - 6
     - S2, the pass's last samples. The compressors write word 11 and present
       the read address of word 0.
   * - 7 to 17
     - In cycle c, word c - 7 on the read port and the address of word c - 6
       presented
   * - 18
     - Word 11 on the read port. Its mantissas and ``blk_valid`` are
       registered at the edge that ends the cycle.
   * - 19
     - ``blk_valid`` and the four blocks of the pass. The packer takes them.
   * - 20
     - The packer computes the four ring addresses.
   * - 21 to 24
     - Ring writes of rows 0, 1, 2 and 3

From the I stage of a pass's last layer read to ``blk_valid`` there are 19
cycles. The requirements limit the latency from the read of a PRB's last
resource element to its blocks leaving the compressor to 20 cycles. Counted
from the edge at which the layer SRAM takes the address of the last resource
element to the edge that registers ``blk_valid``, it is 18 cycles.
Every stall cycle in between adds one. The assertion ``block_latency`` in
``prec_compressor`` checks the 13 cycles from the last sample to
``blk_valid`` in every testbench run on the RTL, and the 6 stages ahead of it
are plain registers with no condition other than the stall.

A window that enters an idle block first has to clear the empty term of the
stall. The table follows a window of n PRBs with no stall. Cycle 0 starts at
the edge that takes the window's last input beat, and the port latency that
the interface specification states is the cycle in which ``sec_tvalid`` is
first high.

.. list-table:: Window entering an idle block
   :header-rows: 1
   :widths: 22 78

   * - Cycle
     - Work
   * - 0
     - The last beat is in the grid or weight input register.
   * - 1
     - The packet is marked complete in the queue, or the reload set ready.
       The window is admitted at the edge that ends the cycle.
   * - 2
     - The next-window register and the window table hold the window.
   * - 3
     - The sequencer's ``idle`` is low, but ``stall`` is still high.
   * - 4
     - ``stall`` is low, and the window opens.
   * - 5 and 6
     - The two prefetch reads of pass 0 in the I stage
   * - 7
     - Slot 0 in the I stage
   * - 48n - 30
     - The last slot of pass 0 of PRB n-1 in the I stage, which is cycle 0
       of the table above
   * - 48n - 9
     - Row 0 writes antenna 0's word of PRB n-1 and signals
       ``section_done``.
   * - 48n - 8 to 48n - 6
     - Rows 1 to 3 write. The sender's read of the window's first word waits
       behind each of these writes that falls in its output bank.
   * - 48n - 5
     - The sender reads the first word.
   * - 48n - 4 to 48n - 2
     - The word is on the bank output, is captured in the word buffer and
       gives the first beat to the port FIFO, and the beat moves to the port
       registers.
   * - 48n - 1
     - ``sec_tvalid`` is high with the first beat.

Each write of rows 1 to 3 that falls in the other bank lets the read, and
``sec_tvalid``, come one cycle earlier. Cycles 3 and 4 are the cost of the
empty term. A block that kept ``stall`` low while empty would open the window
in cycle 2 and show the first beat two cycles earlier.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 8 24 14 18 14

   * - Function
     - Count
     - Macro
     - Size (um)
     - Words used
     - Power for IR
   * - Layer banks
     - 2
     - fakeram_256x128, 1RW
     - 16.72 x 84.0
     - 192 of 256
     - 4 mW
   * - Weight banks, active and reload, even and odd antennas
     - 4
     - fakeram_256x128, 1RW
     - 16.72 x 84.0
     - 256, 96 bits of 128
     - 2 mW
   * - Compressor buffers
     - 2
     - fakeregfile_128x64, 1R1W with bit mask
     - 8.36 x 33.6
     - 96 of 128
     - 2 mW
   * - Output banks
     - 2
     - fakeram7_256x256, 1RW
     - 33.25 x 84.0
     - 256
     - 4 mW

The macros take 14,574.7 um2, and the floorplan document places them. Each
sits behind its ``prec_sram_*`` wrapper, which gates the macro clock by the
access enable. The power column is what the requirements give for the IR
check, and the integration notes explain why sign-off counts more.

The Liberty views of the macros are typical (0.7 V, 25 C) and are used at
every corner, so the constraints derate their cell delays by 10% in both
directions. Every SRAM timing or power figure that rests on these views is an
estimate. Read data leaves the 256x128 macro 218 ps after its clock. The kit's
model of the register file has the wrong ports, so the project simulates with
its own model of that macro.

Stall
-----

``stall`` is one register. In a cycle where it is high, every pipeline register
of the sequencer's issue state, the I and R stages, the array, the compressors
and the packer keeps its value at the next edge. The descriptor intake,
admission, grid and weight writes and the sender are never held. The register
is set from two terms:

1. Framer back-pressure, when ``sec_tvalid`` is high and ``sec_tready`` is low.
2. Empty, when the sequencer is idle (no window in issue or admitted, and no
   slot or prefetch read in the I and R stages) and the array, both
   compressors and the packer report no valid data.

A held read must return the same data after the stall ends, because the SRAM
model drives unknown data after an edge with its enable low. Each SRAM wrapper
has a ``hold`` input. While ``hold`` is high the macro's pins repeat the enable
and address that it registered at the last edge, with the write enable low, so
a held read repeats and a held write is done once. The write enable of a held
write port is gated by ``~hold``.

The layer banks and the compressor SRAMs are driven with ``hold``, and so is
a weight bank while the R stage holds a prefetch read of it. A weight bank
that is being written is never held, because weight writes go on during a
stall. The output banks are not held, because the sender never is.

A layer bank is released for writing only after the M1 stage has loaded the
last slot of its window, and a weight bank only after the last window that
uses it has issued its last slot.

Descriptor intake and checks
----------------------------

The sequencer counts beats from the last ``desc_tlast``. A packet of any length
other than two beats is dropped whole and counted (DESC_FORMAT). It consumes no
grid window and performs no swap, so the grid packet and weight set that the
sources sent for it go to later windows (interface specification, section
Input checks).

A two-beat descriptor enters a queue of two entries. It is checked in this
order:

* n = 0 counts DESC_COUNT_ZERO. The window has no grid packet and consumes no
  grid beats. It is dropped at admission, and its swap, if set, still takes
  place.
* n > 16, or start PRB + n > 273, counts DESC_RANGE. Its grid packet is
  consumed up to its ``grid_tlast`` and discarded without a length check. It
  is dropped at admission, and its swap still takes place.

A dropped window counts one cause, the first that applies in the order
DESC_COUNT_ZERO, DESC_RANGE, GRID_LENGTH, WGT_INVALID, DESC_INDEX. A packet
dropped for DESC_FORMAT is not a window.

Grid windows
------------

Grid packets belong to queued descriptors in order, except those with n = 0.
The grid buffer fills the two layer banks in turn with the packet of the
oldest descriptor whose packet has not yet arrived.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Output
     - Low while
   * - ``grid_tready``
     - No such descriptor is queued, or the next packet needs a bank and the
       bank whose turn it is still holds a window, or the core is not
       enabled, or the core is in reset
   * - ``desc_tready``
     - The queue is full, from the edge after the one that takes the beat
       completing the second queued descriptor, or the core is not enabled,
       or the core is in reset. The one beat taken at that edge waits in the
       descriptor input register until an entry is free.
   * - ``wgt_tready``
     - The reload bank is not free (a set waits there for its swap, or a
       window in issue still uses it), or the core is not enabled, or the
       core is in reset

When a write clears ``CTRL.ENABLE``, the three ready signals fall within four
core cycles of the ``fabric_clk`` edge that ends the write's data phase, even
inside a packet, and the packet resumes from its next beat once the core is
enabled again. Admitted windows finish and are sent.

If ``grid_tlast`` comes before beat 12n, or is not on beat 12n, the window is
bad. GRID_LENGTH is counted, beats are discarded up to ``grid_tlast``, and the
window is dropped at admission.

Weight sets and swaps
---------------------

There is an active and a reload weight bank, each an even and an odd SRAM. A
set is written into the reload bank once the reload bank is released.
``wgt_tready`` is low from the end of a set until its swap, and after the swap
until the bank that the swap turned into the reload bank is released. A set
whose length is not a whole number of matrices, or is over 32 matrices, is
complete but bad (WGT_LENGTH), and the beats beyond 512 are discarded. A good
set counts WGT_LOADED.

Each window whose descriptor has the swap flag uses up exactly one set, in
order, whether the window is admitted or dropped. The swap waits until the
reload set is complete and takes place when the window is admitted or
dropped, in queue order. After it, the set is active with its size and its
good or bad state, and later windows are checked against it and read it. A
window that was admitted before the swap keeps reading the bank that it was
admitted with to its end, so swaps take effect in issue order. The old bank
is released, as the Weight prefetch section gives, after that window has
issued its last slot. A window that is dropped while an earlier window issues
therefore swaps at once, and the reload bank stays closed until the earlier
window has issued its last slot. Until the first swap after a reset there is
no valid set.

Admission
---------

The window at the head of the queue is admitted or dropped once its grid
packet is complete (or it has none) and its swap set is complete when it asks
for a swap. The decision is made only while the core is enabled and the
next-window register ahead of issue is free, so a window, admitted or
dropped, waits while the window before it waits to be issued. A window that
will be admitted also needs 16n free words in the output ring and a free slot
in the window table. It is dropped when any of
these holds:

* a check on intake failed, or its grid packet was bad
* the set that it uses (the swapped-in set if it swaps, else the active one)
  is bad or missing (WGT_INVALID)
* a matrix index of PRBs 0 to n-1 is at or beyond that set's size
  (DESC_INDEX)

A dropped window counts WINDOW_DROPPED, releases its layer bank at once and
sends nothing. An admitted window counts WINDOW_ADMITTED, takes 16n words of
the output ring and one window table slot.

Output ring and sender
----------------------

The two output banks form one ring of 512 words (bank = address bit 8). A
window of n PRBs occupies 16n consecutive words from its base, and antenna a,
PRB p is at ``base + a x n + p`` (modulo 512). The word for p = 0 holds the
section header in bytes 0 to 3 and the block in bytes 4 to 31. Other words hold
the block in bytes 0 to 27. Byte b of a word is bits 8b+7:8b.

The packer takes the four blocks of a pass at one edge, writes their words one
a cycle, lowest row first, and signals ``section_done`` when it writes the
word of PRB n-1 of an antenna, so finished sections are signalled in ring
order. The sender sends each finished section in order, frees each ring word
once read (``ring_word_freed``) and signals ``window_sent`` after the last
section of a window. The sender is never held by the stall.

Packer writes have priority at the banks, so a pass whose four words fall in
the bank that the sender reads costs the sender four reads in a row. The
sender holds two ring words ahead of its port, about seven beats. They cover
the read latency, so the port runs without gaps while the window being
written and the window being sent lie in different banks, where no packer
write delays a read. When full windows span both banks, the writes delay
reads for longer, gaps of one or two cycles remain within a window, and the
rate rises to about 4.85 cycles per resource element. The first section of
the first window after an idle block can show gaps of the same length.

Because the array is faster than the port, the ring fills and a window waits
at admission for its 16n words, which the ring frees as older windows are
sent. On back-to-back full windows the next window's first section is
finished about 150 cycles before the current window's last beat leaves, so
the section stream does not idle between windows while the framer is ready.

Clocks and modes
----------------

The two clocks are asynchronous to each other. Both carry 30 ps of setup
uncertainty and 8 ps of hold uncertainty in every mode.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 10 50

   * - Clock
     - Port
     - Functional
     - Shift
     - Domain
   * - ``core_clk``
     - ``core_clk``
     - 941 ps
     - 10 ns
     - The four streams, sequencer, buffers, array, compressors, packer,
       sender, stall, counters and snapshot register
   * - ``fabric_clk``
     - ``fabric_clk``
     - 2.5 ns
     - 10 ns
     - The AHB-Lite slave, ID, CTRL, STATUS and SCRATCH, and the request side
       of the snapshot handshake

The domains meet only at the crossings below. A synchronizer is a
``prec_sync`` of two flip-flops in the receiving domain, reset by that
domain's reset.

.. list-table::
   :header-rows: 1
   :widths: 24 12 24 10 30

   * - Signal
     - Direction
     - Synchronizer
     - Reset value
     - Use
   * - Core reset state
     - Core to fabric
     - ``u_core_in_reset_sync``
     - 1
     - STATUS.CORE_IN_RESET. Holds CTRL.ENABLE at 0, refuses and ends
       core-register accesses.
   * - Fabric reset state
     - Fabric to core
     - ``u_fabric_in_reset_sync``
     - 1
     - Clears the core enable
   * - CTRL.ENABLE
     - Fabric to core
     - ``u_enable_sync``
     - 0
     - Core enable, together with the fabric reset state
   * - Snapshot request
     - Fabric to core
     - ``u_req_sync`` in ``prec_counters``
     - 0
     - Starts a copy, or a clear of ERRORS
   * - Snapshot acknowledge
     - Core to fabric
     - ``u_ack_sync`` in ``prec_ahb_regs``
     - 1
     - Ends the wait of the access
   * - Snapshot data, 391 bits
     - Core to fabric
     - None
     - No reset
     - Loaded at one core edge and stable until the next request. The slave
       samples it only after the synchronized acknowledge.
   * - Clear flag and clear mask
     - Fabric to core
     - None
     - No reset
     - Stable while the request is high. The core samples them only in the
       copy cycle.

Each reset-state synchronizer starts as "other domain in reset", so that
neither side acts on the other until it has seen it run. The acknowledge
synchronizer starts at 1, so that after a fabric reset no request is raised
until the core is seen to drop the acknowledge of an older one.

Every path between the clocks is bounded in both directions by
``set_max_delay -ignore_clock_latency`` of one core period (0.941 ns), with
the hold check removed by ``set_false_path -hold``, in both modes. The data of
a crossing therefore settles within one core period, well before the far side
samples it. The reset inputs reach only the first stage of their
synchronizers and are bounded the same way from the ports.

Both modes' constraints take the core period from the variable
``core_period``, which is ``CORE_PERIOD_PS`` from the environment or else the
product's 941.0 ps. The crossing and reset bounds follow it, while the fabric
clock, the shift mode, the uncertainties, the derates and every port budget
in picoseconds stay as they are.

Speed grade
~~~~~~~~~~~

A second layout of the same RTL, outline and pins runs the core clock one
62.5 MHz step faster, at 1.125 GHz. Its constraints use 888.8 ps, the short
side of 888.89 ps, so its crossing and reset bounds are 0.8888 ns. Everything
else in this specification holds for it unchanged, the throughput in cycles
too, so a 1.125 GHz instance handles a carrier in 6% less time.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Use
   * - func
     - 0
     - 0
     - Normal operation. The resets pass through their synchronizers.
   * - shift
     - 1
     - 1
     - Both clocks at 10 ns, both resets held released. Every scan flop
       takes its chain input and every clock gate is open.

The block has 8 scan chains. Chains 0 to 6 run on ``core_clk`` and chain 7 on
``fabric_clk``, and no chain crosses between the clocks. Every flip-flop is on
a chain except the four of the two reset synchronizers, which ``scan_mode``
bypasses so that the reset inputs act directly. Every clock gate takes
``scan_en`` on its test enable. The floorplan document gives the stitching.

Register snapshot
-----------------

ERRORS and the counters live in the core domain, and the slave reads them
through a snapshot. A read of ERRORS or a counter, and a write to ERRORS, hold
``ahb_hreadyout`` low from the first cycle of the data phase. The slave raises
the request one fabric cycle after the address phase. The core sees it after
its two-stage synchronizer, loads the snapshot (or applies the clear) and
raises the acknowledge at the next core edge. The slave sees the acknowledge
after two more fabric edges, and at the following edge it loads
``ahb_hrdata``, drops the request and ends the access. With a core period of
941 ps or 888.8 ps and a fabric period of 2.5 ns, an access that finds the
handshake idle therefore has 4 or 5 wait states, depending on the phase of the
clocks. An access whose address phase falls in the last cycle of the previous
core-register access first waits for that acknowledge to fall and can take 6.
The interface specification bounds every such access at 12 wait states.

A core reset seen while an access waits ends it with ERROR, unless the
synchronized acknowledge reached the slave in an earlier fabric cycle than the
reset state did. In that case the access completes with OKAY and the snapshot
taken before the reset, which holds because the snapshot register has no
reset. While STATUS.CORE_IN_RESET is 1, which includes the first two fabric
cycles after a fabric reset, these accesses get ERROR with no wait state
before it.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are synchronized in their own domains, in
assertion and in release, through two flip-flops (``prec_reset_sync``), and
every other flip-flop that needs a reset has a synchronous reset from that
output. Ports therefore change only on a clock edge. In scan mode the
synchronizers are bypassed.

A core reset clears the core's run state, ends a section in flight without
``sec_tlast``, and holds ``desc_tready``, ``grid_tready`` and ``wgt_tready`` low.
``CTRL.ENABLE`` is cleared while the core is in reset, so the input streams stay
stopped until software sets it again, after restarting the upstream blocks at a
window boundary. AHB accesses to core registers complete with an ERROR
response while the core is in reset, and so does an access that is waiting for
a snapshot when the core reset arrives.

A fabric reset clears the fabric registers, so ``CTRL.ENABLE`` falls. The core
finishes the windows already admitted and admits no new one. The AHB slave
holds ``ahb_hreadyout`` low through the fabric reset and its first cycle, so no
transfer completes while the registers behind it are in reset.

Each reset must be held low for at least 20 ns with both clocks running, which
covers the two synchronizer stages of each domain, one more edge to clear the
logic and the crossing of the reset state to the other domain. Both resets are
required after ``scan_mode`` falls.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Unit
     - Job
     - Holds
   * - ``prec_sequencer``
     - Descriptor intake and checks, grid packet order, weight swap order,
       admission, ring allocation, issue
     - Descriptor input register, queue of two, window table of four slots,
       the next admitted window, I and R registers
   * - ``prec_grid_buffer``
     - Grid input, fill and release of the layer banks
     - Grid input register, two layer banks
   * - ``prec_weight_buffer``
     - Weight input, set checks, swap and release, prefetch
     - Weight input register, four weight SRAMs, active and reload set state,
       the next-weight register of four rows
   * - ``prec_array``
     - ``ANTENNA_ROWS`` rows of four ``prec_cmac`` (sixteen), sums, rounding
       (``prec_round_sat``)
     - M1 to S2 registers
   * - ``prec_compressor``
     - Block floating point of two rows
     - Its 128x64 two-port SRAM, two exponent trackers, the kept exponents,
       place and tag of one pass, 12 mantissa words, the output exponents and
       tag
   * - ``prec_packer``
     - Block and header merge, ring writes, finished sections
     - Four ring words and their addresses, one for each row
   * - ``prec_sender``
     - Section stream
     - Both output banks, two read words, port FIFO of two beats, port
       registers
   * - ``prec_stall``
     - The stall register
     - ``stall`` and the FRAMER_STALL event
   * - ``prec_ahb_regs``
     - AHB-Lite slave and fabric registers
     - CTRL, SCRATCH, response state, snapshot request, read data
   * - ``prec_counters``
     - Event counters, error bits and their snapshot
     - Twelve 32-bit counters, seven error bits, the snapshot register
   * - Wrappers
     - ``prec_sram_1p_256x128``, ``prec_sram_1p_256x256``,
       ``prec_sram_2p_128x64``, ``prec_clock_gate``, ``prec_sync``,
       ``prec_reset_sync``
     - The macros, clock gates and synchronizer flip-flops

Unit interfaces
---------------

Every unit takes ``clk``, ``reset`` (synchronous, active high) and, where it
has clock gates, ``scan_en``. Pulses last one cycle. The top level
(``pyrope_prec``) shows every connection.

.. list-table:: Sequencer and grid buffer
   :header-rows: 1
   :widths: 32 14 54

   * - Signals
     - From
     - Meaning
   * - ``fill_valid``, ``fill_count``, ``fill_discard``
     - Sequencer
     - The next grid packet in order belongs to a queued descriptor with this
       n. ``fill_discard`` marks a descriptor that failed DESC_RANGE, whose
       packet is consumed to its tlast and discarded without a bank.
       ``fill_valid`` stays high until ``fill_done``.
   * - ``fill_done``, ``fill_good``, ``fill_bank``
     - Grid buffer
     - The packet has ended (its tlast consumed). ``fill_good`` is low for a
       bad or discarded packet. ``fill_bank`` is the bank that holds it.
   * - ``layer_drop``, ``layer_drop_bank``
     - Sequencer
     - A window with a filled bank was dropped, and the bank is free at once.

The grid buffer releases a read bank when a slot with ``r_last_window`` set
leaves the R stage (``r_valid`` high, ``stall`` low).

.. list-table:: Sequencer and weight buffer
   :header-rows: 1
   :widths: 32 14 54

   * - Signals
     - From
     - Meaning
   * - ``weight_swap``
     - Sequencer
     - A window that is admitted or dropped takes the reload set. It is sent
       only while ``reload_ready`` is high.
   * - ``reload_ready``, ``reload_good``, ``reload_size``
     - Weight buffer
     - The reload set is complete and waits for its swap. Its size is in
       matrices (1 to 32).
   * - ``active_good``, ``active_size``, ``active_bank``
     - Weight buffer
     - The active set. After ``weight_swap`` these show the new set from the
       next cycle.

.. list-table:: Issue, read and sample stages
   :header-rows: 1
   :widths: 32 14 54

   * - Signals
     - From
     - Meaning
   * - ``i_valid``, ``i_layer_bank``, ``i_layer_addr``
     - Sequencer
     - The slot whose layer read the SRAM registers at the next edge
   * - ``i_fetch``, ``i_weight_bank``, ``i_weight_addr``
     - Sequencer
     - The prefetch read that the weight SRAMs register at the next edge. It
       can come with a slot or, at a window start, alone.
   * - ``r_valid``, ``r_layer_bank``, ``r_weight_load``, ``r_tag``
     - Sequencer
     - The slot whose layer word is on the SRAM output. ``r_weight_load`` is
       set for r = 0.
   * - ``r_fetch``, ``r_fetch_half``, ``r_weight_bank``
     - Sequencer
     - The prefetch read whose data is on the weight SRAM outputs, and the
       half of the next-weight register that takes it
   * - ``layer_word``
     - Grid buffer
     - The layer SRAM output, selected by bank
   * - ``weight_word``
     - Weight buffer
     - The next-weight register, one 96-bit word for each row
   * - ``s_valid``, ``s_tag``, ``s_i``, ``s_q``
     - Array
     - The rounded samples of each row, from registers

The issue and read stages are held by ``stall``. Between held units, a valid
signal is a register output that the stall holds like the data, and the
receiver takes it only at an edge where ``stall`` is low. Each transfer
therefore happens exactly once.

.. list-table:: Compressors, packer, sender and window table
   :header-rows: 1
   :widths: 32 14 54

   * - Signals
     - From
     - Meaning
   * - ``blk_valid``, ``blk_data``, ``blk_tag``
     - Compressors
     - A block, with its 28 bytes (byte b in bits 8b+7:8b) and its tag
       (window slot, PRB, antenna). Each compressor gives the blocks of its
       two rows, and both give them in the same cycle, four blocks a pass.
   * - ``ring_wr_valid``, ``ring_wr_addr``, ``ring_wr_data``
     - Packer
     - A ring write, asserted only while ``stall`` is low. The sender
       performs it in that cycle.
   * - ``section_done``
     - Packer
     - Pulses once for each finished section
   * - ``win_valid``, ``win_base``, ``win_count``, ``win_eaxc``,
       ``win_section``, ``win_start``
     - Sequencer
     - The fields of each of the four window table slots, written at
       admission
   * - ``window_sent``
     - Sender
     - Frees the oldest slot. The sender serves the slots in admission order.
   * - ``ring_word_freed``
     - Sender
     - One ring word has been read and is free
   * - ``idle``, ``busy``
     - Sequencer (``idle``), array, compressors and packer (``busy``)
     - Register outputs that feed the empty term of the stall
