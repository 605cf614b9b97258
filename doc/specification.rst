Pyrope-PREC specification
=========================

Pyrope-PREC precodes four downlink layers onto sixteen antennas and compresses
the result for one 100 MHz carrier at 30 kHz subcarrier spacing. It is one flat
ASAP7 block, ``pyrope_prec``, with ten SRAM macros, closed at 1.0625 GHz
(941 ps) at SS, 0.63 V, 100 C. This document is the contract for the RTL, the
reference model and the testbench. Port timing and registers are in the
interface specification, and the floorplan in the floorplan document.

Terms
-----

A *window* is 1 to 16 consecutive PRBs described by one descriptor. A *block*
is the compressed form of one PRB for one antenna (12 resource elements). A
*section* is one antenna's part of a window on the output stream: a 4-byte
section header followed by one 28-byte block for each PRB of the window.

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
element of four layers: layer l occupies bits 32l+31:32l, with I in the low 16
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
significant bit first: RE 0 I, RE 0 Q, RE 1 I and so on up to RE 11 Q, nine bits
each. The first bit of the stream is bit 7 of byte 1.

Sections and the output stream
------------------------------

The section header is four bytes, in network order: byte 0 holds section ID
bits 11:4; byte 1 holds section ID bits 3:0 in bits 7:4, rb (0) in bit 3,
symInc (0) in bit 2 and start PRB bits 9:8 in bits 1:0; byte 2 holds start PRB
bits 7:0; byte 3 holds n. A section is the header followed by the blocks of
PRBs 0 to n-1, 4 + 28n bytes in all.

Each section is one packet on ``sec_*``. Stream byte 8j+b goes in beat j, bits
8b+7:8b. ``sec_tkeep`` is all ones except on the last beat of a section with an
even n, where it is 0x0F. Bytes outside ``sec_tkeep`` are zero. ``sec_tuser`` holds the eAxC ID, eAxC base + a
(modulo 2^16), on every beat of antenna a's section. Sections leave in window
order, and within a window in antenna order 0 to 15.

Processing order and throughput
-------------------------------

Within a window, PRBs are processed in order. Within a PRB the array processes
one antenna pair at a time: for pair k from 0 to 7 it reads the 12 layer words
of the PRB in 12 cycles, with the weights of antennas 2k and 2k+1 held. Row 0
produces antenna 2k and row 1 antenna 2k+1. A PRB therefore takes 96 cycles,
8 cycles per resource element, and every block of a PRB leaves its compressor
within 20 cycles of the read of its last layer word.

Layer words of a window sit at bank addresses ``12p + r`` for PRB p and
resource element r. Weights of matrix j for antenna a sit at address
``8j + a/2`` of the even (a even) or odd (a odd) SRAM of a weight bank.

Windows are issued back to back without a bubble when the next one is admitted
before the last slot of the current one.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers and work
   * - I
     - Issue registers in the sequencer: layer bank and address, weight bank
       and address, weight load flag (r = 0), tag
   * - R
     - The SRAMs read the I addresses. R registers in the sequencer hold the
       tag, the banks and the weight load flag of the word on the SRAM outputs
   * - M1
     - Operand registers of the eight complex multiply-accumulates. The layer
       operand loads on every valid slot, the weight operand only when the
       weight load flag is set, each under a clock gate of its own
   * - M2, M3
     - Partial products and their reduction across the four layers
   * - S1, S2
     - 31-bit sum, then rounding and saturation to 16 bits
   * - C
     - Compressor write, readback, shift, round and block assembly
   * - P
     - Packer: header merge and output ring write

Stall
-----

``stall`` is one register. In a cycle where it is high, every pipeline register
of the sequencer's issue state, the I and R stages, the array, the compressors
and the packer keeps its value at the next edge. The descriptor intake,
admission, grid and weight writes and the sender are never held. The register
is set from two terms:

1. Framer back-pressure: ``sec_tvalid`` high and ``sec_tready`` low.
2. Empty: the sequencer is idle (no window in issue or admitted, I and R stages
   empty) and the array, both compressors and the packer report no valid
   data.

A held read must return the same data after the stall ends, because the SRAM
model drives unknown data after an edge with its enable low. Each SRAM wrapper
has a ``hold`` input. While ``hold`` is high the macro's pins repeat the enable
and address that it registered at the last edge, with the write enable low, so
a held read repeats and a held write is done once. The write enable of a held
write port is gated by ``~hold``.

A layer bank is released for writing only after the M1 stage has loaded the
last slot of its window, and a weight bank only after the last read of it has
reached M1.

