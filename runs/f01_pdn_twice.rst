f01_pdn_twice
=============

The first floorplan on the L outline stopped in the power grid step. The grid
generator warned of a channel on M2 from (1.08, 1.071) to (254.34, 181.449) um
left unconnected for VDD and VSS, which covers nearly the whole block, and
stopped with an error because it could not repair the channels. The lines are
kept in ``tools/excerpts/f01_pdn_twice.txt``.

Cause. The grid script ended with its own ``pdngen``, and the stock power grid
step runs ``pdngen`` again after it sources the script. The second run found
the shapes of the first in place and reported every region as an unconnected
channel. The same grid built once, in a separate session on the floorplan
with taps, showed no channel and no error, with and without the macro grid.

Fix. The grid script now only defines the grid, and the check of both supply
nets moved to a hook after the step (``flow/pdn_check.tcl``). The next run
built the grid with every shape of VDD and VSS connected.

The database of this run was not kept, because it was built in
``build/flow`` before runs had folders of their own.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
   * - f01_pdn_twice
     - Floorplan, failed at the power grid
   * - p01_l_outline
     - Detailed placement
