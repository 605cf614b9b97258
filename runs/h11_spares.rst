h11_spares
==========

This run adds the spare cells of release 1.2 to the flow and builds the
block with them to GDS. It was built as ``RUN=sp1`` with ``make final`` on 8
threads at commit 4d223e0, then checked with the project's own checks and a
sign-off run limited to the checks that spare cells can disturb. Release 1.1
(r14_release) had no spares and is the reference below.

Cause
-----

A fix after tape-out changes only metal and vias, so the base layers must
already hold the cells that it needs. ``flow/spares.tcl`` places clusters of
tied, dont_touch RVT cells after global placement (``doc/floorplan.rst``,
Spare cells).

The first build of sp1, at commit b87da87, counted only the rows that held
logic after global placement. It placed 69 clusters (100.3 um2), but the hold
buffers that the repair after the tree put along the west pin edge of layer
bank 1 ended up to 29.1 um from a cluster::

   58621 logic cells, the farthest 29.1 um from a complete cluster, at most 25 um (hold8092 at 40.1, 51.2)
   FAIL logic cell hold8092 is 29.1 um from the nearest complete cluster

Fix
---

Every row of at least 2 um now counts, whether it holds logic or not. That
took 82 clusters, so the NAND2, NOR2, XOR2, XNOR2 and AOI22 of each cluster
were taken in their xp sizes and the majority gate was left out of the
datapath mix, which kept the spares at 98.2 um2::

   spares: 27 grid points, 28 left out on macros and halos
   spares: 55 clusters added beside macros and edges, every row at most 20 um from a cluster point
   spares: 82 clusters (25 with the datapath mix), 1002 cells, 98.2 um2, 1.15% of 8551.0 um2 of cells

The tree builder ran with the tied spare flops, the equivalence check of the
placed netlist against the RTL accepted the spares as they are, and the ECO
stage added 134 hold cells at FF without touching a spare.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r14_release
     - sp1
   * - ``cell_area_um2``, spares included
     - 8,769.7 um2
     - 8,862.7 um2
   * - Spare cells, area and share
     - none
     - 1,002 cells, 98.2 um2, 1.11%
   * - Largest distance from logic to a complete cluster
     - none
     - 22.6 um
   * - Setup slack, functional, SS (sign-off)
     - +36.6 ps
     - +28.3 ps
   * - Hold slack, functional, SS and FF (sign-off)
     - +31.4 ps, +10.9 ps
     - +30.3 ps, +12.2 ps
   * - Hold at FF from input ports, to output ports, into SRAMs
     - +20.3, +50.8, +28.0 ps (sign-off extraction)
     - +24.9, +51.6, +34.0 ps (flow's SPEF)
   * - Hold buffers
     - 2,947
     - 2,937
   * - SLVT share of cells
     - 5.3%
     - 5.1%
   * - Global routing overflow after repair
     - 2 tracks
     - 8 tracks
   * - Power on the workload (estimate)
     - 72.141 mW
     - 72.125 mW

The limited sign-off run gave SIGNOFF PARTIAL with structure, equiv,
crossings, placement, routing, constrained, clocks, electrical and slack all
passing. The project's checks (scan shift, four-state reset, cells, clocks,
spares, floorplan, equivalence of the placed netlist, the early run) passed,
and ``make test-check-spares`` failed the check on each of its four faults.

Open
----

The global routing overflow rose from 2 to 8 tracks, all on gcell edges over
the lower edge of weight bank 0 (even), where the release 1.1 overflow sat
too. Every such edge keeps free tracks and detailed routing left no marker.
Two spare clusters of sp1 stand in the rows below that bank, among the weight
port buffers, so a second build (``RUN=sp2``, commit 15eb9bc) put clusters in
the rows between a macro and the core edge only where no other place was
within reach. It placed 83 clusters (99.3 um2), none under that bank, and the
overflow stayed at 8 tracks on the same edges, so the spares in those rows are
not its cause and the change was taken back. sp2 gave 8,855.5 um2 of cells,
2,471 hold buffers and a largest distance of 22.8 um, and was not taken
through sign-off.

The power check, run alone on sp1, gave 72.125 mW on the workload (estimate,
on the typical-only SRAM views), against 72.141 mW in release 1.1. DRC, LVS,
antennas and IR drop were not run on sp1.
