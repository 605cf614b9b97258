r17_release
===========

The third release run of 1.2 built commit 4450283, the layout of
g5_vt_floor with its views committed, from a fresh clone with an empty build
folder::

   make signoff RUN=r17_release TOOL_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record

It took 68 minutes. The final DEF is byte-identical to that of g5, and the
sign-off command gave SIGNOFF PASS with every goal of release 1.2 met, but the
project's spare cell check failed, so the run does not release 1.2:

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS pyrope_prec: 30 passed; not applicable: frozen, antenna, levels, record
   figures: bench_cycles_per_re=4.752 synth_cells=50753 die_area_um2=54388 core_area_um2=53371 cell_area_um2=8887
            wire_length_um=4.5372e+05 power_mw=72.19 period_ns=0.941 setup_slack_ns=0.034184 hold_slack_ns=0.011818 ...
   spare area 98.2 um2 of 8887.0 um2 of standard cells, 1.10%, at most 1.4%
   58560 logic cells, the farthest 27.7 um from a complete cluster, at most 25 um (_060883_ at 220.7, 27.9)
   FAIL logic cell _060883_ is 27.7 um from the nearest complete cluster
   check_spares: 1 failure

Every other project check passed (check_floorplan, SCAN PASS, RESET PASS,
check_cells with 4.3% SLVT and 3,125 hold buffers, check-clocks, and
check-spef with every difference at 0.00 ps). Global routing ended with no
overflow, and the ECO stage found nothing to repair.

Cause
-----

The inverter ``_060883_`` stands at x = 220.59 um, between the backs of
weight bank 1 (even) and weight bank 0 (odd). The 4.4 um gap there less the
two 2 um row halos leaves 327 rows of 0.38 um, each with an end cap at both
ends and room for one cell of three sites. ``flow/spares.tcl`` counts only
rows of at least 2 um, where a cluster can stand, so these rows were left out
of its coverage, and no cluster can be nearer than the pin channels on either
side. In r16_release the same inverter stood in the same rows at y = 14.3 um,
near the clusters below the banks, and the check passed by chance.

Fix tried
---------

``flow/place_global_post.tcl`` was given a step that removes every row
shorter than 2 um, with its end caps, right after global placement, so that
the legalizer and the repairs put no cell there. That build (g6_short_rows)
passed the spare check but missed the setup target, and the layout of
r16_release was taken back for release 1.2.
