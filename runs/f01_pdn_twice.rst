f01_pdn_twice
=============

The first floorplan on the L outline stopped in the power grid step.

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (254.3400, 181.4490) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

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
