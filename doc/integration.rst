Pyrope-PREC integration notes
=============================

Pyrope-PREC (``pyrope_prec``) is a flat ASAP7 hard block that precodes four
downlink layers onto sixteen antennas and compresses the result for one
100 MHz carrier at 30 kHz spacing. The chip carries six instances, one per
carrier. Each instance takes descriptors and layer grids from the layer
mapper, weight sets from the beam-weight engine and configuration from the
fabric over AHB-Lite, and sends U-plane sections to the fronthaul framer. The
block has ten SRAM macros and an L-shaped outline, and the framer sits in the
notch at its top right. A derivative of the same RTL on a tall rectangle
serves a second chip (section Rectangular derivative).

The figures in these notes come from the release run r16_release of
release 1.2 (commit 4253af4) unless a sentence or table names another source.
The release run of release 1.3, r18_release (commit 1bb5f7a), gives the
clock, power and IR figures. The release run of release 1.4, r20 (commit
0c3c565), rebuilt the same product and grade layouts and gives the tables
that compare the grade and the derivative with the product.
Figures that rest on the typical-only views of the SRAM macros are marked as
estimates. Port behaviour, registers and reset outcomes
are specified in the Pyrope-PREC interface specification, and these notes
refer to its sections rather than repeat them.

Hand-off views
--------------

``make views RUN=name`` writes the views of a routed run into
``build/name/views/``. The views of the signed-off run are kept in
``views/``, whose README names the run and the commit that made them. Take
every view from that one run.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Contents
   * - ``pyrope_prec.lef``
     - Abstract with the bounding box, the signal pins, the VDD and VSS pins
       on M9 and the obstructions
   * - ``pyrope_prec_slow.lib``, ``pyrope_prec_fast.lib``
     - Timing models of the functional mode at SS (0.63 V, 100 C) and FF
       (0.77 V, 0 C)
   * - ``pyrope_prec_shift_slow.lib``, ``pyrope_prec_shift_fast.lib``
     - Timing models of the scan shift mode at SS and FF
   * - ``pyrope_prec.pins.csv``
     - Pin order, one row per signal pin
   * - ``pyrope_prec.func.slow.sdc``, ``pyrope_prec.func.fast.sdc``,
       ``pyrope_prec.shift.slow.sdc``, ``pyrope_prec.shift.fast.sdc``
     - Constraints of the functional and the scan shift mode, one file for
       each corner
   * - ``pyrope_prec.v``, ``pyrope_prec.gds``, ``pyrope_prec.spef``
     - Gate-level netlist with the scan chains stitched, layout with the SRAM
       macros merged, and extracted parasitics. These three are built by
       ``make views`` and are not kept in the repository. The release record
       gives their SHA-256, which ``make views`` prints.

The SPEF is extracted as the sign-off command extracts the block, with the
platform's one set of ASAP7 extraction rules and its via resistances, so one
file serves SS and FF. Read it at both corners. ``make check-spef`` times the
final layout on it and on the sign-off command's own extraction, and fails
when a port or one of the 1,000 worst setup or hold endpoints differs by more
than 5 ps at SS or FF. The Liberty and SDC views are timed on the same file.

To simulate the netlist you also need the SRAM models in ``models/``. The
project's model of the 128x64 register file replaces the kit's, whose ports
are wrong.

Each SDC view needs no other file. Its port delays already hold the clock
arrival of its corner (section Port timing), so read the SS view in
your SS corner and the FF view in your FF corner.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Dimension
     - Value
   * - Bounding box
     - 275.94 um by 197.10 um, origin at the lower left corner
   * - Notch
     - 110.16 um by 88.56 um, inner corner at (165.78, 108.54)
   * - The L as two rectangles
     - (0, 0) to (275.94, 108.54) and (0, 108.54) to (165.78, 197.10)

Every signal pin is a 24 nm by 84 nm shape on M4 (vertical edges) or M5
(horizontal edges), placed by the flow's pin script on the track grid. The
table gives the centre of the first and the last pin of each interface. Along
the left edge and the notch's left edge positions are y, along the bottom
edge and the notch's bottom edge they are x, in block coordinates.

