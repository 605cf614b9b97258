Pyrope-PREC interface specification
===================================

Pyrope-PREC (``pyrope_prec``) receives window descriptors, layer grids and
weight sets on three AXI4-Stream inputs and sends compressed U-plane sections
to the fronthaul framer on one AXI4-Stream output. The four streams run on
``core_clk`` at 1.0625 GHz. An AHB-Lite slave on ``fabric_clk`` (400 MHz,
asynchronous to the core clock) holds the enable bit, the status, the sticky
error bits and the event counters.

This document describes what you can observe at the ports and registers. The
beat formats, the arithmetic and the processing order are in the Pyrope-PREC
specification, and section data must match the reference model bit for bit.

Ports
-----

The budget is the part of the clock period that the logic outside the block
takes, given as the maximum input delay of an input and the maximum output
delay of an output. The minimum delay is 0 in both directions. Inputs are
driven by a BUFx4_ASAP7_75t_L and outputs drive 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 16 7 6 8 45 12

   * - Port
     - Width
     - Dir
     - Clock
     - Function
     - Budget
   * - ``core_clk``
     - 1
     - in
     -
     - Core clock, 941 ps period (10 ns in scan shift)
     -
   * - ``fabric_clk``
     - 1
     - in
     -
     - Fabric clock, 2.5 ns period (10 ns in scan shift)
     -
   * - ``core_rst_n``
     - 1
     - in
     - async
     - Core reset, active low
     -
   * - ``fabric_rst_n``
     - 1
     - in
     - async
     - Fabric reset, active low
     -
   * - ``desc_tdata``
     - 64
     - in
     - core
     - Descriptor beat
     - 380 ps
   * - ``desc_tvalid``
     - 1
     - in
     - core
     - Descriptor beat valid
     - 380 ps
   * - ``desc_tlast``
     - 1
     - in
     - core
     - Last beat of a descriptor packet
     - 380 ps
   * - ``desc_tready``
     - 1
     - out
     - core
     - Descriptor beat accepted
     - 380 ps
   * - ``grid_tdata``
     - 128
     - in
     - core
     - One resource element of four layers
     - 380 ps
   * - ``grid_tvalid``
     - 1
     - in
     - core
     - Grid beat valid
     - 380 ps
   * - ``grid_tlast``
     - 1
     - in
     - core
     - Last beat of a window's grid packet
     - 380 ps
   * - ``grid_tready``
     - 1
     - out
     - core
     - Grid beat accepted
     - 380 ps
   * - ``wgt_tdata``
     - 128
     - in
     - core
     - Weights of one antenna of one matrix
     - 470 ps
   * - ``wgt_tvalid``
     - 1
     - in
     - core
     - Weight beat valid
     - 470 ps
   * - ``wgt_tlast``
     - 1
     - in
     - core
     - Last beat of a weight set
     - 470 ps
   * - ``wgt_tready``
     - 1
     - out
     - core
     - Weight beat accepted
     - 470 ps
   * - ``sec_tdata``
     - 64
     - out
     - core
     - Eight section bytes
     - 420 ps
   * - ``sec_tkeep``
     - 8
     - out
     - core
     - Valid bytes of the beat
     - 420 ps
   * - ``sec_tuser``
     - 16
     - out
     - core
     - eAxC ID of the section
     - 420 ps
   * - ``sec_tlast``
     - 1
     - out
     - core
     - Last beat of a section
     - 420 ps
   * - ``sec_tvalid``
     - 1
     - out
     - core
     - Section beat valid
     - 420 ps
   * - ``sec_tready``
     - 1
     - in
     - core
     - Framer accepts the beat
     - 420 ps
   * - ``ahb_hsel``
     - 1
     - in
     - fabric
     - Slave select
     - 1.2 ns
   * - ``ahb_haddr``
     - 12
     - in
     - fabric
     - Byte address within the block
     - 1.2 ns
   * - ``ahb_htrans``
     - 2
     - in
     - fabric
     - Transfer type
     - 1.2 ns
   * - ``ahb_hwrite``
     - 1
     - in
     - fabric
     - Write when high
     - 1.2 ns
   * - ``ahb_hsize``
     - 3
     - in
     - fabric
     - Transfer size (word only)
     - 1.2 ns
   * - ``ahb_hwdata``
     - 32
     - in
     - fabric
     - Write data
     - 1.2 ns
   * - ``ahb_hready``
     - 1
     - in
     - fabric
     - Previous transfer on the bus has completed
     - 1.2 ns
   * - ``ahb_hreadyout``
     - 1
     - out
     - fabric
     - Transfer complete, low for wait states
     - 1.2 ns
   * - ``ahb_hrdata``
     - 32
     - out
     - fabric
     - Read data
     - 1.2 ns
   * - ``ahb_hresp``
     - 1
     - out
     - fabric
     - ERROR response when high
     - 1.2 ns
   * - ``scan_en``
     - 1
     - in
     - both
     - Scan shift enable and clock gate test enable, 0 in functional mode
     - 4.0 ns in shift
   * - ``scan_mode``
     - 1
     - in
     - both
     - Test mode, bypasses the reset synchronizers, 0 in functional mode
     - 4.0 ns in shift
   * - ``scan_in``
     - 8
     - in
     - both
     - Chain inputs (chains 0 to 6 on ``core_clk``, chain 7 on
       ``fabric_clk``)
     - 4.0 ns in shift
   * - ``scan_out``
     - 8
     - out
     - both
     - Chain outputs, numbered as ``scan_in``
     - 4.0 ns in shift

