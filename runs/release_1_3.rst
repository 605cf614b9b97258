Release 1.3
===========

Release 1.3 of ``pyrope_prec`` is commit 1bb5f7a. It adds a 1.125 GHz speed
grade of the same RTL and footprint, blocks the channel between the backs of
the weight pairs, moves the port buffers beside their pins, and checks the
Liberty models against flat timing. The RTL is that of the freeze (dcd52fa),
and the outline with it.

Runs
----

The release run r18_release built the commit from a fresh clone in an empty
build folder, on 8 flow threads and 6 sign-off jobs. The product came first,
in 72 minutes::

   make signoff RUN=r18_release TOOL_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record

The grade's layout was built in the same build folder while the product's
sign-off command ran (``make final views RUN=r18_release GRADE=1125
TOOL_THREADS=8``, 19 minutes), and its sign-off run followed the product's,
in 56 minutes::

   make signoff RUN=r18_release GRADE=1125 TOOL_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record

Both runs wrote their figures to ``runs/signoff.csv`` (``record``), the
product under ``pyrope_prec`` and the grade under ``pyrope_prec_1125``.

Product
-------

.. code-block:: text

   SIGNOFF PASS pyrope_prec: 30 passed; not applicable: frozen, antenna, levels, record
   figures: synth_cells=50753 cell_area_um2=8844.9 wire_length_um=442031 power_mw=72.121 ir_drop_pct=1.3506
            period_ns=0.941 setup_slack_ns=0.029203 hold_slack_ns=0.010777 clock_latency_ns=0.2382 clock_skew_ns=0.0250

.. code-block:: text

   eco func before setup_slow 28.6 hold_slow 33.1 setup_fast 240.5 hold_fast 7.3 max_slew 0 max_capacitance 0 max_fanout 0
   eco func: nothing fails, the design is left as it is
   eco shift: nothing fails, the design is left as it is

   slack | setup/func/SS  0.029203 ns (at least 0), u_array.g_row[1].g_layer[2].u_cmac.layer_i[13]$_DFF_P_/QN to u_array.g_row[1].g_layer[2].u_cmac.partial_i_low[22]$_DFF_P_/D
   slack | setup/func/FF  0.25626 ns (at least 0), wgt_tvalid to u_weight_buffer.ready$_SDFF_PP0_/D
   slack | hold/func/SS  0.033126 ns (at least 0), u_array.g_row[2].g_layer[0].u_cmac.weight_q[8]$_DFF_P_/QN to u_array.g_row[2].g_layer[0].u_cmac.weight_i[9]$_DFF_P_/SI
   slack | hold/func/FF  0.010777 ns (at least 0), u_weight_buffer.beat_data[87]$_DFF_P_/QN to u_array.g_row[1].g_layer[3].u_cmac.weight_q[4]$_DFF_P_/SI
   slack | output_hold/func/FF  0.071558 ns (at least 0), u_ahb_regs.ahb_hrdata[30]$_DFF_P_/QN to ahb_hrdata[30]
   slack | setup/shift/SS  0.55477 ns (at least 0), u_counters.snap_data[5]$_DFF_P_/QN to u_ahb_regs.ahb_hrdata[5]$_DFF_P_/D
   ir | drop/VDD  1.3506 % (at most 2), 9.45 mV at g_compressor[1].u_compressor.u_sram.u_macro (131.212, 77.424)
   ir | drop/VSS  1.2714 % (at most 2), 8.9 mV at g_compressor[0].u_compressor.u_sram.u_macro (108.292, 77.04)
   clocks | port_skew/func/SS/core_clk  0.011282 ns (at most 0.04705), u_sequencer.beat_data[30]$_DFF_P_/CLK at 0.2269, mean 0.2382; 0 of 410 port registers over
   clocks | slew/func/TT  41.244 ps (at most 60), g_compressor[1].u_compressor.mantissa[296]$_DFF_P_/CLK; 0 of 8879 pins over
   routing | opens  0 of 67116 signal nets open
   lvs | opens  0 of 67118 nets open
   mutants | all  93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   coverage | lines  100 % (at least 90), 733 of 733 covered
   goals | cell_area_um2  8844.9 (at most 8900)
   goals | power_mw  72.121 (at most 72.2)
   goals | setup_slack_ns  0.029203 (at least 0.025)
   goals | ir_drop_pct  1.3506 (at most 1.45)
   PASS  faults       5 of 5 items passed, 349 s
   PASS  rebuilt      8 of 8 items passed, 2 s

