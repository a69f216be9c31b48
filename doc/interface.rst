Renderer interface
==================

The renderer takes one 36-bit RGB pixel per ``clk`` cycle from the frame receiver and hands a dithered
30-bit pixel to the source-driver path. Configuration comes over a four-phase register port in the
``reg_clk`` domain. Everything at the ports is specified here, fully enough to verify the block from
its pins. The arithmetic that turns configuration into pixels is in the plan (Renderer plan, section
Arithmetic).

Ports
-----

All pixel, sensor and test ports are synchronous to ``clk``. The register port is synchronous to
``reg_clk``. Both resets are asynchronous.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 140 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     - 
     - register-port clock, 25 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``in_valid``
     - in
     - 1
     - clk
     - input pixel valid
   * - ``in_sof``
     - in
     - 1
     - clk
     - first pixel of a frame (also the first pixel of its first line)
   * - ``in_sol``
     - in
     - 1
     - clk
     - first pixel of a line
   * - ``in_data``
     - in
     - 36
     - clk
     - pixel, R in [35:24], G in [23:12], B in [11:0]
   * - ``in_ready``
     - out
     - 1
     - clk
     - renderer accepts a pixel at this edge
   * - ``out_valid``
     - out
     - 1
     - clk
     - output pixel valid
   * - ``out_sof``
     - out
     - 1
     - clk
     - ``in_sof`` of this pixel
   * - ``out_sol``
     - out
     - 1
     - clk
     - ``in_sol`` of this pixel
   * - ``out_data``
     - out
     - 30
     - clk
     - pixel, R in [29:20], G in [19:10], B in [9:0]
   * - ``out_ready``
     - in
     - 1
     - clk
     - sink accepts a pixel at this edge
   * - ``sensor_ambient_valid``
     - in
     - 1
     - clk
     - ambient-light sample valid
   * - ``sensor_ambient``
     - in
     - 12
     - clk
     - ambient-light sample
   * - ``sensor_temp_valid``
     - in
     - 1
     - clk
     - panel-temperature sample valid
   * - ``sensor_temp``
     - in
     - 12
     - clk
     - panel-temperature sample
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - access request, held until ``reg_ack`` rises
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - reg_clk
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is high after a read
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in test: resets come straight from their ports
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable
   * - ``scan_in``
     - in
     - 9
     - clk, reg_clk
     - chain inputs, chain 8 on ``reg_clk``
   * - ``scan_out``
     - out
     - 9
     - clk, reg_clk
     - chain outputs, tied low until scan insertion

The parameter ``SPRITE_SLOTS`` (4 to 12) sets the number of sprite slots. Its value in this release
is in the plan (Renderer plan, section Units).

Pixel link
----------

A pixel is transferred at a rising ``clk`` edge where ``in_valid`` and ``in_ready`` are both high, and
likewise on the output with ``out_valid`` and ``out_ready``. ``in_data``, ``in_sof`` and ``in_sol``
are read only at a transfer. Once ``out_valid`` is high it stays high, with the same ``out_data``,
``out_sof`` and ``out_sol``, until that pixel is transferred. The output order is the input order,
and no pixel is dropped or repeated.

Position
   The first pixel accepted after a core reset is at x = 0, y = 0, whatever its markers. After that, a
   pixel with ``in_sof`` is at x = 0, y = 0, a pixel with ``in_sol`` (and not ``in_sof``) is at
   x = 0 of the next line, and any other pixel is at x + 1 on the same line. x and y are 11 bits
   and wrap.

Latency
   Latency is counted from transfer to transfer. A pixel accepted at edge t is offered by
   ``out_valid`` after edge t + 11 and is taken at edge t + 12 when ``out_ready`` is high. With
   ``out_ready`` high at every edge, every pixel's latency is exactly 12 cycles.

Throughput
   With ``out_ready`` high at every edge, ``in_ready`` stays high (outside reset and the build after
   reset), so the block takes one pixel in every cycle in which ``in_valid`` is high.

Backpressure
   The block holds a 16-entry output FIFO. ``in_ready`` is a registered credit: it falls only when
   the FIFO could not hold every pixel in flight and one more, which happens only after ``out_ready``
   has been low. No pixel is lost at any pattern of ``out_ready``.

Frame timing
   A start of frame must follow at least 16 cycles in which no pixel is accepted. The vertical
   blanking that lets the power limit act on the very next frame is 4,096 cycles after the frame
   end (section Frame end and rebuild). Line blanking can be zero.

Sensors
-------

