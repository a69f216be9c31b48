Renderer plan
=============

The renderer is the always-on overlay and ambient tone block of the cluster display driver. It takes
one 36-bit pixel per cycle, draws telltale sprites over it, maps its colour through a 9x9x9 lattice,
dithers it to 30 bits and hands it on 12 cycles later. Between frames it rebuilds the lattice from a
colour matrix, tone curves and an ambient gain that the frame's own power estimate caps. The block is
one flat level on IHP SG13G2 at 140 MHz under the fab's approved cell list. Its ports and registers
are in the Renderer interface.

Arithmetic
----------

Every rule below is bit-exact: the reference model and the RTL compute the same integers. Shifts of
signed values are arithmetic (floor). Channels are named R, G and B, in that order, and a 36-bit
pixel holds R in [35:24], G in [23:12] and B in [11:0].

Compositor
~~~~~~~~~~

Slot s hits the pixel at (x, y) when it is enabled and X <= x < X + W and Y <= y < Y + H, with the
sums taken in 12 bits so they never wrap. For a hit, dx = x - X and dy = y - Y, and

- word address = (BASE + (dy << STRIDE) + (dx >> 4)) mod 256, on the slot's glyph macro;
- coverage c = bits [2p+1:2p] of that word, with p = dx & 15.

On each macro the hitting slot with the lowest index wins. Without a winner the coverage is 0. The
coverage selects alpha a = 0, 5, 11 or 16 for c = 0, 1, 2 or 3, and each channel is blended as

    blend(p, k, a) = (p (16 - a) + k a + 8) >> 4

where p is the pixel channel and k the slot colour's channel (both 12 bits). The G0 layer is blended
first and the G1 layer over its result, so G1 is on top. Coverage 3 gives the slot colour exactly.

Colour mapper
~~~~~~~~~~~~~

Each 12-bit channel v is scaled to u = 2v + 2 (v == 4095), which runs from 0 to 8192 with 4095 at
exactly 8192. The node index is i = u >> 10 and the fraction f = u & 1023, except that u = 8192
gives i = 7 and f = 1024. The node boundaries v = 512 n (n = 0 to 7) and full scale v = 4095
therefore land exactly on lattice nodes. The last interval is one code shorter than the others, so
the step from 4094 to 4095 is twice the usual one.

Lattice node (i, j, k) for R, G and B indices 0 to 8 lives in macro L(p), with class
p = 4 (i & 1) + 2 (j & 1) + (k & 1), at word

    bank 128 + 25 (i >> 1) + 5 (j >> 1) + (k >> 1)

so each class holds at most 125 words (5 x 5 x 5 for the all-even class) and the banks lie at words
0 to 124 and 128 to 252. A node word holds R in [29:20], G in [19:10] and B in [9:0], each 10 bits,
and bits [31:30] are 0. The eight corners of the cube at (i, j, k) are in eight different macros.

The tetrahedron follows the order of the fractions fR, fG and fB. The path runs from corner 000
along the axis of the largest fraction, then the middle one, to corner 111:

.. list-table::
   :header-rows: 1

   * - Condition
     - Axis order
   * - fR >= fG and fG >= fB
     - R, G, B
   * - fR >= fG and fG < fB and fR >= fB
     - R, B, G
   * - fR >= fG and fR < fB
     - B, R, G
   * - fR < fG and fR >= fB
     - G, R, B
   * - fR < fG and fR < fB and fG >= fB
     - G, B, R
   * - fR < fG and fG < fB
     - B, G, R

With v0 = corner 000, v1 and v2 the next path corners, v3 = corner 111 and w1 >= w2 >= w3 the
fractions in path order, each output channel is

    s = 1024 v0 + w1 (v1 - v0) + w2 (v2 - v1) + w3 (v3 - v2)
    out12 = (s + 128) >> 8

which lies in 0 to 4092. Where fractions are equal, the tetrahedra that share the face give the same
integer, so the tie rule does not change the result.

Dither
~~~~~~

With dither on, the threshold is d = 0, 2, 3 or 1 for (x & 1, y & 1) = (0, 0), (1, 0), (0, 1) or
(1, 1), and out10 = (out12 + d) >> 2. With dither off, d = 2. The result never exceeds 1023.

Power estimator
~~~~~~~~~~~~~~~