Descriptor intake and checks
----------------------------

The sequencer counts beats from the last ``desc_tlast``. A packet of any length
other than two beats is dropped whole and counted (DESC_FORMAT). It consumes no
grid window and performs no swap.

A two-beat descriptor enters a queue of two entries. Its checks, in this
order:

* n = 0: DESC_COUNT_ZERO. The window has no grid packet and consumes no grid
  beats. It is dropped at admission, and its swap, if set, still takes place.
* n > 16, or start PRB + n > 273: DESC_RANGE. Its grid packet is consumed up to
  its ``grid_tlast`` and discarded without a length check. It is dropped at
  admission, and its swap still takes place.

A dropped window counts one cause, the first that applies in the order
DESC_COUNT_ZERO, DESC_RANGE, GRID_LENGTH, WGT_INVALID, DESC_INDEX. A packet
dropped for DESC_FORMAT is not a window.

Grid windows
------------

Grid packets belong to queued descriptors in order, except those with n = 0.
The grid buffer fills a free layer bank (the two banks alternate) with the
packet of the oldest descriptor whose packet has not yet arrived. ``grid_tready``
is low while no such descriptor is queued, while the next packet needs a bank
and none is free, while the core is not enabled and during reset.
``desc_tready`` is low while the queue is full, and ``wgt_tready`` while the
reload bank is not free, and both are low while the core is not enabled and
during reset. When ``CTRL.ENABLE`` falls, the three ready signals fall within
four core cycles, even inside a packet, and the packet resumes from its next
beat once the core is enabled again. Admitted windows finish and are sent. If ``grid_tlast`` comes before beat 12n,
or is not on beat 12n, the window is bad: GRID_LENGTH is counted, beats are
discarded up to ``grid_tlast``, and the window is dropped at admission.

Weight sets and swaps
---------------------

There is an active and a reload weight bank, each an even and an odd SRAM. A
set is written into the reload bank once the reload bank is released.
``wgt_tready`` is low from the end of a set until its swap. A set whose length
is not a whole number of matrices, or is over 32 matrices, is complete but bad
(WGT_LENGTH); the beats beyond 512 are discarded. A good set counts WGT_LOADED.

Each window whose descriptor has the swap flag uses up exactly one set, in
order, whether the window is admitted or dropped. The swap waits until the
reload set is complete. After it, the set is active with its size and its
good or bad state. Until the first swap after a reset there is no valid set.

Admission
---------

The window at the head of the queue is admitted or dropped once its grid
packet is complete (or it has none), its swap set is complete when it asks for
a swap, and, for a window that will be admitted, the output ring has 16n free
words and the window table has a free slot. It is dropped when:

* a check on intake failed, or its grid packet was bad;
* the set that it uses (the swapped-in set if it swaps, else the active one)
  is bad or missing (WGT_INVALID);
* a matrix index of PRBs 0 to n-1 is at or beyond that set's size
  (DESC_INDEX).

A dropped window counts WINDOW_DROPPED, releases its layer bank at once and
sends nothing. An admitted window counts WINDOW_ADMITTED, takes 16n words of
the output ring and one window table slot.

Output ring and sender
----------------------

The two output banks form one ring of 512 words (bank = address bit 8). A
window of n PRBs occupies 16n consecutive words from its base; antenna a, PRB
p is at ``base + a x n + p`` (modulo 512). The word for p = 0 holds the section
header in bytes 0 to 3 and the block in bytes 4 to 31. Other words hold the
block in bytes 0 to 27. Byte b of a word is bits 8b+7:8b.

The packer writes both blocks of an antenna pair, one word a cycle, and
signals ``section_done`` when it writes the word of PRB n-1 of an antenna, so
finished sections are signalled in ring order. The sender sends each finished
section in order, frees each ring word once read (``ring_word_freed``) and
signals ``window_sent`` after the last section of a window. Packer writes have
priority at the banks. The sender has a port FIFO and is never held by the
stall.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are synchronized in their own domains, in
assertion and in release, through two flip-flops (``prec_reset_sync``), and
every other flip-flop that needs a reset has a synchronous reset from that
output. Ports therefore
change only on a clock edge. In scan mode the synchronizers are bypassed.

A core reset clears the core's run state, ends a section in flight without
``sec_tlast``, and holds ``desc_tready``, ``grid_tready`` and ``wgt_tready`` low.
``CTRL.ENABLE`` is cleared while the core is in reset, so the input streams stay
stopped until software sets it again, after restarting the upstream blocks at a
window boundary. AHB accesses to core registers complete with an ERROR
response while the core is in reset, and so does an access that is waiting for
a snapshot when the core reset arrives.