Inputs end at registers and outputs start at registers. The only logic after
a register is on the ``tready`` outputs, which pass through one gate with the
synchronized core reset. No path runs through the block from an input port to
an output port.

Streams
-------

The four streams follow AXI4-Stream. A beat is transferred at a rising edge of
``core_clk`` where ``tvalid`` and ``tready`` are both high. The inputs have no
``tkeep``, ``tstrb``, ``tid`` or ``tdest``, so every byte of an input beat is
valid. No ``tready`` of the block depends on the ``tvalid`` of its own stream,
so a source may hold ``tvalid`` low until it sees ``tready``.

Packets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 34 26 26

   * - Stream
     - Packet
     - Beats
     - ``tlast``
   * - Descriptors
     - One window
     - 2
     - On the second beat
   * - Layer grids
     - One window of n PRBs (none when n is 0)
     - 12n
     - On beat 12n
   * - Weights
     - One weight set of m matrices
     - 16m, m from 1 to 32
     - On the last beat of the set
   * - Sections
     - One antenna of one window
     - 4 + 28n bytes in 8-byte beats, rounded up
     - On the last beat of the section

The field layouts of descriptor, grid and weight beats are given in the
Pyrope-PREC specification, section Input formats. The section header, the
block format and the byte order on ``sec_tdata`` are given in its section
Sections and the output stream. A full window of 16 PRBs therefore sends 16
sections of 57 beats each, 912 beats in all.

When an input tready is low
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core is *enabled* when ``CTRL.ENABLE`` is 1, as seen in the core domain,
and the fabric is not in reset. The three input streams are accepted only
while the core is enabled and out of reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Output
     - Low while
   * - ``desc_tready``
     - The core is in reset or not enabled, or the descriptor queue is full.
       ``desc_tready`` stays high for one cycle after the ``core_clk`` edge
       that takes the beat completing the second queued descriptor and falls
       at the next edge, so the block can take one more beat, which it holds
       until an entry is freed. An entry is freed when its window is admitted
       or dropped.
   * - ``grid_tready``
     - The core is in reset or not enabled, or no queued descriptor with a
       PRB count of 1 or more is still waiting for its grid packet, or the next
       packet needs a layer bank and the bank whose turn it is still holds a
       window. The two layer banks are filled in turn. After a dropped window
       the next packet can therefore wait for the bank of the window ahead,
       even though the other bank is free. A packet that will be discarded
       (DESC_RANGE) is taken without a bank and takes no turn.
   * - ``wgt_tready``
     - The core is in reset or not enabled, or a complete set waits in the
       reload bank for its swap, or a window in issue still uses the reload
       bank. A set is swapped in when the window that uses it (the next
       window with the swap flag, in order) is admitted or dropped. From then
       on the reload bank is the bank of the previous set, and ``wgt_tready``
       stays low until the last window in issue that uses that set has issued
       its last slot. With no such window the bank opens at once. When a
       later swap has made the bank of a window of n PRBs the reload bank,
       and that window entered an idle block and met no stall,
       ``wgt_tready`` rises 48n + 9 ``core_clk`` edges after the window's last
       input beat (see `Latency of an idle block`_). This is the edge at which
       ``grid_tready`` rises for a grid packet that waits for the window's
       layer bank.

