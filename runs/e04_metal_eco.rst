e04_metal_eco
=============

The metal-only ECO procedure was qualified again on the release 1.3 layout
of the product, in the build of r18_release::

   make eco-metal-trial RUN=r18_release TOOL_THREADS=4
   signoff run signoff/pyrope_prec_eco_trial.toml -D run=r18_release --only frozen,equiv,timing,routing,lvs,drc -j 4 --out build/signoff/eco_r18

The planted change of ``tests/eco/`` (the sequencer's descriptor format
event) took the same cluster as in e02_metal_eco:

.. code-block:: text

   eco-metal: spare spare_0_6_xor2_0 (XOR2xp5_ASAP7_75t_R) 9.2 um from u_sequencer.ev_desc_format$_SDFF_PP0_
   eco-metal: spare spare_0_6_nor2_0 (NOR2xp33_ASAP7_75t_R) 8.5 um from u_sequencer.ev_desc_format$_SDFF_PP0_
   eco-metal: spare spare_0_6_oa21_0 (OA21x2_ASAP7_75t_R) 8.7 um from u_sequencer.ev_desc_format$_SDFF_PP0_
   eco-metal: 9 nets touched, 9 nets with new wiring, 0 router markers
   eco-metal-change: pass in 106 s

The equivalence check proved the patched layout equal to the patched RTL,
and the sign-off run passed frozen (base layers, pins, pin order, outline),
equiv, timing, routing, LVS and DRC, with SIGNOFF PARTIAL for the checks left
out. Setup came out at +29.2 ps at SS and hold at +10.8 ps at FF, as on the
release layout. The spares stand 8.5 to 9.2 um from the register, against
5.1 to 5.3 um in release 1.2, because the spare stage laid the clusters again
around the new placement. The grade was not tried, as release 1.3 does not
ask for it.
