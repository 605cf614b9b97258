g4_channels
===========

This run is the third attempt at the global routing overflow of release 1.2.
It caps the placement density in the pin channels of the weight SRAMs, and
was built as ``RUN=g4`` with ``make final views`` on 8 threads at commit
b08b34a (synthesis taken over from r15_release, whose RTL and synthesis
inputs are the same), then checked with ``make signoff RUN=g4`` after its
views had been copied into ``views/``.

Cause
-----

The release build r15_release ended global routing 8 tracks over the
adjusted capacity, on 8 gcell edges at the lower edge of weight bank 0 (even),
where the macro leaves only M6 for horizontal wires. The congestion report
names the nets on those edges. Most of them join cells of the array that the
timing-driven placer had put in the channel between weight bank 0 and weight
bank 1 (even), the pin channel of both, to cells of the array west of bank 0:

.. code-block:: text

   comment: capacity:4 usage:5 congestion:1
   bbox = (169.8600, 8.5500) - (170.4300, 9.1200) on Layer -
   - net6483 ( load_slew6491 Y ) ( u_array.g_row[0].g_layer[2].u_cmac.layer_i[11] D )
             ( u_array.g_row[1].g_layer[2].u_cmac.layer_i[11] D ) ...
   u_array.g_row[1].g_layer[2].u_cmac.layer_i[11]  PLACED ( 198126 8910 )
   load_slew6491                                    PLACED ( 158868 8640 )

In r15_release that channel (14.4 um by 84 um) held 367 um2 of array logic,
with 72 um2 of the weight logic that belongs there. The channel between the
odd banks held 29 um2 in all. The two earlier attempts, spare clusters kept
out of the rows below the bank (sp2, run h11_spares) and 100 congestion
iterations in place of 30 (g1_congestion), left the overflow at 8 tracks.

Fix
---

``flow/place_global_pre.tcl`` finds every pair of weight SRAMs with a channel
of 10 um or more between them and puts a soft blockage over the channel with
a maximum density of 20% before global placement.
``flow/place_global_post.tcl`` removes the blockages once global placement is
done. A first build kept them, and the detailed placer's check then failed on
the fixed taps under a blockage that was not soft, and a second build with
soft blockages kept to the end stopped in the ECO stage, where the extractor
rejected the DEF of a soft blockage with a density (both in
``tools/excerpts/g4_channels.txt``), so they now steer global placement
alone:

.. code-block:: text

   place: weight pin channel from 187.360 to 201.744 um filled to at most 20%
   place: weight pin channel from 239.632 to 254.016 um filled to at most 20%
   place: channel cap removed
   place: channel cap removed

The channel of the even banks then held 10 um2 of array flops and 28 um2 of
unnamed logic, with 30 um2 of weight logic, in the final layout. Global
routing converged in four extra iterations, and its final congestion report
has no edge over the adjusted capacity, against 8 tracks on 8 edges in
r15_release (excerpt in ``tools/excerpts/g4_channels.txt``).

Result
------

The sign-off run passed every check except the goals, where power missed its
target by 0.028 mW, and the record check, which compared the new figures with
the committed runs/signoff.csv (the run was not made with ``--record``):

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
   SIGNOFF FAIL pyrope_prec (not signed off): 29 passed; failed: goals, record; not applicable: frozen, antenna, levels
   figures: ... cell_area_um2=8887 wire_length_um=4.5384e+05 power_mw=72.228 period_ns=0.941
            setup_slack_ns=0.036205 hold_slack_ns=0.011959 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - r15_release
     - g4
     - Release 1.2 target
   * - Global routing overflow
     - 8 tracks
     - 0
     - at most 2
   * - ``setup_slack_ns``, functional, SS
     - +0.0283 ns
     - +0.0362 ns
     - at least +0.025
   * - ``power_mw``, test=workload (estimate)
     - 72.126 mW
     - 72.228 mW
     - at most 72.2 (missed)
   * - ``cell_area_um2``
     - 8,865.2 um2
     - 8,887.0 um2
     - at most 8,900
   * - Wire length
     - 443,960 um
     - 453,840 um
     -
   * - Hold buffers
     - 2,979
     - 3,125
     - at most 3,750
   * - Worst hold, FF
     - +12.2 ps
     - +12.0 ps
     -

The array that left the channel went west and north around it, which added
2.2% of wire, and the weight logic was thinned out of its own channel too.
Both cost switching power. The setup gain of 7.9 ps leaves room for the
threshold voltage recovery to take back power (run g5_vt_floor). The ECO
stage had nothing to repair (``eco func: nothing fails``). The metal-only ECO
trial ran on this layout through its flow part (``eco-metal-change: pass in
82 s``, the same three spares at 6.2 to 6.9 um, 9 nets rerouted on M1 to M7,
0 markers), and its sign-off run was not made, because this layout is not
released.
