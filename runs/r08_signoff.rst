r08_signoff
===========

The sign-off of the design with the hold margin of h08_hold_margin and the
testbench check of the idle-block latency: ``make signoff RUN=r08_signoff
TOOL_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 66623fe with an empty build folder, from synthesis to GDS and the
hand-off views, then the whole sign-off command and the project's own checks.
It took 50 minutes. The RTL is the one frozen at dcd52fa, on the same outline.

.. image:: r08_signoff.png
   :width: 480

.. code-block:: text

   SIGNOFF PASS pyrope_prec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed
     93.333 % (at least 85), 28 of 30 caught
   check_floorplan: all checks passed
   SCAN PASS
   RESET PASS
   synthesized cells 50753, 1.08 of the estimate of 47000
   placed cells 62807, 1.34 of the estimate of 47000
   SLVT share 11.9% of the cells, at most 28%
   check-clocks: pass

.. list-table::
   :header-rows: 1

   * - Figure
     - r07_signoff
     - r08_signoff
   * - Setup slack, functional, SS / FF
     - +26.9 ps / +273.9 ps
     - +30.3 ps / +275.9 ps
   * - Hold slack, functional, SS / TT / FF
     - +18.3 ps / +11.4 ps / +3.7 ps
     - +35.6 ps / +23.8 ps / +14.2 ps
   * - Setup slack in scan shift at SS
     - +575.1 ps
     - +575.8 ps
   * - IR drop
     - 1.35% (estimate)
     - 1.35% (estimate)
   * - Clock skew, port skew, clock slew
     - 34.4 ps, 15.5 ps, 39.1 ps
     - 31.5 ps, 15.3 ps, 39.3 ps
   * - Power on the workload (estimate)
     - 73.0 mW
     - 73.1 mW, 49.2 mW of it in the macros
   * - Cells, synthesized and placed
     - 50,753 and 60,619
     - 50,753 and 62,807
   * - Standard cell area, without fill and taps
     - 9,006.5 um2
     - 9,179.2 um2
   * - Mutants, all and control
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - DRC, LVS, router markers
     - 0, clean, 0
     - 0, clean, 0

The worst setup path at SS is now inside the packer, from
``u_packer.g_row[1].tag_held[8]`` to ``u_packer.g_row[1].addr_held[8]``,
with 30.3 ps. The worst hold path at FF still ends at a weight SRAM write
data pin, from ``u_weight_buffer.beat_data[84]`` to ``wd_in[84]`` of
``g_bank[0].g_parity[1]``, with 14.2 ps. The added hold buffers cost 2,188
placed cells and 0.1 mW on the workload.

The mutant in ``prec_array`` that kept the empty term of the stall low is
caught by the idle-block latency check of the workload run, which measured 45
and 765 cycles against 47 and 767. The two mutants that still survive stand in
``signoff/pending``.

What was not checked: the typical-only SRAM views stand in at every corner,
and the IR check feeds each supply at its 13 pin shapes on M9 rather than at
bump positions.

Repeat
------

Run r09_signoff repeated the same command with the same thread counts in a
fresh clone of commit 1f2302c, which differs from 66623fe only in documents
and run records, on a newly started machine. It gave SIGNOFF PASS with the
same figures to the last digit, and its record check matched the figures
that r08_signoff recorded:

.. code-block:: text

   SIGNOFF PASS pyrope_prec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_cycles_per_re=4.752 synth_cells=50753 cell_area_um2=9179.2 power_mw=73.146 setup_slack_ns=0.030283 hold_slack_ns=0.01417

