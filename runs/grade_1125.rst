grade_1125
==========

The 1.125 GHz grade is a second layout of the frozen RTL (dcd52fa) at a core
period of 888.8 ps, built from the same commit, floorplan scripts and
settings as the product with ``GRADE=1125`` (``make final views RUN=name
GRADE=1125``, in ``build/name/1125/``). ``flow/grade_1125.mk`` sets the
period alone, which reaches synthesis, every layout step, the ECO stage and
the views through the constraints' ``core_period``. The grade's sign-off
configuration, ``signoff/pyrope_prec_1125.toml``, includes its own locked
limits, and its goals are power at most 76.0 mW, cell area at most
9,100 um2, setup at SS at least +10 ps and IR drop at most the block's share
of 1.45%.

First try: the product's layout at 888.8 ps
-------------------------------------------

The release 1.2 layout timed at 888.8 ps without repair, with the project's
closure timing on sign-off's extraction of r16_release
(``make closure-headroom-at HEADROOM_PERIOD=888.8``), failed 195 endpoints:

.. code-block:: text

   closure-setup: worst slack -31.5 ps at a core_clk period of 888.8 ps, sec_tready -> u_sender.sec_tdata[35]$_DFFE_PP_/D

.. list-table:: Failing endpoints of r16_release at 888.8 ps, SS, by class
   :header-rows: 1

   * - Class
     - Failing
     - Worst (ps)
     - TNS (ps)
   * - ports (``sec_tready`` into the sender's data registers)
     - 63
     - -31.5
     - -857.3
   * - compressor readback
     - 36
     - -18.3
     - -345.3
   * - operands to partial products
     - 78
     - -13.1
     - -293.4
   * - partial products to row sums
     - 15
     - -5.1
     - -28.6
   * - counters
     - 2
     - -3.5
     - -3.8
   * - array, other stages
     - 1
     - -0.0
     - -0.0

This timer read the ``sec_tready`` path 7.6 ps worse than sign-off did on
the same extraction (+20.7 against +28.3 ps at 941 ps), because the layout
tool's timer adds a delay where two inputs of a gate switch together. Run
n03_closure_timing found that cause and moved the closure timing to the timer
that sign-off runs. The path carried three hold buffers (120 ps)
behind an input buffer that global placement had put 37 um from the pin,
and then a fan-out tree into 64 registers.

Layouts of the grade
--------------------

t1 was built on 8 threads before the channel blockage (runs/k01_channel_blockage.rst),
t2 on 7 threads with it, and t3 on 6 and t4 on 8 threads with the port
buffers beside their pins as well. t3 and t4 gave the same final DEF. Each
was repaired by the flow at 888.8 ps, and none needed a setting of its own.

.. code-block:: text

   t1: placed: setup WNS -12.4 ps, TNS -44.2 ps, hold WNS 19.4 ps
   t1: vt recovery: worst setup 23.2 ps before and 23.7 ps after
   t1: eco func before setup_slow 31.4 hold_slow 27.9 setup_fast 206.1 hold_fast 10.0
   t2: placed: setup WNS 16.6 ps, TNS 0.0 ps, hold WNS 19.4 ps
   t2: eco func before setup_slow 35.0 hold_slow 27.7 setup_fast 209.2 hold_fast 3.5
   t4: placed: setup WNS 14.9 ps, TNS 0.0 ps, hold WNS 19.3 ps
   t4: eco func before setup_slow 27.1 hold_slow 27.6 setup_fast 217.2 hold_fast 9.2

.. list-table::
   :header-rows: 1

   * - Figure
     - t1
     - t2
     - t4
   * - Setup at SS, functional (ps, ECO stage on sign-off's extraction)
     - +31.4
     - +35.0
     - +27.1
   * - Hold at FF (ps)
     - +10.0
     - +3.5
     - +9.2
   * - Power on the workload at 888.8 ps (mW, estimate)
     -
     - 75.342
     - 74.645 (t3)
   * - Cell area (um2)
     -
     -
     - 9,032.0
   * - SLVT share, hold buffers
     - 7.4%, 2,377
     - 7.5%, 2,552
     - 8.3%, 2,829
   * - Model against flat timing, SS and FF (ps)
     -
     -
     - 3.09, 3.65 (t3)

What closed the grade, by class of path, with t4's worst slack at 888.8 ps
(``make closure-report``):

.. list-table::
   :header-rows: 1

   * - Class
     - r16_release at 888.8 ps
     - t4
     - What moved it
   * - ports
     - -31.5
     - +50.1
     - The repair at 888.8 ps took the cell delay from ``sec_tready`` to the
       sender's registers from 389.5 ps (r16_release) and 381.5 ps (p2) to
       309.6 ps, with the input buffer at the pin
   * - compressor readback
     - -18.3
     - +27.1
     - The repair at 888.8 ps, on the shift and rounding after the SRAM's
       read data (776.7 ps of cells on the worst path)
   * - operands to partial products
     - -13.1
     - +32.2
     - The repair at 888.8 ps in the multipliers
   * - partial products to row sums
     - -5.1
     - +35.4
     - The repair at 888.8 ps
   * - counters
     - -3.5
     - +48.6
     - The repair at 888.8 ps

The flow's repair sizes, buffers and swaps flavours together, and the record
does not split its gain among the three. The SLVT share rose from 4.9% on the product's layout of the same commit
(p2) to 8.3%, far under the cap of 28%, and the cell area by 187 um2. The
clock tree was built as for the product, with no skew trial, so the mean
arrival of the core registers barely moved (237.0 ps at SS and 142.0 ps at FF
on t4, against 238.2 ps and 141.7 ps on p2). The worst path of t4 is the
compressor readback from ``g_compressor[0]``'s SRAM read data into its
mantissa registers.

Headroom
--------

``make closure-headroom`` times a final layout without repair at shorter
periods, with the project's closure timing. On t4, whose hand-off SPEF is
sign-off's extraction (``make check-spef``), it gave:

.. code-block:: text

   closure-setup: worst slack -0.02 ps at a core_clk period of 861.7 ps, g_compressor[0].u_compressor.u_sram.u_macro/rdata_out[47] -> g_compressor[0].u_compressor.mantissa[421]$_DFF_P_/D
   closure-headroom: shortest period 861.8 ps (0.08 ps), 27.08 ps at 888.8 ps

The grade's layout therefore passes setup at SS down to 861.8 ps
(1.160 GHz), limited by the compressor readback of ``g_compressor[0]``. On
the timer that sign-off runs the same layout passes down to 861.5 ps
(run n03_closure_timing). The
port budgets stay in ps at every period, so the figure also holds for the
input and output paths. Hold does not depend on the period.

Release run
-----------

The release run built the grade again in the build of r18_release after the
product (runs/release_1_3.rst). Its final DEF and SPEF equal t4's, and the
sign-off command gave SIGNOFF PASS with the grade's locked limits and goals:
setup +27.4 ps at SS and +228.3 ps at FF, hold +27.6 ps and +10.7 ps,
74.645 mW, 9,032.0 um2, IR 1.41%, and its pins, pin order and outline frozen
to the product's. The headroom on its own extraction was 861.8 ps, as on t4.
Nothing stands in the pending list for the grade.