Each 10-bit output channel v costs P(v) = K[s] + (((K[s+1] - K[s]) f) >> 7) with s = v >> 7 and
f = v & 127, from that channel's nine 12-bit knots. A pixel costs P_R + P_G + P_B, and the frame
estimate is the 40-bit sum over every pixel from one start of frame to the next. It clears when the
next frame's first pixel is counted.

Gain filter and cap
~~~~~~~~~~~~~~~~~~~

The filtered samples are 16-bit values in 12.4 fixed point, 0 after reset. Each sample s updates

    a = a + (((s << 4) - a) >> ka)      (ambient; temperature alike with t and kt)

computed with a signed difference, so ka = 0 takes the sample directly. The target gain is

    ga = min(4096, offset + (((a >> 4) slope_a) >> 10))
    over = max(0, (t >> 4) - knee)
    gt = 4096 - min(4096, (over slope_t) >> 6)
    target = (ga gt) >> 12

Gains are 13-bit with 4096 for 1.0. With E the frame estimate, g the gain of the frame's lattice,
H = LIMIT x 256 and L = LIMIT_LOW x 256, the next gain is

- min(target, (g H) / E), rounded down, when E > H;
- min(target, g + GAIN_STEP) when E < L;
- min(target, g) otherwise.

So the gain falls at once when the frame was over the limit, rises by at most one step while the
frame was below the lower threshold, and holds in between. A threshold with one step of margin
below the limit lets the gain settle without crossing the limit again.

Regenerator
~~~~~~~~~~~

Node (i, j, k) has the input r = 512 i, g = 512 j, b = 512 k. For each output channel c, with the
matrix row M[c] (signed, 2048 for 1.0), the tone curve T_c (nine 10-bit knots) and the gain G:

    m = clamp((M[c][0] r + M[c][1] g + M[c][2] b + 1024) >> 11, 0, 4096)
    n = min(m >> 9, 7)
    e = m - 512 n
    t = T_c[n] + (((T_c[n+1] - T_c[n]) e + 256) >> 9)
    out = (t G + 2048) >> 12

The node word holds the three outputs. With the reset configuration and G = 4096 the lattice maps
each channel v to about v / 4.

Pipeline
--------

Latency is counted from transfer to transfer. A pixel taken at edge t enters rank 0, the output
register loads at t + 11, and the sink takes the pixel at t + 12 at the earliest, so the path holds
exactly 12 register ranks and none is spare.

.. list-table::
   :header-rows: 1

   * - Rank
     - Unit
     - Work
   * - S0
     - pixel input
     - input register, x and y, learned line length and line count, frame-end events
   * - S1
     - compositor
     - hit test of x and y against every slot, glyph offsets
   * - S2
     - compositor
     - winning slot on each glyph macro, word address taken by G0 and G1
   * - S3
     - compositor
     - glyph words captured at the macro pins, slot colour times alpha
   * - S4
     - compositor
     - coverage select, blend of G0 then G1
   * - S5
     - colour mapper
     - index and fraction, path order, eight addresses, the four macros of the path enabled
   * - S6
     - colour mapper
     - eight corner words captured at the macro pins
   * - S7
     - colour mapper
     - four path vertices from eight, channel differences
   * - S8
     - colour mapper
     - nine products of fraction and difference
   * - S9
     - colour mapper
     - sums and rounding to 12 bits a channel
   * - S10
     - dither
     - ordered dither to 10 bits a channel
   * - 11
     - output FIFO
     - output register, head of the 16-entry FIFO

Each SRAM takes its address at one edge and its data is captured by flops at its pins at the next,
with no logic in between. The macro's clock-to-output at the slow corner is 5.13 to 5.30 ns for the
loads seen here, so of the 7.14 ns period 6.94 ns remain after uncertainty, about 1.4 ns after the
access, the 5% late derate and the capture flop's setup. The ten SRAM clock pins are scheduled 0.3 to
0.5 ns ahead of the flops, which moves that much of the address path's slack to the read path.

The pipeline never stalls. The output FIFO holds 16 pixels, and ``in_ready`` is a registered credit
that counts every pixel between the input transfer and the output transfer. With ``out_ready`` high
12 pixels are outstanding, so the credit never closes, and with ``out_ready`` low the 16 entries hold
every outstanding pixel, so none can be lost.

Sizes and margins
-----------------