The project's checks that ``make signoff`` runs after the command all
passed: check_floorplan (no placeable row piece under 2 um, no logic under
the blockage), SCAN PASS (8 chains), RESET PASS, check_cells (4.9% SLVT,
2,873 hold buffers), check-clocks (port registers within 11.3 ps of the mean
at SS), check_spares (82 clusters, 1,010 cells, 98.7 um2, 1.12%, 22.2 um),
check-spef (every difference 0.00 ps) and check-liberty (4.33 ps at
``scan_in[1]`` at SS, 3.71 ps at ``core_rst_n`` at FF). ``make
closure-report`` on the release build gave the integration hold at FF and the
overflow:

.. code-block:: text

   from input ports       21.2 ps  ahb_hwdata[14] -> u_ahb_regs.scratch[14]$_SDFF_PP0_/D
   to output ports        54.5 ps  u_sender.sec_tdata[26]$_DFFE_PP_/QN -> sec_tdata[26]
   into SRAM inputs       21.3 ps  u_grid_buffer.beat_data[105]$_DFF_P_/QN -> u_grid_buffer.g_bank[1].u_sram.u_macro/wd_in[105]
   global routing: 1 gcell edge over the adjusted capacity by 1 track, with free tracks

1.125 GHz grade
---------------

.. code-block:: text

   SIGNOFF PASS pyrope_prec_1125: 31 passed; not applicable: antenna, levels, record
   figures: synth_cells=52239 cell_area_um2=9032.0 wire_length_um=451146 power_mw=74.645 ir_drop_pct=1.4071
            period_ns=0.8888 setup_slack_ns=0.027383 hold_slack_ns=0.010701 clock_latency_ns=0.2369 clock_skew_ns=0.0274 max_delays_ns=0.8888

.. code-block:: text

   eco func before setup_slow 27.1 hold_slow 27.6 setup_fast 217.2 hold_fast 9.2 max_slew 0 max_capacitance 0 max_fanout 0
   eco func: nothing fails, the design is left as it is

   slack | setup/func/SS  0.027383 ns (at least 0), g_compressor[0].u_compressor.u_sram.u_macro/rdata_out[47] to g_compressor[0].u_compressor.mantissa[421]$_DFF_P_/D
   slack | setup/func/FF  0.22825 ns (at least 0), wgt_tvalid to u_weight_buffer.ready$_SDFF_PP0_/D
   slack | hold/func/SS  0.027608 ns (at least 0), u_array.g_row[0].g_layer[1].u_cmac.weight_i[8]$_DFF_P_/QN to u_array.g_row[0].g_layer[1].u_cmac.weight_q[8]$_DFF_P_/SI
   slack | hold/func/FF  0.010701 ns (at least 0), u_sender.fifo_data[117]$_DFFE_PP_/QN to u_array.g_row[2].g_layer[2].u_cmac.partial_i_high[18]$_DFF_P_/SI
   slack | output_hold/func/FF  0.065774 ns (at least 0), u_sender.sec_tdata[48]$_DFFE_PP_/QN to sec_tdata[48]
   slack | setup/shift/SS  0.45517 ns (at least 0), u_counters.snap_data[330]$_DFF_P_/QN to u_ahb_regs.ahb_hrdata[3]$_DFF_P_/D
   ir | drop/VDD  1.4071 % (at most 2), 9.85 mV at g_compressor[1].u_compressor.u_sram.u_macro (131.212, 77.424)
   clocks | port_skew/func/SS/core_clk  0.011608 ns (at most 0.04444), u_grid_buffer.ready$_SDFF_PP0_/CLK at 0.2253, mean 0.2369; 0 of 410 port registers over
   clocks | slew/func/TT  37.597 ps (at most 60), u_array.s_i[46]$_DFF_P_/CLK; 0 of 8879 pins over
   power | total  74.64 mW on the run test=workload +period_ns=0.8888, mode func, corner TT
   frozen | pins  0 changes
   frozen | pin_order  0 changes
   frozen | outline  0 changes
   goals | power_mw  74.645 (at most 76)
   goals | cell_area_um2  9032 (at most 9100)
   goals | setup_slack_ns  0.027383 (at least 0.01)
   goals | ir_drop_pct  1.4071 (at most 1.45)
   PASS  faults       5 of 5 items passed, 351 s
   PASS  rebuilt      6 of 6 items passed, 3 s

