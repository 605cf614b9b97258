r02_route
=========

The first routed layout that reached a GDS, with the pin and compressor SRAM
fixes of r01_route. It was built with ``make final views RUN=r02_route`` and
judged by one whole sign-off run, ``signoff run signoff/pyrope_prec.toml -D
run=r02_route -j 4 --out build/signoff/r02_full``, which took 40 minutes.

.. image:: r02_route.png

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - Setup slack, worst of modes (SS, FF)
     - 19.2 ps, 197.5 ps
     - 0 or more
   * - Hold slack, worst of modes (SS, FF)
     - 29.0 ps, 7.1 ps
     - 0 or more
   * - Clock latency and skew of ``core_clk`` (SS)
     - 210 ps, 27.7 ps
     -
   * - Clock slew at the registers (TT)
     - 44.6 ps
     - 60 ps at most
   * - Cells without fill and taps, cell area
     - 42,157, 5,960.8 um2
     -
   * - Hold buffers
     - about 8,200
     -
   * - SLVT share of the cells
     - 9.5%
     - 28% at most
   * - Power on the workload
     - 65.3 mW, of it 49.2 mW in the SRAMs
     -
   * - Static IR drop, VDD and VSS
     - 3.44%, 4.68%
     - 2% at most
   * - Global route overflow, router markers at sign-off, DRC rules broken
     - 0, 0, 0
     -

Passed: lock, design, size, equiv, rtl, mutants, placement, macros, grid,
routing, lvs, drc, power, corners, parasitics, slack, clocks, sdc,
constrained, exceptions and goals (8.0 cycles per resource element).

Failures
--------

.. code-block:: text

   FAIL  structure    fail unread_input: 34 unread inputs not listed under [[allow]]
   FAIL  crossings    fail unlisted/func: 1054 crossings with no [[crossing]] entry: core_rst_n
                      (asynchronous) to u_core_in_reset_sync.meta (fabric_clk), core_rst_n
                      (asynchronous) to u_weight_buffer.u_beat_gate.u_icg.ENA (core_clk) ...
   FAIL  electrical   fail slew/func/SS: 9 pins over; worst rebuffer732/A 0.348 ns (at most 0.32)
   FAIL  ir           fail drop/VDD: 3.4357 % (at most 2), 24 mV at hold11369 (102.357, 71.01)
                      fail drop/VSS: 4.6789 % (at most 2), 32.8 mV at g_compressor[1].u_compressor.u_sram.u_macro
   FAIL  bench        fail run/test=backpressure,seed=1: ERROR: too few stall runs through an antenna pair
   ERROR record       runs/signoff.csv has no row for pyrope_prec
   SIGNOFF FAIL pyrope_prec (not signed off)

The failing bench run also fails coverage and both gate-level simulations,
on the RTL as well as on the netlists. It is a check of stall coverage inside
the testbench, not a fault of the layout.

Causes and fixes
----------------

Unread inputs and crossings were not yet listed. The 34 unread inputs are the
weight bits 127:96, descriptor bit 63 and ``ahb_htrans[0]``, which the
specification ignores, and are now listed under ``[[allow]]``. The
crossings are listed by scheme. With them, an ``--only structure,crossings``
run on this layout (``build/signoff/r02_cross``) left only the core reset.

The core reset reached 642 core registers and clock-gate enables past its
synchronizer. Synthesis maps the scan bypass multiplexer of
``u_core_reset_sync`` to one OA222 with a consensus term:

.. code-block:: text

   OA222x2 _35655_ (A1 ~scan_mode, A2 ~core_rst_n, B1 scan_mode, B2 ~sync_n, C1 ~core_rst_n, C2 ~sync_n)

The third term is redundant, but with ``scan_mode`` held at 0 it keeps
``core_rst_n`` structurally on the synchronized reset. Writing the
multiplexer as gates in the RTL and barring late forms in synthesis were both
tried in a scratch synthesis and gave the same cell. The floorplan hook
``flow/reset_bypass.tcl`` now rebuilds that cell as an AO22 and marks it
dont_touch. The fabric synchronizer was mapped to an AO32 without the term.

The slew faults lie on the ``scan_en`` buffer tree, where an INVx1 drives
eight INVx4 (22 fF). The constraints hold ``scan_en`` at 0, so the repairs
saw no slew there and left the tree undersized. After the tree the flow now
lifts the case analysis on ``scan_en`` and sets a false path from it, so that
the repairs size its tree without timing it.

The drop peaks at the compressor SRAMs, whose Liberty clock power (3.9 mW
each) and sign-off macro power (2 mW) enter through the M5 straps that cross
them. The SRAMs draw 49 of the 65 mW. The M5 and M6 straps were at a pitch of
10.8 um and M7 at 21.6 um, so each compressor SRAM was fed by one M5 strap per
net. The grid's own analysis at placement was used to compare variants
(drop of VDD and VSS, with the workload's SRAM power and default activity):

.. list-table::
   :header-rows: 1

   * - Grid
     - Drop at placement
   * - As built (M5 10.8, M6 10.8, M7 21.6 um)
     - 5.47%, 6.51%
   * - M5 at 5.4 um and M5 straps over the SRAMs at 2.16 um
     - 4.83%, 4.88%
   * - M6 at 5.4 um and M7 at 10.8 um
     - 3.30%, 3.51%
   * - All three
     - 1.49%, 1.65%
   * - All three, and M8 at 10.8 um
     - 1.24%, 1.39%

The grid now has all three changes (run r03_grid). M8 was left at 21.6 um,
because the three lower layers already bring the drop under the limit with
the estimate's margin.

What was not checked
--------------------

The section pins still carry 182 markers of the router against the notch,
which the sign-off router check does not count. Timing rests on the typical
SRAM views with a 10% derate, so SRAM paths are estimates. The full run was
made before the fixes above, and the record file was not written.