.. list-table::
   :header-rows: 1
   :widths: 15 45 8 20 12

   * - Edge
     - Ports, in order along the edge
     - Layer
     - From, to (um)
     - Pitch (um)
   * - Left
     - ``grid_tdata[0]`` to ``[127]``, ``grid_tvalid``, ``grid_tlast``,
       ``grid_tready``
     - M4
     - 7.980, 82.860
     - 0.576
   * - Left
     - ``core_clk``, ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n``
     - M4
     - 84.444, 85.884
     - 0.480
   * - Left
     - ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``[7]``,
       ``scan_out[0]`` to ``[7]``
     - M4
     - 86.364, 94.524
     - 0.480
   * - Left
     - ``desc_tdata[0]`` to ``[63]``, ``desc_tvalid``, ``desc_tlast``,
       ``desc_tready``
     - M4
     - 96.012, 127.692
     - 0.480
   * - Left
     - ``ahb_hsel``, ``ahb_haddr[0]`` to ``[11]``, ``ahb_htrans[0]`` to
       ``[1]``, ``ahb_hwrite``, ``ahb_hsize[0]`` to ``[2]``,
       ``ahb_hwdata[0]`` to ``[31]``, ``ahb_hready``, ``ahb_hreadyout``,
       ``ahb_hrdata[0]`` to ``[31]``, ``ahb_hresp``
     - M4
     - 129.180, 169.980
     - 0.480
   * - Bottom
     - ``wgt_tdata[0]`` to ``[127]``, ``wgt_tvalid``, ``wgt_tlast``,
       ``wgt_tready``
     - M5
     - 163.788, 257.388
     - 0.720
   * - Notch left, up from the corner
     - ``sec_tready``, ``sec_tvalid``, ``sec_tlast``, ``sec_tkeep[0]`` to
       ``[7]``, ``sec_tuser[0]`` to ``[15]``, ``sec_tdata[0]`` to ``[18]``
     - M4
     - 110.028, 131.628
     - 0.480
   * - Notch bottom, right from the corner
     - ``sec_tdata[19]`` to ``[63]``
     - M5
     - 167.292, 188.412
     - 0.480

The pins on the left and bottom edges end on the edge. The section pins end
72 nm short of the notch edges (their centres are at x = 165.666 and
y = 108.426), because the router keeps the wide-metal spacing of M4 and M5 to
the notch. Your wires to them must therefore run 72 nm into the outline.

``pyrope_prec.pins.csv`` lists every signal pin with the columns ``edge``
(``left``, ``bottom``, ``notch_left`` or ``notch_bottom``), ``order`` (from 1
along each edge, upwards or to the right), ``port``, ``layer``, ``x_um`` and
``y_um`` (the pin centre).

Notch
~~~~~

The notch belongs to the chip. The block has no cells, wires or pins in it,
its M9 supply straps stop 1.0 um below the notch's bottom edge, and the
section pins stop 72 nm short of both notch edges. The framer can place cells
and route on every layer in the notch, keeping the usual spacing to the
block's edges.

The LEF abstract obstructs the two rectangles of the L on every layer, so
the notch is open to your routing. Its ``SIZE`` is still the bounding box,
because the ASAP7 technology LEF defines no overlap layer that could describe
an L. Your floorplan must therefore let the framer overlap the block's
bounding box in the notch, for example with a placement region for the
framer there.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

The block leaves no routing layer to the chip over its outline. Its signals
use M2 to M7, its cells M1, and its power grid M1, M2 and M5 to M9. The
block draws nothing on Pad, but the abstract obstructs Pad as well. Route
feedthroughs around the block, or through the notch.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 38 16 14 18

   * - Clock
     - Source in the chip
     - Functional
     - Scan shift
     - Pin (left edge)
   * - ``core_clk``
     - The core clock tree that also clocks the layer mapper, the beam-weight
       engine and the framer
     - 1.0625 GHz (941 ps)
     - 100 MHz
     - y = 84.444 um
   * - ``fabric_clk``
     - The clock of the AHB-Lite segment that reaches the block
     - 400 MHz (2.5 ns)
     - 100 MHz
     - y = 85.404 um

The two clocks are asynchronous, and you must keep them so in the chip
constraints. The block crosses between them only through its own
synchronizers and the snapshot handshake, which are constrained inside the
block. The block was closed with 30 ps of setup and 8 ps of hold uncertainty
on both clocks in both modes, and the jitter of each clock at its pin must
fit in these margins.

.. list-table:: Clock trees at sign-off (r18_release, product)
   :header-rows: 1
   :widths: 52 20 28

   * - Figure
     - Value
     - Limit
   * - Clock skew over the registers
     - 25.0 ps
     -
   * - Port registers, farthest from the mean arrival of their clock
     - 11.3 ps
     - 47.05 ps (``core_clk``), 125 ps (``fabric_clk``)
   * - Worst clock slew at the registers, TT
     - 41.2 ps
     - 60 ps

The limit on the port registers is the larger of 5% of the period and 30 ps,
so every register on a port path is clocked close to the mean arrival from
which the port budgets count.

.. list-table:: Insertion delay at SS, from the clock pin to the registers (``make check-clocks``, r18_release, product)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Registers
     - Earliest
     - Mean
     - Latest
   * - ``core_clk``
     - 8,789
     - 225.8 ps
     - 238.2 ps
     - 250.8 ps
   * - ``fabric_clk``
     - 90
     - 105.3 ps
     - 112.5 ps
     - 115.6 ps

The Liberty models carry the insertion delay of each corner as the minimum
and maximum clock tree path of each clock pin.

Port timing
-----------

The interface specification, section Ports, gives the budget of every port,
which is the delay that the chip may spend outside the block. The budgets
count from the mean clock arrival at the block's registers, not from the
clock pin. When the registers of the layer mapper, the beam-weight engine and
the framer are clocked at that same arrival, a budget is simply the delay of
your path.

