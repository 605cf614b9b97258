Pyrope-PREC integration notes
=============================

Pyrope-PREC is a hard block (``pyrope_prec``) that precodes four downlink
layers onto sixteen antennas and compresses the result for one 100 MHz carrier
at 30 kHz spacing. The chip carries six instances, one per carrier. Each
instance takes descriptors and layer grids from the layer mapper, weight sets
from the beam-weight engine and configuration from the fabric bus, and sends
sections to the fronthaul framer. The block is flat, built on ASAP7 with ten
SRAM macros, on an L-shaped outline whose notch at the top right leaves room
for the framer.

These notes cover what you need to place and connect the block. The port
behaviour and the registers are given in the Pyrope-PREC interface
specification.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Clock
     - Functional
     - Scan shift
     - Drives
   * - ``core_clk``
     - 1.0625 GHz (941 ps)
     - 100 MHz
     - The four streams and everything but the AHB slave
   * - ``fabric_clk``
     - 400 MHz (2.5 ns)
     - 100 MHz
     - The AHB slave and the fabric registers

The two clocks are asynchronous, and you must keep them so in the chip
constraints. The block crosses between them only through its own
synchronizers and the snapshot handshake, and those paths are constrained
inside the block. The block was closed with 30 ps of setup uncertainty and
8 ps of hold uncertainty on both clocks, in both modes, so the jitter and skew
of the clocks at the block's pins must stay within those margins. The
insertion delay and skew of the block's clock trees come from the sign-off run
and are recorded in runs/.

Hold inside the block is repaired to 20 ps above the requirement on the global
routes, which leaves about 14 ps at FF after extraction. Flat timing of the
chip usually reads a few picoseconds less hold inside a block than the block's
own sign-off, and that margin covers it.

Port timing
-----------

The port budgets in the interface specification are the delays that the chip
may spend outside the block. The block meets them with a minimum external
delay of 0, so you can connect the layer mapper, the beam-weight engine and
the framer without hold buffers of your own. The block was timed with each
input driven by a BUFx4_ASAP7_75t_L and each output loaded with 5 fF. Place a
buffer on the chip side where a net is weaker or heavier than that.

The budgets assume that the layer mapper is next to the left edge, the
beam-weight engine is across the die from the bottom edge, and the framer sits
in the notch.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low and can be asserted and
released at any time, in any order, independently of the clocks. Each must be
held low for at least 20 ns with both clocks running.

At power-up:

1. Start both clocks and hold both resets low for at least 20 ns.
2. Release the resets in either order.
3. Poll STATUS until CORE_IN_RESET reads 0.
4. Set CTRL.ENABLE. The input streams are accepted from then on.

A core reset alone leaves the input streams out of step with the block,
because it empties the block and not the upstream units. Restart in this
order:

1. Hold ``core_rst_n`` low for at least 20 ns. The framer must drop the
   section that was in flight, which ends without ``sec_tlast``.
2. Restart the layer mapper and the beam-weight engine at a window boundary.
   The first window must carry the weight swap flag and the beam-weight
   engine must send its set, because the reset leaves no valid set.
3. Poll STATUS until CORE_IN_RESET reads 0.
4. Set CTRL.ENABLE.

The stream alone does not tell the framer that a section was cut, since
``sec_tvalid`` simply stops. Give the framer the block's core reset, or a
reset applied with it, so that it drops the partial section.

A fabric reset alone stops the input streams but keeps the windows, weight
sets and counters of the core. Set CTRL.ENABLE again afterwards and the
streams continue where they stopped. The slave ignores transfers while the
fabric logic is in reset and for two more fabric edges after
``fabric_rst_n`` rises. Drive ``fabric_rst_n`` from the reset of the bus
segment that reaches the block, or keep that segment idle until the third
``fabric_clk`` edge after the release.

Upstream and framer
-------------------

A grid packet is accepted only after its descriptor has entered the block's
descriptor queue. The layer mapper must therefore send descriptors and grids
on independent paths, so that a descriptor never waits for its own grid packet
to be taken.