A sample is taken at each rising ``clk`` edge where its valid is high, with no handshake. Samples
feed the gain filters (Renderer plan, section Arithmetic). An ambient and a temperature sample at the
same edge are both taken. Samples are taken during core operation only, never in core reset. The
core leaves reset at the second ``clk`` edge after ``rst_n`` rises, so a sample at either of those
two edges is lost as well.

A sample taken at edge t is in ``FILTERED`` from edge t + 1, so a read performed at edge t + 2 or
later returns it. It reaches the target gain (``GAIN`` [28:16]) within 90 cycles. Which gain
computation uses it is in section Shared resources.

Register port
-------------

The port is four-phase and uses levels only. The host sets ``reg_write``, ``reg_addr`` and
``reg_wdata``, then raises ``reg_req`` and holds all four until ``reg_ack`` is high. It then drops
``reg_req`` and may start the next access once ``reg_ack`` is low again. ``reg_ack`` rises after
the access has been performed in the core, and falls after ``reg_req`` falls. For a read,
``reg_rdata`` is valid from the edge where ``reg_ack`` rises until ``reg_req`` falls. Its value after
a write is not specified.

.. list-table::
   :header-rows: 1

   * - Step
     - Bound (reg_clk cycles)
   * - ``reg_req`` high to ``reg_ack`` high, register
     - at most 8
   * - ``reg_req`` high to ``reg_ack`` high, glyph word
     - at most 10
   * - ``reg_req`` low to ``reg_ack`` low
     - at most 8

The bounds hold for a request raised at least 3 ``reg_clk`` cycles after both resets are released,
and the glyph bound while every line is at least 32 pixels long (section Shared resources).
A request raised earlier first waits for the ``reg_clk`` side to see the release, which adds up to
3 ``reg_clk`` cycles.

The request reaches the core at the second ``clk`` edge after the ``reg_clk`` edge that takes it,
which is the first rising edge at which ``reg_req`` is high, or at the third ``clk`` edge when the
first synchronizer stage resolves late. The core performs a register access at one ``clk`` edge,
the second after the request reaches it, and a glyph access at the edge at which the macro takes
it. A read returns each field as it stands just before that edge, and a write takes effect at it.
So a read at the edge of an event returns the value from before the event, and the fields of one
register always come from one edge.

Writes to read-only registers and to unmapped addresses are ignored. Reads of unmapped addresses
return 0. A field wider than its register's bits reads back with the unused bits as 0.

Registers
---------

