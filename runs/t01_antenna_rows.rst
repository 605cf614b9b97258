t01_antenna_rows
================

The trial synthesis of the array at two and at four antenna rows, which decides
the value of ``ANTENNA_ROWS``. The array (``prec_array``) was synthesized alone
at each value with the parameter set at read time, with the same libraries,
register policy and don't-use list as the full synthesis, under a 941 ps core
clock (``tests/cases/trial/unit.sdc``). The whole design was synthesized afresh
at two rows with the functional constraints, and one compressor alone. It was
built with ``make trial-synthesis`` into ``build/checks/trial/`` in 21 s.

.. code-block:: text

   design      31503 cells, 5757 of them registers, area 18896.5; the clock of 941 ps is met with 14 ps to spare
   array 2     16671 cells, 1688 of them registers, area 2380.2; the clock of 941 ps is met with 1 ps to spare
   array 4     32990 cells, 3300 of them registers, area 4683.4; the clock of 941 ps is met with 1 ps to spare
   compressor   1075 cells, 260 of them registers, area 424.1; the clock of 941 ps is met with 4 ps to spare

Counts
------

Cells are standard cells without the SRAM macros, counted from the netlists by
``scripts/trial_rows.py``. The whole design at four rows is estimated as the
design at two rows plus the growth of the array. Four rows also need two more
compressors, which the last line adds.

.. list-table::
   :header-rows: 1

   * - Design
     - Cells
     - Share of 47,000
   * - Array alone, 2 rows
     - 16,671
     - 
   * - Array alone, 4 rows
     - 32,990
     - 
   * - Whole design, 2 rows (synthesized)
     - 31,493
     - 0.67
   * - Whole design, 4 rows (array growth added)
     - 47,812
     - 1.02
   * - Whole design, 4 rows, with 4 compressors
     - 49,960
     - 1.06

Decision
--------

By count, four rows come nearer the specification's planned 47,000 cells, at
812 cells over it against 15,507 under it at two rows. Two rows stay set all
the same, because four rows cannot run on the memories that the requirements
fix. The four weight SRAMs give two weight words a cycle (one even and one odd
antenna of the active bank), and each compressor's 128x64 two-port SRAM takes
one sample a cycle. Four rows would need four weight words and two samples a
cycle into each compressor, so a per-PRB weight register and a transposing
compressor input would have to be added, and these are not in the counts
above. Two rows meet the throughput target of 8 cycles per resource element
with the array loaded to 69%. The cell figure of the requirements is an
estimate, and no logic is added to reach it.

The count at two rows grows in the layout. The placed p01_l_outline holds
34,379 cells, and the floorplan document allows about 8,240 hold buffers at the
SRAM inputs that repair after the clock tree will add, which brings the
estimate to about 42,600 cells, 0.91 of the plan.

What was not checked
--------------------

The four-row array was synthesized alone and was not simulated, placed or
timed with its neighbours. Its inputs and outputs were left without delays, so
its count lacks the port buffering that the full synthesis gives. The design
at four rows was not built, because the sequencer, weight buffer and packer
have no four-row form, and their growth is not in the estimate.

Later decision
--------------

The decision above was reversed in revision 2 of the architecture plan, which
serves four rows from the same memories by processing each PRB in passes with
a next-weight register and by writing two rows into each compressor as one
word. ``ANTENNA_ROWS`` is now 4, the value whose count comes nearest the
estimate. The design at four rows was synthesized in s02_four_rows.

Since the change to four rows the top level builds only at four rows, so
``make trial-synthesis`` now synthesizes only the array at both row counts and
one compressor, and the estimate of the whole design at two rows above is
rebuilt from commit 46d0831.
