Pyrope-PREC floorplan
=====================

Pyrope-PREC is one flat ASAP7 block on an L-shaped outline. The framer of the
chip takes the notch at the top right, so the section stream leaves on the two
notch edges, while the layer grids, descriptors and AHB-Lite enter on the left
edge and the weights on the bottom edge. The ten SRAM macros are placed by
script from the data flow, and the standard cells fill the rest of the L.
This document derives the outline, the macro regions, the channels, the pins,
the power grid and the clock and scan plan, and says how you build and check
the floorplan.

Outline
-------

The outline is an L in a 1.4:1 bounding box, with a notch of 40% of the width
by 45% of the height at the top right. It is sized so that the cells and the
macros fill 54% of the core of the L, from the area of the first synthesis of
the four-row RTL at SS (commit c6149dc, run s02_four_rows). Two additions are
counted on top of that area, because the synthesis netlist does not yet hold
them:

* Scan flops. Every flop becomes an SDFH cell of the same drive, which is one
  site of 0.27 um by 0.27 um larger.
* Hold buffers at the SRAM inputs. Each of the 1,648 SRAM inputs is counted
  with five BUFx2 cells, because the macros need about 50 ps of hold at every
  corner.

.. list-table:: Area of the first four-row synthesis
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - Standard cells
     - 52,499
     - 7,639.0
   * - Scan growth of the flops
     - 8,823
     - 643.2
   * - Hold buffers at SRAM inputs
     - 8,240
     - 600.7
   * - Macros, by their LEF outlines
     - 10
     - 14,574.7
   * - Total
     -
     - 23,457.5

At 54% this needs a core of 43,440 um2. The core is the die inset by 1.08 um
(four rows) on every edge, the notch edges included. Solving for the box width
and rounding up to 0.54 um (two rows, ten sites) gives the outline below. You
can repeat the derivation with ``scripts/size_outline.py`` on the cell report
of a synthesis.

.. list-table:: L outline
   :header-rows: 1

   * - Dimension
     - Value
   * - Bounding box
     - 275.94 um by 197.10 um (1.400:1)
   * - Notch
     - 110.16 um by 88.56 um, corner at (165.78, 108.54)
   * - Die area of the L
     - 44,632 um2
   * - Core area of the L
     - 43,614.9 um2
   * - Starting utilization
     - 53.8%

The die is a rectilinear polygon of six corners (``DIE_AREA`` and ``CORE_AREA``
in ``flow/config.mk``). Every step through detailed placement took the polygon,
and so did the early sign-off run on the placed DEF, so no rectangular die
with blockages over the notch is needed. The outline is fixed at RTL freeze.
Later RTL that grows the cell area moves the utilization, not the outline.

Regions
-------

The regions follow from the macro heights. Every macro stands upright, 84 um
tall (33.6 um for the compressor SRAMs), with its pins on one vertical edge on
M4. A macro in orientation R0 has its pins on the west edge. One that must face
east is mirrored (MY). Every macro keeps at least 5.2 um to every edge of the
L, and a channel of at least 10 um on its pin side.

The part of the L below the notch is 108.54 um tall. It holds an 84 um macro
with 6.48 um below it and 18.06 um above it. The upper part of the left column
is 88.56 um tall, which is just more than a macro with its edge margin, but the
output banks are placed 5.2 um below the top edge and so reach 2.70 um below the
level of the notch corner.

.. list-table:: Macro placement
   :header-rows: 1

   * - Macro
     - Instance
     - Orientation
     - Lower left (um)
   * - Layer bank 0
     - ``u_grid_buffer.g_bank[0]``
     - MY
     - 5.616, 6.480
   * - Layer bank 1
     - ``u_grid_buffer.g_bank[1]``
     - R0
     - 42.336, 6.480
   * - Weight bank 0, even antennas
     - ``u_weight_buffer.g_bank[0].g_parity[0]``
     - MY
     - 170.640, 6.480
   * - Weight bank 1, even antennas
     - ``u_weight_buffer.g_bank[1].g_parity[0]``
     - R0
     - 201.744, 6.480
   * - Weight bank 0, odd antennas
     - ``u_weight_buffer.g_bank[0].g_parity[1]``
     - MY
     - 222.912, 6.480
   * - Weight bank 1, odd antennas
     - ``u_weight_buffer.g_bank[1].g_parity[1]``
     - R0
     - 254.016, 6.480
   * - Output bank 0
     - ``u_sender.g_bank[0]``
     - MY
     - 79.488, 105.840
   * - Output bank 1
     - ``u_sender.g_bank[1]``
     - R0
     - 127.008, 105.840
   * - Compressor SRAM 0 (rows 0 and 1)
     - ``g_compressor[0]``
     - MY
     - 104.112, 60.480
   * - Compressor SRAM 1 (rows 2 and 3)
     - ``g_compressor[1]``
     - R0
     - 127.032, 60.480

``flow/macros.tcl`` finds each macro by its master and the instance path of its
wrapper, and computes these places from the outline. The layer banks face one
shared channel near the left edge, where the grid input register and the bank
select sit. The array fills the lower part of the L between the layer banks
and the weight SRAMs, rows 1 and 3 along the bottom edge and rows 0 and 2 above
them, so that the layer word crosses the channel once and the next-weight
registers are between the weight SRAMs and their rows. The weight SRAMs stand
on the bottom edge at the bottom right in two mirrored pairs. Each pair holds
the same antenna parity of both banks, so the read multiplexer of one parity
sits in one channel, and the next-weight registers of rows 0 and 2 (even) or
1 and 3 (odd) take its output toward the array. The output banks stand left of
the notch's left edge and face one channel, whose lower end opens towards
the notch corner, where the sender and its port FIFO sit. The stall register
is left to the timing-driven placer, which puts it in the left column at
(52.7, 105.8) um, near the middle of its thousands of loads rather than at the
notch corner (r10_signoff). The compressor SRAMs stand
under that channel, between the output banks and the array, with their own
shared channel for the packer.

