n05_model_endpoints
===================

The Liberty models of the rectangular derivative, written by ``make views``
from its layout d1, failed ``make check-liberty`` at one port in each of
three modes and corners, while the product and the 1.125 GHz grade passed:

.. code-block:: text

   SS func     526  8.32 ps at core_rst_n                  3.93 ps at wgt_tlast
   FF func     526  5.83 ps at core_rst_n                  2.91 ps at wgt_tlast
   SS shift    526  4.78 ps at wgt_tlast                   3.93 ps at wgt_tlast
   FF shift    526  3.37 ps at wgt_tlast                   6.08 ps at ahb_haddr[2]
   check-liberty: FAIL SS func: setup of core_rst_n differs by 8.32 ps, over 5 ps, 1 ports over; FF func: setup of core_rst_n differs by 5.83 ps, over 5 ps, 1 ports over; FF shift: hold of ahb_haddr[2] differs by 6.08 ps, over 5 ps, 1 ports over

In both cases the model was pessimistic. No layout was built. The layout d1
was copied to ``build/d1c/rect``, and ``final/``, the stamps and
``6_final.odb`` of r18_release, product and grade, to ``build/r18c`` and
``build/r18c/1125``. ``make views`` ran on each with ``-o`` on the final GDS
and four threads (about 1.5 minutes each), and ``make check-liberty`` with
two threads per timing.

Reset setup arcs
----------------

The layout tool writes an input's setup arc as the data delay plus the setup
time less the capture clock latency, with derates, and it does so for a
reset as well, although the reset's bound, ``set_max_delay
-ignore_clock_latency``, never credits that latency. ``make views`` added
back the clock arrival without derates at zero clock slew. At ``core_rst_n``
of d1 at SS the only clocked endpoint is ``u_core_reset_sync.meta_n``, so the
lead that the arc came from another endpoint did not hold. The arc took off
the derated arrival instead:

.. code-block:: text

   core_rst_n, rise, zero slews       flat 162.89 ps   model 175.11 ps
   arrival at meta_n, no derate       244.27 ps (added back by make views)
   arrival at meta_n, 0.95 early      232.06 ps (taken off by the model)

The model's rows also fall by about 1.35 ps for every 5 ps of clock slew,
because the latency that they hold grows with it, and flat timing of the
bound has no such term. At the check's driver the two errors left 8.32 ps.
On the product, whose synchronizer sits earlier in the tree (201.74 ps at
SS), the same errors came to 1.94 ps at SS and 3.71 ps at FF for
``core_rst_n``, and to 3.21 ps on the optimistic side for ``fabric_rst_n`` at
SS.

Shift hold of ahb_haddr[2]
--------------------------

Flat timing gives ``ahb_haddr[2]`` the same worst hold path in both modes,
to ``u_ahb_regs.write_scratch`` at 46.18 ps at FF. The functional model
agrees within 0.77 ps, but the fall hold arc of the shift model was 5.31 ps
larger (35.00 against 29.69 ps at zero slews) and the rise arc 2.55 ps. The
port wire is not the cause. The port buffer ``input5`` (``HB1xp67``) is
placed 2.1 um from its pin, and the port net holds 0.20 fF.

Writing the shift model again with parts of the shift constraints found the
trigger. With ``scan_en`` at 0 the arc was 29.69 ps. Holding only the SE
pins of the 8,952 scan flip-flops at 1 gave 35.00 ps, and holding only the
106 clock gates did not. Disabling the gate that leads to
``write_scratch`` left the arc at 35.00 ps, and disabling the gate or the
hold buffer that leads to ``u_ahb_regs.ahb_hrdata[6]`` lowered it to 34.74
ps, the figure of ``ahb_hrdata[1]``. The arc therefore holds the D hold
check of the read data registers behind the clock gate ``u_rdata_gate``,
6.3 ps above flat timing of the same registers in the same session (28.68 ps
for ``ahb_hrdata[6]``). Flat timing gives these registers the same slack in
both modes. Why the model writer adds 6.3 ps there when SE is held at 1 was
not found.

Fix
---

``flow/views.tcl`` now takes, after writing each model, the check arc that
flat timing of the same session asks for at zero input slew, for every
input, capture clock, check and input edge. Over the clocked paths from the
port, that is the largest data delay plus check margin less capture clock
latency for setup, and the reverse for hold. A path delay gets no latency,
and the script stops on a path delay given without
``-ignore_clock_latency``. ``scripts/liberty_shift.py`` then moves each table
so that its entry at zero slews equals that arc. It moves an ordinary arc as
a whole and a reset's arc row by row, since each row holds the latency at
its own clock slew. It leaves arcs within 0.05 ps and fails when a model arc
has no flat arc or the reverse. On d1 the views printed:

.. code-block:: text

   liberty_shift: setup arc of core_rst_n to core_clk (rise) moved +232.06 to +267.63 ps by clock slew
   liberty_shift: setup arc of fabric_rst_n to fabric_clk (rise) moved +121.31 to +154.96 ps by clock slew
   liberty_shift: 23 of 1416 check arcs of build/d1c/rect/views/pyrope_prec_slow.lib moved onto flat timing
   liberty_shift: hold arc of ahb_haddr[2] to fabric_clk (rise) moved -2.55 ps
   liberty_shift: hold arc of ahb_haddr[2] to fabric_clk (fall) moved -5.31 ps
   liberty_shift: 18 of 1412 check arcs of build/d1c/rect/views/pyrope_prec_shift_fast.lib moved onto flat timing

