p01_l_outline
=============

The first placement on the rectilinear L outline, with scan flops in, the
chains stitched, macros placed by the data flow and the full power grid. It
runs at SS in the functional mode, with 5% derates on cells and nets, 10% on
the SRAMs, 30 ps of setup uncertainty and ideal clocks. It was built with
``make place picture RUN=p01_l_outline`` into ``build/p01_l_outline/``.

.. image:: p01_l_outline.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - Setup WNS
     - 10.2 ps
     - -47 ps or better
   * - Setup TNS
     - 0.0 ps
     -
   * - Hold WNS (ideal clocks)
     - 19.4 ps
     -
   * - Final global placement overflow
     - 0.0987
     -
   * - Cells, without taps and macros
     - 34,379, 5,229.0 um2
     -
   * - Placed utilization of the L
     - 53.7%
     -
   * - SLVT share of the cells
     - 8.3%
     - 28% at most
   * - Scan chains
     - 7 of 809 or 810 flops on ``core_clk``, 1 of 87 on ``fabric_clk``
     -

The floorplan check, the placed-layout checks, the equivalence check with
``scan_en`` at 0 and the early sign-off run all passed.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          23 of 23 items passed
   check_floorplan: all checks passed

The equivalence check ended with exit code 0
(``tools/excerpts/p01_l_outline.txt``).

Worst paths
-----------

The worst register paths are the adder stages of the array: from the partial
sums of the multiply-accumulates (``u_cmac.partial_*``) to the 31-bit sum
(``half_i``, ``half_q``), and from the weight operand registers to the partial
products. They leave 10 to 25 ps.

.. code-block:: text

   u_array.g_row[1].g_layer[3].u_cmac.partial_q_low[0] -> u_array.g_row[1].half_q[58]      10.2
   u_array.g_row[1].g_layer[2].u_cmac.weight_q[6] -> ...u_cmac.partial_i_high[21]          20.9
   u_array.g_row[0].g_layer[3].u_cmac.partial_i_low[9] -> u_array.g_row[0].half_i[58]      21.6

The launching flops are SDFHx1 with 10 to 15 fF of load, so 100 to 140 ps of
each path is clock to output. The flow sizes no flop at placement, and the
clock tree and routing are still to come, so these paths hold almost no
margin for them.

The reset ports also head the report, as bounded paths of 941 ps. In the
netlist the scan bypass multiplexer of the reset synchronizer is merged into
the ready gating, so the case analysis on ``scan_mode`` does not cut the path
from ``core_rst_n`` to ``wgt_tready``, ``desc_tready`` and registers of the
sender. The worst of them leaves 114.6 ps.

Checks seen to fail
-------------------

The floorplan check was run once on a copy of this DEF with output bank 1
moved 2.5 um towards the notch edge and ``grid_tdata[5]`` moved to the bottom
edge, and failed on both:

.. code-block:: text

   FAIL u_sender.g_bank\[1\].u_bank.u_macro is closer than 5.0 um to an edge of the L
   FAIL port grid_tdata[5] at 60.00 0.00 is not on the left edge
   check_floorplan: 2 failures

The placed-layout check was run once with a copy of the functional
constraints that lacked the input delay of ``core_rst_n`` and named a port
that does not exist. It failed on the unconstrained endpoint, and the make
step fails on the timer's message for the unmatched name.

What was not checked
--------------------

Hold at placement is judged with ideal clocks and means little. No clock tree,
routing or extraction was run, so there is no DRC count. The channels between
the layer banks and between the weight SRAMs are still nearly empty of cells,
because the placer spreads the logic by wire length. The fast corner and the
shift mode were not timed in the flow. The failure branches of the placed-layout
check for an illegal macro and an unconnected supply pin were not provoked.
