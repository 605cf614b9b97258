c01_clock_report
================

The clock report was first run on r04_reset, the latest layout after the
clock tree, with ``make check-clocks CLOCK_RUN=r04_reset``. It read the final
DEF and SPEF of that run at SS with propagated clocks and took about 7 s. The
port registers are the registers on a timing path from a data input or to an
output. The clock and reset inputs, ``scan_en`` and ``scan_mode`` are left
out. Each port register must arrive within the larger of 5% of the period and
30 ps of the mean arrival of all registers of its clock, because the port
budgets count from that mean. That bar is 47.05 ps for ``core_clk`` and
125 ps for ``fabric_clk``.

Results
-------

.. list-table:: r04_reset at SS
   :header-rows: 1

   * - Clock
     - Registers
     - Count
     - Arrival min, mean, max (ps)
     - Span (ps)
     - Farthest from the mean (ps)
     - Bar (ps)
   * - ``core_clk``
     - all
     - 5,667
     - 202.4, 213.6, 225.6
     - 23.2
     -
     -
   * - ``core_clk``
     - port
     - 411
     - 203.4, 213.4, 218.8
     - 15.4
     - -10.3 (``u_stall.ev_framer_stall``)
     - 47.05
   * - ``fabric_clk``
     - all
     - 90
     - 110.3, 113.4, 114.5
     - 4.1
     -
     -
   * - ``fabric_clk``
     - port
     - 83
     - 110.6, 113.6, 114.5
     - 3.9
     - -2.8 (``u_ahb_regs.u_ack_sync.meta``)
     - 125

The check passed. The twelve SRAM clock pins arrive 90.9 to 117.4 ps after
the mean of the ``core_clk`` registers, and outside the range of the
registers. Their clock gates are balanced with the registers (199.8 to
218.7 ps at the gate clock input), so the offset is the delay of each wrapper's
ICGx2 cell into the macro clock pin. The report shows this without a bar,
and the slack checks time every SRAM path with it.

.. code-block:: text

   SRAM clock pin                                              Gate ps    At ps From mean
   u_grid_buffer.g_bank[0].u_sram.u_macro/clk                    217.0    326.6    +113.0
   u_sender.g_bank[0].u_bank.u_macro/clk                         199.8    304.5     +90.9
   u_weight_buffer.g_bank[1].g_parity[1].u_sram.u_macro/clk      213.0    331.0    +117.4

Earlier layouts and sign-off
----------------------------

The same report on the two earlier routed layouts, and the sign-off clocks
check of r02_route (``build/signoff/r02_full``) and of r04_reset
(``build/signoff/r04_layout``), are given below for comparison.

.. list-table:: ``core_clk`` port registers at SS
   :header-rows: 1

   * - Layout
     - Mean of all registers (ps)
     - Farthest port register from the mean (ps)
     - Port registers
   * - r02_route, this report
     - 206.6
     - -11.3 (``u_enable_sync.q``)
     - 411
   * - r02_route, sign-off
     - 209.7
     - 11.6 (``u_enable_sync.q``)
     - 411
   * - r03_grid, this report
     - 213.8
     - +9.2 (``u_sender.sec_tdata[56]``)
     - 411
   * - r04_reset, this report
     - 213.6
     - -10.3 (``u_stall.ev_framer_stall``)
     - 411
   * - r04_reset, sign-off
     - 214.0
     - 10.5 (``u_stall.ev_framer_stall``)
     - 411

On both layouts the report found as many port registers as sign-off and the
same worst register for both clocks. For ``fabric_clk`` there are 83 port
registers, and the worst is 2.8 ps from the mean on r04_reset here against
3.4 ps at sign-off. The mean is up to 3 ps lower here, because sign-off
extracts the parasitics again and this report reads the flow's SPEF.

Failures seen
-------------

The report was run on bad inputs to see it fail:

* On the placed DEF of r03_grid it stopped with ``core_clk has no clock tree
  (1287 loads on its port net)``.
* With ``CLOCK_BAR_PERCENT=0.5 CLOCK_BAR_PS=5`` on r03_grid, it failed with
  ``core_clk port register u_sender.sec_tdata[56]$_DFFE_PP_ is +9.2 ps from
  the mean (bar 5.0 ps)``.
* A missing layout failed with ``cannot read``, and a bar looser than
  sign-off's (``CLOCK_BAR_PS=60``) was refused.

What was not checked
--------------------

Only the SS corner and the functional mode were measured. Sign-off also holds
the port registers to the bar at TT and FF and in the shift mode. The clock
tree layout of r04_reset (``cts.def``) has no SPEF, so a report on it would
rest on wires estimated from placement, which gave a mean about 40 ps higher
than the extracted one on r03_grid. The SRAM timing rests on their typical
views, so the SRAM arrivals are estimates.
