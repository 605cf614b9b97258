r07_signoff
===========

The first passing sign-off of the four-row design: ``make signoff
RUN=r07_signoff TOOL_THREADS=6 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` in a
fresh clone of commit 2f3ac1b with an empty build folder, from synthesis to
GDS and the hand-off views, then the whole sign-off command and the project's
own checks. It took 60 minutes, 42 of them in the sign-off command.

.. image:: r07_signoff.png
   :width: 480

.. code-block:: text

   SIGNOFF PASS pyrope_prec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN PASS
   RESET PASS
   synthesized cells 50753, 1.08 of the estimate of 47000
   placed cells 60619, 1.29 of the estimate of 47000
   SLVT share 14.5% of the cells, at most 28%
   check-clocks: pass

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, functional, SS / FF
     - +26.9 ps / +273.9 ps
   * - Hold slack, functional, SS / FF
     - +18.3 ps / +3.7 ps
   * - Setup slack in scan shift at SS
     - +575.1 ps
   * - IR drop
     - 1.35% (estimate)
   * - Clock skew, port skew, clock slew
     - 34.4 ps, 15.5 ps, 39.1 ps
   * - Power on the workload
     - 73.0 mW, 49.2 mW of it in the macros (estimate)
   * - Cells, synthesized and placed (without taps, fill and macros)
     - 50,753 and 60,619
   * - Hold buffers (tree, global route)
     - 3,103 and 2,123, against 5,944 and 2,359 in p6_signoff
   * - Router markers of the flow's detailed route
     - 0, against 182 in p6_signoff
   * - ``bench_cycles_per_re``
     - 4.752
   * - Coverage, mutants
     - 100% lines and branches; 27 of 30 and 20 of 20

The worst setup path at SS runs inside one multiplier, from
``u_array.g_row[2].g_layer[3].u_cmac.weight_q[7]`` to
``partial_q_high[22]`` of the same ``prec_cmac``. The worst hold path at FF
runs from the weight input register ``u_weight_buffer.beat_data[93]`` to the
write data of the weight SRAM ``g_bank[1].g_parity[0]``, whose own hold
requirement rests on the typical-only view.

Compared with p6_signoff, this run has the reset bypass as a cell in the RTL
(f4_flow), the section pins 72 nm short of the notch edges (f5_pins), the
SRAM clock pins on their gates during the tree build (f6_trial) and the
four-row testbench. The synthesized count fell by 2,192 cells, because
synthesis no longer resizes around the fixed bypass cell. Hold at FF stays
the thinnest margin, 3.7 ps. The SLVT share rose from 7.4% at placement to
14.5%, inside the 28% cap.

What was not checked: the typical-only SRAM views stand in at every corner,
and IR is fed over all M9 straps rather than bump positions.
