f6_trial
========

This run repeated the clock tree and global routing of r06_signoff on its
placed database, with the SRAM clock pins left on their clock gates while the
tree is built. The folder of r06_signoff was copied to ``build/f6_trial``, and
``make cts`` and ``make grt`` were run with ``-o`` on the synthesis, floorplan
and placement targets, so that only the clock tree and the stages after it
were built again, with 6 threads (r06_signoff used 8).

Cause
-----

The tree hook took the twelve SRAM clock pins off their clock gates before the
tree was built and put them back afterwards. Each gate then had no load while
the tree was balanced, so its clock input was timed like a register, and the
gate with the macro clock pin behind it added 96 to 132 ps on top. The
registers that write and address the SRAMs launched that much before the
macros captured, and hold repair padded most SRAM inputs.

.. code-block:: text

   r06_signoff, 4_cts at SS, mean of the core_clk registers 231.8 ps
   u_grid_buffer.g_bank[0].u_sram.u_macro/clk   gate 238.2 ps  pin 349.0 ps  +117.1 ps
   u_sender.g_bank[0].u_bank.u_macro/clk        gate 222.8 ps  pin 327.9 ps   +96.1 ps

Hold repair after the tree inserted 5,244 buffers
(``tools/excerpts/f6_trial.txt``).

Fix
---

``flow/cts_pre.tcl`` no longer takes the pins off, and ``flow/cts_post.tcl``
no longer connects them. The tree builder counts the gate and the macro load,
puts a BUFx16f behind each SRAM clock gate and balances the macro pin with the
registers. Each macro is still clocked only through its own gate.

.. code-block:: text

   f6_trial, 4_cts at SS, mean of the core_clk registers 241.7 ps
   u_grid_buffer.g_bank[0].u_sram.u_macro/clk   gate 197.6 ps  pin 230.9 ps   -10.8 ps
   u_sender.g_bank[0].u_bank.u_macro/clk        gate 194.7 ps  pin 228.0 ps   -13.7 ps

Hold repair after the tree then inserted 2,318 buffers.

Hold buffers are sorted by the pin at the end of their chain.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06_signoff
     - f6_trial
   * - SRAM clock pins from the register mean at SS, after the tree
     - +96 to +132 ps
     - -15 to +6 ps
   * - Hold buffers after the tree
     - 5,244
     - 2,318
   * - of which at SRAM inputs
     - 2,660
     - 542
   * - of which at flop D and SI pins
     - 1,522
     - 1,443
   * - Hold buffers after global routing, in all
     - 6,738
     - 3,930
   * - of which at SRAM inputs
     - 2,872
     - 779
   * - Cells after global routing
     - 40,954
     - 37,683
   * - Cell area after global routing
     - 5,879.7 um2
     - 5,565.8 um2
   * - Setup WNS after the repair at the tree, at global route
     - 17.3 ps, 11.1 ps
     - 20.2 ps, 10.9 ps
   * - ``core_clk`` register span at SS (placement estimate, global route)
     - 22.4 ps
     - 37.4 ps
   * - Port register farthest from the mean (bar 47.1 ps)
     - +12.4 ps
     - +14.2 ps
   * - Clock buffers on ``core_clk``
     - 278
     - 275

The arrival figures come from ``make check-clocks`` on ``grt.def`` of each
run, with wires estimated from placement.

Four rows
---------

The same comparison was made on the four-row placement of run f5_pins
(``build/f6_four``), with the clock tree step run once with each pair of hooks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pins taken off
     - Pins on their gates
   * - Hold buffers after the tree
     - 6,124
     - 3,242
   * - of which at SRAM inputs
     - 2,235
     - 221
   * - ``core_clk`` tree skew (tree builder's report)
     - 25.0 ps
     - 19.8 ps
   * - Setup WNS after the repair at the tree
     - 16.5 ps
     - 16.3 ps

On the routed four-row layout of run f4_flow, with its extracted parasitics,
``make check-clocks`` put the twelve SRAM clock pins 6.4 ps before to 5.9 ps
after the mean of the ``core_clk`` registers at SS, and the sign-off clocks
check passed (16 of 16 items, register skew 34.4 ps, port skew 15.5 ps). Its
slack check passed with 3.7 ps of hold at FF, on a weight SRAM data input.

What was not checked
--------------------

The two-row run stopped after global routing. The register span grew from 22
to 37 ps there, because the tree now holds the SRAM branches as well. The
hold buffer count of a full four-row run from the same start, with and without
the change, was not compared after routing. The SRAM timing uses typical
views, so the SRAM hold figures are estimates.
