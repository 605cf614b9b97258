Release 1.1
===========

Release 1.1 of ``pyrope_prec`` is commit 2fda4d7. It is a new
implementation of the RTL frozen at dcd52fa, on the same outline, with the
hold margin set by path class, the delay cells free for the hold repair, the
scan chains ordered along the clock tree, a 10 ps setup margin and the
threshold voltage recovery after global routing. The release run
r14_release built it from a fresh clone of that commit with an empty build
folder::

   make signoff RUN=r14_release TOOL_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record

The flow (synthesis, floorplan, placement, clock tree, routing, the ECO stage,
the final database and the views) ran on 8 threads and took 13 minutes, 6 of
them in the threshold voltage recovery. The sign-off command ran 6 jobs at a
time, and the whole run took 69 minutes. Release 1.0 stays buildable from
d2e31ac.

The commits after 2fda4d7 that belong to this release change the following.
None of them changes the RTL, the constraints or a flow stage, so the layout
and the sign-off figures above stand for each of them.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Run that covers it
   * - ea9f7b8
     - The closure report reads the parasitics ahead of the constraints
       (``scripts/closure_load.tcl``), as sign-off does.
     - The closure report of r14_release, whose class hold figures are given
       below
   * - 7d53d66, f5adc57
     - Log excerpts in ``tools/excerpts/`` and the record h10_area_power
     - None needed (documents)
   * - 99e607a
     - This record, the README, the documents, ``views/README.rst`` and
       ``runs/signoff.csv``
     - None needed (documents and the record file of r14_release)
   * - cc34d5b
     - Renames a variable in the SDC view writer (``scripts/sdc_view.py``).
       Its output does not change.
     - No run at the time. The SDC views of release 1.2 are written by it.

.. image:: r14_release.png
   :width: 480

The picture was drawn by ``make picture-final`` from the final DEF of this
run.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS pyrope_prec: 30 passed; not applicable: frozen, antenna, levels, record
   figures: bench_cycles_per_re=4.752 synth_cells=50753 die_area_um2=54388 core_area_um2=53371
            cell_area_um2=8769.7 wire_length_um=4.4639e+05 power_mw=72.141 period_ns=0.941
            setup_slack_ns=0.036611 hold_slack_ns=0.01086 timed_endpoints=38739 exceptions=15
   check_floorplan: all checks passed
   SCAN PASS
   RESET PASS
   check_cells: all checks passed
   check-clocks: pass

The goals on ``cell_area_um2``, ``power_mw`` and ``setup_slack_ns`` join the
locked goals on ``bench_cycles_per_re`` and ``die_area_um2``, and all five
passed. The ``faults`` check caught the five planted hazards, and the
``rebuilt`` check found the LEF, both Liberty models, the pin order and the
four SDC views in ``views/`` equal to the ones that this run built. The
figures of this run were written to ``runs/signoff.csv``. Of the checks that
were not applicable, ``frozen`` has nothing to judge because no change is made
as an ECO on a frozen database, ``antenna`` because the kit has no antenna
rules, ``levels`` because the block has no hardened partition, and ``record``
because this run renewed the record.

The first release run, r13_release at 988c5db, gave SIGNOFF FAIL on the
``rebuilt`` check alone: the views had been copied into ``views/`` with a
pattern that left out both Liberty models (``runs/r13_release.rst``). Its
layout and every other figure equal this run's.

Reports
-------

.. code-block:: text

   vt recovery: 4463 of 7530 SLVT cells swapped to LVT, 2398 tried and kept
   vt recovery: 9478 of 22188 LVT cells swapped to RVT, 12200 tried and kept
   vt recovery: worst setup 21.3 ps before and 21.5 ps after
   eco func before setup_slow 30.3 hold_slow 30.6 setup_fast 250.1 hold_fast 8.7 max_slew 0 max_capacitance 0 max_fanout 0
   eco func: nothing fails, the design is left as it is
   eco shift before setup_slow 525.2 hold_slow 30.6 setup_fast 744.4 hold_fast 10.8 max_slew 0 max_capacitance 0 max_fanout 0
   eco shift: nothing fails, the design is left as it is

   slack | setup/func/SS  0.036611 ns, g_compressor[1].u_compressor.u_sram.u_macro/rdata_out[63] to g_compressor[1].u_compressor.mantissa[424]/D
   slack | setup/func/FF  0.25766 ns, wgt_tvalid to u_weight_buffer.ready/D
   slack | hold/func/SS  0.031431 ns, u_array.g_row[2].g_layer[0].u_cmac.weight_q[8] to u_array.g_row[2].g_layer[0].u_cmac.weight_i[10]/SI
   slack | hold/func/FF  0.01086 ns, u_sequencer.queue_eaxc[19] to u_sequencer.ev_wgt_invalid/SI
   slack | output_hold/func/FF  0.061842 ns, u_sender.sec_tdata[43] to sec_tdata[43]
   slack | setup/shift/SS  0.53109 ns, u_counters.snap_data[5] to u_ahb_regs.ahb_hrdata[5]/D
   ir | drop/VDD  1.3463 % (at most 2), 9.42 mV at g_compressor[1].u_compressor.u_sram.u_macro
   ir | drop/VSS  1.2747 % (at most 2), 8.92 mV at g_compressor[0].u_compressor.u_sram.u_macro
   clocks | port_skew/func/SS/core_clk  0.015477 ns (at most 0.04705)
   clocks | slew/func/TT  39.127 ps (at most 60)
   power | total  72.14 mW on the run test=workload, mode func, corner TT, 49.2 mW of it in the macros
   routing | opens  0 of 67345 signal nets open; rules 0 violations; shorts 0
   lvs | opens  0 of 67347 nets open; shorts 0
   drc | deck  ran 258 rules, 0 violations (62,382 markers in 15 rules that stock blocks break, not judged)
   mutants | all  93.333 % (at least 85), 28 of 30 caught; control 20 of 20
   coverage | lines 733 of 733, branches 293 of 293
   goals | cell_area_um2 8769.7 (at most 8800); power_mw 72.141 (at most 72.2); setup_slack_ns 0.036611 (at least 0.025)