Channels
--------

.. list-table::
   :header-rows: 1

   * - Channel
     - Width (um)
     - Contents
   * - Between the layer banks
     - 20.0
     - Grid input register, bank select, hold buffers of both banks
   * - Between each weight pair
     - 14.4
     - Weight read multiplexer of one antenna parity, hold buffers
   * - Between the output banks
     - 14.3
     - Ring write and read multiplexers, hold buffers
   * - Between the compressor SRAMs
     - 14.6
     - Compressor write and read logic, hold buffers
   * - Backs of the two weight pairs
     - 4.4
     - Hard placement blockage, no rows

Macro x positions are multiples of 0.432 um, which lie on both the site grid
and the M5 tracks, and y positions are multiples of 2.16 um, which lie on both
the rows and the M4 tracks, so every macro pin is on an M4 track. Rows stop
2 um from every macro.

Compressor SRAM 1 is the exception in x. It stands 24 nm (half an
M5 pitch) right of that grid, so that its pin column lies between M5 tracks.
The pins of ``fakeregfile_128x64`` share their rows with the macro's own M4
supply bars, and a via dropped onto a pin from an M5 track breaks spacing to
them (run r01_route). The mirrored compressor SRAM 0 has its pins between M5
tracks already.

Short row pieces
~~~~~~~~~~~~~~~~

A row piece between two macros, or between a macro and the core edge, is of
use only if a spare cluster fits in it, because a logic cell in a shorter
piece is out of reach of the spare cells. The widest spare cell is the scan
flop ``SDFHx1`` (1.35 um), and the taps step puts an endcap
(``TAPCELL_ASAP7_75t_R``, 0.108 um) at each end of every row piece, so a
cluster needs 1.566 um of row. Rounded up, this gives the shortest usable row
piece, W = 2 um (``MIN_ROW_PIECE`` in ``flow/config.mk``). With the 2 um row
halos, a channel between two macros must then be at least 6 um wide, and one
between a macro and the core edge at least 4 um.

Before the taps step, ``flow/tapcell.tcl`` finds every place where two macro
edges, or a macro edge and an edge of the core, face each other. The core
edges are read from the uncut rows, so the notch edges count too. For each
such channel it computes the row piece that the taps step will leave on the
site grid. Where that piece is shorter than W, the channel gets a hard
placement blockage from edge to edge, over every row that the halos of both
sides cut. After the taps step the script removes the row pieces and endcaps
inside the blockage, because detailed placement rejects a fixed cell under a
hard blockage. The channel is then empty, with no row, tap or cell. The log of
the taps step gives one line for each blockage and the count::

   channels: blockage 218.464 4.320 222.912 92.610 between u_weight_buffer.g_bank[1].g_parity[0].u_sram.u_macro and u_weight_buffer.g_bank[0].g_parity[1].u_sram.u_macro, row pieces 0.378 um
   channels: 1 blockages over row pieces shorter than 2.00 um
   channels: 327 row pieces and 654 endcaps removed from the blocked channels

Only the gap between the backs of the two weight pairs is blocked. Release
1.2 had 327 row pieces of 0.378 um there, and placement put two inverters in
them. The row pieces of 2.11, 2.43 and 2.48 um between the core edge and
weight bank 1 (odd antennas), output bank 1 and layer bank 0 are longer than W
and stay placeable, because they hold port registers.

Pins
----

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Span (um)
   * - Layer grids (``grid_*``)
     - Left, level with the layer banks
     - M4
     - y 7.98 to 82.86
   * - Clocks, resets and scan
     - Left
     - M4
     - y 84.44 to 94.52
   * - Descriptors (``desc_*``)
     - Left
     - M4
     - y 96.01 to 127.69
   * - AHB-Lite (``ahb_*``)
     - Left
     - M4
     - y 129.18 to 169.98
   * - Weights (``wgt_*``)
     - Bottom, under the weight SRAMs
     - M5
     - x 163.79 to 257.39
   * - Sections, ``sec_tready`` to ``sec_tdata[18]``
     - Notch left edge, from the corner up
     - M4
     - y 110.03 to 131.63
   * - Sections, ``sec_tdata[19]`` to ``sec_tdata[63]``
     - Notch bottom edge, from the corner right
     - M5
     - x 167.29 to 188.41

``flow/pins.tcl`` places every port on the track grid, ten tracks apart or
more, and fixes it. The pins on the left and bottom edges end on the die edge.
The section pins end 72 nm short of the notch edges, because the router counts
the notch as an obstruction wider than any wire and keeps the wide-metal
spacing of M4 and M5 to it. Section pins that ended on the notch edge left two
router markers each (run f5_pins).

The flow puts one buffer behind every input and in front of every output
before global placement, which then pulls each buffer towards its loads.
Right after global placement ``flow/port_buffers.tcl`` moves these buffers to
the core edge beside their pins, and legalization places them within a few
um of it. A port net is then a few um of wire, so the chip's driver and load
see one pin capacitance, as the timing models describe the port. Without the
move, the buffer of ``scan_in[1]`` stood 98 um inside the block, and its
model and flat timing differed by 6.8 ps at SS (run k02_liberty_models).
Repair can still replace a port buffer with one of its own nearer the loads.

Power grid
----------

