k01_channel_blockage
====================

Release 1.2 left rows of 0.38 um between the backs of weight bank 1 (even)
and weight bank 0 (odd), which stand 4.4 um apart with a 2 um row halo on
each side. Placement put logic there, and the spare stage's coverage left
those rows out. These two builds take the product's layout with the channel
blocked from the floorplan on. Both were built with ``make final views`` on
8 threads, p1 at 5e0510b (without the port buffer move) and p2 at 3bbefff
(its views written again at 300b052), and their power was read with the
sign-off command's power check alone (``--only power``).

Cause and fix
-------------

The taps step now measures every row piece that the macro halos leave, finds
the channels between two macros or between a macro and the core edge whose
pieces are shorter than 2 um, covers each with a hard placement blockage and
removes its rows and end caps. The width of 2 um holds the widest spare cell
(the scan flop, 1.35 um) and the two end caps, and is set once as
``MIN_ROW_PIECE`` in the layout settings. Only the channel between the weight
pairs qualifies; the row pieces of 2.11 to 2.48 um along the core edges stay
placeable. ``make check-floorplan`` fails on a placeable row piece shorter
than 2 um and on a logic cell under a hard blockage. On the floorplan of
r16_release it fails as it should:

.. code-block:: text

   3618 row pieces, 0 covered by 0 hard placement blockages
   shortest placeable row piece 0.378 um, the limit 2.000 um
   FAIL 327 placeable row pieces shorter than 2.00 um
   check_floorplan: 1 failures

On p2 the taps step and the spare stage print:

.. code-block:: text

   channels: blockage 218.464 4.320 222.912 92.610 between u_weight_buffer.g_bank[1].g_parity[0].u_sram.u_macro and u_weight_buffer.g_bank[0].g_parity[1].u_sram.u_macro, row pieces 0.378 um
   channels: 327 row pieces and 654 endcaps removed from the blocked channels
   spares: 25092 free bins of 1 um, 0 on rows too short for a cluster, 8997 placed cells carry a unit name
   spares: 82 clusters (27 with the datapath mix), 1010 cells, 98.7 um2, 1.16% of 8542.5 um2 of cells

g6_short_rows, which removed the same rows after global placement, came out
at +24.3 ps. Its worst paths were in the array and the sender, which a
different placement of the whole array moves by several ps either way; the
loss did not come from the rows. Blocking the channel from the floorplan
on lets global placement see it from the start, and p1 came out at
+42.6 ps and p2 at +28.6 ps.

Two faults came to light on the way:

* p1 first stopped in the clock tree stage. The chain order script traced
  each scan output back through any single-input cell, inverters included,
  and then found an odd number of inverters between the last flop and the
  port, where repair had put an inverter pair. The trace now stops at an
  inverter, so that the new last flop's tap has the parity of the old one
  (commit 5e0510b).
* p1 failed ``make check-liberty`` at SS on ``scan_in[1]`` by 6.83 ps
  (runs/k02_liberty_models.rst). Global placement had pulled that port's
  buffer 98 um into the block. After global placement the port buffers are
  now moved to the core edge beside their pins (``flow/port_buffers.tcl``),
  which p2 has.

Result
------

.. code-block:: text

   p1: eco func before setup_slow 42.6 hold_slow 33.9 setup_fast 243.0 hold_fast -1.1
   p1: eco func after  setup_slow 42.6 hold_slow 33.9 setup_fast 243.0 hold_fast 13.5
   p2: eco func before setup_slow 28.6 hold_slow 33.1 setup_fast 240.5 hold_fast 7.3
   p2: eco func: nothing fails, the design is left as it is
   p1: figures: power_mw=72.056
   p2: figures: power_mw=72.121

.. list-table::
   :header-rows: 1

   * - Figure
     - r16_release
     - p1
     - p2
   * - Setup at SS, functional mode (ps)
     - +28.3
     - +42.6
     - +28.6
   * - Hold at FF (ps)
     - +12.2
     - +13.5
     - +7.3
   * - Power on the workload (mW, estimate)
     - 72.126
     - 72.056
     - 72.121
   * - Cell area (um2)
     - 8,865.2
     -
     - 8,844.9
   * - SLVT share, hold buffers
     - 5.1%, 2,979
     - 3.5%, 2,438
     - 4.9%, 2,873
   * - Spare distance (um)
     - 22.6
     - 22.5
     - 22.2
   * - Global routing overflow (tracks)
     - 8
     - 1
     - 1
   * - Placeable row pieces under 2 um
     - 327
     - 0
     - 0
   * - Largest model difference, SS and FF (ps)
     - 203.5, 120.9 (resets)
     - 6.83 (``scan_in[1]``), 3.81
     - 4.33 (``scan_in[1]``), 3.71

The setup and hold figures of p1 and p2 are the ECO stage's, on the same
extraction as sign-off's. The overflow fell from 8 tracks to 1, under the 2
of release 1.1: the nets that crossed weight bank 0 on M6 came from array
cells in the pin channel of the even weight banks, and with the back channel
blocked the array no longer spreads there. No sign-off run was made on p1 or
p2 beyond the power check. The release run builds p2's layout again
(runs/release_1_3.rst).
