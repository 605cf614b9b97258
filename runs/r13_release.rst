r13_release
===========

The first release run of release 1.1, ``make signoff RUN=r13_release
TOOL_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` in a fresh clone of
988c5db with an empty build folder, took 62 minutes and ended with SIGNOFF
FAIL on one check:

.. code-block:: text

   FAIL  rebuilt      6 of 8 items passed, 1 s
           fail views/pyrope_prec_fast.lib: 1 entries differ from build/r13_release/views/pyrope_prec_fast.lib: (its groups)
           fail views/pyrope_prec_slow.lib: 1 entries differ from build/r13_release/views/pyrope_prec_slow.lib: (its groups)
   SIGNOFF FAIL pyrope_prec (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record

The views of 988c5db had been copied from the release candidate build
r12_views with the pattern ``views/pyrope_prec.*``, which matches the LEF, the
pin order and the SDC views but not ``pyrope_prec_slow.lib`` and
``pyrope_prec_fast.lib``. Those two were still release 1.0's. The Liberty
models that r13_release built equal r12_views' byte for byte, as do its final
DEF, netlist and SPEF, so the build itself repeated exactly. Commit 2fda4d7
copied the two models in, and the release run r14_release built from it.

Every other check passed, the three goals of release 1.1 included
(``cell_area_um2`` 8,769.7, ``power_mw`` 72.141, ``setup_slack_ns``
0.036611), and so did the project's own checks (floorplan, SCAN PASS,
RESET PASS, cells, clocks).
