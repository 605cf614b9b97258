v01_sdc_views
=============

The SDC views of r11_release sourced the SDC procedures of the sign-off
command, so no other timer could read them. ``make views`` now resolves
``at_mean_arrival`` itself and writes one view per mode and corner with the
port delays as numbers. This run built those views on the layout of
r11_release and timed them in OpenSTA against the sign-off run of r11_release.

The views step ran in two build folders of its own, each holding links to the
final database, SPEF, netlist and GDS of r11_release, so that the flow was not
run again::

   make views RUN=h_views1 -o build/h_views1/final/pyrope_prec.gds
   make views RUN=h_views2 -o build/h_views2/final/pyrope_prec.gds

Each took about a minute. The four SDC views and ``SHA256SUMS`` of the two
folders are byte for byte equal, and the LEF, both Liberty models and the pin
order have the SHA-256 of r11_release.

Reference registers
-------------------

The sign-off command times each mode and corner in a session of its own, and
the constraints that it read (``effective.sdc`` in its timing folder) name a
different ``core_clk`` register at SS and at FF. One view with
``-reference_pin`` therefore cannot serve both corners, and the views give
the port delays as numbers, one file per corner.

.. code-block:: text

   func/SS  -clock core_clk -reference_pin u_sender.g_word[0].data_held[243]$_DFF_P_/CLK
   func/FF  -clock core_clk -reference_pin u_packer.g_row[0].word_held[92]$_DFF_P_/CLK

OpenSTA counts a ``-max`` delay from the late clock arrival at the reference
pin and a ``-min`` delay from its early arrival, and takes no reconvergence
credit. The sign-off setup report at FF shows it on the path from
``sec_tready``:

.. code-block:: text

   0.0217    0.0026    0.1474 ^ u_packer.g_row[0].word_held[92]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
             0.4200    0.5674 v input external delay
   ...
             0.0000    1.0370   clock reconvergence pessimism

The views therefore add the late arrival of the register to every ``-max``
input delay and its early arrival to every ``-min`` one, and subtract them
from the output delays. Adding the mean instead would have moved every port
by half the spread between early and late arrival, 18.5 ps at SS and 10.1 ps
at FF.

The register nearest the mean is decided by hundredths of a picosecond among
8,789 registers, and the views step, which reads the flow's SPEF in the
layout tool, chose other registers than sign-off, which extracts the layout
again.

.. list-table:: Registers nearest the mean
   :header-rows: 1

   * - Clock
     - Corner
     - Mean insertion delay (views)
     - Register in the views (early, late)
     - Register at sign-off
   * - ``core_clk``
     - SS
     - 231.80 ps
     - ``g_compressor[0].u_compressor.mantissa[376]`` (213.266, 250.337 ps)
     - ``u_sender.g_word[0].data_held[243]``
   * - ``core_clk``
     - FF
     - 135.84 ps
     - ``g_compressor[1].u_compressor.read_base[0]`` (125.750, 145.922 ps)
     - ``u_packer.g_row[0].word_held[92]``
   * - ``fabric_clk``
     - SS
     - 111.41 ps
     - ``u_ahb_regs.ahb_hrdata[15]`` (102.380, 121.777 ps)
     - ``u_ahb_regs.ahb_hrdata[15]``
   * - ``fabric_clk``
     - FF
     - 64.36 ps
     - ``u_ahb_regs.ahb_hrdata[16]`` (59.303, 69.538 ps)
     - ``u_ahb_regs.scratch[13]``

The shift views hold the same registers and arrivals. OpenSTA alone, on the
same SPEF, finds a mean 0.1 ps higher at SS and chose a third register
(``u_array.g_row[3].g_layer[0].u_cmac.weight_q[10]``).

Port slacks
-----------

Each functional view was read alone in OpenSTA 3.1.0 (``sta``) with the
release netlist and SPEF of r11_release and the Liberty files of
``SYNTH_LIBS``, at FF with ``_SS_`` replaced by ``_FF_``, and with the
recovery, removal and gated clock checks on. The session listed the worst path
to each of the 19,417 setup and 19,369 hold endpoints, the same counts as
sign-off, and the worst path from each input and to each output port. The
sign-off figures are the worst path to each endpoint in ``sta.tsv`` of
``timing/func/SS`` and ``timing/func/FF``, which agree with its
``output_setup``, ``output_hold``, ``setup`` and ``hold`` items. An input
group takes the worst endpoint whose worst path starts at one of its ports,
and in every group the search from each port gave the same worst slack. The
reset inputs have no hold check, and ``scan_en`` and ``scan_mode`` are held
by case analysis.