- Frame estimate. A pixel costs at most 3 x 4095 = 12,285, and the 1920 x 720 panel has 1,382,400
  pixels, so a frame sums to at most 1.70e10, below 2^34. The 40-bit accumulator leaves a factor of
  64 for larger frames or knots.
- Rebuild. The chain after a frame end is a 16-cycle wait for the final estimate, the gain
  computation and 729 node writes, well inside the 4,096 cycles that the interface promises without
  reads. The 1920 x 720 panel at 60 Hz has about 2.33 million cycles a frame and tens of thousands of
  cycles of vertical blanking.
- Idle end. ``IDLE_LIMIT`` must exceed the line blanking. The reset value of 1024 suits small
  frames. At 1920 x 720 and 60 Hz a line takes about 3,100 cycles, of which about 1,200 are
  blanking, so the driver sets ``IDLE_LIMIT`` to 4096 or more there.
- Register port. A register access crosses four synchronizer stages (two into ``clk`` for the
  request, two into ``reg_clk`` for the acknowledge) and one register stage on each side, which
  gives the bounds of the Renderer interface with one ``reg_clk`` cycle to spare. A glyph access
  adds at most 2 x ``SPRITE_SLOTS`` + 2 core cycles, 130 ns at twelve slots.
- Resets. The ``reg_clk`` side sees ``rst_n`` after at most 3 ``reg_clk`` edges (120 ns) and the
  core sees ``reg_rst_n`` after at most 3 ``clk`` edges (21 ns). A minimum of 4 ``reg_clk``
  periods (160 ns) covers both with margin.

Units
-----

Cell counts are logic cells of the synthesized netlist, buffers and ties aside, from the first
synthesis (flow/synth.tcl, commit of the flow). That run gave 38,707 at eight slots and 35,758 at
four, about 740 cells a slot. ``SPRITE_SLOTS`` is therefore 4, the setting nearest the planned
32,000, and the block stays over the plan by about 12%.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - pixel input
     - ``renderer_pixel_input``
     - input register, position, learned geometry, frame-end events, credit
   * - compositor
     - ``renderer_compositor``
     - slots in flops, hit test, glyph fetches from G0 and G1, two blends
   * - colour mapper
     - ``renderer_color_mapper``, ``renderer_lattice_address``, ``renderer_interpolator``,
       ``renderer_carry_save``
     - eight corner addresses, 240-bit capture, path vertices, Booth products in carry-save form,
       rounding
   * - dither and output
     - ``renderer_dither``, ``renderer_output_fifo``
     - ordered dither, 16-entry FIFO
   * - power estimator
     - ``renderer_power_estimator``
     - three piecewise-linear curves, 40-bit frame sum
   * - gain filter
     - ``renderer_gain_filter``
     - sensor filters, target gain, cap with a sequential multiplier and divider (73 cycles)
   * - regenerator
     - ``renderer_regenerator``, ``renderer_node_datapath``
     - bank state machine, one node channel a cycle, writes to the shadow bank
   * - register port
     - ``renderer_reg_front``, ``renderer_reg_bridge``, ``renderer_registers``,
       ``renderer_config_register``
     - four-phase crossing, register file with working and shadow copies
   * - wrappers
     - ``renderer_sram``, ``renderer_clock_gate``, ``renderer_sync``, ``renderer_reset_sync``
     - SRAM, clock gate, synchronizer, reset synchronizer

A rebuild without reads takes 2,283 cycles from the frame end to ``READY``: the 16-cycle wait, 73
cycles of gain computation and 2,187 node-channel steps with the pipeline's fill. That leaves about
1,800 cycles of the 4,096 for reads during a rebuild that runs into a frame.

Memories
--------

All ten macros are ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (416.64 x 118.78 um, pins on Metal2 along
the bottom edge, Metal1 to Metal4 blocked) behind ``renderer_sram``, which ties ``A_DLY`` high,
ties the BIST and bit-mask inputs off and drops ``A_MEN`` while ``scan_en`` is high.

.. list-table::
   :header-rows: 1

   * - Macros
     - Instances
     - Read by
     - Written by
   * - G0, G1
     - ``u_compositor/u_glyph0``, ``u_glyph1``
     - compositor, on a new word of the winning slot
     - register port, in a cycle without a fetch
   * - L0 to L7
     - ``u_color_mapper/u_lattice0`` to ``u_lattice7``
     - colour mapper, the four corners of each valid pixel's tetrahedron, active bank
     - regenerator, shadow bank, in cycles without a read

