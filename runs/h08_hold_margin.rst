h08_hold_margin
===============

Run r07_signoff passed with 3.7 ps of hold slack at FF, on paths from the
weight input register ``u_weight_buffer.beat_data`` to the write data pins of
the weight SRAMs. The repairs after the clock tree and on the global routes
aim at ``HOLD_SLACK_MARGIN`` above the requirement, which was 10 ps, and the
sign-off timing on the extracted routes read about 6 ps less than the repair
had seen. A chip that times this block flat loses a few more picoseconds of
hold inside it, so 3.7 ps left too little for integration.

.. code-block:: text

   r07_signoff, sign-off hold at FF, func mode
   u_weight_buffer.beat_data[93]$_DFF_P_/QN -> ...g_bank[1].g_parity[0].u_sram.u_macro/wd_in[93]
     data arrival 205.1 ps, library hold time 50.0 ps, slack 3.7 ps

Fix
---

``HOLD_SLACK_MARGIN`` in ``flow/cts.mk`` is now 20 ps. Nothing else changed.
The run was made with ``make final RUN=h08`` on 8 threads from the committed
files, and sign-off's slack check alone was run on its routed design
(``signoff run ... --only slack``).

.. list-table::
   :header-rows: 1

   * - Figure
     - r07_signoff
     - h08_hold_margin
   * - Hold slack at FF (sign-off)
     - +3.7 ps
     - +14.2 ps
   * - Hold slack at SS (sign-off)
     - +18.3 ps
     - +35.6 ps
   * - Setup slack at SS (sign-off)
     - +26.9 ps
     - +30.3 ps
   * - Hold buffers after the tree and on the global routes
     - 3,103 and 2,123
     - 5,782 and 1,721
   * - Placed cells, without fill, taps and macros
     - 60,619
     - 62,807
   * - Standard cell area, without fill and taps
     - 9,006.5 um2
     - 9,179.2 um2
   * - Global routing overflow at the end, against the adjusted capacity
     - 0
     - 3 tracks on 3 edges, all with free tracks
   * - Detailed routing violations
     - 0
     - 0

The worst hold path at FF is still a weight SRAM write data pin, now with
14.2 ps. The 2,277 added buffers are the price of the margin, about 4% of the
placed cells. Only the slack check was run on this layout. The full sign-off
of the setting is the next ``make signoff`` run.