.. list-table:: Worst port slack at SS in ps, sign-off against the views
   :header-rows: 1

   * - Ports
     - Setup, sign-off
     - Setup, views
     - Hold, sign-off
     - Hold, views
   * - Descriptor and grid inputs
     - 291.3
     - 291.0
     - 62.2
     - 63.6
   * - Weight inputs
     - 169.9
     - 169.8
     - 81.0
     - 87.5
   * - ``sec_tready``
     - 117.1
     - 113.0
     - 71.6
     - 75.1
   * - AHB-Lite inputs
     - 744.3
     - 741.6
     - 57.2
     - 57.2
   * - ``scan_in[0]`` to ``[6]``
     - 245.9
     - 247.7
     - 35.6
     - 34.0
   * - ``scan_in[7]``
     - 1329.3
     - 1329.5
     - 57.3
     - 57.4
   * - Resets
     - 617.6
     - 618.6
     -
     -
   * - ``desc_tready``, ``grid_tready``
     - 187.5
     - 179.9
     - 111.3
     - 111.9
   * - ``wgt_tready``
     - 163.9
     - 165.1
     - 153.2
     - 152.2
   * - Section outputs
     - 242.1
     - 236.9
     - 127.2
     - 125.9
   * - AHB-Lite outputs
     - 1041.7
     - 1036.7
     - 134.2
     - 137.1
   * - ``scan_out[0]`` to ``[6]``
     - 230.7
     - 217.0
     - 131.7
     - 134.0
   * - ``scan_out[7]``
     - 1290.6
     - 1289.2
     - 148.3
     - 149.3

.. list-table:: Worst port slack at FF in ps, sign-off against the views
   :header-rows: 1

   * - Ports
     - Setup, sign-off
     - Setup, views
     - Hold, sign-off
     - Hold, views
   * - Descriptor and grid inputs
     - 412.9
     - 412.5
     - 20.4
     - 21.1
   * - Weight inputs
     - 296.9
     - 294.5
     - 31.7
     - 32.2
   * - ``sec_tready``
     - 288.6
     - 285.9
     - 32.5
     - 34.4
   * - AHB-Lite inputs
     - 1017.5
     - 1016.2
     - 20.7
     - 21.1
   * - ``scan_in[0]`` to ``[6]``
     - 398.8
     - 400.0
     - 15.5
     - 14.1
   * - ``scan_in[7]``
     - 1399.7
     - 1399.7
     - 19.5
     - 19.6
   * - Resets
     - 759.0
     - 759.6
     -
     -
   * - ``desc_tready``, ``grid_tready``
     - 338.8
     - 335.3
     - 58.7
     - 59.3
   * - ``wgt_tready``
     - 275.9
     - 278.6
     - 79.9
     - 79.4
   * - Section outputs
     - 378.7
     - 377.5
     - 55.1
     - 54.9
   * - AHB-Lite outputs
     - 1166.9
     - 1164.9
     - 60.8
     - 61.7
   * - ``scan_out[0]`` to ``[6]``
     - 373.0
     - 368.4
     - 58.6
     - 60.1
   * - ``scan_out[7]``
     - 1380.8
     - 1380.7
     - 69.6
     - 69.8

Over all port paths the largest difference is 13.7 ps, in setup to
``scan_out[6]`` at SS (230.7 ps at sign-off, 217.0 ps with the views). In hold
it is 10.5 ps at SS, from ``sec_tready`` to ``u_stall.ev_framer_stall``
(156.9 ps against 167.4 ps). At FF the differences stay within 5.8 ps.

Cause of the difference
-----------------------

Three more OpenSTA sessions, with constraints that give the references by
``-reference_pin`` instead of numbers, took the difference apart:

.. list-table::
   :header-rows: 1

   * - Constraints and parasitics
     - Largest difference at the ports
   * - The views' registers by reference pin, release SPEF, against the views
     - 0.1 ps (the layout tool's arrivals against OpenSTA's)
   * - Sign-off's registers by reference pin, release SPEF, against the views
     - 1.2 ps at SS, 0.5 ps at FF
   * - Sign-off's registers by reference pin, sign-off's extraction, against sign-off
     - 0.001 ps at every endpoint, the rounding of its table
   * - The views, sign-off's extraction, against sign-off
     - 3.0 ps at SS, 1.5 ps at FF

The views therefore give the sign-off command's port delays, and nearly all
of the 13.7 ps comes from the parasitics. The release SPEF, which the flow
extracts and hands off, gives slacks up to 30.2 ps away from those of the
sign-off command's own extraction at SS and 11.5 ps at FF, on register paths
as well as port paths. That extraction was read only in this diagnosis. The
release SPEF is what you receive with the views, so the views were resolved
on it.

Failures seen
-------------

The views script stopped with ``no port reference`` and exit code 1 when it
was given a view, which has no ``at_mean_arrival``, as its constraints. The
writer exited with 1 and wrote nothing for a missing arrivals file, an empty
one, and arrivals that lacked ``fabric_clk``.

What was not checked
--------------------

The comparison scripts are not kept in the repository. The shift views were
read alone in OpenSTA at SS and FF, but their port slacks were not compared
with sign-off, and there is no view at TT. No timer other than OpenSTA read
the views. A layout without a clock tree, on which ``at_mean_arrival`` names
no register and the views script must stop, was not tried. The views were
built from the final database of r11_release rather than by ``make signoff``.
``views/`` still holds the two SDC files of r10_signoff, so the ``rebuilt``
check of the next ``make signoff`` will find the new names until
``make release-views`` copies the views of a signed-off run.