The project's checks all passed on the grade too: check_floorplan, SCAN PASS,
RESET PASS, check_cells (8.3% SLVT, 2,829 hold buffers, against 28% and
4,000), check-clocks (11.6 ps), check_spares (1,018 cells, 99.3 um2, 1.10%,
23.2 um), check-spef (0.00 ps), check-liberty (3.09 ps at ``scan_out[0]`` at
SS, 3.65 ps at ``core_rst_n`` at FF) and check-dropin (LEF and pin order equal
to ``views/``). Its closure report and the headroom on sign-off's extraction
(``make closure-headroom``, run with the closure timing of 2ddaa8c, which
prints the slack to 0.01 ps):

.. code-block:: text

   from input ports       21.3 ps  ahb_hwdata[16] -> u_ahb_regs.scratch[16]$_SDFF_PP0_/D
   to output ports        54.2 ps  u_sender.sec_tdata[23]$_DFFE_PP_/QN -> sec_tdata[23]
   into SRAM inputs       23.2 ps  u_packer.g_row[1].word_held[11]$_DFF_P_/QN -> u_sender.g_bank[0].u_bank.u_macro/wd_in[11]
   global routing: 1 gcell edge over the adjusted capacity by 1 track, with free tracks
   closure-headroom: shortest period 861.8 ps (0.08 ps), 27.08 ps at 888.8 ps

The grade's worst setup path at SS is the compressor readback of
``g_compressor[0]`` (+27.4 ps), and at FF ``wgt_tvalid`` into the weight
buffer's ready register (+228.3 ps). Its worst hold path at FF ends on a scan
input in the array (+10.7 ps), and at SS on another (+27.6 ps).

Metal-only ECO trial
--------------------

The planted change of the trial ran on the release layout of the product
(run e04_metal_eco, in the same build):

.. code-block:: text

   make eco-metal-trial RUN=r18_release TOOL_THREADS=4
   signoff run signoff/pyrope_prec_eco_trial.toml -D run=r18_release --only frozen,equiv,timing,routing,lvs,drc -j 4 --out build/signoff/eco_r18

It took three spares of ``spare_0_6`` 8.5 to 9.2 um from the register,
touched and rerouted 9 nets with no router marker, proved the patched layout
equal to the patched RTL in 106 s, and the sign-off run passed frozen, equiv,
timing, routing, LVS and DRC (SIGNOFF PARTIAL, 13 passed, with setup
+29.2 ps at SS and hold +10.8 ps at FF).

Views
-----

The ``rebuilt`` checks found the committed views equal to the rebuilt ones,
eight for the product (``views/``) and six for the grade
(``views/1125/``). The grade's LEF and pin order are those of ``views/``
(``check-dropin``). The other views are build results:

.. code-block:: text

   f2af62ef66e00fd385e72b95e23d39b86f5460f994197a8c0cae3aaefd4ce94b  pyrope_prec.lef
   ca970df1a9f4a5f67ec9d937fafc851fc5b3dd3084f760413842f5326d559c70  pyrope_prec_slow.lib
   907941a03cf63b111913ccde63bab2e5867014a983ad04e5a5f0c9ca2b74951c  pyrope_prec_fast.lib
   a7ba667107a482bf031eeb6f6448a2b493f93b8807e4b4371c639b062fe80453  pyrope_prec.pins.csv
   c16218542e4954e044ead6546a0d71cac7bb0fbbd3b8c42bb9722dfe419e659b  pyrope_prec.func.slow.sdc
   bb9ada342bb65ba3882756404b7a1980bcc5fd5f652ad3301221d36573a8f9a7  pyrope_prec.func.fast.sdc
   6047735a558c55fdece810044c32029946628f40d4a5c5d1b5be8bbf30ffd00a  pyrope_prec.shift.slow.sdc
   8c55a38c8201120a2ee52ede677e53c3819ff97724bfac0dd913561788e79043  pyrope_prec.shift.fast.sdc
   53ef3cf0ad22b151fa49563de7390d7083636a7a154fe6d293314c446eeece3f  pyrope_prec.v
   a276cbde8534995904229864c2a7ed914810d0a930ded7239f625348d22b315b  pyrope_prec.gds
   91254e9f9e7e786281b5252c7da741ae47d235cd3665f3fc998831bb996b3424  pyrope_prec.spef