The SRAMs draw most of the current. On the workload of the sign-off run
r08_signoff, the block takes 73.1 mW (estimate), of which 49.2 mW is the SRAMs'
Liberty power and the macro power of the specification, so the grid below M8
is sized for the SRAM current rather than for the cells.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - Along the rows
     - 0.018
     - 0.54
     - Rails
   * - M5
     - Vertical
     - 0.12
     - 5.4
     - Straps
   * - M5 over each SRAM
     - Vertical
     - 0.12
     - 2.16
     - Straps that join the SRAM's M4 supply bars to M6
   * - M6
     - Horizontal
     - 0.288
     - 5.4
     - Straps
   * - M7
     - Vertical
     - 0.544
     - 10.8
     - Straps
   * - M8
     - Horizontal
     - 1.6
     - 21.6
     - Mesh
   * - M9
     - Vertical
     - 1.6
     - 21.6
     - Mesh and block pins

The M6 to M7 vias use a cut pitch of 0.34 um by 0.08 um and the M8 to M9 vias
one of 0.114 um, because the default via arrays break the spacing rules of
the deck there. Signals use M2 to M7. The flow checks both supply nets with
every macro after the grid is built, and again on the placed layout. The
final report of the flow gives M8 and M9 the sheet resistance of the
extraction rules, because the platform leaves them at zero.

The first grid had M5 and M6 at 10.8 um and M7 at 21.6 um, which fed each
compressor SRAM through one M5 strap per net. Its drop was 3.4% on VDD and
4.7% on VSS, with the worst point on compressor SRAM 1. Halving
the pitch of M5, M6 and M7 and adding the M5 straps over the SRAMs brought the
drop under the limit of 2% (runs r02_route and r04_reset).

.. list-table:: Static IR drop at sign-off, fed over the M9 pins
   :header-rows: 1

   * - Run
     - VDD
     - VSS
   * - r02_route, first grid
     - 3.44%
     - 4.68%
   * - r04_reset, grid above, two rows
     - 1.23%
     - 1.22%
   * - r08_signoff, same grid, four rows (estimate)
     - 1.35%, worst rail
     -

Clock tree
----------

``core_clk`` enters on the left edge at y = 84.4 um, between the layer banks
and the control logic of the upper left, and ``fabric_clk`` beside it. The
fabric clock serves only the AHB-Lite slave and its registers in the upper
left. Each SRAM is clocked through the clock gate of its wrapper, enabled by
its access, and the pipeline registers through one clock gate per register
group.

Both trees are built of LVT buffers (BUFx4, BUFx8 and BUFx12f, with a BUFx16f
at the root), aiming at 60 ps of slew at the registers at SS and at most
30 ps of skew. The clock gates are sinks of the register tree, so the gated
branches are balanced with the free ones. The SRAM clock pins stay on their
clock gates while the tree is built. The tree builder then counts the delay of
each gate and its macro load, drives each macro clock pin through a buffer
behind its gate, and balances the pin with the registers that talk to the
macro. The post-tree hook reads the functional constraints again, so
that the port delays count from the mean clock arrival of the built tree, and
then repairs setup and hold at SS and FF.

``scan_en`` is held at 0 by the constraints, which hides the slew of its
buffer tree from the repairs. After the tree the flow lifts that case
analysis and sets a false path from ``scan_en``, so that its tree is sized
for slew and is not timed.

.. list-table:: Clock figures of the four-row layout at SS (``make check-clocks``, run r14_release)
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - ``core_clk`` registers, mean latency
     - 232.7 ps
     -
   * - ``core_clk`` span of arrivals (8,789 registers)
     - 31.1 ps
     -
   * - ``fabric_clk`` mean latency
     - 112.7 ps
     -
   * - ``core_clk`` port registers, farthest from the mean arrival
     - 16.6 ps
     - 47.1 ps (5% of the period)
   * - ``fabric_clk`` port registers, farthest from the mean arrival
     - 5.3 ps
     - 125.0 ps
   * - SRAM clock pins, distance from the register mean
     - 7.1 ps at most
     - Within the register range

Hold margin by path class
~~~~~~~~~~~~~~~~~~~~~~~~~

The repairs after the tree and on the global routes fix hold at SS and FF
with a margin above the requirement that depends on the path. Every path gets
6 ps (``HOLD_SLACK_MARGIN`` in ``flow/cts.mk``), which covers the step from
the global-route estimate to extracted parasitics. On the release 1.1 layout
the 1,000 worst hold endpoints at FF lost at most 4.4 ps from the estimate to
sign-off's extraction, and the 3,000 worst at most 5.5 ps (run
j01_extraction). ``make closure-step`` reports this step for any run. Paths that cross the ports
and paths into the SRAMs get 14 ps more, 20 ps in all. ``flow/hold_margin.tcl``
adds these 14 ps for the repair alone, by moving the minimum port delays
14 ps earlier and by raising the hold uncertainty at the twelve SRAM clock
pins from 8 ps to 22 ps. The sign-off constraints in ``constraints/`` stay as
they are.

.. list-table::
   :header-rows: 1

   * - Path class
     - Margin
     - Reason
   * - From input ports, to output ports
     - 20 ps
     - The chip's flat timing takes hold from these paths, and the integration
       notes promise 14 ps at FF.
   * - Into SRAM data, mask, address and enable pins
     - 20 ps
     - The SRAM hold rests on a typical-only view.
   * - Register to register, scan inputs, clock gate enables
     - 6 ps
     - Nothing outside the block adds to them. What extraction takes beyond
       the margin is repaired by the ECO stage.

The repair may use the delay cells HB1xp67 to HB4xp67, which the platform
bars with every cell that has xp in its name (``flow/dont_use.mk``). One of
them gives the hold delay of two or three buffers in less area.

