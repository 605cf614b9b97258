Release 1.4
===========

Release 1.4 of ``pyrope_prec`` is commit 0c3c565. It adds a derivative of the
same netlist on a rectangle of 178.20 um by 249.48 um, Liberty models of the
scan shift mode for every layout with the block's derates carried in every
model, closure timing on the timer that the sign-off command runs, and a GDS
without time stamps. The RTL is that of the freeze (dcd52fa). The product's
and the grade's layouts are those of release 1.3: their netlists, SPEF and
pictures are identical.

Runs
----

The release run r20 built the commit from a fresh clone in an empty build
folder, on 8 flow threads and 6 sign-off jobs, with every layout in the same
build. The product took 54 minutes from synthesis to the end of its checks::

   make signoff RUN=r20 TOOL_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record

The grade's and the derivative's layouts were built beside it (``make final
views RUN=r20 GRADE=1125 TOOL_THREADS=8``, 12 minutes, and ``make final views
RUN=r20 OUTLINE=rect TOOL_THREADS=8``, 13 minutes), and their sign-off runs
followed, 43 and 44 minutes each::

   make signoff RUN=r20 GRADE=1125 TOOL_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record
   make signoff RUN=r20 OUTLINE=rect TOOL_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record

All three ran from 16:36 to 17:52 on 25 December 2026. The derivative's
``check-same-netlist`` read the product's synthesis of the same build. The
three runs wrote their figures to ``runs/signoff.csv`` (``record``), under
``pyrope_prec``, ``pyrope_prec_1125`` and ``pyrope_prec_rect``, and every
figure came out equal to the committed one, so the file did not change.
``make closure-report`` then ran on each layout, and ``make closure-headroom``
on the grade and the derivative.

Product
-------

.. code-block:: text

   SIGNOFF PASS pyrope_prec: 30 passed; not applicable: frozen, antenna, levels, record

   slack | setup/func/SS  0.029203 ns (at least 0), u_array.g_row[1].g_layer[2].u_cmac.layer_i[13]$_DFF_P_/QN to u_array.g_row[1].g_layer[2].u_cmac.partial_i_low[22]$_DFF_P_/D
   slack | setup/func/FF  0.25626 ns (at least 0), wgt_tvalid to u_weight_buffer.ready$_SDFF_PP0_/D
   slack | hold/func/SS  0.033126 ns (at least 0), u_array.g_row[2].g_layer[0].u_cmac.weight_q[8]$_DFF_P_/QN to u_array.g_row[2].g_layer[0].u_cmac.weight_i[9]$_DFF_P_/SI
   slack | hold/func/FF  0.010777 ns (at least 0), u_weight_buffer.beat_data[87]$_DFF_P_/QN to u_array.g_row[1].g_layer[3].u_cmac.weight_q[4]$_DFF_P_/SI
   slack | setup/shift/SS  0.55477 ns (at least 0), u_counters.snap_data[5]$_DFF_P_/QN to u_ahb_regs.ahb_hrdata[5]$_DFF_P_/D
   ir | drop/VDD  1.3506 % (at most 2), 9.45 mV at g_compressor[1].u_compressor.u_sram.u_macro (131.212, 77.424)
   clocks | port_skew/func/SS/core_clk  0.011282 ns (at most 0.04705), u_sequencer.beat_data[30]$_DFF_P_/CLK at 0.2269, mean 0.2382; 0 of 410 port registers over
   goals | cell_area_um2  8844.9 (at most 8900)
   goals | power_mw  72.121 (at most 72.2)
   goals | setup_slack_ns  0.029203 (at least 0.025)
   goals | ir_drop_pct  1.3506 (at most 1.45)
   PASS  rebuilt      10 of 10 items passed, 3 s

The project's checks that ``make signoff`` runs after the command all passed:
check_floorplan (53.6% placed, shortest row piece 2.106 um, no logic under
the blockage), SCAN PASS (8 chains), RESET PASS, check_cells (4.9% SLVT,
2,873 hold buffers), check-clocks (11.3 ps), check_spares (1,010 cells,
98.7 um2, 1.12%, 22.2 um), check-spef (0.00 ps) and check-liberty in both
modes (4.33 ps at ``scan_in[1]`` at SS, 2.55 ps at FF).

1.125 GHz grade
---------------