The grade's build results:

.. code-block:: text

   cdd48a3a95f0c269eff32f8d98f4316743e780c08a047bc5a291cb30cfa02e43  1125/pyrope_prec_slow.lib
   c87155483a891ee710eb599a4e45bbe72875dea027273221a2b25950c22e07cf  1125/pyrope_prec_fast.lib
   aeb3b3336debf96924316c35dff252116989d818c56249cf114da61071d84bee  1125/pyrope_prec.func.slow.sdc
   7a251f5c166e5e2f63a8867e6cc04a4e2cae83a495fdfe95795255c7bb4e5c36  1125/pyrope_prec.func.fast.sdc
   e39c0d04137ffb6c01a6e00ca7ce570562c7af6de632ae97a70a61ee9c6bc3f5  1125/pyrope_prec.shift.slow.sdc
   190b813fde63b14119e2b17cc12b135b22f2f101ff3999232dd386551166cdde  1125/pyrope_prec.shift.fast.sdc
   57a03d5a59073562129d7cf6e785c5ff57d910265ac81ab7cf46071115466d33  1125/pyrope_prec.v
   a9b49ef6ca556ea5433aa79067e820913c90b0c7647d58163578235010477b9f  1125/pyrope_prec.gds
   49e6907c0400d1f072a4db4205a20fdae5a41abfb3d0a5088b600cf0dfbc88b6  1125/pyrope_prec.spef

The GDS files carry the time at which they were written, so their SHA-256
changes with every build, while the DEF, netlist and SPEF of a build are the
same from run to run on 8 threads.

Targets
-------

The targets of release 1.3 and the figures of the two layouts of
r18_release. Figures that rest on the SRAM views are estimates. Release 1.2
gave setup +28.3 ps, hold +12.2 ps, 72.126 mW, 8,865.2 um2, 5.1% SLVT, 2,979
hold buffers, IR 1.35%, overflow 8 and spares 22.6 um with the 0.38 um rows
left out (r16_release).