Setup margin and SLVT recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The setup repairs after the tree and on the global routes aim 10 ps above
the requirement (``SETUP_SLACK_MARGIN`` in ``flow/cts.mk``). With no margin
the repairs left the worst path at +10.3 ps on the flow's extraction (run
h2c), because many paths end just at the repair's aim and extraction moves
each by several picoseconds either way.

The repairs reach for SLVT wherever it costs no area, so a margin alone
raised the SLVT share from 10.8% to 12.9% (run h2g). Barring SLVT from the
repairs kept the share at 5.2% but cost 231 um2 of setup buffers and rebuilt
logic (run h2f). Instead, a hook after the global-route repair
(``flow/vt_recover.tcl``) moves cells to the next slower flavour, SLVT to LVT
and then LVT to RVT, those with the most slack first. It keeps a swap only
while every path through the cell keeps 40 ps of setup slack on the
global-route estimate. That floor leaves room for extraction, which read up to
7 ps less than the estimate on swapped paths in run h2h, where a floor of
25 ps brought the worst path down to +18.2 ps. The second pass serves power,
because an LVT cell switches at more internal power than its RVT twin (an LVT
scan flop takes about 20% more in the workload). Clock buffers and clock gates
keep their flavour, so the tree stays balanced. A swap keeps the footprint and
pins, so the routes stay as they are.

