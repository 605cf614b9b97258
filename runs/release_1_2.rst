Release 1.2
===========

Release 1.2 of ``pyrope_prec`` is commit 4253af4. It adds spare cells in the
base layers, a metal-only ECO procedure qualified on a planted change, and a
hand-off SPEF that equals the sign-off command's extraction. The RTL is that
of the freeze (dcd52fa), and the outline with it.

Run
---

The release run r16_release built the commit from a fresh clone in an empty
build folder (``build`` a link to an empty folder), on 8 flow threads and 6
sign-off jobs, in 68 minutes::

   make signoff RUN=r16_release TOOL_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record

.. code-block:: text

   SIGNOFF PASS pyrope_prec: 30 passed; not applicable: frozen, antenna, levels, record
   figures: bench_cycles_per_re=4.752 synth_cells=50753 die_area_um2=54388 core_area_um2=53371 cell_area_um2=8865.2
            wire_length_um=4.4396e+05 power_mw=72.126 period_ns=0.941 setup_slack_ns=0.028274 hold_slack_ns=0.012195
            timed_endpoints=38739 exceptions=15 excepted_endpoints=180 max_delays_ns=0.941

Report lines:

.. code-block:: text

   eco func before setup_slow 24.1 hold_slow 29.0 setup_fast 237.3 hold_fast -6.6 max_slew 0 max_capacitance 0 max_fanout 0
   eco func: 176 cells added, 96 resized, 0 removed, 0 moved, 344 nets with new wiring
   eco func after  setup_slow 24.1 hold_slow 30.3 setup_fast 237.3 hold_fast 10.3 max_slew 0 max_capacitance 0 max_fanout 0
   eco func: 0 router markers
   eco shift: nothing fails, the design is left as it is

   slack | setup/func/SS  0.028274 ns (at least 0), sec_tready to u_sender.sec_tdata[35]$_DFFE_PP_/D
   slack | setup/func/FF  0.25633 ns (at least 0), sec_tready to u_sender.sec_tdata[50]$_DFFE_PP_/D
   slack | hold/func/SS  0.03031 ns (at least 0), u_array.g_row[2].g_layer[3].u_cmac.weight_i[8]$_DFF_P_/QN to u_array.g_row[2].g_layer[3].u_cmac.weight_i[7]$_DFF_P_/SI
   slack | hold/func/FF  0.012195 ns (at least 0), u_array.g_row[2].g_layer[3].u_cmac.weight_i[8]$_DFF_P_/QN to u_array.g_row[2].g_layer[3].u_cmac.weight_i[7]$_DFF_P_/SI
   slack | output_hold/func/FF  0.061535 ns (at least 0), u_ahb_regs.started$_DFF_P_/QN to ahb_hreadyout
   slack | setup/shift/SS  0.53207 ns (at least 0), u_counters.snap_data[5]$_DFF_P_/QN to u_ahb_regs.ahb_hrdata[5]$_DFF_P_/D
   ir | drop/VDD  1.3471 % (at most 2), 9.43 mV at g_compressor[1].u_compressor.u_sram.u_macro (131.212, 77.424)
   ir | drop/VSS  1.2764 % (at most 2), 8.94 mV at g_compressor[0].u_compressor.u_sram.u_macro (108.292, 77.04)
   clocks | port_skew/func/SS/core_clk  0.010706 ns (at most 0.04705), u_array.g_row[1].half_q[59]$_DFF_P_/CLK at 0.2292, mean 0.2399; 0 of 410 port registers over
   clocks | slew/func/TT  42.693 ps (at most 60), g_compressor[1].u_compressor.mantissa[116]$_DFF_P_/CLK; 0 of 8879 pins over
   power | total  72.13 mW on the run test=workload, mode func, corner TT
   routing | opens  0 of 67617 signal nets open
   lvs | opens  0 of 67619 nets open
   drc | deck  ran 258 rules; markers in build/signoff/r16_release/drc/violations.txt
   mutants | all  93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   coverage | lines  100 % (at least 90), 733 of 733 covered
   goals | cell_area_um2  8865.2 (at most 8900)
   goals | power_mw  72.126 (at most 72.2)
   goals | setup_slack_ns  0.028274 (at least 0.025)
   PASS  faults       5 of 5 items passed, 222 s
   PASS  rebuilt      8 of 8 items passed, 2 s