A fabric reset clears the fabric registers, so ``CTRL.ENABLE`` falls. The core
finishes the windows already admitted and admits no new one.

Each reset must be held low for at least 20 ns with both clocks running, which
covers the two synchronizer stages of each domain, one more edge to clear the
logic and the crossing of the reset state to the other domain. Both resets are
required after ``scan_mode`` falls.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``prec_sequencer``
     - Descriptor intake and checks, queue of two, grid packet order, weight
       swap order, admission, window table, ring allocation, issue, I and R
       registers
   * - ``prec_grid_buffer``
     - Grid input register, two layer banks, fill and release
   * - ``prec_weight_buffer``
     - Weight input register, four weight SRAMs, set checks, swap and release
   * - ``prec_array``
     - ``ANTENNA_ROWS`` rows of four ``prec_cmac``, sums, rounding
   * - ``prec_compressor``
     - One row's block floating point, with its 128x64 two-port SRAM
   * - ``prec_packer``
     - Block and header merge, ring writes, finished sections
   * - ``prec_sender``
     - Both output banks, section stream, port FIFO
   * - ``prec_stall``
     - The stall register
   * - ``prec_ahb_regs``
     - AHB-Lite slave and fabric registers
   * - ``prec_counters``
     - Event counters, error bits and their snapshot

Unit interfaces
---------------

Every unit takes ``clk``, ``reset`` (synchronous, active high) and, where it
has clock gates, ``scan_en``. Pulses last one cycle. The top level
(``pyrope_prec``) shows every connection.

Sequencer and grid buffer:

* ``fill_valid``, ``fill_count``, ``fill_discard``: the next grid packet in
  order belongs to a queued descriptor with this n. ``fill_discard`` means the
  descriptor failed DESC_RANGE, so the packet is consumed to its tlast and
  discarded without a bank. ``fill_valid`` stays high until ``fill_done``.
* ``fill_done``, ``fill_good``, ``fill_bank``: the packet has ended (its tlast
  consumed). ``fill_good`` is low for a bad or discarded packet. ``fill_bank``
  is the bank that holds it.
* ``layer_drop``, ``layer_drop_bank``: a window with a filled bank was dropped,
  so the bank is free at once.
* The grid buffer releases a read bank when a slot with ``r_last_window`` set
  leaves the R stage (``r_valid`` high, ``stall`` low).

Sequencer and weight buffer:

* ``weight_swap``: a window takes the reload set. Only sent while
  ``reload_ready`` is high.
* ``reload_ready``, ``reload_good``, ``reload_size``: the reload set is complete
  and waits for its swap; its size is in matrices (1 to 32).
* ``active_good``, ``active_size``, ``active_bank``: the active set. After
  ``weight_swap`` these show the new set from the next cycle.

Issue and read stages (held by ``stall``):

* ``i_valid``, ``i_layer_bank``, ``i_layer_addr``, ``i_weight_load``,
  ``i_weight_bank``, ``i_weight_addr``: the slot whose reads the SRAMs register
  at the next edge. The weights are read only when ``i_weight_load`` is set.
* ``r_valid``, ``r_layer_bank``, ``r_weight_load``, ``r_weight_bank``,
  ``r_tag``: the slot whose data is on the SRAM outputs. ``layer_word`` and
  ``weight_word`` are those outputs, selected by bank.
* ``s_valid``, ``s_tag``, ``s_i``, ``s_q``: the rounded samples of each row,
  from registers.

Between held units, a valid signal is a register output that the stall holds
like the data, and the receiver takes it only at an edge where ``stall`` is
low. Each transfer therefore happens exactly once.

Compressors and packer: ``blk_valid``, ``blk_data`` (the 28 bytes of the
block, byte b in bits 8b+7:8b) and ``blk_tag`` (window slot, PRB, antenna).
Both rows give their blocks in the same cycle.

Packer and sender: ``ring_wr_valid``, ``ring_wr_addr``, ``ring_wr_data`` are
asserted only while ``stall`` is low, and the sender performs the write in that
cycle. ``section_done`` pulses once for each finished section.

Window table (sequencer): four slots written at admission and freed in order by
``window_sent``. ``win_valid``, ``win_base``, ``win_count``, ``win_eaxc``,
``win_section``, ``win_start`` give each slot's fields. The sender serves the
slots in admission order and reports each freed ring word with
``ring_word_freed``.

Idle and busy: ``idle`` (sequencer) and ``busy`` (array, compressors, packer)
are register outputs that feed the empty term of the stall.