.. list-table:: Setup margin and SLVT recovery (flow's own extraction at SS)
   :header-rows: 1

   * - Run
     - Setting
     - Worst setup
     - SLVT share
     - Cell area
   * - h2c
     - No setup margin
     - +10.3 ps
     - 10.8%
     - 8,763.0 um2
   * - h2g
     - 10 ps margin
     - +31.3 ps
     - 12.9%
     - 8,769.7 um2
   * - h2f
     - 20 ps margin, no SLVT in the repairs
     - +41.1 ps
     - 5.2%
     - 9,000.9 um2
   * - h2h
     - 10 ps margin, SLVT recovery to a 25 ps floor
     - +18.2 ps
     - 3.6%
     - 8,769.7 um2
   * - h2i
     - 10 ps margin, SLVT recovery to a 40 ps floor
     - +33.2 ps
     - 5.3%
     - 8,769.7 um2
   * - h2j
     - As h2i, then LVT to RVT to the same floor
     - +30.3 ps
     - 5.3%
     - 8,769.7 um2

Hold at the SRAM inputs needs about 50 ps at every corner. In run f6_trial
the twelve SRAM clock pins arrived 15 ps before to 6 ps after the mean of the
``core_clk`` registers at SS, and the repair after the tree added 2,318 hold
buffers, 542 of them at SRAM inputs. With the pins taken off their gates
during the tree, they had arrived 96 to 132 ps after the registers, and the
same repair had added 5,244 (run r06_signoff).

Scan
----

Every flop is swapped for the SDFH scan flop of the same drive and Vt after
the floorplan, except the four flops of the two reset synchronizers, which
``scan_mode`` bypasses. SDFH has only the inverted output, like the plain flop
that it replaces, so the function is unchanged and the chains invert from
stage to stage. After a first global placement the flops of each clock are
ordered in a snake over 10.8 um bands and stitched from ``scan_in[i]`` to
``scan_out[i]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0 to 6
     - ``core_clk``
     - Equal shares, at most one apart
   * - 7
     - ``fabric_clk``
     - All fabric flops

No chain ends on the first stage of a synchronizer, and no chain crosses
between the clocks, so no lockup latch is needed. Chain 7 is much shorter
than the others because the fabric domain holds only the AHB-Lite slave.

Chain order along the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scan path runs from one flop's output straight to the next flop's scan
input, with no logic to absorb clock skew. The snake of the first placement
hops between gated branches of the tree, and the hold repair after the tree
padded 3,116 scan inputs at FF. The post-tree hook therefore orders the
chains again once the tree exists and before the repair
(``flow/scan_order.tcl``).

The order walks each clock tree depth first from its port, so a chain takes
every flop of a leaf clock net, then of the same clock gate's subtree, before
it moves on. At each net the next flop or branch is the nearest one. Each
step is also priced by its clock margin at FF, which is the launch flop's
early arrival less the capture flop's late arrival plus the spread of
arrivals at the last net that both share. Every picosecond below zero counts
as 1 um of wire, and where a chain has to leave a branch it prefers a near
branch that is clocked no later. Each clock's order is then cut into the
chains of the table above, with the same lengths as before. A chain ends on
the flop with the most setup slack at its output among its last 20 flops,
because that flop also drives the wire to ``scan_out[i]``, and never on a
synchronizer's first stage.

Each flop's new successor is connected to the net that fed its old one. The
functional net of the flop thus keeps the buffering that placement gave it
for a scan load, and no cell is added or removed. Connecting the scan inputs
to the flops' output pins directly instead cost up to 137 ps of setup on
the weight bank select and the array operands. The script checks every chain
from port to port and stops on a scan input that it cannot trace, a scan
path through an odd number of inverters or a net left without a load. It prints
one ``scan:`` line for each chain to the tree stage's log, which
``make check-scan`` reads for any netlist after the tree.

.. list-table:: Scan order of the four-row layout (run h09_scan_order)
   :header-rows: 1

   * - Figure
     - Snake after placement
     - Order along the tree
   * - Chain wire, port to port
     - 49,307 um
     - 27,965 um
   * - Scan inputs under 20 ps of hold at FF, before repair
     - 3,131
     - 157
   * - Hold buffers added after the tree
     - 5,782
     - 2,375
   * - Of these, buffers that feed scan inputs alone
     - 3,457
     - 150

Spare cells
-----------

A fix after tape-out changes only metal and vias, so the block carries spare
cells in its base layers. ``flow/spares.tcl`` places them after global
placement (``POST_GLOBAL_PLACE_TCL``), in clusters of gates, a delay cell and
a scan flop around one tie cell. Detailed placement legalizes them with the
other cells, and later steps move them only to make room for new cells.

.. list-table:: Cells of one cluster, all RVT
   :header-rows: 1

   * - Cell
     - Base mix
     - Datapath mix
     - Use in a fix
   * - ``INVx1``
     - 1
     - 2
     - The complement of a select or an enable
   * - ``BUFx2``
     - 1
     - 1
     - A net that a fix lengthens
   * - ``NAND2xp5``, ``NOR2xp33``
     - 1 each
     - 2 each
     - A new term of a decode, an enable or a stall condition
   * - ``AO21x1``, ``OA21x2``
     - 1 each
     - 1 each
     - A condition added to a set or clear term, the carry of an adder bit
   * - ``XOR2xp5``, ``XNOR2xp5``
     - 1, 0
     - 1, 1
     - A compare or parity bit, the sum of an adder bit
   * - ``AOI22xp5``
     - 1
     - 1
     - A two-way multiplexer with the inverter, since the kit has no
       multiplexer cell
   * - ``HB1xp67``
     - 1
     - 1
     - A hold fix on a path that a change shortens
   * - ``SDFHx1``
     - 1
     - 1
     - A new register of the scan flop family that the design uses
   * - ``TIELOx1``
     - 1
     - 1
     - Holds every input of the cluster at 0
   * - Area
     - 1.108 um2
     - 1.400 um2
     -

The NAND2, NOR2, XOR2, XNOR2 and AOI22 come in the xp sizes, which the
platform bars from synthesis and repair to ease congestion. A few in each
cluster add no congestion, and they save 12% of the spare area. RVT keeps the
leakage of cells that never switch low.

The datapath mix stands where the named cells of the array (``u_array``) and
of the compressors (``g_compressor[*]``) are more than half of the named cells
within 10 um of the cluster's point, which the script finds from the placed
instances. These units hold the multipliers, adders and rounding, the densest
logic of the block, so a fix there most likely changes an arithmetic bit. A
datapath cluster holds a whole adder bit: XOR2 and XNOR2 for the sum, and OA21
into AO21 for the carry.

Cluster grid
~~~~~~~~~~~~

The clusters stand on alternate points of a 20 um grid, a checkerboard that
starts half a pitch in from the lower left corner of the core. Of the four
corners of a grid square, two diagonal ones hold clusters, and the distances
from any point to two opposite corners add up to 40 um. No point is therefore
farther than 20 um (Manhattan) from a cluster, as with every corner taken, at
half the cells. Grid points on a macro or its 2 um halo are left out.

The macros break the grid, so the script then measures every 1 um bin of row
and adds a cluster wherever a bin is farther than 20 um from every cluster, at
the bin within 20 um of the farthest one that covers the most of the others.
Every row counts, and not only those that hold logic after global placement,
because the hold repair after the tree puts its buffers along the SRAM pin
edges. A first build of run sp1 that covered placed logic alone left those
buffers at the pin edge of layer bank 1 up to 29.1 um from a cluster. Every
free bin counts, whatever the length of its row piece, and the blocked
channels are keep-outs like the macros and their halos. A cluster stands only
on row pieces of at least W (``MIN_ROW_PIECE``, see Short row pieces). The
5 um left of the 25 um limit cover the spread of a cluster, which is laid in
rows of at most 3 um, and legalization.

.. list-table:: Spare cells of run sp1 (``make check-spares``)
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Clusters
     - 82, of which 27 on grid points and 25 with the datapath mix
     -
   * - Cells
     - 1,002
     -
   * - Area
     - 98.2 um2, 1.11% of the 8,862.7 um2 of standard cells
     - 1.4%
   * - Largest distance from a logic cell to the farthest cell of its
       nearest complete cluster
     - 22.6 um
     - 25 um

Tied and kept
~~~~~~~~~~~~~

Every input of a cluster is on its tie net, the flop's ``CLK``, ``D``, ``SI``
and ``SE`` too, and every output is open. The cells and the tie nets are
dont_touch, so no repair of placement, the tree, global routing or the ECO
stage sizes, buffers or removes them. The Vt recovery and the chain order
along the tree skip every instance named ``spare_``. The flop's clock is tied
rather than on a clock net, because a dont_touch flop on a clock net stops the
tree builder. The flop is then unclocked, so the placed-layout check accepts
exactly the spare flops' clock pins as unclocked, and the scan checks leave
them out of the chains.

To use a spare, you clear dont_touch on the cell and on its tie net, take the
inputs that the fix needs off the tie net, and connect the output. A spare
flop gets ``CLK`` from the nearest leaf net of its clock tree and ``SE`` from
``scan_en``, and is put into a chain.

``make check-spares`` reads the final DEF and the kit's LEFs. It reports the
spares by kind with their area and share of the standard-cell area, the
largest distance from a logic cell (not fill, tap, tie or spare) to the
farthest cell of its nearest complete cluster, and every spare with an input
that is not on its cluster's tie net or with a loaded output. A cluster is
complete when its unused spares hold an inverter, a buffer, a NAND2, a NOR2,
an AND-OR, an OR-AND, an XOR2 or XNOR2, an AOI22, a delay cell, a tie cell and
a scan flop. ``make test-check-spares`` plants four faults in copies of the
DEF (an input moved to a logic net, an output given a logic load, every spare
moved to one corner, a DEF cut before its nets) and passes only if the check
fails on each.

Building and checking
---------------------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make synth``
     - Netlist and reports in ``build/flow/synth/``
   * - ``make floorplan``
     - Outline, pins, scan flops, macros, taps and power grid
   * - ``make place``
     - Scan chains, global and detailed placement, ``build/flow/placed.def``
       and ``placed.v``, and the placed-layout checks
   * - ``make equivalence``
     - Proof that the placed netlist equals the RTL with ``scan_en`` at 0
   * - ``make early``
     - The sign-off command's early run on the placed DEF
   * - ``make check-floorplan``
     - The floorplan and scan check of the placed DEF
   * - ``make ci-flow``
     - All of the above, as continuous integration runs it
   * - ``make cts``
     - Clock trees, scan chain order along the trees and repair at SS and FF,
       ``build/flow/cts.def``
   * - ``make grt``
     - Global routing with repair at SS and FF, ``build/flow/grt.def``
   * - ``make route``
     - Detailed routing, antenna repair and filler cells, ``build/flow/routed.def``
   * - ``make eco``
     - The ECO stage on the routed design, reports in ``build/flow/eco/``
   * - ``make final``
     - Final database, extraction and GDS in ``build/flow/final/``
   * - ``make views``
     - Hand-off views in ``build/flow/views/``: GDS, LEF, netlist, SPEF, SS and
       FF Liberty, the constraints of both modes and the pin order
   * - ``make check-spares``
     - The spare cell check of the final DEF
   * - ``make picture``, ``make picture-final``
     - Pictures of the placed and the routed layout, ``build/flow/placed.png``
       and ``final.png``, with the cells coloured by unit as in the README
   * - ``make signoff``
     - Everything above from a clean checkout, the whole sign-off run in
       ``build/signoff/flow/`` and the project's own checks

ECO on the routed design
------------------------

Every build passes the routed design through an ECO stage before the final
database, so a late change (a constraint, a metal fix, a new corner) is closed
on the routed design rather than by a new run from synthesis. The stage reads
the routed and filled database (``5_3_fillcell.odb``), extracts a DEF of it
as sign-off does (``flow/extract.tcl``, the platform's rules and via
resistances) and times it at SS and FF, first in the functional mode and then
in scan shift. Where anything fails it repairs slew, capacitance and fanout,
then setup by sizing and buffering, then hold with buffers up to the hold
margin of the flow (6 ps, ``HOLD_SLACK_MARGIN`` in ``flow/cts.mk``). In the
functional mode it reads ``flow/hold_margin.tcl`` too, so a port or SRAM path
under 14 ps of hold counts as failing and is repaired to 20 ps. Its hold
figures in that mode are therefore 14 ps below the true slack on those paths.
It uses the cells of ``flow/dont_use.mk``, the HB delay cells included. It routes
the changed nets incrementally, places the fill again, checks the placement and
the router's markers, extracts and times again and writes ``5_route.odb``, from
which ``make final`` continues. When nothing fails it copies the database
unchanged and says so. After a pass that changed the design in scan shift, the
functional mode is timed once more without repair.

To close a change by ECO, you change the constraint or the design database in
``build/RUN/``, then run ``make eco RUN=RUN`` followed by ``make signoff``.
Each pass prints one line of worst slacks and violation counts before and
after, and what it changed. This example comes from the trial e01_eco_trial,
which ran with the single 20 ps margin of release 1.0::

   eco func before setup_slow 14.8 hold_slow -5.0 setup_fast 267.2 hold_fast -12.2 ...
   eco func: repairing hold with a margin of 20.0 ps
   eco func: 6688 cells added, 3580 resized, 0 removed, 0 moved, 12462 nets with new wiring
   eco func after  setup_slow 14.8 hold_slow 47.5 setup_fast 267.2 hold_fast 20.0 ...

The stage exits with an error when a violation or a router marker remains, and
``make final`` then does not run. You check its reports in ``build/RUN/eco/``
(the worst paths before and after, by mode and corner, and the violators of
each limit), and the sign-off run afterwards. ``make eco-plant`` plants a slow
path in a routed design and passes only if the stage stops on it (run
e01_eco_trial).

A stage runs again only when the content of its inputs changes. Give
``RUN=name`` to build into ``build/name/``. The tools behind each step are
listed in ``tools/README.rst``.

``scripts/check_floorplan.py`` holds the placed DEF and ``flow/config.mk`` to
this document. It fails when the outline is not the L of the settings, the
placed utilization exceeds 70%, a macro is not upright, off its M4 tracks,
within 5 um of an edge of the L or without a free 10 um channel on its pin
side, an instance lies in the notch, a row piece that no hard placement
blockage covers is shorter than W, a logic cell (not a tap or fill cell)
stands in a hard placement blockage, a port is off its interface edge or above
M7, the supply grid lacks M8 or M9 straps, or a scan chain is broken,
unbalanced, clocked by the wrong clock or ends on a synchronizer's first
stage. It reads the rows and the ``BLOCKAGES`` section of the DEF, and a
statement there that it cannot read is a failure. On the release 1.2 layout
it reports the 327 short row pieces at x = 220.482 um. The placed-layout
checks of ``make place`` fail on an unconstrained endpoint, a constraint that
matches nothing, an illegal cell or macro and an unconnected supply pin.

Metal-only ECO on a release
---------------------------

A functional fix found after a release can be made in the metal layers
alone, with the spare cells that the release already holds. The procedure
reads the final routed database of the release, rewires spare gates and
existing pins as a patch file says, routes again only the nets that the patch
touched, and writes a new final database, DEF, netlist and GDS into a folder
of its own. It adds, removes, moves and resizes no cell and keeps the fill, so
every base layer stays as the release has it and only metal and via masks
change.

Making a fix
~~~~~~~~~~~~

You start from the release build (``build/RUN/``, or any folder that holds
``final/`` and ``results/asap7/pyrope_prec/base/6_final.odb`` of a release,
given as ``METAL_RELEASE``) and take these steps:

#. Write the change as a patch to the RTL (for example ``eco/fix.patch``).
   The RTL in ``rtl/`` stays frozen, and make applies the patch to a copy.
#. Synthesize the copy once (the first step of ``make eco-metal-change``)
   and read the fan-in cone of each changed register in
   ``build/RUN/eco_metal/synth/synth.v``. Registers keep their RTL names,
   with the suffix that synthesis gives them, in the layout too.
#. Map the new cone onto spare gate kinds in a cone file, as
   ``tests/eco/metal_trial.cone`` does. Take the old next state from the
   register's D pin, and other registers from their inverted outputs (QN),
   because every flop of the block drives only QN. A cone file holds the
   lines of a patch file (below), except that each ``spare`` line gives a
   label and a gate kind (``spare next OA21``) and the connections name the
   label in place of an instance.
#. Run the procedure:

   .. code-block:: sh

      make eco-metal-change RUN=RUN METAL_RTL_PATCH=eco/fix.patch METAL_CONE=eco/fix.cone

   It picks the nearest free spare of each kind to the register
   (``scripts/eco_spares.py``), writes the patch file
   ``build/RUN/eco_metal/metal.eco`` with the spares' instance names, runs the
   ECO (``make eco-metal``, ``flow/eco_metal.tcl``) and proves the new
   netlist equal to the patched RTL with the equivalence check of the flow.
#. Run the sign-off command on a configuration of the fix's own, made like
   ``signoff/pyrope_prec_eco_trial.toml``. It points ``files.synth`` at the
   patched synthesis and ``[frozen]`` at the release DEF, which the procedure
   copies to ``build/RUN/eco_metal/release/``.

A spare is free when every input is on a tie net and its output drives
nothing. Once a fix is released, its spares are in use and the next fix
takes others. If you want other spares than the nearest ones, write the patch
file yourself and run ``make eco-metal RUN=RUN METAL_ECO=FILE``.

Patch file
~~~~~~~~~~

The patch file names cells and pins, never nets, so that it still applies
when the release layout is built again. Pins are written as
``INSTANCE/PIN`` with the instance name of the database (for example
``u_sequencer.first_beat[62]$_DFFE_PP_/QN``). Lines are applied in order.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``register NAME``
     - The register whose next state changes. Distances are given from it.
   * - ``spare NAME``
     - A spare cell that the fix uses. It must be free.
   * - ``connect PIN SOURCE``
     - Takes ``PIN`` off its net and joins it to the net on ``SOURCE``, as
       that net is when the line is read. A spare output without a net gets
       a new one, named ``eco_`` and the pin with ``_`` for ``/``.
   * - ``reroute PIN``
     - Routes the net on ``PIN`` again although its pins stay the same.

To put a gate in front of a register, you first connect the gate's input to
the register's D pin, which joins the input to the old next state, and then
the D pin to the gate's output. The spare inputs that the patch does not name
stay tied. A fix that needs a new register takes the spare scan flop of a
cluster and joins its clock to a register nearby (``connect SPARE/CLK
REGISTER/CLK``), which puts it on that register's leaf net of the clock
tree. Its scan input and scan enable stay tied low, so it is not part of a
chain.

The detailed router can stop on a pin without an access point on a net that
the patch did not touch, because the new wires took its only access (Team
tools, section Layout tool, gives its message). Add a ``reroute`` line for
each net that the message names and run the procedure again, so that the
router routes those nets together with the touched ones.

What the procedure does
~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco_metal.tcl`` checks every spare of the patch, starts an
incremental global route, makes the connections, destroys the wiring of
every net whose pins changed and routes those nets again on the signal
layers of the flow (M2 to M7), globally and then in detail. The router keeps
the wires of every other net. The script stops with an error when a cell has
been added, removed, moved or resized, a touched net is left open or the
router leaves a marker. It prints the spares and their distance from the
register (between cell centres, along x plus y), every connection, each
rerouted net with its new length and its layers before and after, and the
count of nets with new wiring. The GDS is merged by the GDS step of the stock flow
(variant ``eco_metal``). Everything lands in ``build/RUN/eco_metal/``, with
the views in ``final/``.

The procedure does not time the result. The sign-off run on the fix's own
configuration does, at SS and FF in both modes, together with the
``frozen`` check, which compares the layout with the release DEF and fails
on any change of a cell, fill cell, pin or of the outline.

``make eco-metal-trial RUN=RUN`` runs the whole procedure on the planted
change of ``tests/eco/metal_trial.patch``, which is a test of the procedure
and is never released, and ``signoff/pyrope_prec_eco_trial.toml`` is its
sign-off configuration. On the spare layout sp1 (run e02_metal_eco) the
trial took three spares of one cluster, 5.1 to 5.3 um from the register,
rerouted nine nets on M1 to M6 in 6 s and took 77 s in all. The sign-off run
passed ``frozen``, ``equiv``, the timing checks, ``routing``, ``lvs`` and
``drc`` with no cell added, removed, moved or resized and the worst slacks
unchanged. You run the trial again whenever the release layout is rebuilt,
because the spares nearest the register then change.

Rectangular derivative
----------------------

A second chip gives each instance a tall rectangular slot, with its layer
mapper on the left, its framer on the right and the weight bus from the
beam-weight engine in a channel along the bottom. The derivative is the same
RTL, clocks, modes and port budgets laid out on that rectangle. You build it
with ``OUTLINE=rect`` on any make target, which reads ``flow/outline_rect.mk``
after ``flow/config.mk`` and works in ``build/RUN/rect``. The macro, pin,
tap, grid, port buffer, spare and scan scripts are the product's. Each finds
the outline by query and takes the branch for a rectangle where the L has a
notch, so the L is built exactly as before.

Outline
~~~~~~~

The rectangle stands on its short side, 1:1.4, and is sized by the product's
rule so that the two outlines compare like for like. The area is that of the
synthesis which sized the L (run s02_four_rows, 23,457.5 um2 with scan growth,
hold buffers and macros), 54% of the core, a core margin of 1.08 um and the
long side rounded up to the 0.54 um grid::

   $ python3 scripts/size_outline.py --shape rect CELLS.rpt
   total 23457.5 um2, core target 43439.9 um2 at 54%
   die 178.20 x 249.48 um (ratio 1.400), 44457.3 um2
   core area 43538.2 um2, utilization 53.9%

The synthesis of the frozen RTL is 0.6% smaller and would give 177.66 um by
248.94 um by the same rule. The slot is fixed at 178.20 um by 249.48 um,
which the derivative's sign-off limits hold. At placement the floorplan check
reads 53.6% (layout c1), as for the L (layout r18_release). Both are below
the rule's 53.9% and 53.8%, because the rule counts hold buffers that are
placed only after the tree.

Regions
~~~~~~~

Inside the 5.2 um edge margins the rectangle is 167.8 um wide and 239.1 um
tall. Two 84 um macros fit one above the other with a middle band of about
69 um between them, and the L's bottom row of six 256x128 macros does not fit
with the L's channels beside the layer banks. The bottom tier therefore
holds the layer banks in the centre and a weight pair on each side, so that
the layer word rises from the centre of the bottom tier into an array that
spreads both ways above it.

.. list-table:: Macro placement of the derivative
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left (um)
   * - Weight bank 0, even antennas
     - MY
     - 5.616, 6.480
   * - Weight bank 1, even antennas
     - R0
     - 36.720, 6.480
   * - Layer bank 0
     - MY
     - 57.888, 6.480
   * - Layer bank 1
     - R0
     - 103.680, 6.480
   * - Weight bank 0, odd antennas
     - MY
     - 124.848, 6.480
   * - Weight bank 1, odd antennas
     - R0
     - 155.952, 6.480
   * - Output bank 0
     - MY
     - 92.016, 159.840
   * - Output bank 1
     - R0
     - 139.536, 159.840
   * - Compressor SRAM 0
     - MY
     - 116.640, 114.480
   * - Compressor SRAM 1
     - R0
     - 139.560, 114.480

``flow/macros.tcl`` places each weight pair from its own edge with the L's
14 um pair channel and 4.4 um back gap, and the layer banks between them.
Their channel takes the width left over, 29.1 um, which is 9.1 um more than
in the L. It holds the grid input register, the bank select and the hold
buffers of both banks, and the layer word starts there on its way to the
sixteen multipliers. The output banks stand at the top right with their
channel opening downward, and the compressor SRAMs under that channel, by
the same rules as in the L, with the right edge in place of the notch edge.

.. list-table:: Regions of the derivative
   :header-rows: 1

   * - Region
     - Contents
   * - Bottom tier, y 6.5 to 90.5 um
     - Both weight pairs and both layer banks, the grid and weight input registers
   * - Middle band, y 90.5 to 159.8 um
     - The array, spread both ways above the layer banks' channel; the
       compressors and the packer at its right under the output channel;
       the sender, its port FIFO and the stall register at its right end
   * - Top tier, right
     - Both output banks and the ring multiplexers in their channel
   * - Top tier, left
     - Sequencer, descriptor input, AHB slave, configuration and counters

The placer arranges the array inside the middle band itself, at a
placement density of 0.65 (``PLACE_DENSITY`` in ``flow/outline_rect.mk``)
where the L takes 0.55. Placed timing of the layer word and the stall came
out about 100 ps better than in the L. The plan's grouping of rows 0 and 2
above the even pair and rows 1 and 3 above the odd pair was tried with
regions (``flow/array_regions.tcl``, selected by ``ARRAY_LEFT_ROWS`` and
``ARRAY_RIGHT_ROWS``) and is not used: it cost setup, and a grouping by
compressor cost 1.4 mW (run d01_rect). The clock, reset and scan pins stand
at mid-height of the left edge, where the clock tree's top is shortest.

The taps step blocks both 4.4 um back gaps, as in the L, and the floorplan
check finds no placeable row piece under 2 um and no logic under a blockage.

Pins
~~~~

The pins follow the neighbours of the slot. Each interface keeps the
product's order along its edge, upwards on the vertical edges and to the
right on the bottom edge.

.. list-table:: Pins of the derivative
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Span (um)
   * - Layer grids (``grid_*``)
     - Left, level with the bottom tier
     - M4
     - y 7.98 to 82.86
   * - Clocks, resets and scan
     - Left, centred on mid-height, level with the array's band
     - M4
     - y 119.68 to 129.76
   * - Descriptors (``desc_*``)
     - Left, level with the control units
     - M4
     - y 167.05 to 198.73
   * - AHB-Lite (``ahb_*``)
     - Left, up to 8 um below the top
     - M4
     - y 200.22 to 241.02
   * - Weights (``wgt_*``)
     - Bottom, spread over the width inside the edge margins
     - M5
     - x 5.82 to 172.38
   * - Sections (``sec_*``)
     - Right, centred on mid-height
     - M4
     - y 103.16 to 146.32

All pins end on the die edge. ``make check-floorplan OUTLINE=rect`` checks
them against the derivative's edge map, and ``make test-check-floorplan``
moves ``sec_tdata[0]`` to the left edge in a copy of the placed layout and
must see the check fail.