Addresses are word addresses on ``reg_addr``. RW registers from ``DITHER`` to the last slot register
are working copies. The pixel path, power estimator, gain filter and regenerator read their shadow
copies, which take the working values at the first start of frame after ``CTRL.APPLY`` is set
(section Apply). Reads return the working copies.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - [31:0] 0x52454E44
     - 
   * - 0x001
     - ``CTRL``
     - RW
     - [0] ``APPLY``: write 1 to request a shadow copy, reads 1 until done; writing 0 has no effect
     - 0
   * - 0x002
     - ``STATUS``
     - RO, W1C
     - [0] ``LATE_SWAP`` (sticky, write 1 to clear), [1] ``ACTIVE_BANK``, [2] ``BUSY``, [3] ``READY``,
       [4] ``CAPPED``, [5] ``GEOMETRY_VALID``, [6] ``CANCELLED`` (sticky, write 1 to clear)
     - 0
   * - 0x003
     - ``DITHER``
     - RW
     - [0] ordered dither on
     - 1
   * - 0x004
     - ``GAIN``
     - RO
     - [12:0] gain of the active lattice, [28:16] filtered target
     - 4096, 4096
   * - 0x005
     - ``ESTIMATE_LO``
     - RO
     - [31:0] of the estimate used by the latest gain computation
     - 0
   * - 0x006
     - ``ESTIMATE_HI``
     - RO
     - [7:0] = estimate [39:32]
     - 0
   * - 0x007
     - ``GEOMETRY``
     - RO
     - [11:0] line length, [27:16] line count, as learned last. Each is updated at the edge that
       accepts the line start or start of frame that ends it and is counted in 12 bits, so a longer
       line or frame reads modulo 4,096.
     - 0
   * - 0x008
     - ``LIMIT``
     - RW
     - [31:0] power limit. The gain is capped when the estimate exceeds ``LIMIT`` x 256.
     - 0xFFFFFFFF
   * - 0x009
     - ``LIMIT_LOW``
     - RW
     - [31:0] lower threshold. The gain may rise while estimate [39:8] is below ``LIMIT_LOW``.
     - 0xFFFFFFFF
   * - 0x00A
     - ``GAIN_STEP``
     - RW
     - [12:0] largest rise of the gain in one rebuild
     - 4096
   * - 0x00B
     - ``FILTER``
     - RW
     - [3:0] ambient shift ``ka``, [7:4] temperature shift ``kt``
     - 2, 2
   * - 0x00C
     - ``AMBIENT_MAP``
     - RW
     - [12:0] offset, [27:16] slope
     - 4096, 0
   * - 0x00D
     - ``TEMP_MAP``
     - RW
     - [11:0] knee, [27:16] slope
     - 4095, 0
   * - 0x00E
     - ``IDLE_LIMIT``
     - RW
     - [15:0] idle cycles that end a frame. 0 turns the idle end off.
     - 1024
   * - 0x00F
     - ``FILTERED``
     - RO
     - [15:0] filtered ambient, [31:16] filtered temperature (12.4 fixed point)
     - 0, 0
   * - 0x010 to 0x018
     - ``MATRIX``
     - RW
     - [15:0] signed coefficient M[c][k] at 0x010 + 3c + k, c and k in R, G, B order
     - 0x0800 on the diagonal, else 0
   * - 0x020 to 0x028
     - ``TONE_R``
     - RW
     - [9:0] knot T_R[n] at 0x020 + n
     - min(1023, 128 n)
   * - 0x030 to 0x038
     - ``TONE_G``
     - RW
     - as ``TONE_R``
     - min(1023, 128 n)
   * - 0x040 to 0x048
     - ``TONE_B``
     - RW
     - as ``TONE_R``
     - min(1023, 128 n)
   * - 0x050 to 0x058
     - ``POWER_R``
     - RW
     - [11:0] knot K_R[n] at 0x050 + n
     - min(4095, 512 n)
   * - 0x060 to 0x068
     - ``POWER_G``
     - RW
     - as ``POWER_R``
     - min(4095, 512 n)
   * - 0x070 to 0x078
     - ``POWER_B``
     - RW
     - as ``POWER_R``
     - min(4095, 512 n)
   * - 0x080 + 8s
     - ``SLOT_CTRL``
     - RW
     - [0] enable, [1] glyph macro (0 for G0, 1 for G1), [5:4] row stride shift
     - 0
   * - 0x081 + 8s
     - ``SLOT_POS``
     - RW
     - [10:0] x, [26:16] y
     - 0
   * - 0x082 + 8s
     - ``SLOT_SIZE``
     - RW
     - [6:0] width, [22:16] height, in pixels
     - 0
   * - 0x083 + 8s
     - ``SLOT_BASE``
     - RW
     - [7:0] glyph word address of the top-left pixel
     - 0
   * - 0x084 + 8s
     - ``SLOT_COLOR_LO``
     - RW
     - [31:0] = colour [31:0], in the pixel format
     - 0
   * - 0x085 + 8s
     - ``SLOT_COLOR_HI``
     - RW
     - [3:0] = colour [35:32]
     - 0
   * - 0x100 to 0x1FF
     - ``GLYPH0``
     - RW
     - [31:0] glyph word of macro G0, 16 two-bit coverage pixels, pixel p in [2p+1:2p]
     - not reset
   * - 0x200 to 0x2FF
     - ``GLYPH1``
     - RW
     - as ``GLYPH0``, macro G1
     - not reset

Slot s exists for s below ``SPRITE_SLOTS``; the addresses of absent slots are unmapped. Addresses
0x086 + 8s and 0x087 + 8s are unmapped.

``STATUS`` fields:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``LATE_SWAP``
     - a start of frame is accepted while the rebuild started at the previous frame end has not finished
   * - 1
     - ``ACTIVE_BANK``
     - the lattice bank the mapper reads
   * - 2
     - ``BUSY``
     - a rebuild is in its wait after a frame end or start of frame, its gain computation or its
       build, and during the build after a core reset
   * - 3
     - ``READY``
     - a finished bank waits for its swap
   * - 4
     - ``CAPPED``
     - the latest gain computation found the estimate over ``LIMIT``
   * - 5
     - ``GEOMETRY_VALID``
     - a line length and a line count have been learned
   * - 6
     - ``CANCELLED``
     - a pixel after a frame end cancelled a rebuild

``BUSY`` and ``READY`` follow a frame end, cancel, discard or swap within 3 ``clk`` edges.

Apply
-----

A write of 1 to ``CTRL.APPLY`` sets the bit. When a pixel with ``in_sof`` is accepted while the bit
is set, every shadow copy takes its working value, the bit clears, and that pixel and all after it
use the new values. So a multi-word field (a slot colour, the matrix, a curve) never shows half
written. Without the apply bit, working registers can be written at any time and nothing changes at
the pixels. A rebuild takes its own copy of the matrix, the tone curves, ``LIMIT``, ``LIMIT_LOW``
and ``GAIN_STEP`` at the edge after the one at which its gain computation starts (section Shared
resources), so an apply at a later start of frame reaches the lattice only at a later rebuild.

