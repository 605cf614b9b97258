f4_flow
=======

This run built the four-row design from synthesis to the final database
(``make final RUN=f4_flow``, 6 threads, 2.4 minutes) with the scan bypass of
both reset synchronizers instantiated as a kit cell in the RTL, and without the
floorplan hook that had rebuilt it in the layout database.

Cause
-----

Synthesis maps the written bypass multiplexer ``scan_mode ? ~rst_n : ~sync_n``
of the core synchronizer to an OA222 with a redundant consensus term (r02_route).
With ``scan_mode`` at 0 that term still joins the raw reset to the synchronized
reset, which the sign-off crossings check rejects. The hook found that cell by
its pattern and rebuilt it as an AO22, and went on without a word where the
pattern matched nothing, so a change of mapping would have reached sign-off
unrepaired. The fabric synchronizer was mapped to an AO32 that the hook left
alone.

Fix
---

``rtl/prec_reset_sync.sv`` instantiates ``AO22x2_ASAP7_75t_R`` as
``u_bypass`` (A1 ``scan_mode``, A2 the raw reset, B1 the inverted
``scan_mode``, B2 the synchronized reset). ``tb/cells`` holds its simulation
model for the testbench. The floorplan hook marks both bypass cells dont_touch
and stops when it does not find exactly two, because the repairs may rebuild
logic put in by hand. ``flow/reset_bypass.tcl`` is removed.

The synthesized and the final netlists hold both cells as written:

.. code-block:: text

   AO22x2_ASAP7_75t_R \u_core_reset_sync.u_bypass  (.A1(scan_mode), .A2(_022446_), .B1(_011847_), .B2(_008826_), .Y(_035894_));
   AO22x2_ASAP7_75t_R \u_fabric_reset_sync.u_bypass  (.A1(scan_mode), .A2(_011849_), .B1(_011847_), .B2(_008829_), .Y(_012193_));

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run ... --only crossings,equiv -D run=f4_flow``
     - crossings 8 of 8 passed, equiv 6 of 6 passed
   * - ``make equivalence RUN=f4_flow`` (placed netlist against the RTL)
     - equivalent
   * - ``make check-reset``
     - RESET PASS, no control output unknown after the resets
   * - ``tests/run_bench.sh`` (Verilator, all 12 runs)
     - 12 passed, ``cycles_per_re`` 4.752
   * - ``tests/run_bench.sh --sim``, ``core_reset`` and ``both_resets``
     - 2 passed
   * - Router markers after detailed routing
     - 0
   * - ``signoff run ... --only slack -D run=f4_flow``
     - 36 of 36 passed, setup 26.9 ps at SS, hold 3.7 ps at FF

The same RTL with the written multiplexer (run f5_pins) is the comparison
below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Written multiplexer
     - Instantiated cell
   * - Synthesized cells
     - 52,955
     - 50,753
   * - Synthesis estimate of the clock
     - met, 3 ps to spare
     - missed by 102 ps
   * - Setup WNS after the tree, at global route
     - 16.3 ps, 11.2 ps
     - 16.9 ps, 12.1 ps
   * - Cells after routing
     - 62,814
     - 60,619

Synthesis now estimates its latest path from ``u_core_reset_sync.sync_n``
through the bypass cell, an inverter and the gating of ``desc_tready``, and
cannot resize the cell. Its netlist has 2,202 fewer cells, and its worst
register path on its own fan-out model is 30 ps later (-162.8 ps against
-132.2 ps). The layout repairs both, and setup at global route is as good as
before.

What was not checked
--------------------

The hold slack of 3.7 ps at FF is on a weight SRAM data input
(``u_weight_buffer.beat_data[93]`` to ``wd_in[93]``), against 8.8 ps in
r06_signoff, and rests on the typical SRAM view. The rest of the sign-off
command (bench and gate-level runs, layout, decks, power) was not run on this
layout.