The SDC views give the budgets as port delays against the clock pin. For each
clock and corner they take the register whose clock arrival is nearest the
mean, and add its late arrival to every ``-max`` input delay and its early
arrival to every ``-min`` input delay. Output delays subtract the same
arrivals. This is how the sign-off command counts the budgets, so with
propagated clocks, which the views set, you get its port slacks. The register
is found again on every layout and may differ between the corners. Each
view's comment headed ``Port delays`` gives the arrivals it holds.

.. list-table:: Clock arrivals in the SDC views (r16_release)
   :header-rows: 1
   :widths: 16 10 18 20 18 18

   * - Clock
     - Corner
     - Mean insertion delay
     - Register
     - Early arrival
     - Late arrival
   * - ``core_clk``
     - SS
     - 239.86 ps
     - ``u_array.g_row[1].g_layer[0].u_cmac.weight_q[9]``
     - 220.685 ps
     - 259.038 ps
   * - ``core_clk``
     - FF
     - 141.01 ps
     - ``u_array.g_row[0].g_layer[3].u_cmac.weight_i[9]``
     - 129.787 ps
     - 152.233 ps
   * - ``fabric_clk``
     - SS
     - 115.48 ps
     - ``u_ahb_regs.scratch[14]``
     - 106.188 ps
     - 125.766 ps
   * - ``fabric_clk``
     - FF
     - 66.62 ps
     - ``u_ahb_regs.ahb_hrdata[11]``
     - 61.188 ps
     - 71.539 ps

On the layout of release 1.0, timed with its SPEF, the views of the same form
gave the port slacks of its sign-off run within 13.7 ps. Nearly all of that
comes from the parasitics, because the sign-off command extracts the layout
again, and on its extraction the views came within 3.0 ps (run
v01_sdc_views).

The block was timed with a BUFx4_ASAP7_75t_L driving every input
and 5 fF on every output, so place a buffer on the chip side where a net is
weaker or heavier than that. The budgets assume that the layer mapper is next
to the left edge, the beam-weight engine is across the die from the bottom
edge, and the framer sits in the notch.

Every port meets hold with a minimum external delay of 0, so a path whose
delay outside the block is positive needs no hold buffer of yours.

.. list-table:: Hold slack in the functional mode (r16_release)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Paths
     - SS
     - TT
     - FF
   * - Worst of all paths
     - +30.3 ps
     - +18.5 ps
     - +12.2 ps
   * - From input ports
     -
     -
     - +26.3 ps
   * - To output ports
     -
     -
     - +52.4 ps
   * - Into SRAM data, mask, address and enable pins
     -
     -
     - +24.3 ps (estimate)

The first row comes from the sign-off run. The other rows come from
``make closure-report`` on the handed-off SPEF of the same layout, which
equals the sign-off command's extraction. The worst path of the block at FF runs between two registers of one
multiply-accumulate of the array on a scan input, and stays inside the block. Every port path and
every SRAM input keeps at least 14 ps, which is the margin left for flat
timing of the chip, which can read a few picoseconds less hold inside a
block than the block's own sign-off, and for a launch clock of yours that
arrives early, or a capture clock that arrives late, against the block's
registers. The SRAM figure rests on the typical-only view, so it is an
estimate.

The flow repairs hold to 20 ps above the requirement on paths from and to the
ports and into the SRAMs, and to 6 ps on all other paths, on the global
routes. The ECO stage then holds the port and SRAM paths to 14 ps on the
extracted routes. In r16_release it added 176 hold cells at FF and left no
router marker.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 48

   * - Reset
     - Domain
     - Minimum low time
     - Asserted alone
   * - ``core_rst_n``
     - ``core_clk``
     - 20 ns, both clocks running
     - Cuts the input packets and the section in flight, clears the windows,
       the weight sets, ERRORS and the counters, and holds CTRL.ENABLE at 0
   * - ``fabric_rst_n``
     - ``fabric_clk``
     - 20 ns, both clocks running
     - Clears the fabric registers and with them CTRL.ENABLE, so the input
       streams pause. Admitted windows finish and are sent.

Both resets are active low and can be asserted and released at any time, in
any order. Each is synchronized in its own domain in assertion and in
release, so it acts only on clock edges and needs both clocks running. The
block bounds each reset input to one core period (941 ps) from its pin and
does not check hold on it, and the chip can time it the same way. The
interface specification gives the full outcome in its sections Resets and
First access after a reset.

At power-up:

1. Start both clocks and hold both resets low for at least 20 ns.
2. Release the resets in either order.
3. Poll STATUS until CORE_IN_RESET reads 0.
4. Set CTRL.ENABLE. The input streams are accepted from then on.

A core reset alone empties the block but not the units around it, so restart
in this order:

1. Hold ``core_rst_n`` low for at least 20 ns. The framer must drop the
   section that was in flight, which ends without ``sec_tlast``.
2. Restart the layer mapper and the beam-weight engine at a window boundary.
   The first window must carry the weight swap flag and the beam-weight
   engine must send its set, because the reset leaves no valid set.
3. Poll STATUS until CORE_IN_RESET reads 0.
4. Set CTRL.ENABLE.

The stream alone does not tell the framer that a section was cut, since
``sec_tvalid`` simply falls. Give the framer the block's core reset, or a
reset that is always applied with it.