The ECO stage found nothing failing in either mode and passed the database on
unchanged. Its functional figures include the 14 ps that
``flow/hold_margin.tcl`` adds to the port and SRAM paths, so the hold of
8.7 ps at FF is the worst of a register path, and no port or SRAM path came
under 14 ps.

Release 1.0 against release 1.1
-------------------------------

.. list-table:: Targets of release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.0 (r11_release)
     - Target
     - Release 1.1 (r14_release)
   * - ``cell_area_um2``
     - 9,179.2 um2
     - at most 8,800 um2
     - 8,769.7 um2
   * - ``power_mw`` on the workload (estimate)
     - 73.146 mW
     - at most 72.2 mW
     - 72.141 mW (49.2 in the macros, leakage 1.33)
   * - ``setup_slack_ns``, functional, SS
     - +0.0303 ns
     - at least +0.025 ns
     - +0.0366 ns
   * - Hold buffers in the final layout
     - 7,503
     - at most 3,750
     - 2,947
   * - Hold at FF from input ports, to output ports and into SRAM pins
     - +14.2 ps (worst of all paths)
     - at least +14 ps
     - +20.3 ps from inputs, +50.8 ps to outputs, +28.0 ps into SRAMs
       (sign-off extraction; SRAM figures are estimates)
   * - SLVT share of cells
     - 11.9%
     - at most 11.9%
     - 5.3%
   * - Global routing overflow, DRC, LVS, router markers
     - 3, 0, clean, 0
     - no worse
     - 2, 0, clean, 0

The worst hold of the whole block at FF is now +10.9 ps, on a scan path
inside the sequencer, because paths that stay inside the block keep a 6 ps
margin. The integration notes promise 14 ps only on the port and SRAM paths.

Cell growth and hold buffers by class
-------------------------------------

``make closure-report`` ran on this run's final DEF with the sign-off
command's extraction (``CLOSURE_SPEF`` and ``CLOSURE_HOLD_SPEF`` from its
``parasitics/`` folder). Its worst setup path, +36.5 ps, agrees with the
sign-off command's +36.6 ps. A first pass read the constraints ahead of the
parasitics, which moved the reference register of the port delays and gave
+22.6 ps from the inputs and +35.5 ps to the outputs. The report now reads the
parasitics first, as sign-off does. Release 1.0's figures are those of c02_closure, on
the flow's SPEF of the same layout as r11_release.

.. list-table:: Hold buffers by endpoint class (worst hold at FF)
   :header-rows: 1

   * - Class
     - Release 1.0 buffers
     - Release 1.1 buffers
     - Release 1.1 area (um2)
     - Release 1.1 worst hold (ps)
   * - Scan inputs (SI)
     - 3,970
     - 30
     - 1.8
     - +19.4
   * - SRAM data and write mask inputs
     - 1,657
     - 1,628
     - 103.4
     - +28.0
   * - Registers from input ports
     - 1,082
     - 881
     - 63.8
     - +20.3
   * - Register to register, D pins
     - 340
     - 268
     - 15.7
     - +21.5
   * - SRAM address and enable inputs
     - 61
     - 125
     - 7.9
     - +31.4
   * - Shared by more than one class
     - 393
     - 15
     - 0.9
     -
   * - All
     - 7,503 (617.1 um2)
     - 2,947
     - 193.5
     - +10.9 (whole block)

Of the release 1.1 hold buffers, 2,046 are HB1xp67, 443 HB2xp67, 320
HB3xp67, 133 HB4xp67 and 5 plain buffers.

