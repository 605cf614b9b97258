n03_closure_timing
==================

``make closure-report`` and ``make closure-headroom`` time a final layout for
the run records and the headroom figure. On release 1.2 they read the
``sec_tready`` path +20.7 ps at 941 ps where sign-off read +28.3 ps on the same
extraction. This run found the cause on the final DEF of r18_release's
1.125 GHz grade and moved the closure timing to the timer that sign-off runs.

Comparison
----------

The final DEF of the grade was timed with sign-off's own extraction
(``parasitics/SS.spef`` and ``FF.spef`` of r18_release_1125), the functional
constraints at 888.8 ps and the kit's libraries, through
``scripts/closure_load.tcl``. The worst setup and hold slack of every
endpoint (19,371 of each at each corner) was then compared with the slack
that sign-off wrote for the same endpoint in ``timing/func/SS`` and
``timing/func/FF``. Paths are grouped by their ends: inputs start at a port,
outputs end at one, SRAM paths start or end at a macro pin, and
register-to-register paths are the rest (clock gate enables included).

Sign-off reads the sequential libraries with the ``when`` conditions of the
clock gates' output arcs removed and reads the SPEF again after the
constraints. Neither moved a slack. The same loader in OpenROAD, with the
kit's libraries as they come and the SPEF read once, gave every slack of
sign-off at both corners to within 0.0005 ps, the rounding of its report.
The derates, the driving cells, the parasitics, the clock propagation, the
SRAM derate and the reconvergence credit are therefore read alike, and the
whole difference lies in the layout tool's timer.

Cause
-----

The layout tool's timer differs from OpenROAD's in three ways.