A ``tready`` can fall in the middle of a packet. The packet then continues
from the next beat once ``tready`` rises again, and nothing is lost or
repeated.

Note that a grid packet is taken only after its descriptor has entered the
queue. The source of the two streams must therefore send a descriptor without
waiting for its grid packet to be accepted, or it will deadlock.

Section stream
~~~~~~~~~~~~~~

Once ``sec_tvalid`` is high, it stays high with the beat unchanged until the
framer accepts it. The only exception is a core reset (see `Resets`_).
``sec_tvalid`` can be low between the beats of a section as well as between
sections, and the framer must accept such gaps.

``sec_tlast`` marks the last beat of each section. ``sec_tkeep`` is 0xFF on
every beat except the last beat of a section with an even PRB count, where it
is 0x0F. The bytes that ``sec_tkeep`` leaves out are 0. ``sec_tuser`` carries
the eAxC ID, eAxC base + a (modulo 2^16), on every beat of antenna a's
section.

Sections leave in window order, and within a window in antenna order 0 to 15.
A dropped window sends nothing, and the sections of later windows follow in
order.

A cycle in which ``sec_tvalid`` is high and ``sec_tready`` is low stalls the
array, compressors and packer for one cycle and counts one FRAMER_STALL. While
``sec_tvalid`` is low, ``sec_tready`` has no effect, so the framer can wait for
``sec_tvalid`` before it raises ``sec_tready``. Stalls change only the timing
of the section stream. Its data is the same with or without them.

Input checks
~~~~~~~~~~~~

A malformed input counts its event and sets its sticky error bit, at the
moments given in `Events`_. Except after DESC_FORMAT, the windows that follow
it come out unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Case
     - Event
     - Outcome
   * - Descriptor packet of other than two beats
     - DESC_FORMAT
     - Dropped whole. It is not a window, takes no grid packet and performs
       no swap. The grid packet that the sources sent for it is taken by the
       next window, and its weight set by the next window with the swap flag,
       so later windows are paired with data sent for earlier ones. After
       DESC_FORMAT you must apply a core reset and restart the sources at a
       window boundary.
   * - PRB count n of 0
     - DESC_COUNT_ZERO
     - No grid packet. The window is dropped at admission and its swap, if
       set, takes place.
   * - n above 16, or start PRB + n above 273, with n of 1 or more
     - DESC_RANGE
     - The grid packet is consumed up to its ``grid_tlast``, whatever its
       length, and discarded. The window is dropped at admission and its swap
       takes place.
   * - ``grid_tlast`` not on beat 12n
     - GRID_LENGTH
     - Beats are consumed up to ``grid_tlast``. The window is dropped at
       admission.
   * - Weight set whose length is not a multiple of 16 beats, or above 512
       beats
     - WGT_LENGTH
     - Beats are consumed up to ``wgt_tlast`` (those beyond 512 discarded).
       The set takes its swap as a bad set.
   * - Window whose set is bad or missing
     - WGT_INVALID
     - Dropped at admission.
   * - Matrix index of PRB 0 to n-1 at or beyond the size of the window's set
     - DESC_INDEX
     - Dropped at admission.

The set a window uses is the set that it swaps in when its descriptor has the
swap flag, and the active set otherwise. Until the first swap after a core
reset there is no valid set. A dropped window counts WINDOW_DROPPED and one
cause, the first that applies in the order of the table, so the index check
is made only against a good set. DESC_COUNT_ZERO, DESC_RANGE and GRID_LENGTH
are counted at intake and the other causes at the drop.

