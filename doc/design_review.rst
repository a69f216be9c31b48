Design review
=============

The plan was read against the requirements by readers who had no part in it, working concrete cases
through it. Each fault below was shown with its failing case, and the plan carries its fix. Rows R1 to
R10 come from the first reading. Rows C1 to C5 come from a second reading of the plan, which ran
nothing. The last column names the bench run or flow run that covers the row.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The stage table had 13 register ranks, so a pixel accepted at edge t left at t + 13.
     - high
     - Latency is counted transfer to transfer. The spare rank is gone and the output register
       loads at t + 11.
     - bench ``workload`` prints ``FIGURE latency_cycles`` for every pixel, at most 12
   * - R2
     - With a power curve near gamma 2.2 and a limit at half of full-gain power, a two-sided cap
       swings the gain 1.0, 0.5, 1.0 and doubles the limit every second frame.
     - high
     - One-sided cap. The gain drops at once to gain x limit / estimate and rises by at most one
       step a frame.
     - bench ``power_cap``
   * - R3
     - A 36-bit slot colour takes two writes, and a start of frame between them shows a colour
       never written. The matrix and curves tear alike.
     - medium
     - Shadow copies taken at the first start of frame after ``CTRL.APPLY``. The regenerator
       takes its own copy when each rebuild starts.
     - bench ``tear``
   * - R4
     - Input 4095 split as index 7 and fraction 511/512 gives 1022.75, so white never reaches 1023.
     - low
     - Scaled input u = 2v + 2 (v == 4095), so every input 512 n and 4095 land exactly on nodes.
     - bench ``nodes``, reference-model self-check
   * - R5
     - Blanking of 2,000 cycles leaves a rebuild unfinished at the start of frame. A second rebuild
       then rewrites the bank that is swapped in.
     - high
     - A start of frame leaves a running rebuild running and swaps only a finished bank, at a later
       start of frame, with ``STATUS.LATE_SWAP`` set.
     - bench ``short_blank``
   * - R6
     - A core reset just after the core's acknowledge raises ``reg_ack`` in reset with reset data,
       and a register-port reset during the crossing gives the core a one-cycle request.
     - high
     - Either reset clears both ends of the handshake. Held words carry no reset. An overlapped
       request is dropped and performed again from the held ``reg_req``.
     - bench ``core_reset``, ``port_reset``, ``both_resets``
   * - R7
     - A 720-line frame after 360-line frames fires the learned frame end at line 359, and the cap
       uses half the frame's power.
     - medium
     - A later pixel cancels that rebuild. The estimate clears only at a start of frame, and the
       rebuild restarts from the whole frame.
     - bench ``frame_end``
   * - R8
     - A sprite fetched every cycle makes a glyph write wait without bound. A port reset then lets
       the old write's late acknowledge complete a new access.
     - high
     - A glyph word is fetched only when the winning slot's word address changes, so a write waits at
       most 2 x ``SPRITE_SLOTS`` + 2 cycles. A pending access whose request falls is dropped.
     - bench ``glyph``, ``port_reset``
   * - R9
     - The sketch put about 48% of the cells in about 19% of the core, near 80% local density.
     - high
     - Region widths follow the cell estimate. The lattice block moves east and regions are held
       within 10 points of density at the first placement.
     - floorplan check at placement
   * - R10
     - Utilization counted without scan flops came out 5 points low.
     - medium
     - The core is sized from the scan-replaced netlist plus macros.
     - floorplan check at placement
   * - C1
     - A still image of power 100 x gain squared with limit 64 and step 0.05 flickers between 0.76
       and 0.84 with a one-sided cap and breaks the limit every second frame.
     - high
     - The gain rises only while the estimate is below ``LIMIT_LOW`` and holds between it and the
       limit. With ``LIMIT_LOW`` one step below the limit the gain settles at or below 0.80.
     - bench ``power_cap``, reference-model self-check
   * - C2
     - A finished bank that waits for its swap blocks the next frame-end rebuild, so the limit
       acts one frame late for ever.
     - high
     - At a frame end a running or finished rebuild is discarded and redone from the new estimate
       when the last vertical blanking was at least 4,096 cycles, and kept otherwise.
     - bench ``short_blank``
   * - C3
     - Each reset cleared the other domain's handshake flops asynchronously, so a write could be
       half done or ``reg_ack`` sampled high with half-cleared data.
     - high
     - Each domain's handshake flops are reset only by their own reset. The other reset arrives
       through a synchronizer as a synchronous clear. Read data has no reset, and ``reg_ack`` is
       forced low while ``rst_n`` is low.
     - bench ``port_reset``, ``both_resets``; crossing check
   * - C4
     - Grouping cells by footprint kept the drive-1 delay cells, which the fab's rule bans, and the
       count of cells off the list then read zero.
     - medium
     - Cells are grouped by Liberty function and sequential behaviour, so the delay cells go with
       ``sg13g2_buf_1``. Hold repair uses listed buffers.
     - cell-list check on the synthesized, post-CTS and routed netlists
   * - C5
     - After a reset, or after a frame shorter than the learned one, no frame end occurs, so the
       limit misses the next frame.
     - high
     - An idle gap of ``IDLE_LIMIT`` cycles is also a frame end. A later pixel cancels its rebuild
       and the next gap starts it again.
     - bench ``frame_end``
