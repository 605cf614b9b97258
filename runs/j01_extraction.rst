j01_extraction
==============

The SPEF that ``make views`` handed off with release 1.1 was the flow's own
extraction of the final layout. Run v01_sdc_views found slacks on it up to
30.2 ps away from those on the sign-off command's extraction at SS and 11.5 ps
at FF, on register paths as well as port paths. This run found the cause on
the final DEF of r14_release and moved the extraction of the flow to the tool
that sign-off uses.

Cause
-----

Sign-off extracts the final DEF with the platform's one rules file
(``rcx_patterns.rules``, one model for every corner) and the platform's via
resistances (17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7,
6.3 on V8). The flow extracted with the same rules file and the same via
resistances, but in the layout tool, whose extraction engine is its own. The
same DEF was extracted three times with identical settings:

.. list-table:: Final DEF of r14_release, the 67,150 nets present in every file
   :header-rows: 1

   * - Extraction
     - Total capacitance
     - Total resistance
   * - Layout tool, as in the flow
     - 69.064 pF
     - 19.35 Mohm
   * - Open extractor, ``flow/extract.tcl``
     - 62.564 pF
     - 19.71 Mohm
   * - Sign-off command (``parasitics/SS.spef`` and ``FF.spef``)
     - 62.564 pF
     - 19.71 Mohm

The open extractor's file equals sign-off's line for line below the date, so
the difference lies in the engine and in nothing that the flow sets. Net by
net, the layout tool reads 10 to 25% more capacitance, most of it to ground,
finds fewer couplings and reads 1 to 3% less resistance:

.. list-table:: Long nets of r14_release
   :header-rows: 1

   * - Net
     - Route
     - Layout tool
     - Sign-off
   * - ``net3070``
     - 64.3 um M2, 3.4 um M3, 22.8 um M4
     - 17.88 fF (12.28 ground, 5.60 coupling), 3,316 ohm
     - 14.37 fF (7.09 ground, 7.28 coupling), 3,352 ohm
   * - ``net4228``
     - 8.7 um M2, 17.2 M3, 4.8 M4, 6.3 M5, 9.3 M6, 37.3 M7
     - 17.04 fF (13.13 ground, 3.91 coupling), 5,246 ohm
     - 15.33 fF (6.88 ground, 8.45 coupling), 5,398 ohm
   * - ``clknet_leaf_9__010318_`` (clock leaf)
     - 8.5 um M2, 13.9 M3, 16.1 M4, 11.5 M5, 18.9 M6, 13.6 M7
     - 14.53 fF (12.44 ground, 2.08 coupling), 4,514 ohm
     - 12.76 fF (7.64 ground, 5.12 coupling), 4,634 ohm

A SPEF carries no layer, so the figures are per net. On ``net3070``, which runs
mostly on M2, the layout tool gives 0.199 fF/um against sign-off's 0.160. The
extra capacitance slows the port paths at SS and FF alike, which is why the
port paths moved most.

Fix
---

``flow/extract.tcl`` extracts a routed DEF in the open extractor with the
platform's rules and ``setRC.tcl``'s via resistances. ``make final`` writes
``final/pyrope_prec.spef`` with it (the date line cleared, so a rebuild gives
the same file), the Liberty and SDC views are timed on that file, and the ECO
stage extracts its DEF the same way before it times and after it repairs. The
layout tool still writes ``6_final.spef`` for the stock final report, which
nothing hands off.

The global-route estimates are not the same cause. They come from the
platform's per-layer values (``setRC.tcl``), not from the layout tool's
extraction engine, and they are compared with the extraction below.

Comparison
----------

