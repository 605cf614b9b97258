c02_closure
===========

This record breaks the closure of the four-row design down by class: setup
paths, hold buffers, cell growth and the overflow of global routing. It reads
a rebuild of the signed-off design (``RUN=flow`` at commit c025702, RTL frozen
at dcd52fa). The sign-off run r10_signoff, which has the ECO stage in its
build, produced the same final DEF, netlist and SPEF byte for byte, so every
table below is also that of r10_signoff, whose sign-off figures equal
r08_signoff's.
The tables were made with::

   make closure-report RUN=flow CLOSURE_WORK=<folder of the rebuild> TOOL_THREADS=4

which writes ``cells.txt``, ``setup.txt``, ``setup_894.0.txt``, ``hold.txt``
and ``overflow.txt`` into ``build/flow/closure/`` in about 20 s. Timing reads
the final DEF with the flow's own SPEF, at SS for setup and at FF for hold,
with the functional constraints and propagated clocks. Sign-off extracts the
layout again, so its worst setup path is +30.3 ps where the flow's SPEF gives
+23.7 ps. Where this record gives a sign-off figure, it names r08_signoff.
SRAM timing rests on the typical-only views with the 10% derate, so every
figure on an SRAM path is an estimate.

Setup
-----

Every one of the 20 worst endpoints at SS is a wide adder. Twelve are
multipliers of ``prec_cmac``, from the operand registers to the partial
products, four are the row sums from the partial products to ``half_*``, two
are the address adder of the packer, and two are the compressor readback
from its SRAM to the mantissa registers. The path delay is almost all cell
delay (807 to 848 ps of 941 ps), and wires add only 3 to 7 ps. Clock skew,
taken as the launch minus the capture arrival less the common path
pessimism, costs 10 to 42 ps. The launch and capture registers of these paths
sit behind different clock gates, so 110 to 160 ps of each clock path lies
below their last common buffer, where the tree's own imbalance and the 5%
derate apply. Setup time and the 30 ps uncertainty take the last 45 to
68 ps.

.. code-block:: text

   Slack   Launch  Capture  CRPR   Skew   Cell  Wire  Check  Class
    23.7    256.7    214.5  12.8   29.3  830.1   4.1   53.9  partial products to row sums
    24.0    250.9    206.1  12.5   32.3  826.3   3.2   55.2  packer
    25.3    258.1    219.8  21.3   17.1  848.3   4.2   46.1  operands to partial products
    28.2    249.0    221.0   7.1   20.9  823.9   5.3   62.8  compressor readback

.. list-table:: Worst 20 endpoints at SS by class (flow SPEF, ps)
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst slack
     - Cell
     - Wire
     - Skew
   * - Partial products to row sums
     - 4
     - +23.7
     - 830.1
     - 4.1
     - 29.3
   * - Packer, ``tag_held`` to ``addr_held``
     - 2
     - +24.0
     - 826.3
     - 3.2
     - 32.3
   * - Operands to partial products
     - 12
     - +25.3
     - 848.3
     - 4.2
     - 17.1
   * - Compressor readback
     - 2
     - +28.2
     - 823.9
     - 5.3
     - 20.9

The readback path spends 239.8 ps in the SRAM read access and the rest in the
exponent shift and rounding. The classes that the plan names as risks are
far from the worst. Their best-placed paths are listed below, each with the
worst path that starts at that source.

.. list-table:: Worst path from each source at SS (flow SPEF, ps)
   :header-rows: 1

   * - Source
     - Worst slack
     - Cell
     - Wire
     - Skew
   * - Layer banks to the operand registers
     - +247.8
     - 583.9
     - 25.8
     - 28.7
   * - Weight banks to the next-weight registers
     - +288.5
     - 508.3
     - 26.7
     - 30.3
   * - Stall register to the SRAM clock gates
     - +151.1
     - 584.1
     - 23.0
     - 69.2
   * - Input ports (``sec_tready`` to the sender)
     - +100.3
     - 317.2
     - 9.8
     - \-
   * - Output ports (to ``wgt_tready``)
     - +137.8
     - 246.8
     - 35.3
     - \-

