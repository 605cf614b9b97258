e02_metal_eco
=============

The metal-only ECO procedure (Pyrope-PREC floorplan, Metal-only ECO on a
release) was qualified on a planted functional change. The release layout
was sp1, the full flow build of commit 4d223e0 (run h11_spares), which is
the first layout with spare clusters (1,002 spare cells, all free). The trial
ran on 4 threads at commit 4847a7a::

   make eco-metal-trial RUN=sp1 METAL_RELEASE=<build folder of sp1> TOOL_THREADS=4
   signoff run signoff/pyrope_prec_eco_trial.toml -D run=sp1 --only frozen,equiv,timing,routing,lvs,drc -j 4 --out build/signoff/eco_metal

The planted change is a test of the procedure and is never released. The
RTL in ``rtl/`` was not changed.

Planted change
--------------

``tests/eco/metal_trial.patch`` gates the descriptor format event of the
sequencer with four registers near it:

.. code-block:: text

   -      ev_desc_format <= beat_valid & beat_last & (beat_index != 2'd1);
   +      ev_desc_format <= beat_valid & beat_last & (beat_index != 2'd1) &
   +                        ((ev_desc_count_zero != first_beat[62]) | (used_matrices[2] & used_matrices[9]));

The register is in the core clock domain, outside the synchronizers and the
chain ends, and its D path had 509 ps of setup slack at SS. Synthesis of the
patched RTL folded the new term into an OA332, an OR3 and a NOR2 in front of
the register. ``tests/eco/metal_trial.cone`` maps it onto three spare gates
of three kinds instead: an XOR2 of the inverted outputs of
``ev_desc_count_zero`` and ``first_beat[62]``, a NOR2 of those of
``used_matrices[2]`` and ``used_matrices[9]``, and an OA21 that ands either
term with the old next state on the register's D pin. The first version of
the change compared with ``==`` and an XNOR2, which only the datapath mix of
the spare clusters holds, so it was changed to ``!=`` before the trial.

Spares and nets
---------------

All three spares came from the cluster nearest the register, at the left
edge of the L. Distances are between cell centres, along x plus y:

.. code-block:: text

   eco-metal: spare spare_0_6_xor2_0 (XOR2xp5_ASAP7_75t_R) 5.1 um from u_sequencer.ev_desc_format$_SDFF_PP0_
   eco-metal: spare spare_0_6_nor2_0 (NOR2xp33_ASAP7_75t_R) 5.3 um from u_sequencer.ev_desc_format$_SDFF_PP0_
   eco-metal: spare spare_0_6_oa21_0 (OA21x2_ASAP7_75t_R) 5.3 um from u_sequencer.ev_desc_format$_SDFF_PP0_
   eco-metal: layers and vias changed: M1 M2 M3 M4 M5 M6 VIA12 VIA23 VIA34 VIA45 VIA56
   eco-metal: 9 nets touched, 9 nets with new wiring, 0 router markers

.. list-table:: Rerouted nets
   :header-rows: 1

   * - Net
     - Change
     - Length after
     - Layers before
     - Layers after
   * - ``spare_0_6_tie``
     - Seven spare inputs taken off
     - 3.09 um
     - M1 to M4
     - M1 to M4
   * - ``_008738_`` (``ev_desc_count_zero`` QN)
     - XOR2 input added
     - 11.10 um
     - M1 to M3
     - M1 to M3
   * - ``_003952_`` (``first_beat[62]`` QN)
     - XOR2 input added
     - 27.81 um
     - M1 to M5
     - M1 to M5
   * - ``_008643_`` (``used_matrices[2]`` QN)
     - NOR2 input added
     - 19.54 um
     - M1 to M4
     - M1 to M5
   * - ``_008650_`` (``used_matrices[9]`` QN)
     - NOR2 input added
     - 24.80 um
     - M1 to M5
     - M1 to M6
   * - ``_051375_`` (old next state)
     - Register D pin replaced by the OA21 input
     - 6.72 um
     - M1 to M3
     - M1 to M5
   * - ``eco_spare_0_6_xor2_0_Y``
     - New, XOR2 to OA21
     - 0.70 um
     -
     - M1 and M2
   * - ``eco_spare_0_6_nor2_0_Y``
     - New, NOR2 to OA21
     - 1.69 um
     -
     - M1 to M3
   * - ``eco_spare_0_6_oa21_0_Y``
     - New, OA21 to the register's D pin
     - 4.97 um
     -
     - M1 to M3

No net outside these nine got new wiring. M7 and every via above VIA56 were
not touched.

Checks
------

The equivalence check of the flow proved the patched layout's netlist, spare
cells included, equal to the patched RTL, so no spare had to be taken out of
the checker's copy. The sign-off run gave:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 272 s
   PASS  equiv        6 of 6 items passed, 382 s
   PASS  lvs          7 of 7 items passed, 451 s
   PASS  parasitics   3 of 3 items passed, 632 s
   PASS  electrical   13 of 13 items passed, 632 s
   PASS  slack        36 of 36 items passed, 636 s
   PASS  corners      11 of 11 items passed, 638 s
   PASS  routing      6 of 6 items passed, 1100 s
   PASS  exceptions   3 of 3 items passed, 1550 s
   PASS  clocks       16 of 16 items passed, 1550 s
   PASS  constrained  19 of 19 items passed, 1550 s
   PASS  sdc          23 of 23 items passed, 1551 s
   PASS  drc          3 of 3 items passed, 2516 s
   SIGNOFF PARTIAL pyrope_prec_eco_trial (not signed off): 13 passed

The ``frozen`` figures against the DEF of sp1 were ``cells_added=0``,
``cells_removed=0``, ``cells_resized=0``, ``cells_moved=0`` and
``nets_rerouted=9``, with base layers, pins, pin order and outline kept. The
router and DRC figures were ``router_violations=0`` and ``drc_violations=0``.

.. list-table:: Timing at sign-off, before (``--only slack`` on sp1) and after the ECO
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup slack, functional mode, SS / FF
     - +28.3 ps / +256.3 ps
     - +28.3 ps / +256.3 ps
   * - Hold slack, functional mode, SS / FF
     - +30.3 ps / +12.2 ps
     - +30.3 ps / +12.2 ps
   * - Setup slack, scan shift, SS / FF
     - +532.1 ps / +747.2 ps
     - +531.5 ps / +746.9 ps
   * - Hold slack, scan shift, SS / FF
     - +30.3 ps / +12.2 ps
     - +30.3 ps / +12.2 ps
   * - The register's D pin, setup at SS / hold at FF
     - +509.1 ps / +49.9 ps
     - +469.4 ps / +62.8 ps

The worst paths are the same before and after and lie elsewhere in the
block. The last row was read in a scratch session of the layout tool on its
own extraction, not by the sign-off command. After the ECO the worst hold
path into the register starts at ``ev_desc_count_zero`` and passes the XOR2
and the OA21.

Time
----

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Patched copy of the RTL and its synthesis
     - 13 s
   * - Choice of spares
     - 3 s
   * - ECO session (edits, global routing 1.4 s, detailed routing 2.8 s, writing)
     - 6 s
   * - GDS merge
     - 17 s
   * - Equivalence check
     - 38 s
   * - ``make eco-metal-trial`` in all
     - 77 s
   * - Sign-off run, drc the longest
     - 42 min

A second run of the ECO session on the same inputs wrote the same DEF byte
for byte. The trial was then repeated end to end on sp2, a full flow build of the
project after the later spare commits were merged (commit 5842acb,
``make final RUN=sp2 TOOL_THREADS=8``, 15 minutes), with
``make eco-metal-trial RUN=sp2 TOOL_THREADS=4``. Its release DEF was equal to
sp1's, it took the same spares, passed the equivalence check and wrote the
same DEF, in 73 s. The sign-off run was not repeated on it. A repeat on a
rebuilt release thus takes about 80 s on 4 threads, and its sign-off run
about 45 minutes.

Development and bad inputs
--------------------------

The mechanics were first tried on the final database of release 1.1
(r14_release), which holds no spares, with ordinary logic cells of the
three kinds standing in for them. Those runs changed the function and none
of their results was used further. They showed the following:

* The ECO session routed 15 touched nets in 3.7 s with no marker, and the
  sign-off command's ``frozen`` check passed on the result
  (``nets_rerouted=15``). A ``reroute`` line routed one more net with the
  touched ones.
* ``make eco-metal`` with that patch file on the release stopped with
  ``eco-metal: _095513_ is not a spare cell``.
* The spare choice on the release stopped with ``eco-spares: no free spare of
  kind XNOR2``. On the DEF that the trial wrote it counted 999 of 1,002
  spares free and took the next cluster's gates.
* The equivalence check of the stand-in netlist against the patched RTL did
  not pass: it ended after 826 s without an answer (exit code 2) and
  7,078 differing points. Both verdicts are kept in
  ``tools/excerpts/e02_metal_eco.txt``.

Not checked
-----------

The detailed router never stopped on a pin without an access point here, so
a ``reroute`` line was tried on a stand-in alone. The change used no spare flop, so the clock connection
of a spare flop to a leaf net of the tree is untried. The sign-off run
covered only the checks named above. The timing figures of paths through the
SRAMs rest on their typical-only views and are estimates. The first trial ran on sp1, before the hand-off extraction changed (run
j01_extraction).

Trial on the release 1.2 candidate
----------------------------------

The trial was run again on c1, the full build of commit a63a877, whose final
DEF is byte-identical to that of the release run r15_release (SHA-256
5072ffd1...b681264)::

   make eco-metal-trial RUN=c1 TOOL_THREADS=4
   signoff run signoff/pyrope_prec_eco_trial.toml -D run=c1 --only frozen,equiv,timing,routing,lvs,drc -j 4 --out build/signoff/eco_c1

It took the same three spares of ``spare_0_6`` (5.1, 5.3 and 5.3 um from the
register), touched the same 9 nets on M1 to M6 with 0 router markers, passed
the equivalence check and took 83 s. The sign-off run gave SIGNOFF PARTIAL
with all 13 selected checks passing (frozen, equiv, lvs, parasitics,
electrical, slack, corners, routing, exceptions, constrained, clocks, sdc,
drc) in 44 minutes, with setup +28.3 ps at SS and hold +12.2 ps at FF in the
functional mode, as on the release layout. The run was made while the release
run used the machine, so its times are longer than on an idle machine.
