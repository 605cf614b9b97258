r05_signoff
===========

``make signoff RUN=r05_signoff SIGNOFF_FLAGS=--record`` rebuilt the design
from synthesis in an empty folder, with the fixes of r04_reset, ran the whole
sign-off command into ``build/signoff/r05_signoff`` and then the project's
own checks on the final layout. It took 3,022 s (50 minutes), of which the
sign-off run took 46 minutes with ``-j 4``. The layout is the same as that of
r04_reset, figure for figure.

.. image:: r05_signoff.png

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 524 s
   PASS  slack        36 of 36 items passed, 917 s
   PASS  bench        16 of 16 items passed, 1346 s
   PASS  gatesim      24 of 24 items passed, 1854 s
   PASS  ir           2 of 2 items passed, 2036 s
   PASS  drc          3 of 3 items passed, 2739 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pyrope_prec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check_floorplan: all checks passed
   scan shift: 8 passed, 0 failed
   RESET PASS
   check_cells: all checks passed
   check-clocks: pass

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - Setup slack at SS, FF (functional)
     - 30.5 ps, 271.1 ps
     - 0 or more
   * - Hold slack at SS, FF
     - 23.8 ps, 8.8 ps
     - 0 or more
   * - Setup slack in shift at SS
     - 588.6 ps
     - 0 or more
   * - IR drop VDD, VSS
     - 1.23%, 1.22%
     - 2% at most
   * - Power on the workload, of it in the SRAMs
     - 65.5 mW, 49.2 mW
     -
   * - Cells, cell area, utilization of the core
     - 40,954, 5,879.7 um2, 45.3%
     -
   * - SLVT share
     - 8.5%
     - 28% at most
   * - Clock skew, slew at TT, port skew
     - 23.2 ps, 35.7 ps, 10.5 ps
     - slew 60 ps at most
   * - Cycles per resource element on the workload
     - 8.0
     - 8.0 at most
   * - Mutants caught
     - 93%
     - 85%

The bench run ``test=backpressure,seed=1``, which failed in r02_route, passes
on the testbench of this checkout. ``signoff/pending`` has no row left.

What was not checked
--------------------

The section pins still carry 182 markers of the flow's router against the
notch. The sign-off router check does not count them, and the pins must end
on the edge that the framer abuts. Timing and power of the SRAMs rest on
their typical views, so those paths and the drop are estimates. The grid is
fed over all its M9 pins, not at bump positions. Hold at FF leaves 8.8 ps.