Of the 1,667 endpoints with less than 150 ps of slack, 831 are multipliers, 305
are in the packer and 190 are row sums. No endpoint is left unclassified.

Period cut by 5%
~~~~~~~~~~~~~~~~

The worst path, +30.3 ps at sign-off, is 3.2% of the period. A period of
894 ps, 47 ps shorter, was timed on the same layout with a copy of the
constraints (``CLOSURE_PERIOD=894.0``), without any repair. Then 166
endpoints fail, with a total of -1,350.7 ps.

.. list-table:: Endpoints failing at 894 ps (flow SPEF, no repair)
   :header-rows: 1

   * - Class
     - Failing
     - Worst slack (ps)
     - TNS (ps)
   * - Operands to partial products
     - 110
     - -21.7
     - -847.9
   * - Partial products to row sums
     - 28
     - -23.3
     - -271.9
   * - Compressor readback
     - 21
     - -18.8
     - -175.1
   * - Array, other stages (``sum_*``)
     - 4
     - -6.3
     - -10.1
   * - Packer
     - 2
     - -23.0
     - -42.2
   * - Sequencer
     - 1
     - -3.5
     - -3.5

The array's arithmetic fails first and by most, and then the compressor
readback. A landing register for the layer word or a better placement would
not help, because the layer word keeps +200.8 ps at 894 ps and the failing
paths spend under 8 ps in wires. Two changes could close the 24 ps without
touching the frozen RTL:

* Clock skew. The launch registers behind the operand and product gates
  arrive 10 to 42 ps after their capture registers, after common path
  pessimism. A tighter balance of the gated branches of the array, or useful
  skew that lets the capture branches of these stages arrive later, would
  give part of this back.
* Threshold voltage. On the 166 failing paths, 1,895 of the 3,724 driving
  cells are already SLVT, 1,407 are LVT and 422 are RVT. The block uses 11.9%
  SLVT against the cap of 28%, so the LVT and RVT cells on these paths can be
  swapped by a repair at the shorter period.

Neither was tried, so what each would give is not known. A margin beyond
that would need one more pipeline stage in the partial product reduction,
which is an RTL change and costs a cycle of the 20-cycle latency budget.

Hold
----

Every hold buffer (instances ``hold<N>``) was traced forward through the
buffers behind it to the pins that its chain feeds, and each register pin
was sorted by the start of its worst hold path. The repair after the clock
tree added 5,782 buffers and the repair on the global routes 1,721.

.. list-table:: Hold buffers by endpoint class (flow SPEF, worst hold at FF)
   :header-rows: 1

   * - Class
     - Buffers
     - Area (um2)
     - Endpoints
     - Worst hold (ps)
   * - Scan inputs (SI)
     - 3,970
     - 317.5
     - 3,330
     - +15.9
   * - SRAM data and write mask inputs
     - 1,657
     - 139.9
     - 1,294
     - +16.8
   * - Registers from input ports
     - 1,082
     - 95.7
     - 439
     - +22.9
   * - Register to register, D pins
     - 340
     - 25.3
     - 936
     - +20.7
   * - SRAM address and enable inputs
     - 61
     - 4.9
     - 111
     - +18.0
   * - Shared by chains that feed more than one class
     - 393
     - 33.9
     -
     -
   * - All
     - 7,503
     - 617.1
     - 6,120
     - +15.3

The scan chains take more than half of the buffers, because a scan path is
a direct wire from one flop to the next, with no logic to delay it. These
paths are timed in the shift mode as well, so the buffers stay. Input ports need about 2.5 buffers per endpoint, because their minimum
input delay is 0.

The repairs aim 20 ps above the hold requirement (``HOLD_SLACK_MARGIN`` in
``flow/cts.mk``). The repair on the global routes ended at +20.0 ps by its
own estimate, the flow's extraction gives +15.3 ps at FF and the sign-off
extraction of r08_signoff gives +14.2 ps. The first 6 ps of the margin
therefore cover the step from the global route estimate to extracted
parasitics. The remaining 14 ps are kept for chip integration, because flat
timing of the chip takes a few picoseconds of hold from the block
(h08_hold_margin).

Cell growth
-----------

