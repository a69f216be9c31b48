Trial change used to exercise the metal-only ECO stage. It is not part of the shipped design, and
the frozen RTL stays as it is.

The change makes STATUS.LATE_SWAP set at the second late start of frame since the last write of 1
to bit 0, where it used to set at the first. A new flop (late_swap_once) records the first late
start of frame, and a write of 1 to bit 0 clears both flops. A late start of frame in the cycle of
that write wins, as for the other sticky bit. The change needs one spare flop and a few spare gates
in the layout.

The patch carries the change through the Renderer interface (sections Registers, Frame end and
rebuild, and Shared resources), the Design review's risk R5, the reference model, the register
block, the testbench's accesses at a start of frame, and the vector cases that the reference model
regenerates (registers, short_blank and tear, whose STATUS reads change).

diff --git a/doc/design_review.rst b/doc/design_review.rst
index cfd9619..36eb843 100644
--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -45,7 +45,8 @@ nothing. The last column names the bench run or flow run that covers the row.
        then rewrites the bank that is swapped in.
      - high
      - A start of frame leaves a running rebuild running and swaps only a finished bank, at a later
-       start of frame, with ``STATUS.LATE_SWAP`` set.
+       start of frame. ``STATUS.LATE_SWAP`` is set at the second such start of frame
+       since its last clear.
      - bench ``short_blank``
    * - R6
      - A core reset just after the core's acknowledge raises ``reg_ack`` in reset with reset data,
diff --git a/doc/interface.rst b/doc/interface.rst
index be56ebe..bd8632f 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -279,8 +279,9 @@ copies, which take the working values at the first start of frame after ``CTRL.A
    * - 0x002
      - ``STATUS``
      - RO, W1C
-     - [0] ``LATE_SWAP`` (sticky, write 1 to clear), [1] ``ACTIVE_BANK``, [2] ``BUSY``, [3] ``READY``,
-       [4] ``CAPPED``, [5] ``GEOMETRY_VALID``, [6] ``CANCELLED`` (sticky, write 1 to clear)
+     - [0] ``LATE_SWAP`` (sticky, set by the second late start of frame, write 1 to clear),
+       [1] ``ACTIVE_BANK``, [2] ``BUSY``, [3] ``READY``, [4] ``CAPPED``, [5] ``GEOMETRY_VALID``,
+       [6] ``CANCELLED`` (sticky, write 1 to clear)
      - 0
    * - 0x003
      - ``DITHER``
@@ -438,7 +439,9 @@ Slot s exists for s below ``SPRITE_SLOTS``; the addresses of absent slots are un
      - Set when
    * - 0
      - ``LATE_SWAP``
-     - a start of frame is accepted while the rebuild started at the previous frame end has not finished
+     - the second late start of frame since the bit was last cleared is accepted. A start of frame
+       is late when the rebuild started at the previous frame end has not finished. Writing 1 to
+       the bit clears it and also discards a single late start of frame seen since the last clear.
    * - 1
      - ``ACTIVE_BANK``
      - the lattice bank the mapper reads
@@ -505,8 +508,8 @@ becomes active at the next accepted start of frame, together with its gain.
   rebuild was cancelled and not restarted, or no frame end was seen), a rebuild starts from that
   frame's estimate and acts one frame late. A start of frame that meets a rebuild still running
   starts no such rebuild, and the estimate of the frame before it is not used.
-- A start of frame that meets a running rebuild leaves it running (``LATE_SWAP``). Its bank becomes
-  active at the first start of frame after it finishes.
+- A start of frame that meets a running rebuild leaves it running and is a late start of frame
+  (``LATE_SWAP``). Its bank becomes active at the first start of frame after it finishes.
 - At a frame end that meets a rebuild still running or a bank still waiting, the block discards
   them and rebuilds from the new estimate when the vertical blanking before this frame (cycles from
   the latest frame end, in whichever frame it fell, to the start of this frame) was at least 4,096
@@ -570,12 +573,14 @@ The table gives the outcome wherever two requests meet on one register, macro or
        the new shifts, and an earlier one with the old.
    * - Rebuild that finishes at a start of frame
      - When the last node is written at the edge where a start of frame is accepted, the bank becomes