.. code-block:: text

   SIGNOFF PASS pyrope_prec_1125: 31 passed; not applicable: antenna, levels, record

   slack | setup/func/SS  0.027383 ns (at least 0), g_compressor[0].u_compressor.u_sram.u_macro/rdata_out[47] to g_compressor[0].u_compressor.mantissa[421]$_DFF_P_/D
   slack | setup/func/FF  0.22825 ns (at least 0), wgt_tvalid to u_weight_buffer.ready$_SDFF_PP0_/D
   slack | hold/func/SS  0.027608 ns (at least 0), u_array.g_row[0].g_layer[1].u_cmac.weight_i[8]$_DFF_P_/QN to u_array.g_row[0].g_layer[1].u_cmac.weight_q[8]$_DFF_P_/SI
   slack | hold/func/FF  0.010701 ns (at least 0), u_sender.fifo_data[117]$_DFFE_PP_/QN to u_array.g_row[2].g_layer[2].u_cmac.partial_i_high[18]$_DFF_P_/SI
   ir | drop/VDD  1.4071 % (at most 2), 9.85 mV at g_compressor[1].u_compressor.u_sram.u_macro (131.212, 77.424)
   frozen | pins  0 changes
   frozen | pin_order  0 changes
   frozen | outline  0 changes
   goals | power_mw  74.645 (at most 76)
   goals | cell_area_um2  9032 (at most 9100)
   goals | setup_slack_ns  0.027383 (at least 0.01)
   closure-headroom: shortest period 861.5 ps (0.08 ps), 27.38 ps at 888.8 ps

Every project check passed on the grade too: check_floorplan, SCAN PASS,
RESET PASS, check_cells (8.3% SLVT, 2,829 hold buffers), check-clocks
(11.6 ps), check_spares (1,018 cells, 99.3 um2, 1.10%, 23.2 um), check-spef
(0.00 ps), check-liberty in both modes (3.09 ps at ``scan_out[0]`` at SS,
2.83 ps at ``grid_tready`` at FF) and check-dropin.

Rectangular derivative
----------------------

.. code-block:: text

   SIGNOFF PASS pyrope_prec_rect: 30 passed; not applicable: frozen, antenna, levels, record

   slack | setup/func/SS  0.036257 ns (at least 0), u_array.g_row[0].g_layer[0].u_cmac.weight_i[3]$_DFF_P_/QN to u_array.g_row[0].g_layer[0].u_cmac.partial_i_low[15]$_DFF_P_/D
   slack | setup/func/FF  0.27209 ns (at least 0), sec_tready to u_sender.fifo_count[1]$_SDFF_PP0_/D
   slack | hold/func/SS  0.028412 ns (at least 0), u_array.g_row[1].g_layer[1].u_cmac.layer_q[1]$_DFF_P_/QN to u_array.g_row[1].g_layer[1].u_cmac.layer_q[2]$_DFF_P_/SI
   slack | hold/func/FF  0.010177 ns (at least 0), u_array.g_row[1].g_layer[1].u_cmac.layer_q[1]$_DFF_P_/QN to u_array.g_row[1].g_layer[1].u_cmac.layer_q[2]$_DFF_P_/SI
   slack | setup/shift/SS  0.54773 ns (at least 0), u_counters.snap_data[75]$_DFF_P_/QN to u_ahb_regs.ahb_hrdata[4]$_DFF_P_/D
   ir | drop/VSS  1.2984 % (at most 2), 9.09 mV at g_compressor[0].u_compressor.u_sram.u_macro (120.82, 131.04)
   clocks | port_skew/func/SS/core_clk  0.0072578 ns (at most 0.04705), u_sender.sec_tdata[6]$_DFFE_PP_/CLK at 0.2369, mean 0.2441; 0 of 411 port registers over
   goals | die_width_um/min  178.2 (at least 178.19)
   goals | die_height_um/max  249.48 (at most 249.49)
   goals | die_area_um2  44457 (at most 44458)
   goals | power_mw  71.967 (at most 72.2)
   goals | cell_area_um2  8808 (at most 8900)
   goals | setup_slack_ns  0.036257 (at least 0.025)
   goals | ir_drop_pct  1.2984 (at most 1.45)
   PASS  rebuilt      10 of 10 items passed, 4 s
   closure-headroom: shortest period 904.8 ps (0.06 ps), 36.26 ps at 941.0 ps