A pixel enables only the four lattice macros that hold its path corners. The path order is decoded
once in S5 from the fraction comparisons. It drives the macro enables and is registered for the
vertex selects of S6, so even at a tie no macro that was not read is selected.

Clocks and resets
-----------------

``clk`` (7.1428 ns) runs the whole datapath. ``reg_clk`` (40 ns) runs only the register-port front
end, 85 flops. The two are asynchronous, and every path between them ends in a two-flop
synchronizer or in a held word that a synchronized request qualifies. Those paths are bounded to
one core period (7.0 ns) without a hold check. Clock gates (``sg13g2_slgcp_1``, scan enable on
``scan_en``) sit on each working register, on the shadow groups, on the regenerator's copies and
datapath, on the glyph word registers, on each FIFO entry and on the data flops of the pixel ranks.

The data flops of pixel ranks S1 to S10 (the S6 corner capture flops excepted), and of the power
estimator's two ranks, load on one gate per rank and unit, twelve gates in all. The interpolators
of the three channels share the S8 and S9 gates. Its enable is the valid register of the rank before, with no logic of
its own, so a rank's data flops hold in empty cycles. Registers that move or are read in an empty
cycle stay on the free tree:

- the valid, start-of-frame, start-of-line and phase flops of every rank;
- the compositor's S1 hits, which the glyph fetch decision reads in every cycle, and its S2 fetch
  flags, which enable the glyph word gates;
- the glyph last-word, register access and read-word state;
- the power estimator's frame sum, whose high half settles in the cycle after the last count;
- the pixel input's counters and credit and the output FIFO's pointers and output register;
- the 240 S6 corner capture flops at the lattice macro pins, which close the read path against
  the early macro clocks, and whose data moves only when their macro is read.

The glyph word flops keep their gates on the S2 fetch flags. A register access can take a macro in
the very cycle in which a pixel decides to reuse that macro's last word. A gate on S2's valid would
then load the access's word for that pixel, and its coverage would come from the wrong word.

The tree is built from the approved list with a fanout of at most 8 at every level (the kit's
limit): ``sg13g2_buf_4`` at the leaves, ``sg13g2_buf_8`` at the levels and ``sg13g2_buf_16`` at
the root. Release 1.2 had ``sg13g2_buf_16`` everywhere, which took a third of the block's power
(runs/power.rst). It is planned from the rows floorplan:

- The ``clk`` pin stands at the middle of the north port gap, straight above the core centre, and
  the root buffer sits near the centre, so no register is more than about 1,550 um of wire from
  it.
- About 1,100 registers hang on the free tree and 138 clock gates carry the rest, each with a tree
  of its own. Registers are clustered in eights within 60 um. The H-tree above them has a buffer
  every 200 um, because a 200 um segment on Metal4 and Metal5 adds only about 35 fF and 2 ps of
  wire, and its levels are balanced across the clock gates. A net that the tree builder leaves
  with more than 8 loads is split by position (flow/cts.tcl).
- Each SRAM clock pin is taken off the tree before it is built and gets a buffer of its own in
  front of the pin, fed from a free-tree net within 400 um whose arrival puts the pin 0.3 to 0.5
  ns ahead of the mean register arrival. The early macro clocks give the read path the slack
  that the address path has to spare.
- On the routed layout a stage of its own (flow/sram_lead.tcl) first balances the register
  branches (flow/tree_balance.tcl). The tree builder balances a gated branch against the free tree
  on placement estimates, which do not see a gate that drives its tree's root over a long wire:
  the compositor's S2 gate stood 174 um from its root and put its 54 flops 0.47 ns behind the mean
  on run 24's routed layout. A tree buffer or clock gate whose registers lie outside a 0.27 ns
  window around the middle of the arrivals moves its clock input to another tree net behind the
  same gate, with at most 300 um of new stub and at most 200 registers below it, when the measured
  arrivals and a stub delay that follows the tap's driver (0.06 ps a um on ``sg13g2_buf_16``,
  0.12 on ``sg13g2_buf_8``, 0.6 on weaker drivers, which take 100 um at most) predict less distance
  outside the window and no more skew. A buffer left with no load goes. Two rounds run, the second
  on the first round's own extraction.
