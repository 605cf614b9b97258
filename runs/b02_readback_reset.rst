b02_readback_reset
==================

A copy of the RTL without the reset of ``reading`` in ``prec_compressor``
(the line ``reading <= 1'b0;`` left empty) passed every run of the testbench
and of ``make test-random-start``. After a core reset that comes while the
compressors read back a pass, ``reading`` stays set, so each compressor reads
the pass back once more just after the release.
The stale blocks keep their old window slot and PRB. When that PRB was the
last of its window, the packer marks four sections finished, and the sender
sends the first sections of the next window at once, with the words that the
ring still holds from before the reset.

No run of the testbench resets the core while the compressors read back the
last PRB of a window. Of the core_reset run's resets in mid-traffic, two find
the compressors reading back a pass (in a weight set, PRB 2, and in a
section, PRB 11), each in a PRB other than the last of its window, so the
stale blocks mark no section finished and change no section that leaves.
This was read from a copy with a print of ``reading`` at each reset, not
committed.

The new bench
-------------

``tb/pyrope_prec_readback_tb.sv`` is an extra bench of the sign-off
configuration, so that its run counts in the coverage and mutants checks. It
uses the testbench's sources, sink and AHB-Lite master with the cases of
``tests/cases``. Each of four points starts from a core reset, sends the
reload case, and resets the core 0, 8, 16 and 24 cycles after the first
section beat. A section can only be finished once the block of its antenna
and the window's last PRB is written, and the array issues the last pass of
that PRB 36 cycles after the first, so for about 30 cycles after the first
section beat the compressors still read back that PRB. The bench fails a
point whose reset comes 30 cycles or more after the first beat. After each
reset the reset_b case is offered from the first cycle after the release and
must come out bit-exact, with every counter and ERRORS as the case gives
them. ``make test-readback-reset`` runs it in Verilator, and ``make
test-random-start`` runs it in the four-state simulator from the same eight
start states as the reset runs.

.. code-block:: text

   [257.363 ns] readback point +0: core reset 0 cycles after the first section beat
   [278.503 ns] sink: section 0 dropped after 6 beats without tlast
   [2795.240 ns] readback point +0: 1616 section beats in 64 sections
   ...
   [9290.022 ns] readback point +24: core reset 24 cycles after the first section beat
   [11827.899 ns] readback point +24: 1616 section beats in 64 sections
   [12071.722 ns] readback_reset: 0 bench errors, 0 stream errors, 0 AHB errors
   BENCH PASS

On the copy without the reset of ``reading``, not committed, the first point
fails in Verilator and in the four-state simulator:

.. code-block:: text

   [392.026 ns] sink: MISMATCH beat 0 (section 0 beat 0): got tdata 1408310603005029 tkeep ff tuser 95e0 tlast 0, want tdata 97dcf5060332b010 tkeep ff tuser 95e0 tlast 0
   [11649.222 ns] readback_reset: 0 bench errors, 256 stream errors, 0 AHB errors
   BENCH FAIL

The words that it sent are the first section of the reload window cut by the
reset, which the ring still held.

The testbench's AHB-Lite master
-------------------------------

The reset point was first written into the core_reset run of the testbench,
ahead of its reset sweeps. There it caught the copy, but it moved the timing
of the sweeps, and one point of the counter read sweep then failed on the
unchanged RTL with ``input beat taken at cycle 44428, before the enable write
ended at 44428``. The master drives its first address 50 ps after it is
called, and the call came exactly 50 ps before a ``fabric_clk`` edge. The
slave took the address phase at that edge, one edge before the master counted
it, so ``CTRL.ENABLE`` reached the core before the write ended as the bench
saw it. The testbench is held unchanged by the sign-off lock, so the test went
into its own bench, which starts every access at a fabric edge. The master's
weakness is listed in the README.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Current RTL
     - Copy without the reset of ``reading``
   * - 12 runs of the testbench (``tests/run_bench.sh``)
     - pass
     - pass
   * - ``make test-random-start``, reset runs, 8 start states
     - 24 of 24 pass
     - 24 of 24 pass
   * - Readback bench, Verilator
     - pass
     - FAIL, 256 stream errors
   * - Readback bench, four-state simulator
     - pass from start states 1 to 8
     - FAIL from start state 7

``make test-function`` passed with the extra bench in the sign-off
configuration: bench 16 of 16 items, coverage 5 of 5 (100% of lines and
branches by the testbench alone), mutants 2 of 2 with the same two survivors
as before, which stand in ``signoff/pending``. The extra bench counts in
coverage and mutants but not at a release, and the sign-off bench check runs
only the testbench of ``design.json``, so at a release this fault is still
caught only by ``make test-readback-reset`` and ``make test-random-start``.

Not run: the readback bench on the synthesized and final netlists, and the
copy in the sign-off mutants check, whose draw does not hold this mutant.