Throughput
~~~~~~~~~~

The section stream sets the rate, at one beat a cycle while ``sec_tready`` is
high. A full window sends 912 beats, 4.75 cycles per resource element, and a
window of 1 PRB sends 64 beats, 5.33 cycles per resource element. The array
needs 4 cycles per resource element and idles while the output ring is full.

Take a run of full windows with ``sec_tready`` held high and each window's
descriptor, grid packet and weight set complete before the previous window
has been issued. From the first window of the run on, ``sec_tvalid`` then
never falls between the last beat of one window and the first beat of the
next. This also holds when a short window comes before the full ones, so that
they span both output banks. Gaps within a window are allowed, as for any
section stream.

The workload run measures ``cycles_per_re`` at the ports as the number of
cycles from the first section beat of window 2 to the first section beat of
window K+2, divided by 192K. Fill and drain are not counted. The limit is 8.0.
The figure is near 4.75 when each full window fills one output bank, and up to
about 4.85 when the full windows span both banks, because gaps of one or two
cycles then remain within a window.

Latency of an idle block
~~~~~~~~~~~~~~~~~~~~~~~~

A window enters an idle block when every earlier window has been sent in full
or dropped before the window's last input beat is taken. That beat is the
``grid_tlast`` beat of its grid packet (the descriptor's last beat when the
PRB count is 0), or the last beat of its weight set when the window has the
swap flag and the set ends later. The descriptor never ends after the grid
packet, because a grid packet is taken only after its descriptor.

While the core is enabled, a window that enters an idle block is admitted or
dropped at the second ``core_clk`` edge after the edge that takes its last
input beat, so a dropped window counts as done from then. Count the
``core_clk`` edges from the edge that takes the last input beat to the edge
after which ``sec_tvalid`` is high with the window's first section beat. The
framer can take that beat at the next edge.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Window
     - Edges
   * - n PRBs
     - 48n - 1 - c
   * - 1 PRB, c = 0
     - 47
   * - 16 PRBs, c = 0
     - 767

The term c is 0 unless the window's first four sections cross from one output
bank into the other. The output ring holds 512 words, 0 to 255 in one bank and
256 to 511 in the other, and each admitted window takes the next 16n words,
starting from word 0 after a core reset. With b the window's first word modulo
256, c is the number of antennas a from 1 to 3 for which b + (a + 1)n - 1 is
above 255, so c is 0 whenever b + 4n is at most 256.

No framer stall can fall in this time, because ``sec_tvalid`` stays low
until the first beat, so the figure does not depend on ``sec_tready``. The
latency of a window that enters a busy block depends on the windows ahead of
it and is not specified. The workload run checks the figure for its first
window and for the first window after the block has drained.

Registers
---------

The AHB-Lite slave decodes the 12-bit ``ahb_haddr``. Reserved bits read as 0
and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 13 9 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x50524543
     - Block identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - Bit 0 ENABLE. Cleared and held at 0 while the core is in reset, as
       seen through the reset-state synchronizer.
   * - 0x008
     - STATUS
     - RO
     - 0x1
     - Bit 0 CORE_IN_RESET
   * - 0x00C
     - SCRATCH
     - RW
     - 0
     - 32 bits with no effect on the block
   * - 0x100
     - ERRORS
     - R, W1C
     - 0 (core)
     - Sticky bits: 0 DESC_FORMAT, 1 DESC_COUNT_ZERO, 2 DESC_RANGE,
       3 DESC_INDEX, 4 GRID_LENGTH, 5 WGT_LENGTH, 6 WGT_INVALID
   * - 0x104 + 4i
     - COUNT i
     - RO
     - 0 (core)
     - 32-bit wrapping count of event i, i from 0 to 11 (0x104 to 0x130)

ID, CTRL, STATUS and SCRATCH are fabric registers and are reset by the fabric
reset. ERRORS and COUNT i are core registers. They are reset by the core reset
and keep their values through a fabric reset.