- The same stage then measures each SRAM lead on the extraction at slow. A branch outside the window moves to another free-tree net, with at most
  400 um of new stub, or keeps its tap with a smaller buffer, whichever puts the pin nearest
  0.4 ns ahead while the predicted register skew stays within 0.29 ns. Only the changed nets are
  routed again. From there on the branch buffers and the buffers that drive their taps are
  dont_touch, so that no later sizing moves a lead.

The goals, which scripts/check_clock_tree measures at the slow corner on the routed layout, are a
skew of at most 0.3 ns between ``clk`` registers, an insertion delay of at most 2.5 ns, and the ten
SRAM clock pins 0.3 to 0.5 ns ahead of the mean register arrival.

Test
----

Every flop is replaced by ``sg13g2_sdfrbp_2`` or ``sg13g2_sdfrbpq_2`` at the floorplan, and the
chains are stitched by location after global placement (flow/scan.tcl): chains 0 to 7 in the
``clk`` domain, balanced to one flop, and chain 8 in the ``reg_clk`` domain. No chain crosses a
domain, because the approved list has no lockup latch, and no chain ends on a synchronizer's first
stage. ``test_mode`` takes each reset synchronizer's output from its reset port.

Approved cell list
------------------

scripts/cell_list.py reads the kit's slow Liberty at build time and writes the list with the rule
behind each exclusion. Cells are grouped by Liberty function and sequential behaviour, so the
drive-1 delay cells fall with ``sg13g2_buf_1``. The kit gives 84 cells, of which 50 are approved.

.. list-table::
   :header-rows: 1

   * - Rule
     - Excluded
   * - lowest drive of a function that has a stronger one
     - 29, among them ``sg13g2_buf_1``, ``sg13g2_inv_1``, the ``_1`` flops, the three
       ``sg13g2_dlygate4sd*_1``, ``sg13g2_ebufn_2`` and ``sg13g2_einvn_2``
   * - combinational cell of more than four inputs
     - ``sg13g2_a221oi_1``, ``sg13g2_mux4_1``
   * - latch other than the clock gates
     - ``sg13g2_dlhq_1``, ``sg13g2_dlhr_1``, ``sg13g2_dlhrq_1``, ``sg13g2_dllr_1``,
       ``sg13g2_dllrq_1``, ``sg13g2_sighold``

Synthesis, repair, the clock tree, hold repair, fill and the ECO stage read the same list, and
scripts/check_cells counts instances off it in the synthesized, post-CTS and routed netlists.

Floorplan
---------

The die is 1872.48 x 1258.74 um around a core of 1852.32 x 1236.06 um, fixed at RTL freeze
(flow/floorplan.tcl sets both as constants). The frozen netlist with its scan flops and the ten
macros fills 55.9% of the core at the start.

The lattice macros stand in two rows of four along the north and south core edges, L0 to L3 in N
orientation in the north row and L4 to L7 in FS in the south row, so every lattice pin edge faces
the open core and no channel lies between two macros. Macros in a row stand one halo (20 um)
apart, and the rows leave a gap of 145.76 um at the middle of the north and south edges for the
ports there. The glyph pair, G0 in N above G1 in FS, faces across a 100 um channel at the core's
mid-height, flush with the west core edge, so the west logic routes past it on one side only. The
channel opens east, next to the hit test. Every macro keeps a halo of 20 um without rows.

Every cell that belongs to one SRAM pin is placed in the rows in front of that pin before global
placement and held there while the rest is placed (flow/macro_pins.tcl): the flop that captures
each read bit, the cell that drives each input alone, and the tie cells. An input net that other
macros share (the regenerator's write data, the register port's glyph write data) gets a buffer of
its own in front of each macro. The script finds the cells by query from the macro pins.
scripts/check_floorplan holds each of them to within 57.8 um of its pin (the halo and ten rows).

Track count
~~~~~~~~~~~

Over a macro only Metal5 is free for signals, and it runs east-west, so a macro's nets leave
through the rows in front of its pin edge. We count tracks at the 0.48 um and 0.42 um pitches of
the flow, less the global router's derating (65% of Metal2, 50% of Metal3 and 15% of Metal4 and
Metal5 held back). Net counts are from the placed netlist (nets with a pin in the 58 um deep zone
in front of a macro and another pin outside it).