A window whose descriptor asks for a weight swap waits until its weight set
has arrived, and a set waits for its swap before the next set is taken. The
beam-weight engine must send the sets in the order of the swaps that use them,
one set for each descriptor with the swap flag.

The section stream sets the rate. With the framer ready, a full window sends
912 beats in 912 core cycles, so the layer grids need one beat every 4.75 core
cycles on average, and with the inputs in time the stream does not idle
between windows. The framer may deassert ``sec_tready`` at any time without
losing data, and every cycle of back-pressure costs throughput.
``sec_tvalid`` can also fall between the beats of a section.

Scan
----

The block has eight scan chains. Chains 0 to 6 are clocked by ``core_clk`` and
chain 7 by ``fabric_clk``, and each chain runs from ``scan_in[i]`` to
``scan_out[i]``. Both clocks shift at 100 MHz.

Hold ``scan_mode`` high for the whole test. It bypasses the reset
synchronizers, so ``core_rst_n`` and ``fabric_rst_n`` act directly on the
flip-flops. ``scan_en`` selects shift and also drives the test enable of every
clock gate. In functional mode both are held low.

The ASAP7 scan flip-flops have only an inverted output, and each one passes
that output to the next. A bit shifted along a chain is therefore inverted once
per flip-flop. The chain order and lengths can be read from the netlist. The
reset synchronizer flip-flops and the SRAM macros are outside the chains, and
the block has no memory self-test.

After ``scan_mode`` falls, the flip-flops hold the last shifted pattern. You
must apply both resets, as at power-up, before functional operation.

Pins and outline
----------------

The outline is an L in a bounding box of 1.4 to 1. The notch at the top right,
40% of the width by 45% of the height, is where the framer abuts the SerDes at
the die edge. Its exact sizes are given in the floorplan document.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Pins
   * - Left edge
     - Descriptors, layer grids, AHB, clocks, resets and scan
   * - Bottom edge
     - Weights
   * - Both notch edges
     - Sections, facing the framer

The order of the pins along each edge is set by the flow's pin script and is
handed over with the layout. The section pins stand 72 nm inside the notch
edges (M4 on the left notch edge, M5 on the bottom one), so your wires to them
must run that far into the outline. The block uses the signal layers up to M7 and
its power grid takes M8 and M9, so plan no chip routing over it.

Power
-----

The static IR drop within the block is held to 2% of the supply on each rail.
This is the block's share of the chip's limit, and the drop in the chip grid
up to the block's pins adds to it. Budget the chip grid for its own share.

The requirement takes these SRAM powers for the IR check:

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - SRAM
     - Count
     - Power each
     - Total
   * - Layer-grid bank, 256x128
     - 2
     - 4 mW
     - 8 mW
   * - Output bank, 256x256
     - 2
     - 4 mW
     - 8 mW
   * - Weight bank, 256x128
     - 4
     - 2 mW
     - 8 mW
   * - Compressor buffer, 128x64
     - 2
     - 2 mW
     - 4 mW

Sign-off is stricter than the requirement. It adds the clock power of each
macro's Liberty model to the figures above, and it counts all six 256x128
macros at 4 mW because the weight banks share their macro type with the
layer-grid banks. The SRAM Liberty models are typical views, so SRAM power and
timing figures are estimates. The measured power of the block comes from the
sign-off run and is recorded in runs/.

Hand-off
--------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - Full layout with the SRAM macros merged
   * - LEF
     - Abstract with the L-shaped outline, pins and routing blockages
   * - Netlist
     - Gate-level Verilog with the scan chains stitched
   * - Liberty, SS and FF
     - Timing models of the block at the slow and fast corners
   * - SPEF
     - Extracted parasitics
   * - SDC
     - Constraints of the functional and scan shift modes
   * - Pin order
     - Pin positions along each edge

All of these views come from one signed-off run. Views from a run that has
not passed sign-off are not for integration. To simulate the netlist you need
the SRAM simulation models, including the project's model of the 128x64
register file, which replaces the kit's model because that one has the wrong
ports.