-       active at that start of frame and ``LATE_SWAP`` is not set.
+       active at that start of frame, and that start of frame is not late.
    * - Register write and the same register's use in a frame
      - Free. Working registers are not read by the pixel path.
    * - ``STATUS`` W1C and a new event in the same cycle
      - The event wins, and the bit stays set. ``LATE_SWAP`` is set at the edge after the start of
-       frame that causes it, and ``CANCELLED`` two edges after the pixel that causes it.
+       frame that causes it, and ``CANCELLED`` two edges after the pixel that causes it. For
+       ``LATE_SWAP`` the event is the second late start of frame. A late start of frame that meets
+       the clear also counts as the first one after it.
    * - Register read and an event at the same edge
      - The read returns the value from before the event (section Register port).
    * - Reads of ``ESTIMATE_LO`` and ``ESTIMATE_HI`` across a gain computation
diff --git a/model/renderer_model.py b/model/renderer_model.py
index df3f653..40231f4 100644
--- a/model/renderer_model.py
+++ b/model/renderer_model.py
@@ -361,6 +361,7 @@ class RendererModel:
         self.shadow = Config(self.working, self.sprite_slots)
         self.apply_pending = False
         self.late_swap = False
+        self.late_swap_once = False
         self.cancelled = False
 
         self.first_pixel = True
@@ -592,7 +593,9 @@ class RendererModel:
                 if self.rebuild.kind == 'sof' or self.rebuild.frames_started > 0:
                     raise TimingError('start of frame meets a rebuild not started at the last frame end')
                 self.rebuild.frames_started += 1
-                self.late_swap = True
+                if self.late_swap_once:
+                    self.late_swap = True
+                self.late_swap_once = True
                 self.note('late swap')
 
         # restart
@@ -714,6 +717,7 @@ class RendererModel:
         elif address == STATUS:
             if data & STATUS_LATE_SWAP:
                 self.late_swap = False
+                self.late_swap_once = False
             if data & STATUS_CANCELLED:
                 self.cancelled = False
         elif address in self.masks:
diff --git a/rtl/renderer_registers.sv b/rtl/renderer_registers.sv
index dd65bed..57b9e59 100644
--- a/rtl/renderer_registers.sv
+++ b/rtl/renderer_registers.sv
@@ -107,22 +107,27 @@ module renderer_registers #(
   logic apply;
   logic apply_now;
   logic late_swap;
+  logic late_swap_once;  // one late start of frame since the last clear
   logic cancelled;
+  logic late_swap_clear;
   logic ctrl_write;
   logic status_write;
 
   assign ctrl_write   = write_strobe & (access_addr == ADDR_CTRL);
   assign status_write = write_strobe & (access_addr == ADDR_STATUS);
   assign apply_now    = apply & sof_accepted;
+  assign late_swap_clear = status_write & access_wdata[0];
 
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       apply     <= 1'b0;
       late_swap <= 1'b0;
+      late_swap_once <= 1'b0;
       cancelled <= 1'b0;
     end else begin
       apply     <= (ctrl_write & access_wdata[0]) | (apply & ~sof_accepted);
-      late_swap <= late_swap_event | (late_swap & ~(status_write & access_wdata[0]));
+      late_swap_once <= late_swap_event | (late_swap_once & ~late_swap_clear);
+      late_swap <= (late_swap_event & late_swap_once) | (late_swap & ~late_swap_clear);
       cancelled <= cancel_event | (cancelled & ~(status_write & access_wdata[6]));
     end
   end
