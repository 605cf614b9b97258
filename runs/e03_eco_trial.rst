e03_eco_trial
=============

The ECO stage (``make eco``, ``flow/eco.tcl``) had been exercised only by
e01_eco_trial, with the single 20 ps hold margin of release 1.0. Since then
the margin is split by path class (6 ps on every path, 14 ps more on port and
SRAM paths through ``flow/hold_margin.tcl``) and the stage times on sign-off's
extraction (run j01_extraction). Both trials of e01 were run again on the
release 1.2 layout, on 8 threads from the files of commit a5360b4 (run c1 for
the planted path, and a build of its own for the repair).

Planted slow path
-----------------

``make eco-plant`` first ran as in release 1.1, from the routed database
before the ECO stage of c1. The worst setup path now starts at a weight
input port and has five cells. The plant swapped them to RVT and fixed them
with their nets, and the stage then closed the planted violation by sizing
cells around the path, so the target reported a failure of its own test::

   plant: worst path slack 18.1 ps
   plant: 5 cells swapped and fixed
   eco func before setup_slow -79.7 hold_slow 29.0 setup_fast 220.4 hold_fast -6.6 ...
   eco func: 176 cells added, 105 resized, 0 removed, 0 moved, 348 nets with new wiring
   eco func after  setup_slow 0.8 hold_slow 30.3 setup_fast 237.3 hold_fast 10.3 ...
   eco-plant: FAIL the ECO passed a planted violation

The stage was right to pass that design, so the test was made stronger
rather than the stage weaker. ``tests/eco/plant_slow_path.tcl`` now fixes
every cell and signal net after the swap, and ``make eco-plant`` plants on
the database after the ECO stage (``5_route.odb``), so that the planted path
is the only violation. The stage then stopped as it must::

   plant: 5 cells swapped
   plant: 167650 cells and every signal net fixed
   eco func before setup_slow -79.7 hold_slow 30.3 setup_fast 220.4 hold_fast 10.3 ...
   eco func: repairing setup
   eco func: 0 cells added, 5 resized, 0 removed, 0 moved, 0 nets with new wiring
   eco func after  setup_slow -79.7 hold_slow 30.3 setup_fast 220.4 hold_fast 10.3 ...
   eco-plant: pass, the ECO stopped on the planted violation

The stage's census counted 5 cells resized although every cell was fixed,
and the slack did not move. Which cells these were was not found. The spare
cells of c1, which are fixed the same way, kept their masters (the DEF holds
the 1,002 spares of the mix, all RVT).

Hold repair after a short pre-route margin
------------------------------------------

The flow was built into its own folder with the hold repairs of the tree and
global routing stages aiming 20 ps below the requirement, then the ECO stage
ran with its own margins::

   make route RUN=e03 TOOL_THREADS=8 ORFS_TOOLS="<ORFS_TOOLS of tools/tools.mk> HOLD_SLACK_MARGIN=-20"
   make eco RUN=e03 TOOL_THREADS=8 ORFS_TOOLS="<the same>"

.. code-block:: text

   eco func before setup_slow 31.4 hold_slow -6.9 setup_fast 240.3 hold_fast -16.0 max_slew 0 max_capacitance 0 max_fanout 0
   eco func: repairing hold with a margin of 6.0 ps
   eco func: 2035 cells added, 852 resized, 0 removed, 0 moved, 3406 nets with new wiring
   eco func after  setup_slow 30.6 hold_slow 30.2 setup_fast 240.3 hold_fast 11.7 max_slew 0 max_capacitance 0 max_fanout 0
   eco func: 0 router markers
   eco func: all violations repaired
   eco shift before setup_slow 552.1 hold_slow 30.2 setup_fast 755.9 hold_fast 12.1 max_slew 0 max_capacitance 0 max_fanout 0
   eco shift: nothing fails, the design is left as it is

In the functional mode the stage reads ``flow/hold_margin.tcl``, so its hold
figures are 14 ps below the true slack on port and SRAM paths, and every path
that it left at or above 0 there has at least 14 ps of true hold. The stage
took 3 minutes 37 seconds.

.. list-table:: Functional mode, the stage's extraction (sign-off's)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup slack, SS / FF
     - +31.4 ps / +240.3 ps
     - +30.6 ps / +240.3 ps
   * - Hold slack, SS / FF (port and SRAM paths 14 ps below the true slack)
     - -6.9 ps / -16.0 ps
     - +30.2 ps / +11.7 ps
   * - Slew, capacitance and fanout violations
     - 0
     - 0
   * - Cells added, resized, removed, moved
     -
     - 2,035, 852, 0, 0
   * - Nets with new wiring
     -
     - 3,406
   * - Router markers
     -
     - 0

The tree stage of this build inserted 563 hold buffers at the short margin,
and its global routing ended with 2 tracks of overflow. No database of the
repair trial was used further, and the sign-off command was not run on it.
