s01_first_synthesis
===================

The first synthesis of the full RTL at SS, with the functional constraints,
sized the L outline. It was built with the synthesis script of the project
into ``build/flow/synth_try/``.

.. code-block:: text

   29886 cells, 5716 of them registers, area 18826.1; the clock of 941 ps is
   missed by 60 ps, by an estimate of the layout
   worst slack -145.2460 (ideal clocks, wires by fan-out)

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Standard cells
     - 29,876 cells, 4,516.3 um2
   * - SLVT share of the cells
     - 14.6%
   * - Flops
     - 5,716
   * - Macros
     - 10, 14,574.7 um2 by their LEF outlines

With the scan growth and the SRAM hold buffers added, 20,108.4 um2 must fill
54% of the L, which gives a 255.42 um by 182.52 um box with a 102.06 um by
82.08 um notch (derivation in the floorplan document). The estimated 60 ps
miss was not acted on, because the placed runs measure timing, and the next
synthesis of newer RTL met the clock by the estimate.