diff --git a/tb/renderer_tb.sv b/tb/renderer_tb.sv
index 96b8544..a4f06f4 100644
--- a/tb/renderer_tb.sv
+++ b/tb/renderer_tb.sv
@@ -1413,11 +1413,21 @@ module renderer_tb;
       idle_cycles(2 * BUILD_CYCLES);
       frame_now(next_edge);
       write_word(ADDR_STATUS, 32'h1);
+      frame_now(next_edge);
+      check_word(ADDR_STATUS, 32'h0, 32'h1, "LATE_SWAP after the first late start of frame");
+      idle_cycles(2 * BUILD_CYCLES);
+      frame_now(next_edge);
       access_at_sof(1'b1, ADDR_STATUS, 32'h1, -1 - late, rdata, sof_edge);
       check_word(ADDR_STATUS, late ? 32'h0 : 32'h1, 32'h1,
                  late ? "LATE_SWAP cleared one edge after it is set" : "LATE_SWAP cleared as it is set");
     end
 
+    // the clear one edge after the second late start of frame also forgets the first
+    idle_cycles(2 * BUILD_CYCLES);
+    frame_now(next_edge);
+    frame_now(next_edge);
+    check_word(ADDR_STATUS, 32'h0, 32'h1, "LATE_SWAP after one late start of frame since its clear");
+
     drain();
     wait_record = 1'b0;
     replay_running = 1'b0;
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index ff6f994..a9878c0 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -64,13 +64,16 @@ the generator with ``SPRITE_SLOTS`` = 4.
      - 8,078
      - 7,780
      - 188,485
-     - Two rounds of a 100-cycle vertical blanking (``LATE_SWAP``), then a frame end that meets a
-       waiting bank after a long blanking. That bank comes from a frame without a frame end, so
-       it is rebuilt at the next start of frame, and ``ESTIMATE_LO`` shows that frame's total.
-       Then a one-frame-late rebuild started by a start of frame that also swaps, which must take
-       the gain of the frame it estimates (1, so 301 and not 601), and a white frame after a frame
-       without a frame end, whose end must discard the running rebuild, since the blanking counts
-       from the latest frame end (5,359 cycles), and cap the next frame.
+     - Two rounds of a 100-cycle vertical blanking, each making a start of frame late.
+       ``STATUS.LATE_SWAP`` reads 0 within the first late frame and 1 within the second. Then a
+       frame end meets a waiting bank after a long blanking. That bank comes from a frame without
+       a frame end, so it is rebuilt at the next start of frame, and ``ESTIMATE_LO`` shows that
+       frame's total. Then a one-frame-late rebuild started by a start of frame that also swaps,
+       which must take the gain of the frame it estimates (1, so 301 and not 601), and a white
+       frame after a frame without a frame end, whose end must discard the running rebuild, since
+       the blanking counts from the latest frame end (5,359 cycles), and cap the next frame. Each
+       of these two sequences has one late start of frame, so ``LATE_SWAP`` reads 0 after the
+       first and 1 after the second.
    * - ``frame_end``
      - 14,359
      - 14,192
diff --git a/tests/cases/registers.stim b/tests/cases/registers.stim
index 771eba1..025bc6b 100644
--- a/tests/cases/registers.stim
+++ b/tests/cases/registers.stim
@@ -297,7 +297,7 @@
 10000008B76E18BE
 100000082C95B957
 20000000000012BC
-4000000200000029
+4000000200000028
 4000000410001000
 4000000500082F48
 4000000600000000
@@ -481,12 +481,12 @@
 10000008B76E18BE
 100000082C95B957
 20000000000016BC
-400000020000006B
+400000020000006A
 4000000700050011
 3000000200000000
-400000020000006B
+400000020000006A
 30000002FFFFFFBE
-400000020000006B
+400000020000006A
 3000000200000001
 400000020000006A
 3000000200000040
diff --git a/tests/cases/short_blank.stim b/tests/cases/short_blank.stim
index 8a228c6..da8586e 100644
--- a/tests/cases/short_blank.stim
+++ b/tests/cases/short_blank.stim
@@ -2061,7 +2061,7 @@
 1000000E1B9F63A5
 1000000E759F6373
 200000000000015E
-4000000200000029
+4000000200000028
 50000000000005DC
 2000000000000190
 100000138FA8C981
@@ -7687,7 +7687,7 @@
 1000000640640640
 1000000640640640
 20000000000012BC
-400000020000002B
+400000020000002A
 400000041000012D
 400000050000DB5C
 4000000600000000
@@ -7757,7 +7757,7 @@
 1000000000000000
 1000000000000000
 2000000000002A2C
-4000000200000029
+4000000200000028
 4000000410000259
 4000000500000000
 4000000600000000
diff --git a/tests/cases/tear.stim b/tests/cases/tear.stim
index 97e2fbf..e4d3c28 100644
--- a/tests/cases/tear.stim
+++ b/tests/cases/tear.stim
@@ -1949,13 +1949,13 @@
 1000000CE49C43E8
 1000000D209C43C0
 20000000000012BC
-400000020000002B
+400000020000002A
 400000040CB009C2
 40000005000E9374
 4000000600000000
 400000842C1F4ED8
 4000008500000001
-8000000200000001
+8000000200000000
 0000000000000001
 3000000200000001
 8000000200000000