After a fabric reset alone, set CTRL.ENABLE again and the paused packets
continue. The block holds ``ahb_hreadyout`` low from the edge that resets the
fabric logic until the third ``fabric_clk`` edge after the release. Drive
``fabric_rst_n`` from the reset of the bus segment that reaches the block, or
make sure that the segment's ready follows ``ahb_hreadyout`` while the block
is selected.

Power
-----

The block's supply pins are its top straps on M9, 13 for VDD and 13 for VSS,
each 1.6 um wide. The eight straps of each net left of the notch run from
y = 1.071 um to 196.029 um, and the five below the notch from y = 1.071 um to
107.540 um.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - Layer
     - Direction
     - Width (um)
     - Strap centres (um)
   * - M9 (pins)
     - Vertical
     - 1.6
     - VSS at x = 6.48 + 21.6k and VDD at x = 9.68 + 21.6k, k = 0 to 12
   * - M8
     - Horizontal
     - 1.6
     - VSS at y = 6.48 + 21.6k and VDD at y = 9.68 + 21.6k, k = 0 to 8,
       reached only through M9

Both layers have a pitch of 21.6 um and 1.6 um between the VSS and the VDD
strap of a pair. The first VSS strap is centred 5.4 um from the core edge,
which lies 1.08 um inside the outline. The grid below M8 is described in the
floorplan document, section Power grid.

Connect your grid to every one of the 26 straps. The IR check of r18_release
fed each supply at all 13 of its M9 pin shapes, rather than at bump
positions, and found a worst static drop of 1.35% within the product's
layout and 1.41% within the grade's (estimates). The requirements limit
the static drop to 2% of the supply on each rail for the chip as a whole, and
the drops of the levels add. The block takes one share of 1.45% of that 2%
for both grades, which each layout's sign-off holds it to, and leaves 0.55%
for your grid up to its M9 straps. Where your grid feeds a strap only at its
ends, the drop along the strap falls in your share.

Sign-off is stricter than the requirements in the current that it draws. The
requirements take 4 mW for each layer-grid and output SRAM and 2 mW for each
weight and compressor SRAM. Sign-off gives one power per macro type, so all
six 256x128 macros count 4 mW, because the weight banks share their macro
type with the layer-grid banks, and it adds the clock power of each macro's
Liberty model. On the workload run of release 1.2, the block took 72.1 mW,
49.2 mW of it in the SRAM macros (both estimates). Release 1.3 took
72.121 mW, and its 1.125 GHz grade 74.645 mW at 888.8 ps (section Speed grade).

Speed grade
-----------

The block comes in two grades of the same RTL, outline and pins. The product
runs ``core_clk`` at 1.0625 GHz (941 ps), and the grade at 1.125 GHz
(888.8 ps, the short side of 888.89 ps). The grade is a layout of its own,
built by ``make final views GRADE=1125`` from the same commit and floorplan
scripts, and it drops into the product's place. Its LEF and pin order are
byte for byte those in ``views/`` (``make check-dropin``), and its sign-off
run holds its pins, pin order and outline to the product's final DEF of the
same build.

.. list-table:: Views by grade
   :header-rows: 1
   :widths: 30 35 35

   * - View
     - 1.0625 GHz product
     - 1.125 GHz grade
   * - LEF, pin order
     - ``views/``
     - ``views/`` (the same files)
   * - SS and FF Liberty, SDC of each mode and corner
     - ``views/``
     - ``views/1125/``
   * - Netlist, GDS, SPEF
     - ``build/RUN/views/``
     - ``build/RUN/1125/views/``

Take every view of an instance from its own grade. The port budgets in ps,
the fabric clock, the scan shift mode, the uncertainties and the derates are
the same in both, and only the core period and the bounds of one core period
on the crossings and resets differ.

.. list-table:: Product and grade compared (estimates where marked)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Product
     - Grade
   * - Core period
     - 941 ps
     - 888.8 ps
   * - Setup slack at SS and FF (r20)
     - +29.2 ps, +256.3 ps
     - +27.4 ps, +228.3 ps
   * - Hold slack at SS and FF
     - +33.1 ps, +10.8 ps
     - +27.6 ps, +10.7 ps
   * - Hold at FF from input ports, to output ports, into SRAM pins
     - +21.2, +71.6, +21.4 ps (estimate)
     - +21.3, +65.8, +24.6 ps (estimate)
   * - Mean insertion delay of ``core_clk`` at SS and FF
     - 238.2 ps, 141.7 ps
     - 237.0 ps, 142.0 ps
   * - Power on the workload at the grade's period (estimate)
     - 72.121 mW
     - 74.645 mW
   * - Static IR drop, worst rail (estimate)
     - 1.35%
     - 1.41%
   * - SLVT share of cells
     - 4.9%
     - 8.3%
   * - Standard cell area
     - 8,844.9 um2
     - 9,032.0 um2
   * - Hold buffers
     - 2,873
     - 2,829
   * - Largest model difference at SS and FF, functional mode (r20)
     - 4.33 ps, 2.55 ps
     - 3.09 ps, 2.83 ps
   * - Largest model difference at SS and FF, scan shift mode (r20)
     - 4.33 ps, 2.54 ps
     - 3.09 ps, 2.69 ps

