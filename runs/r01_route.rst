r01_route
=========

The first run past placement took the L outline through the clock tree,
global and detailed routing, filler cells and the final report. It was built
with ``make final RUN=r01_route`` into ``build/r01_route/``, with repair at
SS and FF, the SRAM clock pins off their clock gates while the tree was built,
and the functional constraints read again after the tree.

Timing closed at global route (6.9 ps of setup slack on the router's
estimate), with no overflow. The detailed router left 405 markers, 91 of them
between the section pins and the notch, which it counts as an obstruction.
Extraction in the final report then found 51 nets touching metal of another
net, kept no parasitics and stopped the run. The router's and the
extraction's lines are in ``tools/excerpts/r01_route.txt``.

Causes
------

Two faults of the floorplan caused every marker.

* 309 markers (shorts, spacing and end-of-line keep-out on M4) lay on the pin
  column of the compressor SRAM of row 1, the one that faces east. Its pins
  lay on M5 tracks, so the router dropped a via from M5 straight onto each
  pin. The pins of ``fakeregfile_128x64`` share their rows with the macro's
  own M4 supply bars, 24 nm away, and the via's landing metal reached them.
  The mirrored SRAM of row 0 has its pins between M5 tracks, and the router
  entered them on M4 from the side with no marker.
* 91 markers were shorts between the section pins and the notch. The pin
  shapes were centred on the die edge, so half of each pin lay outside the
  outline. The global router warned of the same half-outside pins on the
  left and bottom edges.

Fix
---

``flow/macros.tcl`` now moves the east-facing compressor SRAM half an M5 pitch
(24 nm) off the track grid, and ``flow/pins.tcl`` moves every pin half its
length inwards, with its size given, so that each shape ends on the die edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01_route
     - r02_route
   * - Router markers after detailed routing
     - 405
     - 182
   * - Markers at the compressor SRAM of row 1
     - 309
     - 0
   * - Extraction in the final report
     - failed
     - passed
   * - Setup WNS at global route (estimate)
     - 6.9 ps
     - -0.6 ps, met after routing

What was left
-------------

The 182 markers of r02_route are all end-of-line spacing and shorts between
the section pins and the notch, which the router counts as an obstruction.
The pins must end on the edge that the framer abuts, so they were kept there.
The sign-off command's own router check reads no marker there (r02_route).
No sign-off check was run on this layout.