Every project check passed on the derivative: check_floorplan with its own
outline and edge map (53.6% placed, shortest row piece 2.322 um, no logic
under the two blockages, 306 ports on the left, 131 on the bottom and 91 on
the right edge), SCAN PASS, RESET PASS, check_cells (4.6% SLVT, 2,326 hold
buffers), check-clocks (7.2 ps), check_spares (959 cells, 93.5 um2, 1.06%,
22.6 um), check-spef (0.00 ps), check-liberty in both modes (3.20 ps at
``sec_tuser[14]`` at SS, 3.06 ps at ``sec_tuser[3]`` at FF),
check-same-netlist (its synthesized netlist is the product's) and
test-check-floorplan (a port moved off its edge fails the check). Its ECO
stage resized one cell for a slew miss and left no router marker.

Integration hold and overflow
-----------------------------

``make closure-report`` on each layout of r20, on the timer that the sign-off
command runs:

.. list-table::
   :header-rows: 1

   * - Hold at FF, worst path
     - Product
     - Grade
     - Derivative
   * - From input ports
     - 21.2 ps
     - 21.3 ps
     - 19.9 ps
   * - To output ports
     - 71.6 ps
     - 65.8 ps
     - 67.6 ps
   * - Into SRAM inputs (estimate)
     - 21.4 ps
     - 24.6 ps
     - 16.7 ps
   * - Global routing overflow
     - 1 track on 1 gcell edge
     - 1 track on 1 gcell edge
     - 1 track on 1 gcell edge

The output figures are the sign-off command's output hold (0.0716, 0.0658
and 0.0676 ns). Release 1.3 gave 54.5 ps to the output ports on the same
product layout from the layout tool's timer, before closure timing moved to
the sign-off command's timer (n03_closure_timing).

Metal-only ECO trial
--------------------

The planted change of the trial ran on the release layout of the product in
the same build (run e05_metal_eco)::

   make eco-metal-trial RUN=r20 TOOL_THREADS=4
   signoff run signoff/pyrope_prec_eco_trial.toml -D run=r20 --only frozen,equiv,timing,routing,lvs,drc -j 4 --out build/signoff/eco_r20

It took three spares of ``spare_0_6`` 8.5 to 9.2 um from the register,
touched and rerouted 9 nets with no router marker, and the sign-off run
passed frozen, equiv, timing, routing, LVS and DRC in 27 minutes (SIGNOFF
PARTIAL, 13 passed, not run: the checks left out by ``--only``), with setup
+29.2 ps at SS and hold +10.8 ps at FF, as in the trial of release 1.3.

Views
-----

The ``rebuilt`` checks found every committed view equal to the rebuilt one:
ten for the product (``views/``), eight for the grade (``views/1125/``, whose
LEF and pin order are those of ``views/``) and ten for the derivative
(``views/rect/``). No view changed. SHA-256 of the hand-off views and of the
build results beside them:

.. code-block:: text

   f2af62ef66e00fd385e72b95e23d39b86f5460f994197a8c0cae3aaefd4ce94b  pyrope_prec.lef
   a7ba667107a482bf031eeb6f6448a2b493f93b8807e4b4371c639b062fe80453  pyrope_prec.pins.csv
   fc7ddebdd124ed01c7b8c56eebd2ee669dc3450c968a15c0f6a2f4907772e705  pyrope_prec_slow.lib
   03a7c98ff7dbdc151ede78166021f4fd4f007873f9dc3d28fe7f4db9a1863ebe  pyrope_prec_fast.lib
   30536d271c20ef72cab0901300d7ef4a4b6a280f27ee8ed0e2f63680199c6884  pyrope_prec_shift_slow.lib
   47a863f1ac75d1069be8608fdd3ce543ec1579ee853dd7138af4a97ebaa373a3  pyrope_prec_shift_fast.lib
   c16218542e4954e044ead6546a0d71cac7bb0fbbd3b8c42bb9722dfe419e659b  pyrope_prec.func.slow.sdc
   bb9ada342bb65ba3882756404b7a1980bcc5fd5f652ad3301221d36573a8f9a7  pyrope_prec.func.fast.sdc
   6047735a558c55fdece810044c32029946628f40d4a5c5d1b5be8bbf30ffd00a  pyrope_prec.shift.slow.sdc
   8c55a38c8201120a2ee52ede677e53c3819ff97724bfac0dd913561788e79043  pyrope_prec.shift.fast.sdc
   53ef3cf0ad22b151fa49563de7390d7083636a7a154fe6d293314c446eeece3f  pyrope_prec.v
   1db1bb3f250110630078f73ec49ca1aea0d70e01005116f8234cd8735ddd70ee  pyrope_prec.gds
   91254e9f9e7e786281b5252c7da741ae47d235cd3665f3fc998831bb996b3424  pyrope_prec.spef

   4b7e60684c8d8b44c3421c461aef699daca0279cbabf8e89a087db8c47d35c88  1125/pyrope_prec_slow.lib
   53fc789580fbabc52b1838906c211723a9421c17f19bbca227582069ec3178ee  1125/pyrope_prec_fast.lib
   941bbebe247aa89bdc6a11de761ae3111bceec6f0fd5cb86043da30d6e315b86  1125/pyrope_prec_shift_slow.lib
   cd3ef25c9dbfa25ca51e607a784d185f28ec93d04156afedd40a2734b8ced3b9  1125/pyrope_prec_shift_fast.lib
   aeb3b3336debf96924316c35dff252116989d818c56249cf114da61071d84bee  1125/pyrope_prec.func.slow.sdc
   7a251f5c166e5e2f63a8867e6cc04a4e2cae83a495fdfe95795255c7bb4e5c36  1125/pyrope_prec.func.fast.sdc
   e39c0d04137ffb6c01a6e00ca7ce570562c7af6de632ae97a70a61ee9c6bc3f5  1125/pyrope_prec.shift.slow.sdc
   190b813fde63b14119e2b17cc12b135b22f2f101ff3999232dd386551166cdde  1125/pyrope_prec.shift.fast.sdc
   57a03d5a59073562129d7cf6e785c5ff57d910265ac81ab7cf46071115466d33  1125/pyrope_prec.v
   49573f786a1cd78dc73fb4183235e2d43a9b2cd15553170f58335c56749c6057  1125/pyrope_prec.gds
   49e6907c0400d1f072a4db4205a20fdae5a41abfb3d0a5088b600cf0dfbc88b6  1125/pyrope_prec.spef

   db28febc58549424cf472709f9228c8c5c0386378a56b27c180e8f6a38f2d7e8  rect/pyrope_prec.lef
   504cd9df8e9e134f2bf7d0705106dfd8401cf78b59585c18f72a3f5fa1e3b079  rect/pyrope_prec.pins.csv
   487991b6b09b99e1c1011ae578200f6596773d6cfc16a8ef6b26c83aa9262995  rect/pyrope_prec_slow.lib
   7eb75b726f5ee83be2ccdae0f5c5246df4ee2be55c1c5ab5262e4683cce4d386  rect/pyrope_prec_fast.lib
   f18846b9e8e26cfe1ff7c84c533dd83904d1c09e7f657ec88b6fd9c73250881e  rect/pyrope_prec_shift_slow.lib
   45be9c457f929f97f57e2e09360509c0424e9c40d0c69a25b856bbfaa3c7327a  rect/pyrope_prec_shift_fast.lib
   2b203f149e8bd3dc99a44731ee0183b7a538f3c377365dd27cb554db9ccd4978  rect/pyrope_prec.func.slow.sdc
   b46c4a46cc7eb940924ac7681c8470bb36089ee1f7916c0cc4d2a2a12c4c64f2  rect/pyrope_prec.func.fast.sdc
   c8dba9057bf636e0a13300c093e2360beb0651c6cc55c2c1b5273783bab3706e  rect/pyrope_prec.shift.slow.sdc
   86a0f240dfcc658590eb3ac0af8e9b2aca3a5c088afd214349fd182b9fa7b8c3  rect/pyrope_prec.shift.fast.sdc
   12b6e1cffae9323278b876bd16c4c09ba4395985205d9eb054d560ede8550c2e  rect/pyrope_prec.v
   02df31cd9d541ed7761045500af13644eed2df096fb74604ad8fe7a55967d341  rect/pyrope_prec.gds
   19d63a63faaec627b6b5c88e64dcb1d281d0aa6a6e3b89cbbbf3c4e39c5b47b1  rect/pyrope_prec.spef

The netlists and SPEF of the product and the grade equal those of release
1.3, and their GDS equal the stamp-free GDS of the candidate build
r19_release (n04_reproducible_gds), so the layouts are rebuilt exactly from
the commit on 8 threads.

Targets
-------

Targets of the requirements, section 3, and of the locked limits, with the
figures of r20. Figures that rest on the SRAM views are estimates.