The SS shift model of d1 also had its rise hold arc of ``ahb_haddr[2]``
moved, by 5.36 ps, where the fall arc sets the port's slack. Apart from
these and the resets, every move in the twelve models was 0.8 ps or less,
on setup arcs of ``ahb_haddr``, ``ahb_hwdata[1]``, ``ahb_hwdata[6]`` and
``grid_tvalid`` and on one hold arc of ``ahb_hwdata[6]``. With a tampered
list the script failed as it should (``hold arc to fabric_clk (fall) has no
flat arc`` and ``no model arc for ahb_haddr[2] hold to core_clk (rise)``).
Only the moved tables changed in each model. The LEF, the pin order and the
SDC views of all three layouts came out byte for byte as committed, and a
second ``make views`` on d1 wrote every view byte for byte the same.

Results
-------

.. list-table:: Largest difference from flat timing, setup and hold (ps)
   :header-rows: 1
   :widths: 22 20 29 29

   * - Layout
     - Mode, corner
     - Before
     - After
   * - Derivative d1
     - Functional, SS
     - 8.32 (``core_rst_n``), 3.93
     - 4.78 (``wgt_tlast``), 3.93
   * - Derivative d1
     - Functional, FF
     - 5.83 (``core_rst_n``), 2.91
     - 3.36 (``wgt_tlast``), 2.91
   * - Derivative d1
     - Shift, SS
     - 4.78 (``wgt_tlast``), 3.93
     - 4.78 (``wgt_tlast``), 3.93
   * - Derivative d1
     - Shift, FF
     - 3.37, 6.08 (``ahb_haddr[2]``)
     - 3.37, 2.91 (``wgt_tlast``)
   * - Product r18_release
     - Functional, SS
     - 4.33 (``scan_in[1]``), 3.13
     - 4.33 (``scan_in[1]``), 3.13
   * - Product r18_release
     - Functional, FF
     - 3.71 (``core_rst_n``), 2.13
     - 2.55 (``scan_in[1]``), 2.13
   * - Product r18_release
     - Shift, SS
     - 4.33 (``scan_in[1]``), 3.13
     - 4.33 (``scan_in[1]``), 3.13
   * - Product r18_release
     - Shift, FF
     - 2.54 (``scan_in[1]``), 2.13
     - 2.54 (``scan_in[1]``), 2.13
   * - Grade r18_release
     - Functional, SS
     - 3.09 (``scan_out[0]``), 2.62
     - 3.09 (``scan_out[0]``), 2.62
   * - Grade r18_release
     - Functional, FF
     - 3.65 (``core_rst_n``), 2.39
     - 2.83 (``grid_tready``), 2.39
   * - Grade r18_release
     - Shift, SS
     - 3.09 (``scan_out[0]``), 2.62
     - 3.09 (``scan_out[0]``), 2.62
   * - Grade r18_release
     - Shift, FF
     - 2.69 (``desc_tready``), 2.39
     - 2.69 (``desc_tready``), 2.39

The "before" figures of the product and the grade are those of the models
committed in ``views/`` and ``views/1125/``, timed against the same copies.
All three layouts pass after the fix, and ``make test-check-liberty`` on d1
still saw the check fail on the FF models timed as SS in both modes.

.. list-table:: Model slack less flat slack at the changed ports (ps, negative is pessimistic)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Port and check
     - d1
     - Product
     - Grade
   * - ``core_rst_n`` setup, functional SS
     - -8.32 to -0.06
     - -1.94 to -0.05
     - -1.40 to -0.04
   * - ``core_rst_n`` setup, functional FF
     - -5.83 to -0.04
     - -3.71 to -0.03
     - -3.65 to -0.03
   * - ``fabric_rst_n`` setup, functional SS
     - +0.31 to -0.06
     - +3.21 to -0.04
     - +2.75 to -0.02
   * - ``fabric_rst_n`` setup, functional FF
     - -1.59 to -0.04
     - -0.01 to -0.04
     - -0.05 to -0.02
   * - ``ahb_haddr[2]`` hold, shift FF
     - -6.08 to -0.77
     - -1.31 to -1.31
     - -0.94 to -0.94
   * - ``ahb_haddr[2]`` setup, functional SS
     - +0.66 to +0.80
     - +0.93 to +1.06
     - +0.81 to +0.88

Open and not checked
--------------------

The largest difference left on d1 is 4.78 ps at ``wgt_tlast`` (setup at SS),
0.22 ps inside the limit, and it did not change. Repair replaced its port
buffer by ``rebuffer1032`` (``INVx2``), placed about 94 um (Manhattan)
from the pin, so the port net holds 8.36 fF of wire that the model reduces
to a pin capacitance. On the product the same port drives ``rebuffer6456``
about 92 um away. This is a
property of the layout, and the flow should keep each port buffer beside its
pin after repair as well. That change was not made here, because it alters
the netlist and SPEF of the product and the grade.

The moves rest on the model's entry at zero slews. The rest of each table
keeps the writer's shape, which for the shift hold of ``ahb_haddr[2]`` is
that of the ``ahb_hrdata`` paths, so 0.77 ps remains there at the check's
slews. The small setup moves on the AHB-Lite inputs made those ports up to
0.79 ps more optimistic at the check's driver (``ahb_haddr[11]``, now
1.08 ps optimistic on the product). The sign-off command was not
run, so its ``rebuilt`` check has not compared the new models with a
rebuild. The models were timed in the layout tool alone.
