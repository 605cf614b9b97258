r16_release
===========

The second release run of 1.2 built commit 4253af4, whose layout scripts
are those of r15_release, from a fresh clone with an empty build folder::

   make signoff RUN=r16_release TOOL_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record

It took 68 minutes and gave SIGNOFF PASS, and every project check passed:

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       5 of 5 items passed, 222 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pyrope_prec: 30 passed; not applicable: frozen, antenna, levels, record
   figures: bench_cycles_per_re=4.752 synth_cells=50753 die_area_um2=54388 core_area_um2=53371 cell_area_um2=8865.2
            wire_length_um=4.4396e+05 power_mw=72.126 period_ns=0.941 setup_slack_ns=0.028274 hold_slack_ns=0.012195 ...
   check_floorplan: all checks passed
   SCAN PASS
   RESET PASS
   check_cells: all checks passed
   check-clocks: pass
   check_spares: all checks passed
   compare-slacks: pass, every difference is within 5.0 ps

Its final DEF is byte-identical to that of r15_release (SHA-256 beginning
5072ffd1), and runs/signoff.csv came out unchanged. The ECO stage repaired
176 hold cells at FF, as in r15_release. The global routing overflow stayed
at 8 tracks.

While this run was made, the third attempt at that overflow capped the weight
pin channels in global placement (g4_channels, g5_vt_floor). It removed the
overflow, but each layout built with it missed another target of release
1.2: power in g4, the distance of one cell from the spares in r17_release and
setup in g6_short_rows. The caps were taken back, and r16_release is the
release run of 1.2 (runs/release_1_2.rst).