.. list-table:: Targets and measured results of release 1.3 (release run r18_release at 1bb5f7a)
   :header-rows: 1

   * - Target
     - Limit
     - Product, 1.0625 GHz
     - Grade, 1.125 GHz
   * - Sustained throughput (``bench_cycles_per_re``)
     - 8.0 cycles per resource element
     - 4.752, bit-exact, no idle cycle between windows
     - 4.752, bit-exact
   * - Core period, sign-off at SS and FF in both modes
     - 941 ps (product), 888.8 ps (grade, its own locked limits)
     - 941 ps, SIGNOFF PASS
     - 888.8 ps, SIGNOFF PASS with its own locked limits
   * - Setup slack at SS and FF, functional mode
     - at least +25 ps at SS (product), +10 ps (grade)
     - +29.2 ps, +256.3 ps
     - +27.4 ps, +228.3 ps
   * - Hold slack at SS and FF
     - 0 with 8 ps uncertainty
     - +33.1 ps, +10.8 ps
     - +27.6 ps, +10.7 ps
   * - Setup slack in scan shift at SS
     - 0
     - +554.8 ps
     - +455.2 ps
   * - Static IR drop, worst rail (estimate)
     - the block's share of 1.45% of the 2% limit
     - 1.35%
     - 1.41%
   * - SLVT share of cells
     - 11.9% (product), 28% (grade)
     - 4.9%
     - 8.3%
   * - Standard cell area (``cell_area_um2``), spares included
     - 8,900 um2 (product), 9,100 um2 (grade)
     - 8,844.9 um2
     - 9,032.0 um2
   * - Hold buffers in the final layout
     - 3,750 (product), 4,000 (grade)
     - 2,873
     - 2,829
   * - Hold at FF from input ports, to output ports and into SRAM pins (``make closure-report``)
     - at least +14 ps
     - +21.2 ps, +54.5 ps, +21.3 ps (estimate)
     - +21.3 ps, +54.2 ps, +23.2 ps (estimate)
   * - Power on the workload at the mode's period (estimate)
     - 72.2 mW (product), 76.0 mW (grade)
     - 72.121 mW
     - 74.645 mW
   * - Handed-off SPEF against sign-off's extraction (``make check-spef``)
     - 5 ps at most
     - 0.00 ps
     - 0.00 ps
   * - Liberty models against flat timing, every port (``make check-liberty``)
     - 5 ps at most at SS and FF
     - 4.33 ps (SS), 3.71 ps (FF)
     - 3.09 ps (SS), 3.65 ps (FF)
   * - Spares: distance from any logic cell to a complete cluster; area
     - 25 um, no rows left out; 1.4%
     - 22.2 um; 98.7 um2, 1.12%
     - 23.2 um; 99.3 um2, 1.10%
   * - Placeable row pieces shorter than 2 um (``make check-floorplan``)
     - none
     - none
     - none
   * - Pins, pin order, outline and LEF against the product
     - identical
     - 
     - identical (``frozen`` and ``check-dropin``)
   * - Global routing overflow, DRC, LVS, router markers
     - no worse than release 1.2 (8, 0, clean, 0)
     - 1 track, 0 rules broken, LVS clean, 0 markers
     - 1 track, 0 rules broken, LVS clean, 0 markers
   * - Clock skew, port-register skew, clock slew at TT
     - slew 60 ps
     - 25.0 ps, 11.3 ps, 41.2 ps
     - 27.4 ps, 11.6 ps, 37.6 ps
   * - Cells
     - about 47,000 (estimate); the locked ceiling of 94,000 on the synthesized count
     - 50,753 synthesized, 59,025 placed with the spares
     - 52,239 synthesized, 61,476 placed with the spares
   * - Coverage of lines and branches; mutants; faults
     - 90%; 26 of 30 and 14 of 20; every fault
     - 100% and 100%; 28 of 30 and 20 of 20; 5 of 5
     - 100% and 100%; 28 of 30 and 20 of 20; 5 of 5
   * - Committed views equal to the rebuilt ones
     - every view
     - 8 of 8
     - 6 of 6
   * - Metal-only ECO trial on the released layout
     - frozen, equiv, timing, routing, LVS and DRC pass (product)
     - passes (e04_metal_eco): 3 spares at 8.5 to 9.2 um, 9 nets rerouted
     - not required
   * - Shortest period with setup passing at SS, no repair (``make closure-headroom``)
     - for information
     - 
     - 861.8 ps (1.160 GHz), compressor readback


Commits after the release commit
--------------------------------

None of these is an input of the layout or of the views.

* 6c038b7 reads the macro models of the project's own testbench runs from the
  included design entries of the sign-off configuration (a CI trial at
  1bb5f7a failed ``make test-stall-coverage`` for want of them).
* 2ddaa8c prints the closure timing's worst slack to 0.01 ps and adds the
  grade's record.
* 967e288, b5d7753 and 9dc861e change documents, the run table and the
  layout picture.
* The commits after them add this record, the run records, the README and
  the integration figures of this run, and ``runs/signoff.csv`` as the two
  release runs wrote it.

Continuous integration
----------------------

``.ci/run`` passed on a clean clone of d7bdf76 with an empty HOME in 891 s
(``ci: 2 passed, 0 failed``), while no other run used the machine's cores.

Not checked
-----------

* The SRAM timing, power and IR figures rest on the typical-only macro views
  and are estimates.
* The Liberty models are compared in the functional mode only.
* ``make closure-headroom`` ran in the layout tool, whose timer read the port
  paths of release 1.2 7.6 ps worse than sign-off did. Run n03_closure_timing
  moved it to sign-off's timer, which gives the grade 861.5 ps.
* The IR check feeds each supply at its M9 pin shapes, not at bumps.
