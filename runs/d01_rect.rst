d01_rect
========

The rectangular derivative's first layouts. Each is the frozen netlist
(``check-same-netlist``: the same SHA-256 as the product's synthesis,
05ec15d4...) built with ``OUTLINE=rect`` on the rectangle of 178.20 um by
249.48 um. d1 was built with ``make final views`` on 8 threads at fec93e0 and
signed off on 4 threads with ``make signoff RUN=d1 OUTLINE=rect`` at 41a77ba
(the sign-off run rebuilt the same layout, and its rebuilt views equalled
those of the 8-thread build). The trials were built on 4 threads with one
setting given on the command line: a1 at 04b318b with
``PLACE_DENSITY=0.65``, d2 and d3 with ``ARRAY_LEFT_ROWS`` and
``ARRAY_RIGHT_ROWS`` and the region script as committed in 5b35e00, a2 with
``PLACE_DENSITY=0.75``, and c1 with a copy of the pin script that the next
commit made the derivative's (``FOOTPRINT_TCL`` on the command line). Their
power was read with the sign-off command's power check alone
(``--only power``).

Outline
-------

``scripts/size_outline.py --shape rect`` on the cell report of the synthesis
that sized the L (s02_four_rows, commit c6149dc, synthesized again here):

.. code-block:: text

   total 23457.5 um2, core target 43439.9 um2 at 54%
   die 178.20 x 249.48 um (ratio 1.400), 44457.3 um2
   core area 43538.2 um2, utilization 53.9%
   DIE_AREA  = 0 0 178.2 249.48
   CORE_AREA = 1.08 1.08 177.12 248.4

The synthesis of the frozen RTL (dcd52fa) is 0.6% smaller and gives 177.66 um
by 248.94 um by the same rule. The slot is the locked 178.20 um by 249.48 um.
The floorplan check reads 53.7% at placement on d1 and 53.6% on c1, against
53.6% for the L on r18_release, because the rule counts hold buffers that come
only after the tree.

Floorplan d1
------------

The plan's first floorplan, with the array left to global placement: the
layer banks in the centre of the bottom tier facing a 29.1 um channel, a
weight pair on each side, the output banks and compressor SRAMs at the top
right, pins on the mapper's, weight bus's and framer's edges (doc/floorplan.rst,
section Rectangular derivative). The picture is runs/d01_rect_placed.png.

``make placed-risks`` times the layer word from both layer banks into the
layer operand registers of each of the sixteen multipliers, and the stall
register to every endpoint, on the placed layout at SS. The same script on the
product's placed layout of r18_release:

.. list-table::
   :header-rows: 1

   * - Placed layout
     - Layer word, worst of 16 multipliers
     - Stall
     - Setup WNS
   * - Product, r18_release
     - +230.7 ps
     - +93.4 ps
     - 
   * - d1
     - +328.6 ps (row 2, layer 1)
     - +195.7 ps
     - +18.1 ps
   * - c1 (chosen, see Trials)
     - +311.9 ps
     - +221.4 ps
     - -13.4 ps

Both risks came out about 100 ps better than in the L, so the array was left
where the placer put it. At sign-off the worst setup path of d1 was +30.1 ps
at SS and its worst hold +12.6 ps at FF.

Sign-off of d1
--------------

.. code-block:: text

   SIGNOFF FAIL pyrope_prec_rect (not signed off): 29 passed; failed: goals, record; not applicable: frozen, antenna, levels
   FAIL  goals        9 of 10 items passed, 0 s
           fail power_mw: 72.345 (at most 72.2)
   figures: ... die_area_um2=44457 core_area_um2=43538 cell_area_um2=8831.7 wire_length_um=4.674e+05 power_mw=72.345 ... setup_slack_ns=0.030114 hold_slack_ns=0.012578

``record`` failed because runs/signoff.csv had no row of the derivative yet,
which only a ``--record`` run writes. Every other check passed, the width,
height and area goals included. Of the project's checks, the floorplan, scan,
reset, cell, clock, spare, SPEF, same-netlist and edge-map checks passed.
``check-liberty`` failed on three ports (``core_rst_n`` setup by 8.32 ps at SS
and 5.83 ps at FF, ``ahb_haddr[2]`` hold in shift by 6.08 ps at FF), which
run n05_model_endpoints traced to the model writing and fixed for all three
layouts. IR drop was 1.29% (VSS) and 1.24% (VDD), SLVT 4.8%, 2,366 hold
buffers, the farthest logic cell 22.3 um from a spare cluster, and the port
registers within 12.5 ps of the mean clock arrival (47.1 ps allowed).

Power
-----

The sign-off power check writes the power of every instance. Grouped, d1
against the product (r18_release), both on the same workload:

.. list-table:: Power by group, mW (estimates)
   :header-rows: 1

   * - Group
     - Product
     - d1
     - a1
   * - Repair buffers (rebuffer)
     - 2.013
     - 2.143
     - 2.017
   * - Synthesized cells
     - 8.833
     - 8.905
     - 8.831
   * - Clock tree
     - 3.189
     - 3.244
     - 3.347
   * - Macros
     - 13.227
     - 13.246
     - 13.254
   * - Total
     - 72.121
     - 72.345
     - 72.265

The synthesized cells that both layouts share drew 0.225 mW less switching
power in d1, so the nets of the netlist are no longer. The excess sits in the
cells that repair and the tree add: 475 more repair buffers, mostly on the
layer operand registers' fan-out into the multipliers, the row sums into the
compressors and the weight write data to both weight pairs, and 75 more
clock buffers. The array spreads over the whole middle band, 167 um wide, and
some multipliers of one row lie 130 um apart.

