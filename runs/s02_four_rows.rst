s02_four_rows
=============

The first synthesis of the whole design at four antenna rows, from commit
c6149dc, with the functional constraints, scan-ready flops and the clock gates
of the RTL. It was built with ``make synth RUN=s4`` in 9 s. The L outline is
derived from it (see the floorplan document, section Outline).

Synthesis gave 52,509 cells, 8,823 of them registers, with an area of
21,948.7 um2, and its estimate met the 941 ps clock with 1 ps to spare
(``tools/excerpts/s02_four_rows.txt``).

Counts against the estimate
---------------------------

Cell counts below are standard cells without the ten macros. The trial
synthesis (t01_antenna_rows) predicted the four-row design from the growth of
the array alone. The design as built also has the next-weight register
(384 flops), a compressor readback of 12 words into 432 mantissa flops in each
compressor, and four packer words of 256 bits, none of which the trial counted.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Share of 47,000
   * - Two rows, synthesized (t01)
     - 31,493
     - 0.67
   * - Four rows, trial estimate (t01)
     - 47,812
     - 1.02
   * - Four rows, synthesized (this run)
     - 52,499
     - 1.12
   * - Four rows, synthesized at the freeze (p6)
     - 52,945
     - 1.13
   * - Four rows, placed at the freeze (p6, with scan, repair and port buffers)
     - 57,255
     - 1.22

The count is 12% over the specification's estimate of about 47,000 cells, and
the specification's estimate is corrected to about 53,000 synthesized cells.
Nothing was added or removed to move the count.

Outline
-------

``scripts/size_outline.py`` on this run's cell report gives a box of
275.94 um by 197.10 um with a notch of 110.16 um by 88.56 um, an L core of
43,614.9 um2 and 53.8% starting utilization. The two-row outline
(255.42 um by 182.52 um) would have been about 63% full.
