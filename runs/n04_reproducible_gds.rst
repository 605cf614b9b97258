n04_reproducible_gds
====================

The hand-off GDS of the block is the flow's merged stream of the final DEF
with the cells' own GDS. The flow's merge writes the stream with KLayout's
default options, which put the time of writing into the library header and
into every structure, so two builds of the same layout never had the same
SHA-256 (release 1.3 says so under its views). The flow has no variable for
the writer's options.

Fix
---

``make final`` and ``make eco-metal`` now write ``final/pyrope_prec.gds``
with ``scripts/gds_rewrite.py``, which reads the flow's ``6_final.gds`` with
the klayout module of ``PYTHON_EXE`` and writes it again with the library and
structure dates set to zero (``gds2_write_timestamps`` off, library name kept).
It then reads both files and compares their cells, instances, layers and
shapes, and fails where they differ. The flow's own ``6_final.gds`` stays as
it was. The DEF, netlist and SPEF are not touched.

Evidence
--------

Builds of one layout that the flow had already merged at different times
were written again. p2 and r18_release share the product's final DEF, and t3,
t4 and r18_release's grade share the grade's:

.. list-table:: SHA-256 of the GDS before and after the rewrite
   :header-rows: 1

   * - Layout
     - As merged by the flow
     - Written without time stamps
   * - Product, p2
     - ``ebb61eef...``
     - ``1db1bb3f250110630078f73ec49ca1aea0d70e01005116f8234cd8735ddd70ee``
   * - Product, r18_release (twice)
     - ``a276cbde...``
     - ``1db1bb3f250110630078f73ec49ca1aea0d70e01005116f8234cd8735ddd70ee``
   * - Grade, t3
     - ``a0a70c09...``
     - ``49573f786a1cd78dc73fb4183235e2d43a9b2cd15553170f58335c56749c6057``
   * - Grade, t4
     - ``05580b9f...``
     - ``49573f786a1cd78dc73fb4183235e2d43a9b2cd15553170f58335c56749c6057``
   * - Grade, r18_release
     - ``a9b49ef6...``
     - ``49573f786a1cd78dc73fb4183235e2d43a9b2cd15553170f58335c56749c6057``
   * - Metal-only ECO e04 on r18_release (twice)
     - ``b38a0969...``
     - ``2a4dcef3b7b40782dc02c4305419fedb882b8e2704c0354df96771d99d71cbb9``

Every rewrite held the same layout as its input, for example::

   gds-rewrite: pyrope_prec.gds and p2.gds hold the same layout (283 cells, 699802 and 699802 shapes)
   gds-rewrite: pyrope_prec.gds and r18_grade.gds hold the same layout (278 cells, 705229 and 705229 shapes)
   gds-rewrite: pyrope_prec.gds and eco_first.gds hold the same layout (283 cells, 699852 and 699852 shapes)

The comparison failed, as it must, on the product's GDS against the ECO's,
which differ by the rerouted nets::

   gds-rewrite: FAIL .../r18_release/final/pyrope_prec.gds and .../r18_release/eco_metal/final/pyrope_prec.gds differ (283 cells, 699802 and 699852 shapes)

``make eco-metal`` was then run twice on a copy of r18_release's final
database with e04's patch (``RUN=r18_prod METAL_RELEASE=build/r18_prod``,
4 threads, under a minute each). The flow merged two different files
(``7cde5219...`` and ``e04132e8...``), and the recipe wrote the same
``final/pyrope_prec.gds`` from both, ``2a4dcef3...`` as in the table, beside
the same final DEF as e04's.

The rewritten file has the same size as the flow's (87,877,902 bytes for the
product), and its header carries zeros where the dates stood. A rewrite takes
about 20 s, the comparison included.

The SHA-256 of the GDS is written to ``SHA256SUMS`` of the views folder by
``make views``, as before, and from the next release on it is the same for
every rebuild of the same layout, so the release record can hold it as it
holds the netlist's and the SPEF's.

Not checked
-----------

No layout was built again through ``make final`` here, so its new recipe
line ran only as the commands above, on GDS files that the flow had merged.
The writer's output depends on the KLayout version (0.30.12 for both Python
interpreters of the machine).
