b01_bench_status
================

``tests/run_bench.sh`` judged a run by its log alone: a run passed when its
last line was ``BENCH PASS`` and no line said ``BENCH FAIL``. The four-state
simulator reports a failed assertion or an ``$error`` of the design as an
``ERROR`` line and runs on, so the testbench still ends with ``BENCH PASS``,
and only the exit status (1) shows the failure. The reset runs of ``make
test-random-start`` therefore could not fail on an RTL assertion, such as
``block_latency`` in ``prec_compressor``, the overrun and alignment checks of
``prec_sender`` or ``take_after_write`` in ``prec_packer``. Verilator stops
at the first failed assertion, so its runs already failed by their last line,
but their exit status was not read either.

The script now keeps the exit status of the simulator and of the Verilator
binary and passes a run only when it is 0, the last line is ``BENCH PASS`` and
no line says ``BENCH FAIL``. It names the status of a failing run, and a
time-out (status 124) as such.

Planted assertion
-----------------

The check was run on a copy of the project, not committed, whose
``block_latency`` assertion in ``prec_compressor`` was inverted (``|->
!blk_valid``), so that it fails on every block. Run core_reset from random
start state 1 in the four-state simulator, with the script before and after
the change:

.. code-block:: text

   == script before the change
   test=core_reset,verilator+rand+reset+2,verilator+seed+4 pass     0.90 s  random start, seed 1
   total 0.90 s, 0 failed
   == script after the change
   ERROR: rtl/prec_compressor.sv:251: [ProcAssertFail] concurrent assertion failed
   test=core_reset,verilator+rand+reset+2,verilator+seed+4: exit status 1, see build/bench/sim/test_core_reset-verilator+rand+reset+2-verilator+seed+4.log
   test=core_reset,verilator+rand+reset+2,verilator+seed+4 FAIL     0.83 s  random start, seed 1
   total 0.83 s, 1 failed

The same copy in Verilator (``tests/run_bench.sh test=core_reset``) stopped
at 640 ns with ``Assertion failed in
pyrope_prec_tb.dut.g_compressor[0].u_compressor.block_latency`` and failed
with exit status 1.

Reset runs on the current RTL
-----------------------------

``make test-random-start`` with the changed script ran core_reset,
fabric_reset and both_resets from start states 1 to 8 in the four-state
simulator. All 24 runs passed, with exit status 0 and no ``ERROR`` line of
the simulator in any log, in 19 s in all.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Reset runs that can fail on an RTL assertion
     - 0 of 24
     - 24 of 24
   * - Reset runs passing on the current RTL
     - 24 of 24
     - 24 of 24
   * - Planted ``block_latency`` failure, four-state core_reset
     - pass
     - FAIL (exit status 1)

Not checked: the other runs of the script (``make test-stall-coverage`` in
Verilator, and runs named by hand) were not run again here. They use the same
judgement, and CI runs ``make test-stall-coverage``.
