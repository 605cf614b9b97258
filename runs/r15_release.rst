r15_release
===========

The first release run of 1.2 built commit a5360b4 from a fresh clone with an
empty build folder::

   make signoff RUN=r15_release TOOL_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record

It took 67 minutes. The sign-off command failed only its faults check, and
for a cause outside the design: the temporary copies of the project that the
check makes ran out of disk space on the machine.

.. code-block:: text

   ERROR faults       0 of 5 items passed, 37 s
           error ties_even: the project could not be copied: [Errno 28] No space left on device: ...
   SIGNOFF FAIL pyrope_prec (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record
   figures: bench_cycles_per_re=4.752 synth_cells=50753 die_area_um2=54388 core_area_um2=53371 cell_area_um2=8865.2
            wire_length_um=4.4396e+05 power_mw=72.126 period_ns=0.941 setup_slack_ns=0.028274 hold_slack_ns=0.012195

Every other check passed, the rebuilt views among them, and so did every
project check (check_floorplan, SCAN PASS, RESET PASS, check_cells,
check-clocks, check_spares, and check-spef with every difference at 0.00 ps).
The candidate run c1 of the same layout (its final DEF is byte-identical)
passed the faults check, 5 of 5, in a whole sign-off run whose only failure
was the rebuilt check before the views were refreshed. Old build folders were
deleted and the faults check alone was run again on r15_release
(``signoff run ... -D run=r15_release --only faults -j 6``)::

   PASS  faults       5 of 5 items passed, 418 s
   SIGNOFF PARTIAL pyrope_prec (not signed off): 1 passed

Every check has now passed on this build, but in two runs, and a release
needs one run that gives SIGNOFF PASS. Release 1.2 is therefore not signed
off until ``make signoff`` is run again from a fresh clone.

.. list-table:: Targets of release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.1 (r14_release)
     - r15_release
     - Release 1.2 target
   * - ``cell_area_um2`` (spares included)
     - 8,769.7 um2
     - 8,865.2 um2
     - at most 8,900 (pass)
   * - ``power_mw``, test=workload (estimate)
     - 72.141 mW
     - 72.126 mW
     - at most 72.2 (pass)
   * - ``setup_slack_ns``, functional, SS
     - +0.0366 ns
     - +0.0283 ns
     - at least +0.025 (pass)
   * - Hand-off SPEF against sign-off's extraction
     - 18.9 ps SS, 18.4 ps FF (check-spef on r14_release)
     - 0.00 ps at SS and FF
     - at most 5 ps (pass)
   * - Spares: distance to a complete cluster, area
     - none
     - 22.6 um, 98.2 um2 (1.11%)
     - at most 25 um, 1.4% (pass)
   * - Metal-only ECO trial
     - none
     - frozen, equiv, timing, routing, LVS, DRC pass (e02_metal_eco, on c1)
     - pass
   * - Hold buffers
     - 2,947
     - 2,979
     - at most 3,750 (pass)
   * - Hold at FF from inputs, to outputs, into SRAMs
     - +20.3, +50.8, +28.0 ps
     - +26.3, +52.4, +24.3 ps (closure report of c1)
     - at least +14 ps (pass)
   * - SLVT share
     - 5.3%
     - 5.1% (sp1, check_cells)
     - at most 11.9% (pass)
   * - Overflow, DRC, LVS, router markers
     - 2, 0, clean, 0
     - 8, 0, clean, 0
     - no worse (overflow missed, in signoff/pending)

The worst hold at FF, +12.2 ps, is inside the block
(``u_array.g_row[2].g_layer[3].u_cmac.weight_i[8]`` to ``weight_i[7]/SI``).
The ECO stage of the release build repaired 176 hold cells at FF on
sign-off's extraction (hold -6.6 ps before, in the functional mode with the
port and SRAM paths 14 ps below their true slack, +10.3 ps after), with no
router marker.

Commits after a5360b4 change the layout picture script (spare clusters
marked), the run records, the run table and runs/signoff.csv, none of which
changes the layout.