The grade closes with the product's flow settings. Its repair at the shorter
period uses more SLVT cells and larger cells, which cost power and leakage,
while the clock tree and its insertion delay stay as they were, so the port
timing that you see differs by a few ps only.

Rectangular derivative
----------------------

A second chip gives each instance a tall rectangular slot, 178.20 um wide and
249.48 um tall, with the layer mapper on its left, the framer on its right and
the weight bus from the beam-weight engine in a channel along its bottom. The
derivative is the same RTL and netlist at the same clocks, modes, port budgets
and derates, laid out on that rectangle by ``make final views OUTLINE=rect``
from the same commit and scripts as the product. Its views are its own and do
not drop into the product's place.

.. list-table:: Views of the derivative
   :header-rows: 1
   :widths: 40 60

   * - View
     - Where
   * - LEF, pin order, SS and FF Liberty of both modes, SDC of each mode and corner
     - ``views/rect/``
   * - Netlist, GDS, SPEF
     - ``build/RUN/rect/views/``, with their SHA-256 in the release record

The pins follow the neighbours of the slot, and each interface keeps the
product's bit order along its edge, upwards on the left and right edges and to
the right on the bottom edge. ``views/rect/pyrope_prec.pins.csv`` gives every
pin, with the edges named ``left``, ``bottom`` and ``right``.

.. list-table:: Pin edges of the derivative
   :header-rows: 1
   :widths: 40 15 10 35

   * - Interface
     - Edge
     - Layer
     - From, to (um)
   * - Layer grids
     - Left
     - M4
     - y 7.98 to 82.86
   * - Clocks, resets and scan
     - Left
     - M4
     - y 119.68 to 129.76
   * - Descriptors
     - Left
     - M4
     - y 167.05 to 198.73
   * - AHB-Lite
     - Left
     - M4
     - y 200.22 to 241.02
   * - Weights
     - Bottom
     - M5
     - x 5.82 to 172.38
   * - Sections, ``sec_tready`` first, ``sec_tdata[63]`` last
     - Right
     - M4
     - y 103.16 to 146.32

Every pin ends on the die edge. The LEF obstructs the whole rectangle on every
layer, and the supply pins are the M9 straps as in the product, on the same
21.6 um pitch from the same offsets. The block's share of the 2% IR limit is
the product's 1.45%, which the derivative's sign-off holds it to, so your grid
keeps 0.55% here too.

The same netlist on another floorplan changes the figures below. The
derivative's grid input bus runs about 80 um from the left edge to the layer
banks in the centre of the bottom tier, and its clock tree spans a taller
die, so its mean insertion delay is about 6 ps longer at SS than the
product's. Balance your launch and capture clocks to the derivative's own
Liberty models, which carry that insertion delay.

.. list-table:: Product and derivative compared (estimates where marked)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Product
     - Derivative
   * - Utilization at placement (floorplan check)
     - 53.6%
     - 53.6%
   * - Setup slack at SS, hold slack at FF
     - +29.2 ps, +10.8 ps
     - +36.3 ps, +10.2 ps
   * - Hold at FF from input ports, to output ports, into SRAM pins
     - +21.2, +71.6, +21.4 ps (estimate)
     - +19.9, +67.6, +16.7 ps (estimate)
   * - Mean insertion delay of ``core_clk`` at SS
     - 238.2 ps
     - 244.1 ps
   * - Power on the workload (estimate)
     - 72.121 mW
     - 71.967 mW
   * - Static IR drop, worst rail (estimate)
     - 1.35%
     - 1.30%
   * - SLVT share of cells
     - 4.9%
     - 4.6%
   * - Hold buffers
     - 2,873
     - 2,326
   * - Standard cell area
     - 8,844.9 um2
     - 8,808.0 um2
   * - Largest model difference at SS and FF, both modes
     - 4.33 ps, 2.55 ps
     - 3.20 ps, 3.06 ps
   * - Shortest period with setup passing at SS, no repair
     - 
     - 904.8 ps, in the array's partial products

The figures come from the release run r20 of release 1.4, in which both
layouts gave SIGNOFF PASS with their own locked limits and goals. The hold
figures are from ``make closure-report`` on the timer that sign-off runs.

Stream ports
------------

The four streams follow AXI4-Stream on ``core_clk``. Their packets and the
conditions under which each ``tready`` is low are given in the interface
specification, section Streams.

The layer mapper must:

* Send each descriptor without waiting for its grid packet to be accepted. A
  grid packet is taken only after its descriptor has entered the block's
  queue of two, so a mapper that holds a descriptor behind its own grid packet
  deadlocks.
* Supply one grid beat every 4.75 core cycles on average for full windows,
  and have each window's descriptor and grid packet, and its weight set from
  the beam-weight engine, complete before the previous window has been
  issued. The section stream then does not idle between windows.
* Restart at a window boundary after a core reset, as described in Resets.

