g5_vt_floor
===========

The layout of g4_channels met every target of release 1.2 but power, which
it missed by 0.028 mW (72.228 mW against at most 72.2), while its worst setup
path had risen to +36.2 ps, 11 ps above the target of +25 ps. This run spends
part of that slack on power. It was built as ``RUN=g5`` with
``make final views`` on 8 threads at commit 3189b19 (synthesis taken over
from g4), and its power was read with the sign-off command's power check
alone::

   signoff run signoff/pyrope_prec.toml -D run=g5 --only power -j 4 --out build/signoff/g5_power

Cause and fix
-------------

The channel caps moved the array out of the channel of the even weight
banks, and 2.2% more wire and 146 more hold buffers came with it. The
threshold voltage recovery after the global-route repair
(``flow/vt_recover.tcl``) swaps SLVT cells to LVT and then LVT cells to RVT
while every path through a cell keeps its floor of setup slack on the
global-route estimate. Since the flow extracts as sign-off does (run
j01_extraction), the estimate reads less slack than the extraction on the
worst paths (+22.1 ps at global route and +36.2 ps at sign-off on g4), so the
floor of 40 ps that release 1.1 set on the old extraction was lowered to
30 ps. Both passes then swapped more cells:

.. code-block:: text

   vt recovery: 4487 of 7838 SLVT cells swapped to LVT, 2296 tried and kept      (g4, 40 ps)
   vt recovery: 8932 of 21551 LVT cells swapped to RVT, 11670 tried and kept
   vt recovery: 5288 of 7838 SLVT cells swapped to LVT, 2372 tried and kept      (g5, 30 ps)
   vt recovery: 9613 of 22352 LVT cells swapped to RVT, 12525 tried and kept

Result
------

.. code-block:: text

   PASS  power        4 of 4 items passed, 644 s
   figures: power_mw=72.19
   eco func before setup_slow 32.1 hold_slow 30.6 setup_fast 235.3 hold_fast 5.4 max_slew 0 max_capacitance 0 max_fanout 0
   eco func: nothing fails, the design is left as it is

.. list-table::
   :header-rows: 1

   * - Figure
     - g4 (40 ps floor)
     - g5 (30 ps floor)
   * - ``power_mw``, test=workload (estimate)
     - 72.228 mW
     - 72.190 mW
   * - Worst setup at SS, functional (ECO stage, on sign-off's extraction)
     - +36.0 ps
     - +32.1 ps
   * - Worst hold at FF, functional, with the port and SRAM paths shifted by
       14 ps (ECO stage)
     - +4.4 ps
     - +5.4 ps
   * - SLVT share (``check-cells``)
     - 5.6%
     - 4.3%
   * - Cell area, hold buffers
     - 8,887.0 um2, 3,125
     - 8,887.0 um2, 3,125

Power now meets its target with 0.01 mW to spare, which is less than the
step between two layouts of this kind, so any later change to the layout
must be judged on power as well. Only the power check of the sign-off command
was run on g5. Its layout was built again from a fresh clone by the release
run r17_release, whose record gives the whole sign-off.
