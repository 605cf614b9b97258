p6_signoff
==========

The first whole sign-off run of the four-row design, ``make signoff RUN=p6``
from commit 6507c31 (8 flow threads, 4 sign-off jobs), with the flow scripts
of the two-row build: the SRAM clock pins taken off their gates during the
tree build, the section pins on the notch edges and the reset bypass rebuilt
by a floorplan hook.

.. code-block:: text

   SIGNOFF FAIL pyrope_prec (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, record
   fail synth/test=backpressure,seed=1: ... ERROR: the stall pattern did not take every offset from a window boundary

Every layout check passed (placement, routing, DRC, LVS, grid, IR, slack,
clocks, electrical, corners, macros, crossings, equivalence), and so did the
project's own checks (scan shift through all eight chains, the four-state
reset, cells and SLVT share, clocks). The failures all come from the testbench
of that commit, whose stall sweep still counted offsets of the two-row pass,
and from the record of figures, which held the two-row values.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, functional, SS / TT / FF
     - +21.2 ps / +187.5 ps / +261.6 ps
   * - Hold slack, SS / TT / FF
     - +28.6 ps / +17.0 ps / +3.2 ps
   * - Setup slack in scan shift at SS
     - +582.4 ps
   * - IR drop
     - 1.44% (estimate)
   * - Clock skew, port skew, clock slew
     - 33.0 ps, 17.1 ps, 38.4 ps
   * - Synthesized cells
     - 52,945
   * - Power on the workload
     - 75.8 mW, 50.0 mW of it in the macros (estimate)
   * - Hold buffers (tree, global route)
     - 5,944 and 2,359
   * - Router markers of the flow's detailed route
     - 182, all between the section pins and the notch edges

Diagnosis and what followed: the bench was rewritten for four rows (stall
sweep over passes, prefetches and swaps), the 182 markers were traced to pins
that ended on the notch edge (f5_pins), the late SRAM clocks and their hold
buffers to the clock pins being taken off their gates during the tree build
(f6_trial), and the reset bypass went into the RTL (f4_flow).