Events
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 20 12 62

   * - i
     - Event
     - ERRORS bit
     - Counts one for each
   * - 0
     - WINDOW_ADMITTED
     -
     - Window admitted
   * - 1
     - WINDOW_DROPPED
     -
     - Window dropped at admission, for any cause
   * - 2
     - DESC_FORMAT
     - 0
     - Descriptor packet of other than two beats
   * - 3
     - DESC_COUNT_ZERO
     - 1
     - Descriptor with a PRB count of 0
   * - 4
     - DESC_RANGE
     - 2
     - Descriptor with n above 16 or start PRB + n above 273
   * - 5
     - DESC_INDEX
     - 3
     - Window dropped for a matrix index beyond its set
   * - 6
     - GRID_LENGTH
     - 4
     - Grid packet whose ``grid_tlast`` is not on beat 12n
   * - 7
     - WGT_LOADED
     -
     - Good weight set complete in the reload bank
   * - 8
     - WGT_LENGTH
     - 5
     - Bad weight set complete in the reload bank
   * - 9
     - WGT_INVALID
     - 6
     - Window dropped because its set is bad or missing
   * - 10
     - SECTION_SENT
     -
     - Section whose ``sec_tlast`` beat the framer accepted
   * - 11
     - FRAMER_STALL
     -
     - Core cycle with ``sec_tvalid`` high and ``sec_tready`` low

DESC_FORMAT, DESC_COUNT_ZERO and DESC_RANGE are counted when the descriptor
packet ends, GRID_LENGTH when its ``grid_tlast`` beat is taken, and WGT_LOADED
and WGT_LENGTH when the set's ``wgt_tlast`` beat is taken. The counter of
such an intake event, and its ERRORS bit where it has one, change at the
second ``core_clk`` edge after the edge that takes the packet's last beat.
WINDOW_ADMITTED, WINDOW_DROPPED, WGT_INVALID and DESC_INDEX are counted when
the window is admitted or dropped, and change at the edge after the one that
admits or drops it. The counter of SECTION_SENT or FRAMER_STALL changes at the
edge after the one that takes the ``sec_tlast`` beat or ends the stalled
cycle.

AHB-Lite behaviour
~~~~~~~~~~~~~~~~~~

A transfer is taken in the address phase when ``ahb_hsel``, ``ahb_htrans[1]``
and ``ahb_hready`` are high. SEQ and NONSEQ are treated alike, and a burst is
served as a series of single transfers. IDLE and BUSY get OKAY with no wait
state. ``ahb_hrdata`` is defined only in the last cycle of a read with an OKAY
response.

.. list-table::
   :header-rows: 1
   :widths: 48 22 30

   * - Transfer
     - Wait states
     - Response
   * - Read or write of ID, CTRL, STATUS or SCRATCH
     - 0
     - OKAY (writes to ID and STATUS are ignored)
   * - Read of ERRORS or COUNT i
     - Until the snapshot completes
     - OKAY
   * - Write to ERRORS
     - Until the clear completes
     - OKAY
   * - Write to COUNT i
     - 0
     - OKAY, ignored
   * - Any transfer to 0x100 to 0x130, writes to COUNT i included, while
       STATUS.CORE_IN_RESET is 1
     - 0
     - ERROR
   * - Transfer waiting for a snapshot or clear when the core reset arrives
     - Ends at once
     - ERROR
   * - Unmapped offset (0x010 to 0x0FC, 0x134 to 0xFFF), ``ahb_hsize`` other
       than word, or ``ahb_haddr[1:0]`` not 0
     - 0
     - ERROR

ERROR is the two-cycle AHB-Lite response. ``ahb_hresp`` is high in both cycles
and ``ahb_hreadyout`` is low in the first and high in the second. A write that
ends with ERROR has no effect.

Each read of ERRORS or a counter starts a snapshot. The slave raises a level
request to the core, the core copies all twelve counters and the seven error
bits into the snapshot register at one core edge and raises its acknowledge,
and the read completes with the requested field. The request crosses two core
flip-flops and the acknowledge two fabric flip-flops, and the four-phase
handshake must return to idle before the next one starts. At the nominal clock
rates a core-register access therefore completes within 12 wait states, which a
testbench can use as its time-out.

