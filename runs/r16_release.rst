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

While this run was made, the third attempt at that overflow (g4_channels,
then g5_vt_floor for power) met every target of release 1.2 on a changed
layout. Release 1.2 is therefore made from that layout by run r17_release,
and r16_release is kept as the signed-off build of the earlier layout, whose
only miss against the targets of release 1.2 is the overflow.
