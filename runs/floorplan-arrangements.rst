Lattice floorplan: two arrangements at global route
===================================================

Run 5 left 76 lattice read pins over their 64 fF limit (worst 333.5 fF) and 50 pins over their slew
limit, because four macros faced each 80 um pair channel and the channel drained only through a
40 um column gap and its two ends. Holding the capture flops at their pins overflowed global route
at the channel's east end (run 4, 60 overflows, runs/capture-flops.rst).

We weighed two arrangements on the frozen netlist (synthesis of commit "Name the reference
model's self-check plainly", 785,931 um2 of cells, 55.94% at the start) and the same outline.
In both, flow/macro_pins.tcl places every capture flop, every input driver and every tie cell of
an SRAM pin in the rows in front of that pin before global placement and holds it there, and an
input net shared by several macros gets one buffer in front of each. Each run went through
floorplan, placement (flow/place.tcl) and a global route with the flow's layer adjustments on the
placed database, with ideal clocks. Timing is at the slow corner on global-route parasitics,
before the clock tree and before any timing repair, so the absolute WNS is pessimistic in both.

Run 6, rows. The lattice stands in two rows of four along the north and south core edges, pins
facing the open core, macros 20 um apart in a row, with a 145.76 um port gap in the middle of each
row. The glyph pair faces across an 80 um channel at mid-height, 160 um in from the west edge.

Run 7, wide channels. The run 5 arrangement with the pair channels and the column gap widened
from 80 and 40 um to 140 um each, so both have 100 um of rows, and the lattice block moved east
to keep the regions balanced (west region 702.7 um, east strip 136.3 um).

.. image:: arrangement-rows.png
   :width: 45%

.. image:: arrangement-channels.png
   :width: 45%

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6, rows
     - Run 7, wide channels
   * - global route overflow
     - 0
     - 0
   * - Metal2 / Metal3 / Metal4 / Metal5 usage
     - 57.5 / 57.8 / 17.8 / 19.4%
     - 58.7 / 55.3 / 21.8 / 14.8%
   * - wirelength
     - 4.04 m
     - 3.96 m
   * - SRAM pins over slew or capacitance limits
     - 0
     - 0
   * - cells of SRAM pins beyond 57.8 um (check_floorplan)
     - 0 of 1,898
     - 32 (the glyph read multiplexer across the 140 um glyph channel)
   * - worst read path, macro to capture flop (glyph)
     - +0.734 ns
     - +0.575 ns
   * - worst lattice address, S4 to ``A_ADDR``
     - +0.979 ns
     - -0.405 ns (L0)
   * - worst write data, regenerator to ``A_DIN``
     - +4.697 ns
     - +4.543 ns
   * - worst setup, all paths
     - -0.873 ns (regenerator multiplier, before repair)
     - -0.839 ns (regenerator tone curve, before repair)
   * - worst hold at fast
     - -0.025 ns
     - -0.184 ns
   * - density of the west, middle and east thirds
     - 51.2 / 51.1 / 52.0%
     - 54.7 / 55.7 / 50.1%

Both routed globally without overflow once the channels had room, and neither left an SRAM pin
over its limits, so the capture flops can sit at their pins in either. We keep the rows. The
address path to the far lattice macro is 1.4 ns better there, because every macro's address
driver stands at its own pin and the eight macros are spread along two edges instead of packed
behind two channels, and hold is closer to met before repair. Nothing in the rows arrangement
lies between two macros, so no count of channel tracks limits it. Its cost is 2% more wirelength.

The worst setup paths in both runs lie in the regenerator's node datapath and the gain filter,
away from the macros, and repair after the clock tree handles them in the full flow. The worst
paths at placement start at ``in_sof`` (-0.437 ns into the blanking counter) in both, which the
floorplan does not change. The net counts in front of each macro (220 to 340 lattice nets in the
rows arrangement, about 1,100 for the four fronts of a channel in the wide-channel arrangement)
are in doc/plan.rst, section Track count.

Not run: the central-column arrangement with the interpolator between two lattice columns, and
any of these arrangements past global route. Run 7's floorplan was a copy of run 5's script with
the two widths changed and is not kept in the repository.