.. list-table::
   :header-rows: 1

   * - Place
     - Nets that cross it
     - Usable tracks
   * - front of one lattice macro, 416.64 um wide, Metal2 and Metal4 north-south
     - 207 to 359
     - 1,042
   * - port gap of the north edge, 145.76 um, Metal2 and Metal4
     - 109 ports
     - 364
   * - end of the glyph channel, 100 um tall, open east, Metal3 and Metal5 east-west
     - 153 at placement, 171 after the tree
     - 321
   * - core between the lattice rows, 958 um tall, Metal3 and Metal5 east-west
     - every east-west net of the core
     - 3,080

The glyph channel is counted as one zone, because its two fronts share the read multiplexer (one
cell takes a bit of each macro). Metal5 over the two glyph macros also runs east and adds another
2 x 283 tracks at 85%, which the table leaves out.

The first full pass had four macros face each 80 um channel between two macros, drained only
through a 40 um column gap (all halo, 116 usable tracks on two layers) and the channel's two ends
(266 each). About 1,100 nets leave the four fronts of such a channel (counted on the
wide-channel arrangement of runs/floorplan-arrangements.rst), so the channel could not drain, placement pulled the capture flops away from their pins, and holding them at their pins
overflowed global route at the channel's east end (design review R11).

The pixel input is on the west edge and the pixel output on the east edge, both between the
lattice rows. The register port, the sensors, the clocks and the resets take the north port gap,
with ``clk`` at its middle over the core centre, and the test ports take the south gap. Pins use
Metal3 on the west and east edges and Metal2 and Metal4 on the north and south edges. Signals use
Metal1 to Metal5. The grid is Metal1 rails joined by via stacks to TopMetal1 straps (2.2 um every
75.6 um), which are the block's supply pins, and Metal5 stripes over each SRAM that cross its Metal4
supply pins. Nothing is drawn on TopMetal2.

Cells spread evenly over the core: at the first placement the west, middle and east thirds of
the core hold 51.2%, 51.1% and 52.0% of their row area (check_floorplan, rows arrangement in
runs/floorplan-arrangements.rst), within the 10 points that design review R9 asks.

Spare cells
-----------

From release 1.2 the base layers carry spare cells, so that a late logic change can be made in the
metal layers alone. They are added after placement, once the scan chains are stitched, and before
the clock tree (flow/spares.tcl). The block holds 62 clusters, and each cluster holds the same 18
cells. The counts stand in flow/spare_plan.txt, which the stage and scripts/check_spares both
read.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a cluster
     - In the block
     - Reason
   * - ``sg13g2_inv_2``
     - 2
     - 124
     - polarity of a new or changed condition, the most frequent single-gate change
   * - ``sg13g2_nand2_2``
     - 2
     - 124
     - two-input conditions, and AND with an inverter
   * - ``sg13g2_nor2_2``
     - 2
     - 124
     - the same for OR
   * - ``sg13g2_a21oi_2``
     - 1
     - 62
     - a new term in an enable or a load condition in one stage
   * - ``sg13g2_o21ai_1``
     - 1
     - 62
     - a qualifier on an OR condition (the only o21ai on the approved list)
   * - ``sg13g2_xor2_1``
     - 1
     - 62
     - compare, parity, conditional inversion
   * - ``sg13g2_xnor2_1``
     - 1
     - 62
     - equality compare
   * - ``sg13g2_mux2_2``
     - 1
     - 62
     - a choice between the old and a new value at a register input
   * - ``sg13g2_buf_2``
     - 1
     - 62
     - hold repair and slew; no delay cell is on the approved list, so hold uses buffers
   * - ``sg13g2_buf_4``
     - 1
     - 62
     - drive for a longer new wire or a net with more loads
   * - ``sg13g2_sdfrbpq_2``
     - 1
     - 62
     - a new register bit or a retimed stage, with reset like every register of the design
   * - ``sg13g2_tielo``
     - 4
     - 248
     - the ties of the cluster's 30 inputs, at most 8 pins each

The 1,116 spare cells of the power-recovery build (run 24) cover 15,412 um2 (248.6 um2 a cluster),
which is 1.95% of the 791,496 um2 of logic cells in the netlist at the floorplan. The starting
utilization is 56.18%, because the spares are not logic and the floorplan check counts the
floorplan database. With the spares the core is 56.86% full. The die stays 1872.48 x 1258.74 um
(2,356,965 um2), inside the locked range of 2,356,900 to 2,357,000 um2. Release 1.2 had 60
clusters, 1,080 cells and 14,914 um2 on its own placement.

