r06_signoff
===========

``make signoff RUN=r06_signoff SIGNOFF_JOBS=5 SIGNOFF_FLAGS=--record``
rebuilt the design from synthesis in an empty folder from the files of commit
ef92693, which adds the queued-window index test to the malformed case, the
coverage check in CI and the single list of open items to the layout of
r05_signoff. It took 2,296 s (38 minutes). The layout and every figure are the
same as those of r05_signoff, so the picture of that run stands for it.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 553 s
   PASS  coverage     5 of 5 items passed, 1006 s
   PASS  bench        16 of 16 items passed, 1112 s
   PASS  gatesim      24 of 24 items passed, 1662 s
   PASS  drc          3 of 3 items passed, 2109 s
   PASS  mutants      2 of 2 items passed, 2123 s
   SIGNOFF PASS pyrope_prec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check_floorplan: all checks passed
   scan shift: 8 passed, 0 failed
   RESET PASS
   check_cells: all checks passed
   check-clocks: pass

.. list-table::
   :header-rows: 1

   * - Figure
     - r05_signoff
     - r06_signoff
   * - Setup slack at SS, FF
     - 30.5 ps, 271.1 ps
     - 30.5 ps, 271.1 ps
   * - Hold slack at SS, FF
     - 23.8 ps, 8.8 ps
     - 23.8 ps, 8.8 ps
   * - IR drop, worst rail
     - 1.23%
     - 1.23%
   * - Cells, cell area
     - 40,954, 5,879.7 um2
     - 40,954, 5,879.7 um2
   * - Mutants caught, all and control
     - 93.3%, 100%
     - 93.3%, 100%

What was not checked is as for r05_signoff: the 182 router markers at the
notch that the sign-off router check does not count, and the SRAM figures that
rest on typical views and are estimates.