``make check-spef`` times the final DEF in the functional mode at SS and FF,
once on the hand-off SPEF and once on sign-off's extraction from the sign-off
run's ``parasitics/`` folder, and compares the slacks of every port (an
input's slack is that of the worst path from it) and of the 1,000 worst setup
and 1,000 worst hold endpoints of sign-off's file (``scripts/endpoint_slacks.tcl``,
``scripts/compare_slacks.py``). It fails above 5 ps. On the release 1.1 SPEF it
failed, as it must::

   compare-slacks: SS ports setup           526 pins, largest difference 18.91 ps at wgt_tdata[39]: FAIL
   compare-slacks: SS 1000 worst setup     1000 pins, largest difference 19.18 ps at u_sender.g_bank[1].u_bank.u_macro/wd_in[105]: FAIL
   compare-slacks: SS ports hold            526 pins, largest difference 14.73 ps at wgt_tdata[39]: FAIL
   compare-slacks: SS 1000 worst hold      1000 pins, largest difference 4.18 ps at u_array.g_row[0].half_q[31]$_DFF_P_/D: pass
   compare-slacks: FF ports setup           526 pins, largest difference 18.36 ps at sec_tdata[12]: FAIL
   compare-slacks: FF 1000 worst setup     1000 pins, largest difference 8.50 ps at u_sender.window_sent$_SDFF_PP0_/D: FAIL
   compare-slacks: FF ports hold            526 pins, largest difference 16.17 ps at sec_tdata[18]: FAIL
   compare-slacks: FF 1000 worst hold      1000 pins, largest difference 2.58 ps at u_weight_buffer.g_next[0].g_parity[1].next_word[75]$_DFF_P_/SI: pass
   compare-slacks: FAIL a difference exceeds 5.0 ps

On the same DEF extracted by ``flow/extract.tcl`` every difference was
0.00 ps, at both corners. v01 compared other path sets, which its record does
not list, so its 30.2 ps is not repeated here.

.. list-table:: Largest slack difference against sign-off's extraction, r14_release layout
   :header-rows: 1

   * - Group
     - Release 1.1 SPEF
     - ``flow/extract.tcl``
   * - Ports, setup and hold, SS
     - 18.9 ps
     - 0.00 ps
   * - Ports, setup and hold, FF
     - 18.4 ps
     - 0.00 ps
   * - 1,000 worst setup endpoints, SS / FF
     - 19.2 / 8.5 ps
     - 0.00 / 0.00 ps
   * - 1,000 worst hold endpoints, SS / FF
     - 4.2 / 2.6 ps
     - 0.00 / 0.00 ps

Hold margin from the estimate
-----------------------------

The last hold repair aims at the global-route estimates, ``HOLD_SLACK_MARGIN``
(6 ps) above the requirement on register paths. ``make closure-step`` times
the globally routed database of r14_release on the estimates
(``5_1_grt.odb``, after the threshold voltage recovery) and the final layout
on the new extraction, and reports how much slack each of the 1,000 worst
endpoints of the estimate loses::

   compare-slacks: FF hold: 1000 worst endpoints of the reference (11.9 to 21.9 ps), loss largest 4.4 ps at g_compressor[0].u_compressor.mantissa[22]$_DFF_P_/SI, 99th percentile 2.7 ps, mean 0.5 ps
   compare-slacks: SS hold: 1000 worst endpoints of the reference (31.7 to 61.5 ps), loss largest 7.5 ps at u_array.m2_tag[11]$_DFF_P_/D, 99th percentile 6.1 ps, mean 0.9 ps
   compare-slacks: SS setup: 1000 worst endpoints of the reference (13.4 to 51.3 ps), loss largest 5.8 ps at g_compressor[0].u_compressor.mantissa[420]$_DFF_P_/D, 99th percentile 2.4 ps, mean -28.6 ps

Over the 3,000 worst hold endpoints at FF the largest loss was 5.5 ps. Hold at
FF is the corner that binds (SS hold starts at 31.7 ps), so the 6 ps margin
covers the step and stays as it is. The same loss on the old extraction was
4.1 ps at most, so the change of extractor moves the hold step by less than
half a picosecond. For setup the estimates are pessimistic, by 28.6 ps on
average over the 1,000 worst endpoints at SS, which the 10 ps setup margin and
the 40 ps floor of the Vt recovery keep as spare slack.

Not checked here: the class hold and setup figures of release 1.2 come from
its own run, and the step above was measured on the release 1.1 layout. Only
the functional mode is compared, as the target asks.