The beam-weight engine must send one weight set for each descriptor with the
swap flag, in the order of those descriptors. A window that swaps waits until
its set has arrived. ``wgt_tready`` stays low from the end of a set until its
swap, and after the swap until the windows in issue on the previous set have
issued their last slots, as the interface specification gives in section
When an input tready is low. Bits 127 to 96 of ``wgt_tdata`` are ignored.

The framer must:

* Accept gaps in ``sec_tvalid`` within a section as well as between
  sections.
* Take the eAxC ID of each section from ``sec_tuser`` and the valid bytes of
  each beat from ``sec_tkeep``. The section format is given in the
  Pyrope-PREC specification, section Sections and the output stream.
* Drop a section that ends without ``sec_tlast``, which happens only at a
  core reset.

The framer may hold ``sec_tready`` low until it sees ``sec_tvalid``, and it
may lower ``sec_tready`` at any time without losing data. Every cycle with
``sec_tvalid`` high and ``sec_tready`` low stalls the block for one cycle.
With the framer always ready, the workload run of r16_release measured 4.752
core cycles per resource element, against the requirement of 8.

Timing models
-------------

``make views`` writes four Liberty models from the routed database and its
extracted parasitics, one for each mode and corner, with propagated clocks
and the constraints of the mode less their driving cells. Each is written in
a session of its own, because with both corners loaded the FF model would get
SS delays. All four describe the cell ``pyrope_prec``, and each has its own
library name, which is the file name without ``.lib``.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Model
     - Corner
     - Mode, and the SDC view to read with it
   * - ``pyrope_prec_slow.lib``
     - SS
     - Functional, ``pyrope_prec.func.slow.sdc``
   * - ``pyrope_prec_fast.lib``
     - FF
     - Functional, ``pyrope_prec.func.fast.sdc``
   * - ``pyrope_prec_shift_slow.lib``
     - SS
     - Scan shift, ``pyrope_prec.shift.slow.sdc``
   * - ``pyrope_prec_shift_fast.lib``
     - FF
     - Scan shift, ``pyrope_prec.shift.fast.sdc``

Use each model only in the mode and corner that it was written for. Your
constraints of that mode must hold the test pins and resets as the SDC view
does, because the model has no arcs from the pins that its mode holds
constant. Because no driver was set, the input arcs are tables over the
input transition, and your own drivers and wires decide where on them the
block works.

Derates
~~~~~~~

Every model holds the block's derates (5% early and late on cells and nets,
and 10% on the SRAMs), so the instance needs no derate of its own. The setup
and hold arcs of the inputs are written with the derates in force. Each
output has two clock-to-output arcs, an early one (the group with an
``sdf_cond``) and a late one, and the timer takes the smaller for hold and
the larger for setup. ``make views`` multiplies the early arcs by 0.95 and
the late arcs by 1.05 (``scripts/liberty_derate.py``). This is exact because
the block's cell and net derates are equal and act on the whole path from the
clock pin to the output. A comment at the top of each model gives the
factors.

A design-wide derate of yours reaches the instance as well, so set the
instance back to 1.0 after your own derates, for example:

.. code-block:: tcl

   set_timing_derate -early -cell_delay 1.0 [get_cells u_prec_0]
   set_timing_derate -late -cell_delay 1.0 [get_cells u_prec_0]

A cell delay derate acts on the clock-to-output arcs of the model, never on
its setup and hold arcs. Without these lines your derate therefore comes on
top of the block's at the outputs, and their slacks come out pessimistic,
while the inputs do not change. For the same reason set no cell check derate
on the instance, which would scale its setup and hold arcs. With 0.95 and 1.05 on the instance, the
r18_release models gave output slacks lower than flat timing by up to the
following, and by about half of that at the AHB-Lite read data. A derate of
another size scales these figures.

.. list-table:: Output slack lost to a second derate of 0.95 and 1.05 on the instance (r18_release)
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Layout
     - Mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - Product
     - Functional
     - 35.7 ps (``grid_tready``)
     - 24.8 ps (``scan_out[1]``)
     - 20.3 ps (``desc_tready``)
     - 13.4 ps (``scan_out[1]``)
   * - Product
     - Scan shift
     - 34.2 ps (``scan_out[0]``)
     - 24.8 ps (``scan_out[1]``)
     - 19.8 ps (``scan_out[1]``)
     - 13.4 ps (``scan_out[1]``)
   * - Grade
     - Functional
     - 33.4 ps (``desc_tready``)
     - 23.6 ps (``scan_out[0]``)
     - 19.1 ps (``grid_tready``)
     - 11.6 ps (``scan_out[6]``)
   * - Grade
     - Scan shift
     - 33.4 ps (``grid_tready``)
     - 23.6 ps (``scan_out[0]``)
     - 18.4 ps (``grid_tready``)
     - 11.6 ps (``scan_out[6]``)

The models of release 1.3 and earlier held no derate in their
clock-to-output arcs and asked for 0.95 and 1.05 on the instance. Timed with
no derate on the instance, their output slacks on the product came out up to
29.4 ps (SS) and 17.0 ps (FF) too high. If you still use such a model, keep
its instance derate at exactly the block's 0.95 and 1.05.

