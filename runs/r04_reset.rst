r04_reset
=========

The first round of fixes after the full sign-off run of r02_route: the denser
power grid, the sized ``scan_en`` tree, the rebuilt core reset bypass and the
sign-off entries for unread inputs and crossings. It was built with ``make
final views RUN=r04_reset`` and judged by ``signoff run
signoff/pyrope_prec.toml -D run=r04_reset --only
structure,crossings,equiv,placement,macros,grid,routing,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
-j 4 --out build/signoff/r04_layout``, which took 35 minutes.

Run r03_grid had the new grid alone. Its final report gave a drop of 1.28% and
1.31% by the flow's own analysis, against 4.56% and 5.03% for r02_route. Its
sign-off run was stopped after the grid check had passed, because r04_reset
carries the same grid.

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 112 s
   PASS  electrical   13 of 13 items passed, 690 s
   PASS  slack        36 of 36 items passed, 692 s
   PASS  ir           drop/VDD: 1.2287 % (at most 2), 8.6 mV at hold8334 (102.195, 63.99)
                      drop/VSS: 1.2171 % (at most 2), 8.52 mV at rebuffer1074 (102.141, 73.44)
   PASS  drc          3 of 3 items passed, 2082 s
   SIGNOFF PARTIAL pyrope_prec (not signed off): 19 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - r02_route
     - r04_reset
   * - Setup slack at SS, FF
     - 19.2 ps, 197.5 ps
     - 30.5 ps, 271.1 ps
   * - Hold slack at SS, FF
     - 29.0 ps, 7.1 ps
     - 23.8 ps, 8.8 ps
   * - IR drop VDD, VSS
     - 3.44%, 4.68%
     - 1.23%, 1.22%
   * - Pins over the slew limit (SS)
     - 9
     - 0
   * - Unlisted crossings
     - 1054
     - 0
   * - Cells, cell area
     - 42,157, 5,960.8 um2
     - 40,954, 5,879.7 um2
   * - Hold buffers
     - about 8,200
     - about 6,700
   * - Clock skew, slew at TT, port skew
     - 27.7 ps, 44.6 ps, 11.6 ps
     - 23.2 ps, 35.7 ps, 10.5 ps
   * - SLVT share
     - 9.5%
     - 8.5%
   * - Router markers at sign-off, DRC rules broken
     - 0, 0
     - 0, 0

The project's own checks passed on the final layout: the floorplan check,
the scan shift through all eight chains, the cell count and SLVT share, and
the clock report.

Because the grid now has twice as many straps on M5 to M7, the deck found
50,865 markers in 16 rules that stock blocks also break (31,689 in 14 rules
on r02_route). These are not judged by the sign-off command, and no other rule
was broken.

What was not checked
--------------------

The function group (bench, coverage, mutants, gate-level simulation), the
RTL comparison and the record were not rerun on this layout. The bench run
``test=backpressure,seed=1`` still fails on the RTL. The SRAM paths rest on
the typical SRAM views with a 10% derate. Hold slack at FF is 8.8 ps, with
the flow's hold margin of 10 ps, so little is left for a later change.