Synthesis made 50,753 cells and the final layout holds 62,807, counted as
``scripts/check_cells.py`` counts them (logic cells, without taps, fill and
macros). Every instance of the final DEF that the synthesized netlist does
not hold was sorted by its name, and tie cells by their master.

.. list-table:: Cells added from synthesis to the final layout
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
   * - Hold buffers
     - 7,503
     - 617.1
   * - Clock tree buffers (``clkbuf_*``)
     - 462
     - 99.0
   * - Design repair: wire buffers of timing-driven placement (3,323), port
       buffers (488), tie cells (270), slew and capacitance buffers (53)
     - 4,134
     - 290.6
   * - Setup repair: buffers (474) and rebuilt logic (464)
     - 938
     - 76.0
   * - Antenna diodes
     - 0
     - 0
   * - Synthesized cells removed by the repairs
     - -983
     - -76.0
   * - Kept cells with another master: threshold voltage (13,206), scan flop
       (8,875), drive strength (1,909)
     - (23,990)
     - +680.2
   * - Taps and row ends, not counted
     - (8,621)
     - 251.4
   * - Fill and decap, not counted
     - (100,855)
     - 15,643.1

.. code-block:: text

   Stage          Before    Added  Removed    After
   placed          50753     4875      469    55159
   cts             55159     7066     1034    61191
   grt             61191     1851      235    62807
   Reconciliation: 50753 synthesized + 13037 added - 983 removed = 62807, final count 62807

The standard cell area grows from 7,492.2 um2 to 9,179.2 um2. Hold buffers
are the largest share of the added cells, while the master changes of kept
cells (+680.2 um2) add a little more area than the hold buffers (617.1 um2).

Electrical and physical checks
------------------------------

These figures are those of the sign-off run r10_signoff, and equal
r08_signoff's.