Liberty also has on-chip variation groups (``ocv_derate``, with
``default_ocv_derate_group`` and ``ocv_derate_group``) that could carry the
derates beside the arcs. The models do not use them, because neither timer
at hand applies them. The layout tool warns that it does not read them, and
OpenROAD's timer reads them and times the model as if they were absent, at
the setup and hold arcs and at the clock-to-output arcs alike (run
n01_shift_models).

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - In the models
   * - SRAM timing
     - Typical view (0.7 V, 25 C) of each macro at both corners, with the 10%
       derate. Port arcs start or end at registers and pass through no
       SRAM, but the minimum period and every SRAM path inside rest on these
       views and are estimates.
   * - Test pins and resets
     - The functional models hold ``scan_en`` and ``scan_mode`` at 0, and the
       shift models hold ``scan_en``, ``scan_mode``, ``core_rst_n`` and
       ``fabric_rst_n`` at 1. A pin held in a mode has no arcs in its
       models.
   * - Scan chains
     - Only their ends are modelled, as the setup and hold of each
       ``scan_in[i]`` and the clock-to-output arcs of each ``scan_out[i]``.
       The shift models keep the arcs of the data ports as well, which flat
       timing also times in shift.
   * - Paths inside the block
     - Not modelled, apart from the minimum period. Flat timing of the chip
       needs the netlist and its parasitics.
   * - Bounds between the two clocks
     - Left out, like every exception given with ``-through`` or ``-to``.
       No port path crosses between the clocks, so no port arc depends on
       them.
   * - Resets in the functional mode
     - A setup arc from the one-period bound, and no hold arc. The bound is
       set with ``-ignore_clock_latency``, so the arc holds no clock latency
       at any clock slew of its table, as in the SDC views. The reset's path
       to the scan bypass of its synchronizer, which the functional mode
       holds off, has no arc.
   * - Clock latency
     - Inside the model. The arcs count from the clock pin and already hold
       the block's insertion delay, which each clock pin also carries as its
       minimum and maximum clock tree path for your clock tree. Set no
       latency of your own on the instance's clock pins. ``make views``
       does not scale the clock tree paths, which do not enter the port
       timing.
   * - Derates
     - In every arc (section Derates). Set no derate on the instance.
   * - Output load
     - Tables up to 23.04 fF on 122 of the 135 outputs, which is also their
       maximum capacitance, and up to 92.16 fF or 184.32 fF on the others.
       Beyond a table the delays are extrapolated.
   * - Power
     - None. Use the power figures above.
   * - Area
     - The area of the cells and macros, not of the outline. Take the
       outline from these notes or the layout.

Models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-liberty`` times each model as you would use it and compares it
with flat timing of the layout that it was written from. In each mode, at SS
and at FF, it times two designs with the SDC view of that mode and corner:

* a wrapper netlist, written by the check, with one instance of the model's
  cell ``pyrope_prec`` whose every pin is connected to a top port of the same
  name, and with no derate on that instance, and
* the final netlist with the hand-off SPEF, the kit libraries of the corner
  and the SRAM views.

For every port it takes the worst setup and the worst hold slack, an input
against the clock that captures it and an output from the clock that
launches it. The check fails when the two timings differ by more than 5 ps at
a port, when a port is missing on one side, or when a port has a timed path
on one side only. It judges the driver and load of the views
(``BUFx4_ASAP7_75t_L`` and 5 fF) and prints the largest difference at four
times the load for information.

The check reads the views and the final layout of ``build/RUN/`` by default.
Set ``LIBERTY_LAYOUT`` to check another layout, for example
``make check-liberty LIBERTY_LAYOUT=build/RUN/1125`` for a speed grade whose
views are in ``build/RUN/1125/views/``. ``LIBERTY_VIEWS``,
``LIBERTY_NETLIST``, ``LIBERTY_SPEF`` and ``LIBERTY_LEF`` set the inputs one
by one (the LEF of ``views/1125/`` is that of ``views/``), and
``LIBERTY_MODES`` and ``LIBERTY_CORNERS`` narrow the check to some modes or
corners. ``make test-check-liberty`` reads the FF model of each mode in the
SS session and requires the check to fail on a hold difference both times.
Each mode and corner takes about 4 s, with the two timings side by side.

``make views`` sets the setup and hold arcs of every model to flat timing
of the same session. For each input, capture clock, check and input edge it
times the worst clocked path from the port at zero input slew and moves the
model's table so that its entry at zero slews agrees
(``scripts/liberty_shift.py``). Two kinds of arc need it. The layout tool
takes the derated clock latency at the capturing flip-flop off each setup
arc, which is right for a port timed against its clock but not for the
resets, whose ``set_max_delay -ignore_clock_latency`` bound gives no such
credit. A model written as it comes is optimistic there by that latency
(203.5 ps at ``core_rst_n`` and 88.4 ps at ``fabric_rst_n`` at SS on the
layout of r16_release), and by more at a slower clock transition, so each
row of a reset's table is moved by its own amount. With ``scan_en`` held at 1 the
layout tool also wrote hold arcs up to 6.3 ps above flat timing for some
scan flip-flops, which on the rectangular derivative made the shift model
pessimistic at ``ahb_haddr[2]``. Every other arc moves by less than 0.8 ps,
and arcs within 0.05 ps are left as written.