The project's checks that ``make signoff`` runs after the command all passed:
check_floorplan, SCAN PASS (8 chains), RESET PASS, check_cells (5.1% SLVT and
2,979 hold buffers), check-clocks, check_spares (82 clusters, 1,002 cells, 98.2 um2,
1.11%, 22.6 um) and check-spef (every difference 0.00 ps). The closure report
(``make closure-report RUN=r16_release``, run after the release run in the
same build) gave the hold by class below.

The DRC figures of the run were 0 violations and 62,061 markers in rules
that stock blocks break, which the command does not judge.

The ECO stage repaired 176 hold cells at FF on the extracted routes, from
-6.6 ps to +10.3 ps in the functional mode, where ``flow/hold_margin.tcl``
shifts the port and SRAM paths by 14 ps, and left no router marker. The
block's worst hold at FF, +12.2 ps, is inside the array; its worst setup at
SS, +28.3 ps, runs from ``sec_tready`` into the sender's port register.

Targets of release 1.2
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r14_release)
     - Release 1.2 (r16_release)
     - Target
   * - ``cell_area_um2`` (spares included)
     - 8,769.7 um2
     - 8,865.2 um2
     - at most 8,900 (met)
   * - ``power_mw``, test=workload (estimate)
     - 72.141 mW
     - 72.126 mW
     - at most 72.2 (met)
   * - ``setup_slack_ns``, functional, SS
     - +0.0366 ns
     - +0.0283 ns
     - at least +0.025 (met)
   * - Handed-off SPEF against sign-off's extraction (``make check-spef``)
     - 30.2 ps SS, 11.5 ps FF (v01_sdc_views); 18.9 and 18.4 ps in check-spef
     - 0.00 ps at SS and FF
     - at most 5 ps (met)
   * - Spares: distance to a complete cluster, area
     - none
     - 22.6 um, 98.2 um2 (1.11%)
     - at most 25 um, 1.4% (met)
   * - Metal-only ECO trial
     - none
     - frozen, equiv, timing, routing, LVS and DRC pass (e02_metal_eco, on c1,
       whose final DEF equals this run's)
     - pass (met)
   * - Hold buffers in the final layout
     - 2,947
     - 2,979
     - at most 3,750 (met)
   * - Hold at FF from inputs, to outputs, into SRAMs
     - +20.3, +50.8, +28.0 ps
     - +26.3, +52.4, +24.3 ps (SRAM: estimate)
     - at least +14 ps (met)
   * - SLVT share
     - 5.3%
     - 5.1%
     - at most 11.9% (met)
   * - Global routing overflow, DRC, LVS, router markers
     - 2, 0, clean, 0
     - 8, 0, clean, 0
     - no worse (overflow missed, ``grt_overflow`` in signoff/pending)

.. list-table:: Hold buffers by endpoint class at FF (closure report of r16_release)
   :header-rows: 1

   * - Class
     - Buffers
     - Worst hold, buffered endpoints
     - Worst hold, all endpoints
   * - SRAM address and enable inputs
     - 137
     - +40.0 ps
     - +38.8 ps
   * - SRAM data inputs
     - 1,306
     - +24.3 ps
     - +24.3 ps
   * - Registers from input ports
     - 1,106
     - +27.0 ps
     - +26.3 ps
   * - Register to register
     - 393
     - +22.6 ps
     - +16.0 ps
   * - Scan inputs
     - 31
     - +18.3 ps
     - +12.2 ps
   * - Output ports, clock gate enables
     - 0
     -
     - +52.4 ps, +85.9 ps

The overflow sits at the lower edge of weight bank 0 (even), where nets of
array cells that the placer put in the pin channel of the even weight banks
cross the bank on M6 alone. Three attempts missed it: spare clusters kept out
of the rows below the bank (sp2, h11_spares), 100 congestion iterations
(g1_congestion), and a 20% density cap on the weight pin channels in global
placement (g4_channels, g5_vt_floor, r17_release, g6_short_rows). The cap
ended global routing with no overflow, but its layouts missed power
(72.228 mW), then the spare distance (27.7 um, in a run that otherwise gave
SIGNOFF PASS), then setup (+24.3 ps), so it was taken back.

Views
-----

The eight small views in ``views/`` equal this run's (the ``rebuilt``
check). They were copied from run c1, whose final DEF equals this run's. The
netlist, GDS and SPEF stay in ``build/r16_release/views/``. ``make views``
printed these checksums:

.. list-table::
   :header-rows: 1

   * - View
     - Size (bytes)
     - SHA-256
   * - ``pyrope_prec.lef``
     - 84,263
     - ``f2af62ef66e00fd385e72b95e23d39b86f5460f994197a8c0cae3aaefd4ce94b``
   * - ``pyrope_prec_slow.lib``
     - 1,285,900
     - ``9bf2c85e348c773cd4a215c3cd860bfbc1180f2f609591ce80a35f6e07adb9fd``
   * - ``pyrope_prec_fast.lib``
     - 1,286,948
     - ``0fd06aac8b1640724bf8fbd36e5827460b6a13fda462eb4811a9b8594258c39e``
   * - ``pyrope_prec.pins.csv``
     - 21,851
     - ``a7ba667107a482bf031eeb6f6448a2b493f93b8807e4b4371c639b062fe80453``
   * - ``pyrope_prec.func.slow.sdc``
     - 5,958
     - ``28213adc0364d178cab6d958c38246a9e2a5c4b4fedb1ddda1333c225da6409b``
   * - ``pyrope_prec.func.fast.sdc``
     - 5,950
     - ``57cb8d4faf8367019938e1f951a2996782f831e6f1bad6de727bb6bed165dfd1``
   * - ``pyrope_prec.shift.slow.sdc``
     - 4,205
     - ``a14ac8ebbb3ab2ca53777dcf3ff02b2082a81a0fef4dedbf87d1c697b7bfe162``
   * - ``pyrope_prec.shift.fast.sdc``
     - 4,201
     - ``b96a734f79a4e4d346c99750520c2a9eafe0f7dc0fe2d58e2c4f4f66011a2ba5``
   * - ``pyrope_prec.v`` (build result)
     - 7,668,474
     - ``7ff8b2e730a42365b03a395f04cd696e8921e70b0b3c7427a3321692b8553b5d``
   * - ``pyrope_prec.gds`` (build result)
     - 88,105,848
     - ``b78573e7650ee25754252339cefa5599b520e8186e03d32874843930d7b8c719``
   * - ``pyrope_prec.spef`` (build result)
     - 99,582,308
     - ``f112002d5b13e255c75d995b5d64b7608073c8cbd88cbfd05116ff03eac72859``

The GDS checksum changes with each build, because the GDS writer stores the
time of writing.

Commits after 4253af4
---------------------

Later commits change no file that the layout is built from. The channel caps
and the lower recovery floor were committed (b08b34a, 3189b19, with views in
9df0a6a and f267ae6 and the pending row in 4450283) and then taken back by
7a69ac0, so ``flow/``, ``constraints/``, ``rtl/``, ``views/`` and the flow
settings equal those of 4253af4. The others add run records, the run table,
tool excerpts, the layout picture, the integration notes and the README, and
move the router's message names from ``scripts/closure_overflow.py`` to
``tools/tools.mk`` (6b5fd33, 0a3974b), which changes only the closure report.
The CI trial of the head covers the flow through placement; the release run
covers the layout.

What was not checked
--------------------

* SRAM timing, power and the IR figures rest on the typical-only views of the
  macros, with the 10% derate on their timing, and are estimates.
* The IR check feeds each supply at its 13 M9 pin shapes, not at the chip's
  bumps.
* The class hold figures come from the project's closure report, not from the
  sign-off command, which reports only the worst path of each corner.
* The metal-only ECO trial was not repeated on this run's build. It ran on c1,
  whose final DEF is byte-identical to this run's.
* The spare check leaves out rows shorter than 2 um, such as the 0.38 um rows
  between the backs of the two weight pairs. In this layout the one inverter
  there stands 14.3 um above the clusters below the banks and passes, but the
  check's coverage rule does not guarantee it (r17_release).
* The seven rows of ``signoff/pending`` stay open, ``grt_overflow`` among them.