Two registers read one after the other come from two snapshots, so they can
disagree by the events in between. A snapshot holds each field as it was
before the copy edge, and an event in the cycle of the copy appears in the
next snapshot.

A write to ERRORS clears the bits that are 1 in ``ahb_hwdata[6:0]`` at one
core edge, through the same handshake. When the clear and a new event for the
same bit fall in one core cycle, the event is kept and the bit reads 1
afterwards, because the clear is applied to the old value before the event is
added.

An event between the read of ERRORS and the write that clears it is cleared
with the rest, but it remains in its counter. Use the counters when you need
every event.

Ordering
--------

Where two requests meet on one address or resource, the outcome is as follows.
Apart from the port behaviour given in the table, none of them changes what
the block sends.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Stall in the cycle of a weight swap
     - The swap takes place when its window is admitted or dropped, in window
       order, and is not held by the stall. The window in issue keeps reading
       its own bank, which is released for the next set only after the window
       has issued its last slot. Held SRAM reads repeat, and no sample is
       lost, repeated or reordered.
   * - Stall in any cycle of a pass, including the two cycles of a window's
       first weight fetch
     - The issue state and the I and R stages hold, and held layer and weight
       reads repeat. The output data does not change.
   * - PRB whose matrix differs from that of the PRB before it, in the same
       window or the window before
     - Every pass of the PRB uses the PRB's own matrix, whether its window
       follows another without a gap or is admitted after the array has
       drained. The output data does not depend on earlier matrices.
   * - Packer write and sender read at one output bank in the same cycle
     - The write goes first and the read waits. The four writes of a pass can
       delay four reads in a row. At most the timing of ``sec_tvalid`` within
       a window changes, as given in `Throughput`_.
   * - Grid write and array read of the layer banks
     - Never the same bank, because a bank is released for writing only after
       the M1 stage has loaded the last slot of its window. The order is free.
   * - Weight set arriving while a window in issue still uses the reload
       bank
     - ``wgt_tready`` stays low until the last window that uses that bank
       has issued its last slot.
   * - Window with the swap flag dropped while an earlier window issues
     - The swap takes place at the drop. The earlier window runs to its end
       on its own set, later windows use the new set, and the reload bank
       opens for the next set after the earlier window has issued its last
       slot. Nothing hangs.
   * - Window with the swap flag whose set is not yet complete
     - The window waits at the head of the queue, and the windows behind it
       wait too. ``desc_tready`` falls at the edge after the one that takes
       the last beat of the second queued descriptor.
   * - Swap flag of a dropped window (any cause)
     - The swap still uses up exactly one set, in order.
   * - Bad weight set (WGT_LENGTH) reaching its swap
     - It is swapped in as a bad set. Windows that use it are dropped
       (WGT_INVALID) until the next swap.
   * - Descriptor arriving while the queue is full
     - Its first beat can still be taken, as given in `When an input tready
       is low`_. ``desc_tready`` is then low until the head window is
       admitted or dropped, and the descriptor completes once an entry is
       free.
   * - ``CTRL.ENABLE`` cleared in the middle of a descriptor, grid packet or
       weight set
     - The input ``tready`` outputs fall within four core cycles of the
       ``fabric_clk`` edge that ends the write's data phase, and the packet
       stops there. No new window is admitted. Admitted windows run to the
       end and their sections are sent. The packet resumes from its next beat
       when ``CTRL.ENABLE`` is set again.
   * - ``CTRL.ENABLE`` written to 1 during or close to a core reset
     - A write to CTRL takes effect at the ``fabric_clk`` edge that ends its
       data phase. When CORE_IN_RESET is 1 in that data phase, that is when
       a read of STATUS taken at that edge would return 1, the write ends
       with OKAY and ENABLE stays 0.
   * - ERRORS clear and a new event for the same bit in one core cycle
     - The event is kept and the bit stays 1.
   * - Snapshot copy and a counted event in one core cycle
     - The event is in the counter afterwards but not in this snapshot.
   * - AHB transfer to a core register during a core reset
     - ERROR, including a transfer that is already waiting, unless its
       acknowledge reached the slave first (see `Resets during a transfer
       between the clocks`_).
   * - Fabric reset during an AHB transfer
     - The transfer is abandoned unless it completes at the reset edge or
       before. Whether a waiting ERRORS clear was applied depends on the
       reset edge, as given in `Resets during a transfer between the
       clocks`_.