Frame end and rebuild
---------------------

The block learns the line length (pixels between two line starts) and the line count (lines between
two frame starts) from the markers. A frame end is either of these events:

- the predicted end: the pixel at y equal to the learned line count less one and x equal to the
  learned line length less one, as learned before that pixel, once both are learned, at most once
  a frame and never after an idle end of the same frame;
- the idle end: ``IDLE_LIMIT`` consecutive cycles without an accepted pixel, when at least one pixel
  has been accepted since the latest start of frame or frame end.

No end is predicted while the line learned last is longer than 2,048 pixels or the frame learned
last has more than 2,048 lines, because x and y wrap, and such frames have only the idle end. A
predicted end is at the edge at which its pixel is accepted, and an idle end at the edge that
completes the ``IDLE_LIMIT`` cycles. At a frame end, once the frame's power estimate is final (13
cycles after the last pixel), the gain is computed and the regenerator rebuilds all 729 lattice
nodes into the shadow bank. The gain computation starts 17 cycles after the frame end. A start of
frame accepted in the 16 cycles after the frame end restarts that wait, and a start of frame that
starts a rebuild itself (below) begins one, so in both cases the computation starts 16 cycles after
the start of frame. The whole chain takes at most 4,096 cycles when no pixel is accepted, and each
cycle in which the mapper reads the lattice delays it by one cycle. The finished bank (``READY``)
becomes active at the next accepted start of frame, together with its gain.

- A pixel accepted without ``in_sof`` after a frame end and before the next start of frame cancels
  that rebuild and discards its bank (``CANCELLED``). The estimate keeps counting, and the next idle
  end starts a rebuild again from the whole frame. After a frame end that kept an earlier rebuild
  (below), such a pixel cancels nothing and sets no ``CANCELLED``, and the frame starts no
  one-frame-late rebuild at the next start of frame.
- At a start of frame, if the frame before it ended without a rebuild from its whole estimate (its
  rebuild was cancelled and not restarted, or no frame end was seen), a rebuild starts from that
  frame's estimate and acts one frame late. A start of frame that meets a rebuild still running
  starts no such rebuild, and the estimate of the frame before it is not used.
- A start of frame that meets a running rebuild leaves it running (``LATE_SWAP``). Its bank becomes
  active at the first start of frame after it finishes.
- At a frame end that meets a rebuild still running or a bank still waiting, the block discards
  them and rebuilds from the new estimate when the vertical blanking before this frame (cycles from
  the latest frame end, in whichever frame it fell, to the start of this frame) was at least 4,096
  cycles. Otherwise it keeps them, and this frame's estimate is not used. The blanking counts as
  short until the first frame end after a core reset.
- The bank that the mapper reads is never written, so every frame is rendered from one complete
  lattice.