.. list-table:: Cells added from synthesis to the final layout
   :header-rows: 1

   * - Class
     - Release 1.0 cells
     - Release 1.0 um2
     - Release 1.1 cells
     - Release 1.1 um2
   * - Hold buffers
     - 7,503
     - 617.1
     - 2,947
     - 193.5
   * - Clock tree buffers
     - 462
     - 99.0
     - 462
     - 99.0
   * - Design repair (wire buffers of timing-driven placement, port buffers,
       tie cells, slew and capacitance buffers)
     - 4,134
     - 290.6
     - 4,214
     - 301.3
   * - Setup repair (buffers and rebuilt logic)
     - 938
     - 76.0
     - 718
     - 56.9
   * - Synthesized cells removed by the repairs
     - -983
     - -76.0
     - -773
     - -56.2
   * - Kept cells with another master (threshold voltage, scan flop, drive
       strength)
     - (23,990)
     - +680.2
     - (24,124)
     - +682.8
   * - Final logic cells and area
     - 62,807
     - 9,179.2
     - 58,321
     - 8,769.7

.. code-block:: text

   Stage          Before    Added  Removed    After
   placed          50753     4875      469    55159
   cts             55159     2428      965    56622
   grt             56622     1699        0    58321
   Reconciliation: 50753 synthesized + 8341 added - 773 removed = 58321, final count 58321

Views
-----

The eight small views are kept in ``views/`` and equal this run's (the
``rebuilt`` check). The netlist, GDS and SPEF stay in
``build/r14_release/views/``. ``make views`` printed these checksums:

.. list-table::
   :header-rows: 1

   * - View
     - Size (bytes)
     - SHA-256
   * - ``pyrope_prec.lef``
     - 84,263
     - ``f2af62ef66e00fd385e72b95e23d39b86f5460f994197a8c0cae3aaefd4ce94b``
   * - ``pyrope_prec_slow.lib``
     - 1,282,614
     - ``59559219e48cfff879d0b3367cf5ae5470e6672d7cb119909ff9c182cd05a22a``
   * - ``pyrope_prec_fast.lib``
     - 1,302,867
     - ``1ff992c9df5939bfb311b57b7143a581ada972af0948570912ff7a549e63a7e7``
   * - ``pyrope_prec.pins.csv``
     - 21,851
     - ``a7ba667107a482bf031eeb6f6448a2b493f93b8807e4b4371c639b062fe80453``
   * - ``pyrope_prec.func.slow.sdc``
     - 5,958
     - ``0b8eca08739029290d15755b596cd8e474938a84d0e19a679f1600fd123c81c1``
   * - ``pyrope_prec.func.fast.sdc``
     - 5,962
     - ``f3bcb719042a5c622a1d73fc558ef0386010f689f0cc1728ad88b747ebabdee9``
   * - ``pyrope_prec.shift.slow.sdc``
     - 4,205
     - ``d333a470fb1bf819fca9d1fd926f0aea38d3cc9bad747b5ddfbc2f54e65bde6e``
   * - ``pyrope_prec.shift.fast.sdc``
     - 4,213
     - ``e9ebb957992f18bc41340e8ea023d92fd478c6c75e6590778734bd083f338e27``
   * - ``pyrope_prec.v`` (build result)
     - 7,564,958
     - ``3b06c4ca5d3e6b0bb90413ef5845d8f355a0a2bd6fa3f56ece6405c472a90b38``
   * - ``pyrope_prec.gds`` (build result)
     - 87,854,744
     - ``78f0cfb8d0f85bdb4cb8300b71c8e330e98a99cf1335d062950cfdcd6cae3185``
   * - ``pyrope_prec.spef`` (build result)
     - 66,354,616
     - ``0ad8b2fff695addaac54d3c36a255a61b9398beda65970fbb2cd0522d5eb7e3e``

The netlist and the SPEF equal those of r12_views and r13_release byte for
byte. The GDS differs only in its checksum, because the GDS writer stores the
time of writing.

What was not checked
--------------------

* SRAM timing, power and the IR figures rest on the typical-only views of the
  macros, with the 10% derate on their timing, and are estimates.
* The IR check feeds each supply at its 13 M9 pin shapes, not at the chip's
  bumps.
* The ECO stage found nothing to repair in this run, so its repair path is
  covered only by the trials of e01_eco_trial, which ran with the single
  margin of release 1.0.
* The class hold figures come from the project's closure report on the
  sign-off command's extraction, not from the command itself, which reports
  only the worst path of each corner.
* The SPEF in the views is the flow's extraction, which differs from the
  sign-off command's by up to 30 ps of slack on some paths at SS
  (v01_sdc_views).
* The six rows of ``signoff/pending`` stay open.
* The sign-off command's ``rtl`` check judged 1,720 of its 28,436 compare
  points on 20,000 random cycles rather than by proof, as it notes.