Resets
------

Each reset input is sampled in its own domain through two flip-flops, in
assertion as well as in release, so ports change only on a clock edge. After
``core_rst_n`` falls, the input ``tready`` outputs go low just after the second
``core_clk`` edge. After ``fabric_rst_n`` falls, they go low within four
``core_clk`` cycles of the second ``fabric_clk`` edge, because the fabric reset
state reaches the core through a synchronizer, as ``CTRL.ENABLE`` does. In
either domain, the logic is reset at the third edge after its reset input
falls, and it runs again from the third edge after the reset input rises. When
the reset input changes close to a clock edge, each of these can come one edge
later.

Each reset must be held low for at least 20 ns with both clocks running. At
the nominal rates this is 21 core cycles and 8 fabric cycles, which covers the
two synchronizer stages, the edge that clears the logic and the crossing of
the reset state into the other domain. A shorter pulse, or one with a clock
stopped, has no defined outcome. After ``scan_mode`` falls you must apply both
resets before functional operation.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Core reset alone
     - Fabric reset alone
   * - Input ``tready``
     - Low. Packets in flight are cut.
     - Low, because the core is no longer enabled. Packets in flight pause.
   * - Section stream
     - ``sec_tvalid`` falls. A section in flight ends without ``sec_tlast``.
     - Continues. Admitted windows run to the end and are sent.
   * - Queue, layer banks, weight sets, windows in progress
     - Cleared. No valid weight set remains. Nothing of the windows in
       progress is sent after the reset, including the blocks still in the
       compressors.
     - Kept. Queued windows wait for the core to be enabled.
   * - ERRORS and COUNT i
     - Cleared to 0. Transfers get ERROR until CORE_IN_RESET reads 0.
     - Kept.
   * - CTRL.ENABLE
     - Cleared and held at 0.
     - Cleared.
   * - SCRATCH
     - Kept.
     - Cleared.
   * - STATUS.CORE_IN_RESET
     - A read of STATUS taken at the third ``fabric_clk`` edge after the
       second ``core_clk`` edge that follows the fall of ``core_rst_n``, or
       later, returns CORE_IN_RESET as 1, and one taken at the first or
       second of those fabric edges returns 0. After the rise of
       ``core_rst_n`` the same holds with the values swapped. Each edge can
       come one later when the edges are close.
     - Reads 1 from the reset until at most two fabric cycles after the
       fabric leaves reset, then follows the core.
   * - AHB slave
     - Fabric registers work as usual.
     - ``ahb_hreadyout`` and ``ahb_hresp`` low from the edge that resets the
       logic until one fabric cycle after the logic leaves reset, so no
       transfer completes while the registers are in reset.

Both resets together clear everything that either clears alone, and the block
starts as after power-up. STATUS.CORE_IN_RESET reads 0 only once both domains
have left reset.

