h09_scan_order
==============

This run orders the scan chains along the clock tree after the tree is built,
instead of keeping the location snake that was stitched after the first
global placement. It was built as ``RUN=h_scan`` from a copy of the run folder
of HEAD (09154f1) with ``make cts``, ``grt``, ``route`` and ``final`` on 8
threads. The stage hashes include the path of the run folder, so floorplan
and placement were built again, and the placed DEF came out byte for byte
equal to that of the copied run. The same build of 09154f1 without the new
order (``RUN=base``) gave the figures of c02_closure exactly, and is the
reference below.

Cause
-----

The SDFH scan flop has only QN, and QN of one flop drives SI of the next with
no logic between. The snake follows the placement, so consecutive flops often
sit on leaf nets of different clock gates, which arrive up to 31.5 ps apart
and share only the top of the tree. At FF the 5% derates of the unshared clock
paths take another 10 to 20 ps from such a step. Before repair, 3,131 of the
8,875 scan inputs had less than 20 ps of hold slack at FF, and the repair
after the tree added 3,457 buffers that feed scan inputs alone.

Fix
---

``flow/scan_order.tcl`` runs in the post-tree hook before the repair. It
reads the early and late clock arrivals at FF of every scan flop and clock
net from one redirected ``report_arrival`` pass, walks each clock tree depth
first with the nearest flop or branch next, and prices each step's clock
margin (launch early arrival less capture late arrival plus the spread at the
last shared net) at 1 um of wire per ps below zero. Each clock's order is cut
into the chains of the same lengths as before. Every new successor is
connected to the net that fed the old one, and each chain ends on the flop
with the most setup slack at its output among its last 20 flops.

.. code-block:: text

   scan order: 8875 scan flops under 543 clock nets
   scan: chain 0, 1255 flops, ends at u_array.g_row\[3\].g_layer\[1\].u_cmac.partial_i_high\[22\]$_DFF_P_
   scan: chain 7, 88 flops, ends at u_ahb_regs.ahb_hrdata\[30\]$_DFF_P_
   scan order: 354 steps between leaf clock nets, worst clock margin -21.6 ps at FF
   scan order: chain wire 49307 um before, 27965 um after, 1.3 s

The tool's own lines that the tables rest on are in
``tools/excerpts/h09_scan_order.txt``.

Results
-------

The first table was measured in a standalone session on the database before
repair (``4_1_pre_repair_hold_setup.odb``), with both corners, the
functional constraints, ``scan_en`` freed as in the post-tree hook and
parasitics estimated from placement. Each repair row is a separate session
of ``repair_timing -hold`` at the given margin.

.. list-table:: Scan inputs before repair and hold repair alone
   :header-rows: 1

   * - Figure
     - Snake
     - Order along the tree
   * - Scan inputs under 6 ps of hold at FF
     - 739
     - 5
   * - Scan inputs under 20 ps of hold at FF
     - 3,131
     - 157
   * - Worst scan input hold at FF and SS
     - -21.3 ps, -20.3 ps
     - -4.1 ps, -7.2 ps
   * - Hold buffers at a 6 ps margin, all and scan inputs alone
     - 2,069 and 1,211
     - 867 and 5
   * - Hold buffers at a 20 ps margin, all and scan inputs alone
     - 4,395 and 3,010
     - 1,468 and 153
   * - Worst functional setup at SS before repair
     - -22.3 ps
     - -18.7 ps
   * - Chain wire, port to port
     - 49,307 um
     - 27,965 um

.. list-table:: Flow build, flow margin 20 ps
   :header-rows: 1

   * - Figure
     - base
     - h09_scan_order
   * - Hold buffers after the tree, scan inputs alone
     - 5,782, 3,457
     - 2,375, 150
   * - Hold buffers on the global routes
     - 1,721
     - 1,161
   * - Global route wire length
     - 557,755 um
     - 552,911 um
   * - Gcell edges over the adjusted capacity after the repairs
     - 1
     - 0
   * - Detailed routing violations
     - 0
     - 0
   * - Cells and standard cell area, final
     - 62,807, 9,179.2 um2
     - 58,999, 8,872.8 um2
   * - Setup at SS and hold at FF, flow SPEF (ECO stage)
     - +23.7 ps, +15.3 ps
     - +28.7 ps, +8.5 ps
   * - Worst hold of the scan inputs at FF, flow SPEF
     - +15.3 ps
     - +18.9 ps