Where two inputs of one gate carry the same signal, it adds a delay for the
inputs switching together. On the worst ``sec_tready`` path this costs 5.8 ps,
and on other paths up to 16.8 ps at setup and 27.8 ps at hold at SS. At
``_078645_`` (``AO32x1``, A3 rising, the same input slew and load in both
timers) both read 90.41 ps from the table, and the layout tool adds 15.66 ps
to it, so that the stage reads 111.37 ps with the 5% derate against sign-off's
94.93 ps (the arc reports are kept in the tools' log excerpts).

It times an output delay that is given against a reference pin at that pin's
early clock arrival, with reconvergence credit, where OpenROAD and sign-off
take its late arrival and no credit. Every output port reads 13 to 30 ps lower
at SS and up to 17 ps lower at FF, at setup and at hold alike. At
``wgt_tready``, against the same reference register::

   layout tool:  1106.6371 ^ u_array.g_row[0].sum_i[27]$_DFF_P_/CLK    crpr 8.6918    slack 80.6978
   sign-off:     1144.8726 ^ u_array.g_row[0].sum_i[27]$_DFF_P_/CLK    crpr 0.0000    slack 105.4509

The sign-off helper that the constraints source takes another branch in the
layout tool, and its clock arrivals differ from OpenROAD's by about 0.05 ps.
Of the 8,799 core registers it chose ``u_sender.g_word[1].data_held[22]`` as
the one nearest the mean arrival (236.966 ps against 236.967 ps), where
sign-off chose ``u_array.g_row[0].sum_i[27]`` (mean 236.928 ps). This moved
the input ports by 0.4 ps.

What remains after these three is the delay calculation itself, at most
0.8 ps on any endpoint.

On release 1.2 (r16_release at 941 ps, sign-off's SS extraction) the layout
tool again read the ``sec_tready`` path at +20.71 ps against sign-off's
+28.27 ps. With the joint-input delay turned off it read +29.17 ps, the
remaining 0.9 ps coming from the reference register and the delay
calculation. The 7.6 ps of the grade's
record came from the joint-input delay, and not from the libraries.

Fix
---

The closure reports, the headroom and the extracted half of
``make closure-step`` now run in OpenROAD (``CLOSURE_SCRIPT``, tools/). The
scripts take the start pin and the points of a path from its properties, and
the launch latency, reconvergence credit and uncertainty from the path's
report, because a query of a pin's arrival in OpenROAD drops the paths that
``find_timing_paths`` returned. The estimate half of ``make closure-step``
stays in the layout tool, which alone reads its database, and is timed there
as the repairs see it. A setup report takes about 3 minutes in OpenROAD on
3 threads, against 10 s before, most of it the helper's search for the mean
clock arrival.

.. list-table:: Worst slack by group on the grade's final layout, sign-off's extraction (ps)
   :header-rows: 1

   * - Check, group
     - Sign-off (r18_release_1125)
     - Closure timing before
     - Closure timing after
   * - Setup SS, inputs (``sec_tready``)
     - +56.18
     - +50.06
     - +56.18
   * - Setup SS, outputs (``wgt_tready``)
     - +105.45
     - +75.64 (``desc_tready``)
     - +105.45
   * - Setup SS, register to register
     - +32.52
     - +32.16
     - +32.52
   * - Setup SS, SRAM (compressor readback)
     - +27.38
     - +27.08
     - +27.38
   * - Hold FF, inputs (``ahb_hwdata[16]``)
     - +21.29
     - +21.28
     - +21.29
   * - Hold FF, outputs (``sec_tdata[48]``)
     - +65.77
     - +54.20 (``sec_tdata[23]``)
     - +65.77
   * - Hold FF, register to register
     - +10.70
     - +10.72
     - +10.70
   * - Hold FF, SRAM (``u_sender``'s output bank data)
     - +24.59
     - +23.22 (``wd_in[11]``)
     - +24.59
   * - Largest difference at any endpoint, setup SS / hold FF
     -
     - 30.1 / 16.8
     - 0.0005 / 0.0005

``make closure-report GRADE=1125`` on the same layout, with sign-off's SS and
FF extraction (``CLOSURE_SPEF``, ``CLOSURE_HOLD_SPEF``), now gives the output
ports and the SRAM inputs at FF as sign-off does::

   from input ports       21.3 ps  ahb_hwdata[16] -> u_ahb_regs.scratch[16]$_SDFF_PP0_/D
   to output ports        65.8 ps  u_sender.sec_tdata[48]$_DFFE_PP_/QN -> sec_tdata[48]
   into SRAM inputs       24.6 ps  u_packer.g_row[1].word_held[193]$_DFF_P_/QN -> u_sender.g_bank[0].u_bank.u_macro/wd_in[193]

where release 1.3's report gave 54.2 ps and 23.2 ps. The step from the
estimates to the extraction moved by 0.1 ps at most (FF hold: loss largest
8.2 ps at ``u_sequencer.window_matrix[12]``, 99th percentile 2.3 ps, as
before).

Setup at FF and hold at SS agreed alike after the fix. So did the product's
final layout of r18_release at 941 ps against its own sign-off run, at SS and
FF, every endpoint within 0.0005 ps (setup at SS +29.20 ps on a register
path and +50.50 ps at ``sec_tready``, hold at FF +10.78 ps). Before it, the largest
differences there were 16.9 ps (outputs) and 30.1 ps (outputs, 27.8 ps on a
register path).

Headroom
--------

``make closure-headroom GRADE=1125`` on the grade's final layout with
sign-off's SS extraction::

   closure-setup: worst slack 27.38 ps at a core_clk period of 888.8 ps, g_compressor[0].u_compressor.u_sram.u_macro/rdata_out[47] -> g_compressor[0].u_compressor.mantissa[421]$_DFF_P_/D
   closure-setup: worst slack -0.02 ps at a core_clk period of 861.4 ps, g_compressor[0].u_compressor.u_sram.u_macro/rdata_out[47] -> g_compressor[0].u_compressor.mantissa[421]$_DFF_P_/D
   closure-headroom: shortest period 861.5 ps (0.08 ps), 27.38 ps at 888.8 ps

The grade's layout passes setup at SS down to 861.5 ps (1.161 GHz), not
861.8 ps as release 1.3 gave. The limiting path is still the compressor
readback, which the old timing read 0.3 ps low. The port
paths, which release 1.3's timing read 6.1 ps (inputs) and 29.8 ps (outputs)
too low, stay out of the way at every period in the bracket.

Not checked
-----------

Only the functional mode was compared endpoint by endpoint, on the grade
before and after the fix and on the product after it. Release 1.2 was timed
only in the layout tool, and compared at SS. The scan shift mode and the
typical corner were not compared. The SRAM figures rest on the typical-only
views and are estimates. The joint-input delay and the output reference are
the layout tool's own readings, and its repairs still aim at them, so the
layout tool sees the ports and some gates more pessimistically than sign-off.