Placement
~~~~~~~~~

The clusters stand on a regular grid over the standard-cell area, with more of them where late
changes are most likely:

- The grid has 7 columns across the core, 264.6 um apart, and 6 rows from the pin rows of the
  south lattice row to those of the north row, 176.6 um apart. Every other row is shifted by half
  a column, so neighbouring clusters form triangles and no point of a triangle is more than about
  138 um from its nearest corner. A grid point that falls on a macro or a keep-out moves to the
  nearest free spot within 120 um, or is dropped. This gives clusters c01 to c45.
- The centre of a grid triangle gets a cluster of its own when the register file
  (``u_registers``), the regenerator (``u_regenerator``) or the power estimator
  (``u_power_estimator``) holds at least 60% of the cells within 100 um of it. This adds 5
  clusters at the register file, 4 at the regenerator and 4 at the power estimator in release 1.2,
  and 6, 4 and 5 on the power-recovery placement (c46 to c60).
- A cell that is still more than 145 um from a cluster gets one at the free spot nearest to it.
  This adds one cluster in each port gap, between the lattice macros and short of the port
  buffers (c61 in the north gap, c62 in the south gap, c59 and c60 in release 1.2).

No cluster stands within a macro's halo (20 um), in front of a macro's pins (the halo and ten
rows, 57.8 um, where the pin cells stand), in the glyph channel, or in a port cone, which is the
box of an edge's port buffers grown by 20 um. The instances are found by name and by their
connections.

Every standard cell lies within 150 um of a cluster, measured from the cell's centre to the
centre of the cluster's cells, and every cluster holds every type. The farthest cell is 141.5 um
away (142.2 um in run 24). The exception is the glyph channel, whose rows are all pin rows of G0
and G1. Its 748 cells are up to 221.9 um from a cluster, at the channel's west end (1,060 cells up
to 227.0 um in run 24).

Each spare goes into the free sites nearest its cluster's centre, so no placed cell moves
(legalization moved none). A cluster's cells span at most 46.6 um and ten rows, with medians of
29.3 um and seven rows. The spares are then FIRM, which the legalizer of every later stage
treats as fixed. In a trial on the spares database, a design cell put on top of a spare flop was
moved off it by the legalizer, and no spare moved.

Ties, flops and names
~~~~~~~~~~~~~~~~~~~~~

Every spare input is tied low through a net ``spare_<cluster>_tie_<k>``, driven by the tie cell
``spare_<cluster>_tielo_<k>`` of the same cluster, with at most 8 pins on a tie. Outputs are left
open. The flop's CLK, D, SCD, SCE and RESET_B are all tied low, so the flop is held in reset with
Q at 0 and never clocks. It stays off the scan chains. flow/scan.tcl, scripts/check_scan and
scripts/check_floorplan skip every instance named ``spare_`` and nothing else.

A spare is named ``spare_<cluster>_<type>_<index>``, for example ``spare_c07_nand2_2_1``, where
the cluster runs from ``c01`` to ``c60`` and the type is the cell name without ``sg13g2_``. Gates
and ties are dont_touch. The flop is not, because the tree builder stops on a dont_touch register
(ODB-0370).

The spares stage writes the list of its spares (name, cell, position, orientation), and the clock
tree, routing and finishing stages compare every spare with it before they write their database.
scripts/check_spares reads the routed layout, checks the counts above and the 150 um reach, and
writes the hand-off list ``renderer_spares.tsv``.

The figures of this section are from the spares stage on the placed database of commit caafba1.
The clock tree and routing stages of the same run (four threads) kept every spare as listed. On
the routed layout, with its tree and hold buffers (54,703 cells), the farthest cell is still
141.5 um from a cluster and the glyph channel's 975 cells are up to 221.8 um away. Global
routing ended without overflow and detailed routing with no violations.

RTL freeze
----------

The RTL is frozen from the commit that adds this section. Later RTL changes need a reason from a
report, a review or a failing test. The outline at freeze, from the floorplan of that commit's
flow run, is a die of 1872.48 x 1258.74 um (2,356,965 um2, 1.49:1) around a core of
1852.32 x 1236.06 um, which the netlist fills to 55.9% at the start.

