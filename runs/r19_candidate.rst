r19_candidate
=============

A candidate build of release 1.4 for the product and the 1.125 GHz grade,
from a fresh clone of commit 04b318b with an empty build folder, before the
derivative was ready. It checks that the scripts which gained the rectangle
build the product and the grade unchanged, and that both still sign off with
the shift-mode models, the derated model arcs, the closure timer and the GDS
writer of that commit. It is not a release: the derivative was not run in this
build, and the Liberty models changed again after 04b318b (run
n05_model_endpoints).

.. code-block:: text

   make signoff RUN=r19_release TOOL_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record            78 min
   make final views RUN=r19_release GRADE=1125 TOOL_THREADS=8                                   alongside
   make signoff RUN=r19_release GRADE=1125 TOOL_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record

   SIGNOFF PASS pyrope_prec: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS pyrope_prec_1125: 31 passed; not applicable: antenna, levels, record

Every project check passed on both layouts: check_floorplan, SCAN PASS,
RESET PASS, check_cells, check-clocks, check_spares, check-spef (0.00 ps),
check-liberty in both modes at SS and FF, and check-dropin on the grade.

Unchanged layouts
-----------------

The netlist and the SPEF of both layouts have the SHA-256 of
runs/release_1_3.rst, and so do the product's LEF, pin order and SDC views.
The grade's SDC views equal ``views/1125/``. Only the Liberty models differ,
as intended.

.. list-table::
   :header-rows: 1

   * - View
     - Product
     - Grade
   * - Netlist
     - 53ef3cf0ad22b151fa49563de7390d7083636a7a154fe6d293314c446eeece3f
     - 57a03d5a59073562129d7cf6e785c5ff57d910265ac81ab7cf46071115466d33
   * - SPEF
     - 91254e9f9e7e786281b5252c7da741ae47d235cd3665f3fc998831bb996b3424
     - 49e6907c0400d1f072a4db4205a20fdae5a41abfb3d0a5088b600cf0dfbc88b6
   * - GDS
     - 1db1bb3f250110630078f73ec49ca1aea0d70e01005116f8234cd8735ddd70ee
     - 49573f786a1cd78dc73fb4183235e2d43a9b2cd15553170f58335c56749c6057

The GDS of each layout has the SHA-256 that run n04_reproducible_gds found by
writing the GDS of the release 1.3 layouts again without time stamps, so a
clean rebuild now reproduces it.

Figures
-------

Setup +29.2 ps (product) and +27.4 ps (grade) at SS, hold +10.8 ps and
+10.7 ps at FF, power 72.121 mW and 74.645 mW, cell area 8,844.9 um2 and
9,032.0 um2, worst IR drop 1.35% and 1.41% (VDD; VSS 1.27% and 1.32%), all as
in release 1.3. The largest model differences at SS in the functional mode
were 4.33 ps at ``scan_in[1]`` (product) and 3.09 ps at ``scan_out[0]``
(grade).

Not checked
-----------

The models of the later commit 69d0115 were not signed off in this build.
The metal-only ECO trial was not run.