After a core reset you must restart the layer mapper and the beam-weight
engine at a window boundary before you set ``CTRL.ENABLE``, because the
packets that the reset cut are not resumed. The first window after the
restart must have the swap flag and a weight set, or it is dropped
(WGT_INVALID). After a fabric reset alone, set ``CTRL.ENABLE`` again and the
paused packets continue.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the outcome of an access offered in the first cycle after a
reset input rises. The other domain runs unless the row says otherwise. Edges
are counted in the named clock from the rise of the reset input, and each can
come one edge later when the rise is close to an edge, as above. For AHB-Lite,
``ahb_hready`` follows ``ahb_hreadyout``, as it does when the block is the
only slave of its bus segment, so the master holds its address phase while
``ahb_hreadyout`` is low.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Access
     - Outcome
   * - AHB transfer after ``fabric_rst_n`` rises
     - ``ahb_hreadyout`` rises at the third ``fabric_clk`` edge, and the
       transfer is taken at the fourth. A transfer to ID, CTRL, STATUS or
       SCRATCH completes with OKAY and no wait state, with the reset values
       of the fabric registers, and STATUS reads CORE_IN_RESET as 1. A
       transfer to ERRORS or COUNT i gets ERROR with no wait state, even
       though the core runs. A transfer taken at the fifth edge or later sees
       CORE_IN_RESET at 0 if the core runs. A write of 1 to CTRL taken at the
       fourth edge sets ENABLE if the core runs, because its data phase ends
       at the fifth.
   * - AHB transfer after ``core_rst_n`` rises
     - A transfer to ERRORS or COUNT i taken at the first or second
       ``fabric_clk`` edge gets ERROR with no wait state, and a read of
       STATUS taken there returns CORE_IN_RESET as 1. Transfers to the fabric
       registers complete as usual. From the third edge on, the outcome
       depends on the phase of the clocks.
   * - AHB transfer after both resets rise together
     - As after ``fabric_rst_n`` alone
   * - Input stream beat after ``core_rst_n`` rises
     - Not taken. ``desc_tready``, ``grid_tready`` and ``wgt_tready`` stay
       low after the core leaves reset until software sets ``CTRL.ENABLE``,
       which the slave accepts only once CORE_IN_RESET has fallen, and the
       enable has crossed into the core.
   * - Input stream beat after ``fabric_rst_n`` rises
     - Not taken until software sets ``CTRL.ENABLE`` again, because the
       fabric reset clears it.

Poll STATUS until CORE_IN_RESET reads 0 before you access ERRORS or the
counters or set ``CTRL.ENABLE``.

Resets during a transfer between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three kinds of access cross between the clocks: a write to CTRL, whose ENABLE
bit reaches the core through a synchronizer, a read of ERRORS or a counter, and
a write to ERRORS, both of which use the snapshot handshake. The reset state of
each domain crosses as well. The table gives the outcome of an access when a
reset of the minimum length falls in one of its cycles. The address phase is
the ``fabric_clk`` edge that takes the transfer, and the reset edge is the
third edge of the reset's own clock after its input falls, as above. For a core
reset the cycles run from 12 ns before the address phase, and for a fabric
reset from the cycle whose reset edge is the address phase, until the handshake
has returned to idle. The fabric reset column also holds when both resets fall
together. An abandoned access gets no response, because ``ahb_hreadyout`` is
low from the reset edge, and the master must offer it again after the reset.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Access
     - Core reset
     - Fabric reset
   * - Write to CTRL
     - OKAY. CTRL.ENABLE reads 0 after the reset.
     - OKAY if the reset edge is the edge that ends the data phase or a later
       one, and abandoned otherwise. CTRL reads 0 after the reset in both
       cases. Until the input ``tready`` outputs fall as given above, they can
       be high for a written ENABLE, and the beats that they take are kept and
       counted.
   * - Read of ERRORS or COUNT i
     - ERROR if ``core_rst_n`` falls before the ``fabric_clk`` edge that
       follows the address phase. After that, ERROR, or OKAY with the snapshot
       taken before the reset when the acknowledge reached the slave before
       the reset state did.
     - OKAY if the access completes at the reset edge or before, and
       abandoned otherwise. It never completes with ERROR. Through a fabric
       reset alone the counters keep counting, and the next read takes a new
       snapshot.
   * - Write to ERRORS
     - As a read. ERRORS reads 0 after the reset.
     - OKAY or abandoned, as a read. The clear has been applied if the reset
       edge is the second ``fabric_clk`` edge after the address phase or a
       later one, and has not been applied otherwise.

When the two resets overlap or follow each other closely, each acts in its own
domain as it does alone, and the first access after the later release has the
outcome that `First access after a reset`_ gives for that reset. A transfer to
ERRORS or COUNT i there gets ERROR with no wait state whatever the order. Once
both resets have been released, the registers and counters are as after
power-up.
