n01_shift_models
================

The hand-off held Liberty models of the functional mode only, so the chip
had no model for timing the scan shift mode. The models also held the
block's 0.95 and 1.05 derates in their setup and hold arcs but not in their
clock-to-output arcs, and the integration notes asked the chip to derate each
instance by the same factors. A chip that derates every cell with factors of
its own, the instances included, then timed the outputs with the wrong
derate and no warning.

No layout was built. The final layouts of r18_release, product and grade
(``6_final.odb``, ``final/`` and the stamps), were copied into the build
folder ``r18c``, and ``make views RUN=r18c`` and ``make views RUN=r18c
GRADE=1125`` ran with the scripts of a07ec5f and ``-o`` on the final GDS,
so that only the views were written. They took 2.5 and 2.1 minutes. Run
again at 756d323, they wrote every view byte for byte the same. The LEF, the pin order and
the eight SDC views came out byte for byte as in ``views/``.

Shift models
------------

``make views`` now writes a model of each mode at each corner, one corner per
session, as ``pyrope_prec_shift_slow.lib`` and ``pyrope_prec_shift_fast.lib``
beside the functional ``pyrope_prec_slow.lib`` and ``pyrope_prec_fast.lib``.
Each library is named after its file. The shift models come from the shift
constraints, which hold ``scan_en``, ``scan_mode`` and both resets at 1, so
they have no arcs from these four pins and no reset arcs to correct. They
have setup and hold arcs on 353 inputs, where the functional models have
setup arcs on 355 and hold arcs on 353, and clock-to-output arcs on all 135
outputs. ``make check-liberty`` now
compares every model with flat timing in its own mode, and flat timing leaves
exactly the pins without arcs untimed.

Derates
-------

