Port cones and the register module
==================================

Run 5's whole sign-off run missed setup at the slow corner by 0.394 ns on 31 endpoints. The worst
paths start at the pixel ports, inside their budgets, and run deep into the block. These lines are
from that run's setup report at the slow corner in the functional mode:

.. code-block:: text

   -0.3942  out_ready -> u_output_fifo/g_entry[5].u_gate.u_gate/GATE
   -0.3273  out_ready -> u_output_fifo/out_data[5]_reg/D
   -0.1979  in_sof    -> u_pixel_input/blanking_count[7]_reg/D
   -0.1662  in_sof    -> u_pixel_input/frame_end_reg/D
   -0.0454  out_ready -> u_pixel_input/in_ready_reg/D

``out_ready`` decided whether an arriving pixel was stored, so it reached the clock gate of every
FIFO entry. ``in_sof`` reached the blanking counter through the position, the predicted-end compare
and the frame-end event. We reopened the RTL freeze for these paths (Renderer plan, section RTL
freeze).

Cause and fix
-------------

- The output FIFO now writes every arriving pixel into the entry at its write pointer, and the
  pointer moves past it only when the pixel is stored. The entry gates take registered state only.
  The pointers, the count and the output register are formed twice from registered state, for
  ``out_ready`` high and low, and ``out_ready`` selects between the two.
- The pixel input keeps its position, geometry, frame-end, idle and blanking state as it was before
  the pixel in rank S0, and forms that pixel's update in the same cycle from the registered
  markers. The S0 position is one AND-OR of registered copies, picked by selects that are decoded
  from the markers at the input register. Every output keeps its cycle, and no rank was added.
- The input credit forms its count and credit for each outcome of the two handshakes from the
  registered count, so ``in_valid`` and ``out_ready`` only select.
- In the register file, one parameterised module (``renderer_config_register``) now holds each
  register word's working copy with its clock gate and its shadow copy. The shadow clock gates stay
  shared by their groups.

Checks
------

scripts/check_equiv proves the new RTL against the frozen RTL, which is that of commit b56496d, by
``equiv_make``, ``equiv_simple`` and ``equiv_induct``, with each clock gate turned into its flops'
enable and the macros cut at their pins. These are its result lines:

.. code-block:: text

   renderer_registers: 3398 equivalence points, 3398 proven, 0 unproven
   renderer_pixel_input: 140 equivalence points, 140 proven, 0 unproven
   renderer: 38616 equivalence points, 38616 proven, 0 unproven

The whole top was compared with the frozen output FIFO on both sides, because the new FIFO writes
entries that are not in use, which an induction over matching registers cannot follow. Three
internal names of the pixel input (``line_start``, ``predicted_end``, ``idle_end``) now name a
signal one cycle later and were left unmatched. The check failed, as it must, on
tests/cases/equiv_wrong_reset.patch with 39 of 3,398 points unproven.

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen RTL
     - New RTL
   * - Bench latency, throughput
     - 12 cycles, 1.000
     - 12 cycles, 1.000
   * - Mutants caught
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Logic cells after synthesis
     - 38,449
     - 38,584
   * - Flops, clock gates
     - 5,898, 126
     - 5,923, 126
   * - Clock-gate enables that ``out_ready`` reaches
     - 15
     - 0
   * - Pixel-input counters that ``in_sof`` and ``in_sol`` reach
     - position, geometry, frame end, idle, blanking
     - none (input register only)

Both synthesis runs are flow/synth.tcl on four slots. Of the 135 more logic cells, the pixel input
takes 76 and the FIFO 28. The register file has 43 fewer, and the compositor, whose RTL did not
change, has 74 more, which we take for ABC's response to a different cell order.

Not run or not shown
--------------------

- The layout was not rebuilt, so the new slack at the slow corner is not known. A timing run of
  the synthesized netlists with ideal clocks and no wires shows only the structure. There the S1
  hit test lost about 1 ns against the frozen netlist, because the S0 position is now a gate that
  drives every slot's compare before any buffer is placed. Placement must show whether S1 keeps its
  0.93 ns of run 5.
- ``in_valid`` and ``in_sof`` still reach the eight shadow clock-gate enables of the register file
  (+0.151 ns in run 5) and the regenerator's state through the accepted start of frame. Both need
  the start of frame at the edge that takes it, and neither was changed here.
- The new output FIFO is covered by the bench and the mutants, not by the proof. A co-simulation of
  the frozen and the new FIFO under random traffic gave no mismatch in 8 million cycles, and it is
  not kept in the project.
- ``equiv_induct`` proves that the two sides cannot part once every point has agreed for four
  cycles. The resets are free inputs in the proof, so reset values are compared, and flops without
  a reset are taken to start alike.
- The sign-off ``equiv`` check compares a final layout with its synthesized netlist, so it cannot
  judge the new RTL before a layout of it exists.

The regenerator's copy of the matrix and curves was moved afterwards to the edge at which the gain
filter takes its limit, floor and step, so that one shadow copy reaches all of them or none
(Renderer interface, Shared resources). That change alters behaviour by one edge and is not
under the equivalence check. The bench, coverage and mutants passed again with it (30 of 30,
20 of 20).