After a core reset the block builds bank 0 from the reset configuration with gain 4096, and
``in_ready`` rises only when that build is done (within 4,096 cycles of the reset's release).

Shared resources
----------------

The table gives the outcome wherever two requests meet on one register, macro or event. Cycles are
``clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Glyph register access and compositor fetch on one macro
     - The compositor wins. The access waits for a cycle without a fetch on that macro, and fetches
       on the other macro do not delay it. While every line is at least 32 pixels long, the macro
       takes the access at most 2 x ``SPRITE_SLOTS`` + 2 cycles after the request reaches the core
       (section Register port), and 2 cycles after it when no fetch is in the way. The compositor
       fetches a word only when the winning slot's word address differs from the last word read on
       that macro, and every register access to a macro makes the next pixel on it fetch again.
   * - Glyph write and the pixels that read the word
     - In input order, the pixels on that macro change from the old word to the new one at one
       pixel and never show the old word again. For a write during a frame, which pixel is the
       first is not specified, except that it is accepted between the request and the acknowledge.
       A read returns the word as it is at the access.
   * - Regenerator write and mapper read on a lattice macro
     - The mapper wins, and the regenerator writes in cycles without a read. The two never use the
       same bank.
   * - Apply bit and start of frame
     - A write that sets ``APPLY`` at the edge where a start of frame is accepted takes effect at
       the next start of frame. If the bit was already set, that start of frame copies as well, and
       the bit stays set for the next one. Otherwise the first start of frame after the write
       applies it.
   * - Working-register write and the shadow copy
     - The copy takes every working value written before the edge of the start of frame. A write at
       that edge or later waits for the next apply. The host cannot tell which edge performs its
       write, so a write made after ``APPLY`` is set, while ``CTRL.APPLY`` still reads 1, can fall on
       either side of the copy. Every word of a field is therefore written before ``APPLY`` is set.
   * - Apply and a rebuild's copy
     - A rebuild copies the shadow matrix, tone curves, ``LIMIT``, ``LIMIT_LOW`` and ``GAIN_STEP``
       and the target gain at the edge after the one at which its gain computation starts (section
       Frame end and rebuild). An apply at a start of frame accepted at the computation start or
       earlier is in the rebuild, and a later one reaches the lattice only at a later rebuild.
   * - Sensor sample and a gain computation
     - A computation takes the target gain as it stands when it starts. A sample at least 90 cycles
       before the start is in it, a sample after the start is not, and in between the order is free.
       A sample never changes a computation that has started, whichever divide step it meets. A
       mapping that a start of frame copies (``AMBIENT_MAP``, ``TEMP_MAP``) reaches the target in
       the same way.
   * - Sensor sample and a new ``FILTER`` shift
     - A sample at the edge where a start of frame applies new shifts, or later, is filtered with
       the new shifts, and an earlier one with the old.
   * - Rebuild that finishes at a start of frame
     - When the last node is written at the edge where a start of frame is accepted, the bank becomes
       active at that start of frame and ``LATE_SWAP`` is not set.
   * - Register write and the same register's use in a frame
     - Free. Working registers are not read by the pixel path.
   * - ``STATUS`` W1C and a new event in the same cycle
     - The event wins, and the bit stays set. ``LATE_SWAP`` is set at the edge after the start of
       frame that causes it, and ``CANCELLED`` two edges after the pixel that causes it.
   * - Register read and an event at the same edge
     - The read returns the value from before the event (section Register port).
   * - Reads of ``ESTIMATE_LO`` and ``ESTIMATE_HI`` across a gain computation
     - The computation replaces both words at one edge, but two reads can fall on either side of it.
       They come from one computation when ``STATUS.READY`` reads 1 before and after them and the
       four reads together take less than 2,000 cycles, because a computation clears ``READY`` and the
       rebuild after it takes longer than that to set it again.
   * - Two accesses back to back
     - The front end takes the next request only once ``reg_ack`` has fallen, so accesses never
       overlap in the core and each is performed whole, in the host's order.
   * - Register access and either reset
     - As in section Resets.
   * - Rebuild and a short vertical blanking
     - As in section Frame end and rebuild.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer of its own domain.
Each domain's handshake flops are reset asynchronously by their own reset only. The other domain's
reset reaches them through a two-flop synchronizer, on assertion and release, as a synchronous
clear.

``rst_n`` low (core reset)
   Every pixel-path, configuration and regenerator register takes its reset value. The pipeline and
   the output FIFO are emptied, ``in_ready`` and ``out_valid`` are low, and pixels in flight are
   lost. Glyph and lattice memory keep their contents. ``reg_ack`` falls at the first ``reg_clk``
   edge at which ``rst_n`` is low and stays low until the reset has ended. The ``reg_clk`` side clears its handshake within 3 ``reg_clk`` cycles and starts no request
   until it has seen the release. After the release the core builds bank 0 (section Frame end and
   rebuild) and then raises ``in_ready``.

``reg_rst_n`` low (register-port reset)
   The ``reg_clk`` side of the port clears its handshake and ``reg_ack`` is low. The core drops a
   pending access within 3 ``clk`` cycles. Configuration registers, pixels and the lattice are not
   affected.

Accesses and resets
   An access that a reset overlaps is dropped and performed again from the held ``reg_req`` once
   both domains are out of reset, so a write can be performed twice. ``reg_ack`` never rises while
   either reset is asserted. A request that the host raises in the first ``reg_clk`` cycle after a
   reset ends is performed normally.

Minimum length
   Each reset must be held low for at least 4 ``reg_clk`` periods (160 ns). The ``reg_clk`` side
   sees ``rst_n`` after at most 3 ``reg_clk`` edges through its synchronizer, and the core sees
   ``reg_rst_n`` after at most 3 ``clk`` edges, so 4 ``reg_clk`` periods let each domain clear its
   handshake and let the synchronizers settle before the other side starts again. The core's build
   after reset is not part of the reset.

Test mode
---------

With ``test_mode`` high, each reset synchronizer passes its reset port straight through, so scan
controls every reset. ``scan_en`` high shifts the chains and holds every SRAM's memory enable low.
Functional operation needs ``test_mode`` and ``scan_en`` low.