Three ways to carry the derates were tried on the SS functional model of the
product, each timed in the wrapper of ``make check-liberty`` against the same
flat timing:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Model, and derate on the instance
     - Largest setup difference
     - Largest hold difference
   * - As released, 0.95 and 1.05 on the instance
     - 4.33 ps (``scan_in[1]``)
     - 3.13 ps (``scan_in[1]``)
   * - As released, none on the instance
     - 29.38 ps (``desc_tready``)
     - 29.22 ps (``scan_out[0]``)
   * - With an on-chip variation group of 2.0 late and 0.5 early
       (``default_ocv_derate_group`` and the cell's ``ocv_derate_group``),
       none on the instance
     - 29.38 ps (``desc_tready``)
     - 29.22 ps (``scan_out[0]``)
   * - Early clock-to-output arcs times 0.95 and late ones times 1.05, none
       on the instance
     - 4.33 ps (``scan_in[1]``)
     - 3.13 ps (``scan_in[1]``)
   * - The same, with 0.95 and 1.05 on the instance as well
     - 35.74 ps (``grid_tready``)
     - 24.83 ps (``scan_out[1]``)

The layout tool warned that it does not read the on-chip variation group
(``tools/excerpts/n01_shift_models.txt``), and every port slack came out the
same as without it. OpenROAD's timer read the same file without a message,
and at ``grid_tready``, ``scan_out[0]`` and ``grid_tdata[5]`` (setup and
hold) it gave the same slacks with and without the group, so neither timer
applies such a group to the check arcs or the delay arcs of a model cell.

The models already have an early and a late clock-to-output arc for each
output, and the timer takes the smaller for hold and the larger for setup.
Scaling them by the block's factors gave every port slack of the released
model with the instance derate within 0.005 ps, because the block's cell and
net derates are equal and act on the whole path. OpenROAD's timer gave the
same slacks as the layout tool on the scaled model at the three ports above.
Doubling the minimum and maximum clock tree path arcs left every port slack
as it was, so they are not scaled. ``make views`` now scales the
clock-to-output arcs (``scripts/liberty_derate.py``, which takes the factors
from the mode's constraints and fails on an output without an early and a
late arc), and ``make check-liberty`` times the models with the instance
derate set to 1.0.

Results
-------

``make check-liberty`` on the new models, product and then grade, on two
threads per timing:

.. code-block:: text

   Corner    Ports  Largest setup difference               Largest hold difference
   SS func     526  4.33 ps at scan_in[1]                  3.13 ps at scan_in[1]
   FF func     526  3.71 ps at core_rst_n                  2.13 ps at grid_tdata[118]
   SS shift    526  4.33 ps at scan_in[1]                  3.13 ps at scan_in[1]
   FF shift    526  2.54 ps at scan_in[1]                  2.13 ps at grid_tdata[118]
   check-liberty: pass

   SS func     526  3.09 ps at scan_out[0]                 2.62 ps at scan_in[3]
   FF func     526  3.65 ps at core_rst_n                  2.39 ps at grid_tdata[97]
   SS shift    526  3.09 ps at scan_out[0]                 2.62 ps at scan_in[3]
   FF shift    526  2.69 ps at desc_tready                 2.39 ps at grid_tdata[97]
   check-liberty: pass

The committed copies in ``views/`` and ``views/1125/``, timed against the
same netlists and SPEF, gave the same figures.

.. list-table:: Largest difference from flat timing, setup and hold
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Models
     - SS functional
     - FF functional
     - SS shift
     - FF shift
   * - Product, as released
     - 4.33, 3.13 ps
     - 3.71, 2.13 ps
     - no model
     - no model
   * - Product, new (no instance derate)
     - 4.33, 3.13 ps
     - 3.71, 2.13 ps
     - 4.33, 3.13 ps
     - 2.54, 2.13 ps
   * - Grade, as released
     - 3.09, 2.62 ps
     - 3.65, 2.39 ps
     - no model
     - no model
   * - Grade, new (no instance derate)
     - 3.09, 2.62 ps
     - 3.65, 2.39 ps
     - 3.09, 2.62 ps
     - 2.69, 2.39 ps

The released figures are with 0.95 and 1.05 on the instance, as the notes
then asked. Without it the released models were up to 29.4 ps (SS) and
17.0 ps (FF) optimistic at the outputs of the product, and 28.3 ps and
15.9 ps of the grade. With the new models a second derate of 0.95 and 1.05
on the instance makes the outputs pessimistic by up to 35.7 ps (SS) and
20.3 ps (FF), and the integration notes give these figures for each mode and
grade.

``make test-check-liberty`` timed the FF model of each mode as the SS model
and saw the check fail both times:

.. code-block:: text

   SS func     526  305.15 ps at desc_tready               235.79 ps at scan_out[2]
   check-liberty: FAIL SS func: setup of desc_tready differs by 305.15 ps, over 5 ps, 490 ports over; SS func: hold of scan_out[2] differs by 235.79 ps, over 5 ps, 382 ports over
   test-check-liberty: the check failed on the FF func model timed as SS
   SS shift    526  291.99 ps at scan_out[0]               235.79 ps at scan_out[2]
   check-liberty: FAIL SS shift: setup of scan_out[0] differs by 291.99 ps, over 5 ps, 488 ports over; SS shift: hold of scan_out[2] differs by 235.79 ps, over 5 ps, 383 ports over
   test-check-liberty: the check failed on the FF shift model timed as SS
   test-check-liberty: pass, the check failed on every bad input

On the grade it failed alike, by 294.04 ps in setup and 244.78 ps in hold at
``scan_out[0]`` in both modes. A model that lost its derates would fail the
check itself, as the second row of the derate table shows.

Not checked
-----------

The sign-off command did not run, so its ``rebuilt`` check has not compared
the new models in ``views/`` with a rebuild. The new file names fall under
its ``views/pyrope_prec_*.lib`` and ``views/1125/pyrope_prec_*.lib`` globs.
The models were timed
in the layout tool and, at three ports, in OpenROAD's timer, and in no
commercial timer, which may read the on-chip variation group and the early
arcs differently. No model was written for the rectangular layout.
