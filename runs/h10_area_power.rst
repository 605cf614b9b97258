h10_area_power
==============

These trials took back the area and power that the closure of release 1.0
spent, on the frozen RTL (dcd52fa) and outline, and decided the settings of
release 1.1. Each ran the whole flow from synthesis to the final database,
then ``make closure-report`` on the flow's own SPEF. Power is the sign-off
command's power check alone (``--only power``) on the workload run, and rests
on the typical-only SRAM views, so it is an estimate. Release 1.0
(r11_release) is the reference. Runs h1a to h1d ran before the scan order of
h09_scan_order joined the flow, h2c to h2j after it.

Hold margin by path class (h1a)
-------------------------------

``HOLD_SLACK_MARGIN`` went from 20 ps to 6 ps, and ``flow/hold_margin.tcl``
gave the paths from and to the ports and into the SRAMs 14 ps more for the
repair. Before the change a standalone session on the tree database showed how
the file moves each class: the input ports 14.9 ps, the output ports 12.6 ps
(the reference register of the port delays moves by a picosecond or two with
the estimate), and the SRAM data and enable pins exactly 14.0 ps. Register to
register paths did not move. Hold buffers fell from 7,503 to 5,970.

Delay cells for the hold repair (h1b, h1c)
------------------------------------------

The platform bars every cell with xp in its name, the delay cells HB1xp67 to
HB4xp67 too. At FF an HB4xp67 (0.102 um2) delays about 38 ps, a BUFx2
(0.073 um2) about 15 ps. With them free (h1b) the hold buffers fell to 4,758
and 299.6 um2, but port buffering and the placer's buffering took HB1xp67 as
their smallest buffer. ``flow/place_pre.tcl`` bars them again in global
placement and its resizing (h1c). h1c came out at +1.4 ps of setup on a
compressor readback path, a worse draw of the same flow, which the setup
margin below then took up. In h1b the port buffering put in 355 input and 135
output buffers, all HB1xp67 (``tools/excerpts/h10_area_power.txt``).

Placement buffering left to the repairs (h1d, not adopted)
----------------------------------------------------------

With ``GPL_KEEP_OVERFLOW = 0`` the timing-driven placement left the netlist as
it was, so its 3,204 wire buffers went. The resizing after placement then added
1,029 slew and capacitance buffers (122.8 um2) and the repair after the tree
1,551 setup buffers, so the area grew by 13 um2, the SLVT share rose to 14.6%
and the SRAM inputs kept only 15.0 ps of hold. The setting was dropped.

Setup margin and threshold voltage recovery (h2c to h2j)
--------------------------------------------------------

With the scan order along the tree, hold buffers fell to 2,987 (28 on scan
inputs), but with no setup margin the worst path came out at +10.3 ps on a
row sum whose launch register is clocked 36.7 ps after its capture register
(h2c). A margin of 20 or 25 ps gave +36.9 and +47.2 ps, and a margin of 10 ps
+31.3 ps, but each raised the SLVT share (15.9%, 15.7%, 12.9%), because the
repairs swap to SLVT wherever that costs no area. Barring SLVT from the repairs
at a 20 ps margin held it at 5.2% but cost 231 um2 of setup buffers and
rebuilt logic (h2f). ``flow/vt_recover.tcl`` swaps cells to the next slower
flavour after the global-route repair, keeping each swap only while the cell's
paths keep a floor of setup slack on the global-route estimate. At a 25 ps
floor extraction read the worst path at +18.2 ps (h2h), at 40 ps +33.2 ps
(h2i). An LVT to RVT pass behind the SLVT pass (h2j) took power under the
target, because leakage at the power check's typical corner is 0.04 mW of
standard cells and the gain is in internal power. The sign-off slack, clocks
and electrical checks passed on h2i with +38.8 ps of setup at SS and +10.9 ps
of hold at FF.

.. code-block:: text

   vt recovery: 4463 of 7530 SLVT cells swapped to LVT, 2398 tried and kept     (h2j)
   vt recovery: 9478 of 22188 LVT cells swapped to RVT, 12200 tried and kept
   vt recovery: worst setup 21.3 ps before and 21.5 ps after

.. list-table:: Trials against release 1.0 (flow SPEF; power from the sign-off power check)
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Cell area (um2)
     - Setup SS (ps)
     - SLVT
     - Integration hold FF (ps)
     - Power (mW)
   * - r11_release
     - Release 1.0
     - 7,503
     - 9,179.2
     - +23.7
     - 11.9%
     - +14.2 (sign-off)
     - 73.146
   * - h1a
     - Hold margin by class
     - 5,970
     - 9,084.8
     - +19.3
     - 12.0%
     - not measured
     - not measured
   * - h1b
     - And HB delay cells everywhere
     - 4,758
     - 8,865.8
     - +20.8
     - 10.8%
     - +22.9
     - 72.666
   * - h1c
     - HB cells barred in placement
     - 5,039
     - 8,882.8
     - +1.4
     - 12.5%
     - +22.6
     - not measured
   * - h1d
     - And no placement buffering kept
     - 5,614
     - 8,895.8
     - +20.2
     - 14.6%
     - +15.0
     - not measured
   * - h2c
     - Scan order along the tree
     - 2,987
     - 8,763.0
     - +10.3
     - 10.8%
     - +20.2
     - 72.471
   * - h2d
     - Setup margin 20 ps
     - 2,969
     - 8,767.5
     - +36.9
     - 15.9%
     - +23.2
     - not measured
   * - h2e
     - Setup margin 25 ps
     - 3,005
     - 8,768.2
     - +47.2
     - 15.7%
     - +21.0
     - not measured
   * - h2f
     - Margin 20 ps, no SLVT in the repairs
     - 2,980
     - 9,000.9
     - +41.1
     - 5.2%
     - +22.4
     - not measured
   * - h2g
     - Setup margin 10 ps
     - 2,947
     - 8,769.7
     - +31.3
     - 12.9%
     - +23.9
     - not measured
   * - h2h
     - And SLVT recovery, 25 ps floor
     - 2,947
     - 8,769.7
     - +18.2
     - 3.6%
     - +27.5
     - 72.363
   * - h2i
     - SLVT recovery, 40 ps floor
     - 2,947
     - 8,769.7
     - +33.2
     - 5.3%
     - +25.2
     - 72.400
   * - h2j
     - And LVT to RVT, 40 ps floor
     - 2,947
     - 8,769.7
     - +30.3
     - 5.3%
     - +30.2
     - 72.141

Setup and the integration hold are read on the flow's SPEF, which read
6.6 ps less setup than the sign-off extraction in release 1.0 and 5.6 ps less
on h2i. The run h2b, with the delay cells free in placement and the scan
order, stopped in the tree stage with "scan order: scan_out[6] is not fed by
the last flop of chain 6". Its cause was not pursued, and that combination was
not measured. Trials ran at 6 or 8 threads. h2g (6 threads) and h2h (8
threads) gave the same cell count and area.