Trials
------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change from d1
     - Placed setup WNS, layer word, stall
     - Setup SS, hold FF after the ECO
     - Power
   * - d2
     - Rows 0 and 2 in the left half of the middle band, rows 1 and 3 in the
       right half (the plan's grouping by weight pair)
     - -38.4, +231.6, +68.0 ps
     - +24.6, +3.1 ps, 3 router markers left
     - not measured
   * - d3
     - Rows 0 and 1 left, rows 2 and 3 right (grouped by compressor)
     - -0.4, +271.5, +155.8 ps
     - +31.6, +7.6 ps
     - 73.745 mW
   * - a1
     - Placement density 0.65 in place of 0.55
     - -2.7 ps
     - +32.6, +3.7 ps
     - 72.265 mW
   * - a2
     - Placement density 0.75
     - -8.1 ps
     - +34.6, +5.7 ps
     - 72.090 mW
   * - c1
     - Density 0.65, and the clock, reset and scan pins centred on the left
       edge's mid-height in place of beside the grid pins
     - -13.4 ps
     - +35.5, +2.6 ps
     - 71.967 mW

For d2 and d3, ``flow/array_regions.tcl`` puts each row's registers, the
logic that feeds only that row and the rounding registers that only it feeds
into a region of one half of the band. With the registers alone in the
regions, the multipliers' logic stayed outside and placed setup fell to
-544 ps (d2) and -394 ps (d3), so the first version was discarded. With the
cones, the regions packed the array into the band, the layer word then had to
reach both halves from the centre, and repair added buffers: d3 drew 1.4 mW
more than d1 (0.66 mW more in the clock tree and 0.55 mW more in repair
buffers). d2's ECO stopped with three router markers and +24.6 ps of setup.
The pictures are runs/d01_rect_regions_weights.png (d2, after the tree) and
runs/d01_rect_regions_compressors.png (d3, after the tree).

a1 kept d1's floorplan and placed at 0.65. Its repair buffers and synthesized
cells drew the L's power again, and only the clock tree stayed above the
product's (+0.158 mW, with 170 BUFx12f where the product has 127). 0.65 is
now the derivative's setting in ``flow/outline_rect.mk``. The first commit of
that setting stood ahead of the product's own line in the layout settings and
did not take effect; the derivative's settings are now read last.

The upper levels of the clock tree made up a1's excess: 37 buffers of the
second level where the product has 27, and 13 of the third where it has 2,
0.153 mW between them. ``core_clk`` entered beside the grid pins at
y = 84.4 um, 40 um below the middle of the array's band, and the tree's top
climbed from there. c1 centres the clock, reset and scan pins on the edge's
mid-height (y = 119.7 um), and its clock tree drew 0.176 mW less than the
product's, so the derivative came to 71.967 mW against the goal of 72.2 mW.
a2 met the goal too (72.090 mW) by packing the placement further, but its
repair buffers drew 0.18 mW more than the product's, and c1 keeps the
product's density margin for routing. c1 is the derivative's layout; the pin
rule is in ``flow/pins.tcl``.

c1's hold at FF after the ECO was +2.6 ps, against +12.6 ps on d1, because
the ECO repairs hold to a 6 ps margin on the estimate of the tree, not to the
d1 figure. It is above zero and is judged by the sign-off run of c1.

Sign-off of c1
--------------

c1 was built again from the committed settings with ``make final views
RUN=c1 OUTLINE=rect`` on 8 threads at c83c57b (the same layout as the trial),
its views were committed at fc6819b, and ``make signoff RUN=c1 OUTLINE=rect
TOOL_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran in 38 minutes:

.. code-block:: text

   SIGNOFF PASS pyrope_prec_rect: 30 passed; not applicable: frozen, antenna, levels, record
   figures: ... die_width_um=178.2 die_height_um=249.48 die_area_um2=44457.336 cell_area_um2=8808.04
            power_mw=71.967 ir_drop_pct=1.298 setup_slack_ns=0.036257 hold_slack_ns=0.010177
            clock_slew_ps=38.575 clock_skew_ns=0.027988 port_skew_ns=0.007459 router_violations=0

Every project check passed: check_floorplan, SCAN PASS, RESET PASS,
check_cells (SLVT 4.6%, 2,326 hold buffers), check-clocks (port registers
within 7.2 ps of the mean arrival of 242.9 ps, 47.1 ps allowed), check_spares
(22.6 um, 1.06%), check-spef (0.00 ps), check-liberty (largest differences
3.20 ps at SS and 3.06 ps at FF in both modes, at ``sec_tuser``) and
test-check-floorplan. ``check-same-netlist`` failed in that run because the
build held no synthesis of the product; after ``make synth RUN=c1`` in the
same build it passed with both netlists at 05ec15d4.... Global routing ended
with an overflow of 1. ``make closure-headroom RUN=c1 OUTLINE=rect`` gives
904.8 ps as the shortest period with setup passing at SS without repair
(+0.06 ps), limited by ``u_cmac.weight_i`` to ``partial_i_low`` in row 0.
``make closure-report`` gives the hold at FF for the chip's flat timing:
+19.9 ps from the input ports, +67.6 ps to the output ports and +16.7 ps into
the SRAM data pins (at least 14 ps), on 2,326 hold buffers.

Not checked
-----------

The regions were not tried with the layer operand registers held toward the
channel, as the plan describes, because both groupings already cost power.
The sign-off runs of d2 and d3 stopped at the power check. The power figures
rest on the typical-only SRAM views and are estimates.
