k02_liberty_models
==================

The Liberty models that ``make views`` writes had never been compared with
the timing that they stand for. ``make check-liberty`` now times, at SS and
FF in the functional mode, a wrapper netlist around each model and the final
netlist with the hand-off SPEF, both against the SDC view of the corner, and
compares the worst setup and hold slack of every port (integration notes,
section Models against flat timing). The limit is 5 ps at the views' driver
and load, and the difference at four times the load is printed for
information. ``make test-check-liberty`` reads the FF model in the SS session
and requires a failure:

.. code-block:: text

   SS  526  300.49 ps at grid_tready  241.48 ps at scan_out[2]  367.77 ps at grid_tready, 298.04 ps at scan_out[2]
   check-liberty: FAIL SS: setup of grid_tready differs by 300.49 ps, over 5 ps, 489 ports over; SS: hold of scan_out[2] differs by 241.48 ps, over 5 ps, 411 ports over
   test-check-liberty: pass, the check failed on the FF model timed as SS

Resets
------

On the models of r16_release the check failed at both corners on the two
reset inputs alone, every data port agreeing within 3.3 ps:

.. code-block:: text

   SS  526  203.47 ps at core_rst_n  2.71 ps at desc_tdata[43]
   FF  526  120.93 ps at core_rst_n  2.56 ps at grid_tdata[15]

The layout tool writes each input's setup arc with the clock arrival at the
capturing flip-flop taken off, which is right for a port timed against its
clock. The resets are bounded with ``set_max_delay -ignore_clock_latency``,
which gives no such credit, so the model read with the SDC view was
optimistic by that arrival. ``make views`` now finds every input whose worst
clocked path ends on a path delay, takes the clock arrival without derates at
the capturing flip-flop, and adds it to that input's setup arcs
(``scripts/liberty_shift.py``). With derates the shift was 195.4 ps and left
8.0 ps at SS, since the model takes off the arrival without them. The rest of
each model is byte-identical. Written again from the r16_release layout with
the shift, the models agree within 3.24 ps at SS and 3.87 ps at FF.

A reset's bound also ends, without a clock, at the reset synchronizer's scan
bypass mux, which case analysis holds off. On p1 that path was the worst of
``core_rst_n``, so the views and the check now take each port's worst path
that is checked at a clock, since no model arc stands for the other.

Port wires
----------

On p1 (runs/k01_channel_blockage.rst) the check failed at SS on one port:

.. code-block:: text

   SS  526  6.83 ps at scan_in[1]  4.74 ps at scan_in[1]
   check-liberty: FAIL SS: setup of scan_in[1] differs by 6.83 ps, over 5 ps, 1 ports over

Global placement had pulled the buffer behind ``scan_in[1]`` 98 um into the
block, towards the head of its chain. The model reduces that wire to one pin
capacitance, while flat timing sees its resistance between the driving cell
and the load. The port buffers are now moved beside their pins after global
placement. Repair can still replace a port buffer by one of its own nearer
the loads, as it did on ``scan_in[1]`` of p2, so that port stays the largest
difference at SS.

.. list-table::
   :header-rows: 1

   * - Layout
     - SS setup, hold (ps)
     - FF setup, hold (ps)
     - Result
   * - r16_release, models as released
     - 203.47 (``core_rst_n``), 2.71
     - 120.93 (``core_rst_n``), 2.56
     - FAIL
   * - r16_release, models written with the shift
     - 3.24 (``desc_tready``), 2.71
     - 3.87 (``core_rst_n``), 2.56
     - pass
   * - p1
     - 6.83 (``scan_in[1]``), 4.74
     - 3.81 (``core_rst_n``), 2.71
     - FAIL
   * - p2
     - 4.33 (``scan_in[1]``), 3.13
     - 3.71 (``core_rst_n``), 2.13
     - pass
   * - t3 (1.125 GHz grade)
     - 3.09 (``scan_out[0]``), 2.62
     - 3.65 (``core_rst_n``), 2.39
     - pass

Each check takes about 8 s. Only the functional mode is compared, and the
clock ports are only required on both sides. The figures rest on no SRAM
view, since no port path passes through a macro.