.. list-table:: Targets and measured results of release 1.4 (release run r20 at 0c3c565)
   :header-rows: 1

   * - Target
     - Product, 1.0625 GHz
     - Grade, 1.125 GHz
     - Derivative, rectangle
   * - Core period, sign-off at SS and FF in both modes
     - 941 ps, SIGNOFF PASS
     - 888.8 ps, SIGNOFF PASS
     - 941 ps, SIGNOFF PASS
   * - Setup slack at SS and FF (goal at SS: +25, +10, +25 ps)
     - +29.2 ps, +256.3 ps
     - +27.4 ps, +228.3 ps
     - +36.3 ps, +260.5 ps (output ``wgt_tready``)
   * - Hold slack at SS and FF, 8 ps uncertainty
     - +33.1 ps, +10.8 ps
     - +27.6 ps, +10.7 ps
     - +28.4 ps, +10.2 ps
   * - Setup slack in scan shift at SS
     - +554.8 ps
     - +455.2 ps
     - +547.7 ps
   * - Static IR drop, worst rail, share 1.45% (estimate)
     - 1.35%
     - 1.41%
     - 1.30%
   * - SLVT share (11.9%, 28%, 11.9%)
     - 4.9%
     - 8.3%
     - 4.6%
   * - Cell area (8,900, 9,100, 8,900 um2)
     - 8,844.9 um2
     - 9,032.0 um2
     - 8,808.0 um2
   * - Power on the workload (72.2, 76.0, 72.2 mW, estimate)
     - 72.121 mW
     - 74.645 mW
     - 71.967 mW
   * - Outline
     - L, 275.94 x 197.10 um
     - the product's
     - 178.20 x 249.48 um
   * - Utilization at placement (54% start)
     - 53.6%
     - 53.9%
     - 53.6%
   * - Hold buffers (3,750, 4,000, 3,750)
     - 2,873
     - 2,829
     - 2,326
   * - Port-register skew from the mean at SS
     - 11.3 ps
     - 11.6 ps
     - 7.2 ps
   * - Clock slew at TT (60 ps)
     - 41.2 ps
     - 37.6 ps
     - 38.6 ps
   * - Liberty against flat timing (5 ps), SS and FF, both modes
     - 4.33 ps, 2.55 ps
     - 3.09 ps, 2.83 ps
     - 3.20 ps, 3.06 ps
   * - Spares (25 um, 1.4%)
     - 22.2 um, 1.12%
     - 23.2 um, 1.10%
     - 22.6 um, 1.06%
   * - Overflow, DRC, LVS, router markers
     - 1, 0, clean, 0
     - 1, 0, clean, 0
     - 1, 0, clean, 0
   * - Throughput (8.0 cycles per resource element)
     - 4.752, bit-exact
     - 4.752, bit-exact
     - 4.752, bit-exact
   * - Hold at FF from input ports, to output ports, into SRAM pins (14 ps)
     - +21.2, +71.6, +21.4 ps (estimate)
     - +21.3, +65.8, +24.6 ps (estimate)
     - +19.9, +67.6, +16.7 ps (estimate)
   * - Handed-off SPEF against sign-off's extraction (5 ps)
     - 0.00 ps
     - 0.00 ps
     - 0.00 ps
   * - Placeable row pieces under 2 um; logic under a blockage
     - none; none
     - none; none
     - none; none
   * - Ports off their interface's edge
     - none
     - none
     - none, with the derivative's edge map
   * - Synthesized netlist
     - 50,753 cells
     - 52,239 cells
     - the product's, byte for byte (``check-same-netlist``)
   * - Shortest period with setup at SS passing, no repair
     - 
     - 861.5 ps, compressor readback
     - 904.8 ps, the array's partial products

Commits after the release commit
--------------------------------

None of these is an input of a layout or of the views.

* 8768821, d511c11, 996b807 and 9c546d4 correct and complete the interface
  specification, the specification and the integration notes.
* 46cca33 fails a testbench run of ``tests/run_bench.sh`` on a non-zero exit
  status of the simulator, and e10b0a1 records it (b01_bench_status).
* 6f94fbf, 2a3c38d and the commits after them add this record, the
  derivative's picture, the README, and the figures of r20 in the views'
  README, the integration notes and the review table.

Continuous integration
----------------------

``.ci/run`` passed on a clean clone of c007415 with an empty HOME in 534 s
(``ci: 2 passed, 0 failed``). A trial before it, started with the whole
environment emptied, failed at synthesis for want of ``FLOW_HOME``, which the
machine sets and the trial had removed.

Not checked
-----------

* The SRAM timing, power and IR figures rest on the typical-only macro views
  and are estimates.
* The IR check feeds each supply at its M9 pin shapes, not at bumps.
* The metal-only ECO trial ran on the product only.
* The Liberty models are compared at the ports only, not on paths inside the
  block.
