f5_pins
=======

The detailed router of every run since r02_route left 182 markers at the
section pins, which the sign-off router check does not count. This record
gives their cause and the change to ``flow/pins.tcl`` that removes them.

Cause
-----

Each of the 91 section pins carried two markers, one end-of-line spacing and
one short, against an obstruction with no name, on the notch edge itself. The
pins far from the inner corner were hit as much as the nearest ones, and the
left and bottom edges, whose pins have the same shape, layer and track grid,
had none. The router warned that all 182 lie between ports and the notch,
which it counts as an obstruction, the first at ``sec_tdata[0]``, and that no
wire mends them. They split into 46 end-of-line spacing markers and 46 shorts
on M4 and 45 of each on M5. One of the shorts joins ``sec_tready`` to the
unnamed obstruction in a box 2 nm wide and 24 nm high at (153.359, 101.952)
um on M4. The lines are kept in ``tools/excerpts/f5_pins.txt``.

The router counts the notch, the part of the bounding box outside the L, as an
obstruction on every routing layer, wider than any wire. Outside the bounding
box there is nothing, so the left and bottom edges are free. Each section pin
ended exactly on the notch edge, so it touched the obstruction (the short) and
faced it with its 24 nm line end at no distance (end-of-line spacing). Because
the obstruction is wider than 25 nm, the spacing table of M4 and M5 asks for
72 nm between it and any metal, not 24 nm.

This was shown on a copy of the global routes of r06_signoff
(``build/f5_trial``), with the 91 pin shapes moved away from the notch edge
and only detailed routing run again (12 s each).

.. list-table::
   :header-rows: 1

   * - Gap from pin end to notch edge
     - Markers after detailed routing
   * - 0 (r06_signoff)
     - 182: 91 end-of-line spacing, 91 shorts
   * - 24 nm (M4 pins only)
     - 46 metal spacing on M4
   * - 48 nm
     - 91 metal spacing, 46 on M4 and 45 on M5
   * - 72 nm
     - 0
   * - 96 nm
     - 0

Fix
---

``flow/pins.tcl`` ends the section pins 72 nm short of the notch edges, on the
same tracks and layers. The other edges keep their pins on the die edge.

The fix was run through the whole layout flow in ``build/f5_pins``, copied
from r06_signoff, on the outline of the four-row design.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Markers after detailed routing
   * - r06_signoff
     - two rows
     - 182
   * - f5_pins, first pass
     - two rows (r06_signoff's synthesis)
     - 0
   * - f5_pins, second pass
     - four rows (synthesis of the current RTL)
     - 0

The detailed router's last rounds went from 7 violations to none before it
completed (``tools/excerpts/f5_pins.txt``).

What was not checked
--------------------

The runs stopped after detailed routing and filler cells. The sign-off
command was not run on them, so its router, LVS and LEF checks have not yet
seen pins that stop short of the outline. The framer must reach each section
pin across the 72 nm gap, as the integration notes say.