We reopened the freeze with the timing of run 5's whole sign-off run as the written reason, and
made two changes. The first shortens the cones behind the pixel ports in the output FIFO and the
pixel input, and the second puts the register file's repeated registers into one module. The
worst setup paths of that run, -0.394 ns at the slow corner, start at the pixel ports within
their budgets. ``out_ready`` (3.2 ns outside the block) reached the output
FIFO's clock-gate enables and its output register, and ``in_sof`` (2.9 ns) reached the pixel
input's blanking counter through the frame-end compare.

- The output FIFO writes each arriving pixel into the entry at its write pointer, so the entry
  gates depend on registered state only. ``out_ready`` only selects between two next states of
  the pointers, the count and the output register, both formed from registered state.
- The pixel input runs its position, geometry, frame-end, idle and blanking state from the
  registered markers of rank S0 and forms the S0 pixel's update from them in the same cycle.
  Inside the unit the pixel ports reach only the input register and the input credit, and no rank
  was added. The accepted start of frame still reaches the shadow clock gates and the regenerator
  at the edge that takes the pixel.
- The register file's working and shadow pattern is one parameterised module,
  ``renderer_config_register``, instantiated once for each register word. Its flops and clock
  gates are those of the frozen RTL.

The pixel input and the register file were proved equivalent to the frozen RTL with
scripts/check_equiv. The output FIFO, whose unused entries now take pixels that the frozen RTL
did not write, was checked by the bench and the mutants only. Nothing seen at the ports changed.

A third change followed from the bench's edge cases: the regenerator now copies the matrix and
curves at the edge where the gain filter takes its limit, floor and step, one edge later than
before, so that one shadow copy reaches all of them or none. It is covered by the bench and the
mutants, not by the equivalence check.

The freeze was reopened a second time for release 1.3, with the power breakdown of release 1.2
(runs/power.rst) as the written reason. Its goal is at most 49.0 mW on the workload at the
typical corner, measured by sign-off on the final layout, against 57.46 mW for release 1.2, with
function, latency, throughput, outline, port budgets, clocks and the approved list unchanged.

- The colour mapper enables four of the eight lattice macros for a pixel, those of its
  tetrahedron's corners (section Memories).
- The data flops of the pixel ranks load through one clock gate a rank and unit, enabled by the
  valid register of the rank before (section Clocks and resets).
- The clock tree takes ``sg13g2_buf_4`` leaves and ``sg13g2_buf_8`` levels instead of
  ``sg13g2_buf_16`` throughout (section Clocks and resets).

Release 1.3 (run 31, commit 37024f4) reads 40.03 mW on the workload and 38.61 mW scaled to the
panel's profile: the lattice macros went from 17.66 to 9.09 mW, the clock buffers and gates from
17.91 to 11.24 mW, and the gated units together by about 2.2 mW (runs/release-1.3.rst).

No frozen-RTL proof covers the changed units. ``make check-compare`` runs release 1.2's block and
the current RTL side by side on every bench case and on random traffic with backpressure, blanking
and resets, and compares every port in every cycle, ``out_data`` while ``out_valid`` is low
excepted. The register file is unchanged and still proved against the first freeze. Held operands
for the interpolator need nothing beyond the S7 gate, and downsizing in the ECO was estimated
under 1 mW, so neither was built.

The freeze was reopened a third time for four faults of the frame-end logic, each shown at the
ports with legal input (Design review, R36 to R39). Three of them let the power limit act a frame
late or with the wrong gain.

- The pixel input marks a frame end of either kind, so that the predicted end never follows an
  idle end of the same frame, and the regenerator applies a late pixel before a frame end of the
  same cycle.
- The blanking is judged at every start of frame from the latest frame end, and reads short
  until the first frame end after reset.
- The line length and line count are learned in 12-bit counts of their own, and a line or frame
  past 2,048 is never predicted.
- The regenerator takes the gain of the lattice that rendered the estimated frame together with
  the estimate, and the gain filter uses it as g.

The pixel input is proved against the frozen one with the same repairs written in the frozen
structure (tests/cases/equiv_frozen_pixel_repair.patch), and ``make check-compare`` gives release
1.2's block the same RTL repair (tests/cases/compare_release_repair.patch).