Sign-off's slack check alone (``--only slack``) on the final layout of
h09_scan_order passed:

.. code-block:: text

   setup/func/SS   0.034402 ns, u_array.g_row[0].g_layer[0].u_cmac.weight_i[6]$_DFF_P_/QN to ...partial_i_high[22]$_DFF_P_/D
   hold/func/FF    0.008063 ns, u_weight_buffer.beat_data[81]$_DFF_P_/QN to ...g_bank[1].g_parity[0].u_sram.u_macro/wd_in[81]
   setup/shift/SS  0.57466 ns, u_counters.snap_data[39]$_DFF_P_/QN to u_ahb_regs.ahb_hrdata[0]$_DFF_P_/D
   hold/shift/SS   0.042617 ns, u_sequencer.next_matrix[61]$_DFFE_PP_/QN to u_sequencer.window_matrix[61]$_DFF_P_/D
   output_setup/shift/SS  5.6843 ns, g_compressor[0].u_compressor.mantissa[318]$_DFF_P_/QN to scan_out[3]

In scan shift after the tree stage, with placement parasitics, the scan
inputs keep +5,616.1 ps of setup at SS and +5,789.1 ps at FF, and +29.1 ps
and +20.0 ps of hold (+5,607.3, +5,788.2, +38.8 and +20.0 ps for base).
``make check-scan`` passed on the netlists after the tree and after the final
stage, reading the order from the tree stage's log. ``make check-floorplan``
and the cell check passed.

Hold at the weight SRAM data pins
---------------------------------

The worst hold at FF fell from +15.3 ps to +8.5 ps in the flow's extraction
and to +8.1 ps at sign-off (+14.2 ps in r11_release). It is not a scan path,
while in base the worst hold path was a scan input.
Ten weight SRAM data pins end under 15 ps, against none in base. Their
inverters drive long wires to the SRAM pins, and the estimate on the global
routes gave them 22 to 49 ps of hold where extraction gives 8.5 to 14.9 ps.
The repair on the global routes therefore left them without a buffer. In base
the same pins were buffered on the global routes (for example ``hold13882``
on ``wd_in[81]``). The new order leaves these nets as they were, but their
global routes changed, and with them the pins that the repair reads as
safe. The gap of up to 34 ps is larger than the 6 ps that sets
``HOLD_SLACK_MARGIN``, and it is left open here. Sign-off hold still passes,
but 8.1 ps leaves less than the 14 ps that h08_hold_margin keeps for chip
integration.

Failures seen
-------------

* The first version connected each new successor to the flop's output pin
  and removed the 88 buffers that had fed scan inputs alone. The functional
  setup at SS before repair fell from -22.3 ps to -136.9 ps, because the
  weight bank select ``u_sequencer.r_weight_bank`` and array operand
  registers then drove scan wires of up to 193 um on their own output nets.
  The version in the flow keeps each flop's old scan tap.
* The script stopped with ``cannot trace the scan input`` on a database with
  one scan input disconnected.
* ``make check-scan`` failed on the tree log of the run before this change,
  which lists no chains, and a tree log with 1,254 and 1,256 flops given for
  chains 0 and 1 failed the shift simulation with 106 and 103 wrong bits.

What was not checked
--------------------

The full sign-off and the equivalence check were not run on this layout. The
scan order changes only the scan inputs, which the equivalence check holds
inactive, and the placed netlist that it compares is unchanged. The cause of
the estimate gap at the weight SRAM data pins was not pursued beyond the
ten pins listed.
