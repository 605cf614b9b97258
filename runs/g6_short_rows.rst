g6_short_rows
=============

This build tried to mend the one failure of r17_release, a logic cell
27.7 um from the nearest spare cluster in the 0.38 um rows between the backs
of the two weight pairs. It was built as ``RUN=g6`` with ``make final views``
on 8 threads from commit 0a3974b with one change to
``flow/place_global_post.tcl``: right after global placement, and before the
spare clusters were placed, every row shorter than 2 um was removed with its
end caps (327 rows, all in that gap). The change was not committed, and no
sign-off run was made on the build.

.. code-block:: text

   place: 327 rows shorter than 2 um removed
   placed: setup WNS -15.9 ps, TNS -20.6 ps, hold WNS 19.3 ps
   vt recovery: worst setup 29.2 ps before and 27.2 ps after
   eco func before setup_slow 24.3 hold_slow 32.1 setup_fast 238.0 hold_fast 0.2 max_slew 0 max_capacitance 0 max_fanout 0
   57757 logic cells, the farthest 22.6 um from a complete cluster, at most 25 um (_087976_ at 62.9, 19.0)
   check_spares: all checks passed

The spare check passed (27.7 um in r17_release) and global routing ended 1 track over capacity, but
the worst setup path of the functional mode came out at +24.3 ps at SS on
sign-off's extraction (the ECO stage's figure, which equalled sign-off's on
g4 within 0.2 ps), against the target of at least +25 ps. With the cells
that had stood in the gap legalized elsewhere, placement, the tree and the
repairs all came out different, and the release 1.2 layout with the channel
caps had now missed a different target in each of three builds: power (g4),
the spare distance (r17_release) and setup (g6). Power was not measured on
g6.

The channel caps and the 30 ps recovery floor were taken back, and release
1.2 is the layout of r16_release, whose only miss is the global routing
overflow. The short rows between the weight pairs remain in that layout.
Its inverter there stands 14.3 um above the clusters below the banks and
passes the spare check, but the check's coverage leaves those rows out, so a
later layout can place a cell there out of reach again.
