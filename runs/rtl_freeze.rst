RTL freeze
==========

The RTL of Pyrope-PREC is frozen at commit dcd52fa, at four antenna rows. From
here on an RTL change needs a reason from a report, a review or a failing test,
and the run record that shows it.

The first freeze, at commit 1ae4747 with two antenna rows and a box of
255.42 um by 182.52 um, was lifted for one change: revision 2 of the
architecture plan sets ``ANTENNA_ROWS`` to 4 after the trial synthesis
(t01_antenna_rows), because four rows come nearest the cell estimate and the
fixed memories serve them once each PRB is processed in passes with a
next-weight register. The changes made under the lifted freeze each came from
the plan or from a check:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - c6149dc
     - Four rows: passes, weight prefetch, two-row compressors, four packer
       words
     - Revision 2 of the architecture plan
   * - 988d9b3
     - Rounding constants kept with the exponent, enable taken into the
       ``wgt_tready`` register
     - Placed timing of p4 (p02_four_rows)
   * - 2551bb3
     - Readback mantissas shifted through the block register
     - Placed timing of p5 (p02_four_rows)
   * - dcd52fa
     - Reset bypass multiplexer instantiated as a cell
     - Finding F4 of the design review (f4_flow)

At the freeze the testbench passes bit-exact in all twelve runs at four rows,
coverage of lines and branches is 100%, and the mutants check passes
(27 of 30 and 20 of 20).

Outline
-------

The outline was sized at the first four-row synthesis (s02_four_rows) and is
fixed with the RTL.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Value
   * - Die bounding box
     - 275.94 um by 197.10 um (1.400:1)
   * - Notch at the top right
     - 110.16 um by 88.56 um (40% of the width, 45% of the height), corner
       at (165.78, 108.54)
   * - Die area of the L
     - 44,632 um2
   * - Core area of the L
     - 43,614.9 um2
   * - Starting utilization
     - 53.8%