.. list-table::
   :header-rows: 1

   * - Check
     - r10_signoff
     - Limit
   * - Slew at SS, worst pin
     - 239 ps (``hold13833/Y``), 0 pins over
     - 320 ps, the kit's
   * - Capacitance at SS, worst pin
     - 9.5 fF (``_061669_/Y``), 0 pins over
     - 23.0 fF, the kit's
   * - Fanout
     - not limited by the Liberty or the SDC
     -
   * - Static IR drop, VDD and VSS (estimate, typical-only SRAM power)
     - 1.351% and 1.280%, at the compressor SRAMs
     - 2% per rail
   * - Power grid check
     - 7 of 7 items passed
     -
   * - Port-register skew, clock slew at TT
     - 15.3 ps, 39.3 ps
     - 47.05 ps, 60 ps
   * - DRC
     - 0 (56,257 markers in 16 rules that stock blocks break, not judged)
     -
   * - LVS
     - clean (metal and vias traced to the cells' pins)
     -
   * - Routing: opens, shorts, rule violations
     - 0, 0, 0 of 71,828 signal nets
     -

The rebuild's own slew, capacitance and fanout reports at SS list no
violation, and its global and detailed routing found no antenna violation.
Sign-off did not apply its antenna check to this block.

Global routing overflow
-----------------------

Global routing keeps a reserve of 25% on every layer from M2 to M7 (the
platform's layer adjustment), and reports overflow against the capacity that
remains. The first route ends with 3 tracks over on 3 gcell edges, and after
the repairs on the global routes 1 track over on 1 edge. The router notes
that every one of them has free tracks, and detailed routing leaves no
marker.

The final congestion report of the first route puts the overflow on one
edge of M4 and two of M6, with 22.7% of M4 and 22.3% of M6 in use. Its
tightest area, from (183.5, 9.1) to (185.8, 11.4) um, is filled to 96% of
what detailed routing can fill. The router's lines are kept in
``tools/excerpts/c02_closure.txt``.

The congestion reports give each gcell (0.57 um square) with the usage and
capacity of its horizontal edge over all layers. The usage by layer was
counted from the route guides of a rerun of the first route on the rebuild's
clock tree database, which gave the same wire length (557,755 um) and the
same three gcells.

.. list-table:: Gcells over the adjusted capacity
   :header-rows: 1

   * - Gcell (um)
     - Usage / capacity
     - Usage by layer, M2 / M4 / M6
     - Where
   * - (143.64, 3.42) to (144.21, 3.99)
     - 14 / 13
     - 6 / 7 / 1
     - Bottom row of the array, under the VSS strap on M6 (y 3.636 to 3.924)
       and on the M5 strap at x 144.18, whose vias to the rails block M4
   * - (186.96, 6.27) to (187.53, 6.84)
     - 14 / 13
     - 3 / 4 / 7
     - Lower corner of weight bank 0 (even) on its pin edge, where
       ``rd_out[0]`` and ``rd_out[1]`` leave on M4
   * - (169.86, 6.84) to (170.43, 7.41)
     - 7 / 6
     - 0 / 0 / 7
     - Lower corner of the same macro on its back edge, where the macro
       blocks M2 to M4 and only M6 is left
   * - (169.86, 5.70) to (170.43, 6.27), after the repairs
     - 26 / 26
     - 10 / 10 / 6
     - Just below the same corner

The cause is one stream of horizontal wires. Weight read multiplexers,
next-weight registers and some weight operand registers of rows 1 and 3 are
placed in the channel of the even weight pair (x 187 to 202), and their nets
run west to the array along the bottom edge of the die. They must pass weight bank 0
(even), which blocks M2 to M4 over its 16.72 um width, so they crowd its
lower corners and the 6.48 um strip below it. M6 there keeps 6 of its 8 or 9
tracks per gcell after the reserve. The one M4 edge in the array lies where
the supply straps on M5 and M6 cross the bottom row.

The outline and the macro places are frozen, so the crossing cannot be moved.
The only setting that removed the overflow was a smaller reserve on M6. Run
h_grt built the design from synthesis to the final layout with a hook before
global routing that sets ``set_global_routing_layer_adjustment M6 0.20``, and
``make closure-report`` read it as above.

.. list-table::
   :header-rows: 1

   * - Figure
     - RUN=flow
     - h_grt, M6 reserve 20%
   * - Overflow after the first route and after the repairs
     - 3 and 1 tracks
     - 0 and 0
   * - Tightest area of the first route, share of what detailed routing fills
     - 96%
     - 104%, 0.1% of the die above 100%
   * - Worst setup at SS, flow SPEF
     - +23.7 ps
     - +18.7 ps
   * - Worst hold at FF, flow SPEF
     - +15.3 ps
     - +13.4 ps
   * - Hold buffers on the global routes
     - 1,721
     - 1,650
   * - Cells, standard cell area
     - 62,807, 9,179.2 um2
     - 62,841, 9,173.2 um2
   * - Failing endpoints at 894 ps, TNS
     - 166, -1,350.7 ps
     - 318, -3,419.5 ps
   * - Detailed routing violations
     - 0
     - 0

The smaller reserve only moves the crowding. The router then packs the area
over the same macro to 104% of what it expects detailed routing to fill, and
the changed routes cost 5.0 ps of setup and 1.9 ps of hold. The hook was
therefore not committed. The overflow stays as it is, 1 track on 1 M6 edge
with free tracks, and detailed routing of every run so far left no marker
there.

Failures seen
-------------

The scripts were run on bad inputs to see them fail:

* A final DEF with one hold buffer renamed (``spare10900``) stopped the cell
  report with ``FAIL 1 unclassified instances``.
* A congestion report with one line that the script does not know stopped
  the overflow report with ``FAIL 1 report lines not understood``, and the
  global routing log without its congestion reports stopped it with
  ``reports overflow but no congestion report was given``.
* A missing SPEF stopped the setup report with ``cannot read``, the placed
  DEF stopped the hold report with ``no instance matches ^hold[0-9]+$``, and
  a missing run folder stopped ``make closure-report``.

What was not checked
--------------------

Sign-off was not run on either layout. Timing uses the flow's SPEF, the
functional mode only, SS for setup and FF for hold. The 894 ps figures time
the routed layout without a repair at that period, so they show which paths
fail first, not what a repair would reach. Neither the skew nor the Vt change
for the shorter period was tried. Run h_grt was checked with the closure
scripts and the detailed routing report only.