.. list-table:: Model against flat timing, port slacks (``make check-liberty``, models of the r18_release layouts)
   :header-rows: 1
   :widths: 12 14 10 8 28 28

   * - Layout
     - Mode
     - Corner
     - Ports
     - Largest setup difference
     - Largest hold difference
   * - Product
     - Functional
     - SS
     - 526
     - 4.33 ps (``scan_in[1]``)
     - 3.13 ps (``scan_in[1]``)
   * - Product
     - Functional
     - FF
     - 526
     - 2.55 ps (``scan_in[1]``)
     - 2.13 ps (``grid_tdata[118]``)
   * - Product
     - Scan shift
     - SS
     - 526
     - 4.33 ps (``scan_in[1]``)
     - 3.13 ps (``scan_in[1]``)
   * - Product
     - Scan shift
     - FF
     - 526
     - 2.54 ps (``scan_in[1]``)
     - 2.13 ps (``grid_tdata[118]``)
   * - Grade
     - Functional
     - SS
     - 526
     - 3.09 ps (``scan_out[0]``)
     - 2.62 ps (``scan_in[3]``)
   * - Grade
     - Functional
     - FF
     - 526
     - 2.83 ps (``grid_tready``)
     - 2.39 ps (``grid_tdata[97]``)
   * - Grade
     - Scan shift
     - SS
     - 526
     - 3.09 ps (``scan_out[0]``)
     - 2.62 ps (``scan_in[3]``)
   * - Grade
     - Scan shift
     - FF
     - 526
     - 2.69 ps (``desc_tready``)
     - 2.39 ps (``grid_tdata[97]``)

In the functional mode both timings leave the same 36 inputs without a setup
path (``scan_en``, ``scan_mode`` and 34 data bits that no register reads) and
the resets without a hold path. In the shift mode they leave the four held
pins and the same 34 bits without either. At 20 fF the flat timing misses
setup at SS in the functional mode by 43.5 ps at ``desc_tready`` on the
product and 45.5 ps on the grade, and the models follow it within the same
4.4 ps. No port path passes through an SRAM, so none of these figures rests
on the typical-only SRAM views.

Scan
----

The block has eight scan chains. Chains 0 to 6 are clocked by ``core_clk``
and chain 7 by ``fabric_clk``, and each chain runs from ``scan_in[i]`` to
``scan_out[i]``. Both clocks shift at 100 MHz.

Hold ``scan_mode`` high for the whole test. It bypasses the reset
synchronizers, so ``core_rst_n`` and ``fabric_rst_n`` act directly on the
flip-flops. ``scan_en`` selects shift and drives the test enable of every
clock gate. In functional mode both are held low. Time the shift mode with
the shift models and SDC views (section Timing models).

The ASAP7 scan flip-flops have only an inverted output, and each passes that
output to the next, so a bit shifted along a chain is inverted once per
flip-flop. The chain order and lengths can be read from the netlist. The
reset synchronizer flip-flops and the SRAM macros are outside the chains, and
the block has no memory self-test. After ``scan_mode`` falls the flip-flops
hold the last shifted pattern, so you must apply both resets, as at power-up,
before functional operation.

Spare cells and metal-only fixes
--------------------------------

The block carries spare cells in its base layers, so that a functional fix
after tape-out can be made in metal and vias alone. There are 82 clusters
of RVT gates, a delay cell, a scan flip-flop and a tie cell, with 1,002 cells
and 98.2 um2 in all (1.11% of the cell area). No logic cell is farther than
22.6 um (Manhattan) from a complete cluster.
Their instance names start with ``spare_``, every input is tied low, the
clock pins of the spare flip-flops too, and no output drives a net. They are
in no scan chain and on no clock net, and no repair or resizing step of the
flow changes them. ``make check-spares`` reads the final DEF and checks all
of this. The mix of a cluster and the grid are given in the floorplan
document, section Spare cells.

A metal-only fix is written as a patch to the RTL and a file that maps the
changed cone onto spare gate kinds. ``make eco-metal-change`` then picks the
nearest free spares, rewires them on the routed database of the release,
routes only the touched nets, and proves the new netlist equal to the
patched RTL. It writes a new DEF, netlist and GDS in a folder of their own
and moves, adds or resizes no cell, so only the metal and via masks change.
Time and check the result with the sign-off command on a configuration of the
fix's own with a ``[frozen]`` table against the release DEF. The floorplan
document, section Metal-only ECO on a release, gives the steps and the patch
file. The procedure was qualified on a planted change to the sequencer's
descriptor format event (run e02_metal_eco, on a build whose final DEF is
the same as that of release 1.2), which used three spares about 5 um from
the register and rerouted nine nets on M1 to M6, with the timing of the
block unchanged.

The procedure writes no new timing views. A fix changes the netlist, the GDS
and the parasitics, so take the new netlist and GDS from its folder and
extract and time it again, as its sign-off run does, before you replace the
views of the release in the chip.
