RTL freeze
==========

The RTL of Pyrope-PREC is frozen at commit 1ae4747. From here on an RTL change
needs a reason from a report, a review or a failing test, and the run record
that shows it.

The freeze follows the first full pass: the testbench passes bit-exact in all
twelve runs, coverage of lines and branches is 100%, the mutants check passes,
and the routed layout of r05_signoff passed one whole sign-off run (SIGNOFF
PASS), after the failing items of r02_route were fixed in the layout and the
sign-off configuration. The last RTL changes before the freeze each came
from a check:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The AHB slave holds ``ahb_hreadyout`` low through the fabric reset
     - No port may accept a transfer while the logic behind it is in reset
   * - The sender loads zeros into ``sec_tlast``, ``sec_tkeep`` and
       ``sec_tuser`` from an empty port FIFO
     - The four-state reset check found them unknown after reset

Outline
-------

The outline was sized at the first synthesis (s01_first_synthesis) and is
fixed with the RTL.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Value
   * - Die bounding box
     - 255.42 um by 182.52 um (1.399:1)
   * - Notch at the top right
     - 102.06 um by 82.08 um (40% of the width, 45% of the height)
   * - Die area of the L
     - 38,242 um2
   * - Core area of the L
     - 37,300.9 um2
   * - Starting utilization
     - 53.9%
