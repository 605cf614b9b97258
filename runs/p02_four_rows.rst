p02_four_rows
=============

Placements of the four-row design on the new outline, each at SS in the
functional mode with scan flops, clock gates, 5% derates (10% on the SRAMs),
30 ps of setup uncertainty and ideal clocks. Each was built with
``make place RUN=<run>`` at 4 threads in about 4 minutes, and its worst paths
were read with ``report_checks`` on ``3_place.odb`` before the next one.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Setup WNS
     - Setup TNS
     - Worst path
   * - p4
     - c6149dc
     - -10.3 ps
     - -10.3 ps
     - enable synchronizer to ``wgt_tready``
   * - p5
     - 988d9b3
     - -11.3 ps
     - -194.9 ps
     - compressor SRAM read to the mantissa registers
   * - p6
     - 2551bb3
     - -3.2 ps
     - -3.2 ps
     - partial product in one ``prec_cmac``

p4. The only miss was ``wgt_tready``. The core enable and the fabric reset
state come from their synchronizers beside the AHB slave on the left edge and
were ANDed into the port on the bottom edge, 451 ps after the clock against a
required 441 ps. The enable is quasi-static, so it was moved into the weight
buffer's ready register, and the port keeps only the synchronized reset gate.
The layer word reached all sixteen operand registers with 258 ps to spare, the
stall its furthest endpoint with 114 ps and the weight prefetch the
next-weight register with 260 ps, so none of them needed a landing register.

p5. With the port fixed, a new synthesis mapped the compressor readback
differently, and it became the worst group:

.. code-block:: text

   g_compressor[0].u_compressor.u_sram.u_macro/rdata_out[63]   239.8
   ... 17 cells of add, shift and saturate ...                  694.6
   load_slew6703/Y (BUFx3_ASAP7_75t_R), fanout 9                841.0
   g_word[5].word_mantissa[27]/D                                859.7   slack -11.3

The scaled value fanned out to the same bit of all twelve word registers, and
the buffering of that fan-out took 150 ps. The mantissas now shift into the
block register one word a cycle, so that each scaled bit drives one register,
and the rounding constants are kept with the exponent, so that the readback
adds one registered constant to the SRAM word.

p6. The worst paths are the partial products of the multipliers, the
design's own arithmetic stage, 3.2 ps short at one endpoint, well within the
47 ps (5% of the period) asked of placement. The compressor readback is no
longer among the 12 worst endpoints.

.. list-table:: p6
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells, without taps and macros
     - 57,255, 8,620.5 um2
   * - Cells and macros over the L core
     - 53.2%
   * - Final global placement overflow
     - 0.0997
   * - Hold WNS (ideal clocks)
     - 19.3 ps
   * - SLVT share of the cells
     - 7.4%

The array rows were placed between the layer banks and the weight SRAMs, rows
1 and 3 along the bottom edge and rows 0 and 2 above them, with the
next-weight registers spread over the same area. The compressors and the
packer are under and beside the output banks, and the sender is below them
toward the notch corner. The stall register was placed near the middle of
the left column (about x = 53 um, y = 103 um), between its sources and its
endpoints, rather than at the notch corner. Its worst path meets with 114 ps,
so it was left there.
