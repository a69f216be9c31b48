First pass to GDS at eight slots
================================

The first run took the full RTL at eight slots from synthesis through placement, the clock tree,
routing and fill to a GDS, with the flow as committed in "Flow from cell list to hand-off views"
(build/flow, 8 threads). It routed clean, and it showed four causes of timing misses.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (slow)
     - Hold WNS (fast)
     - Notes
   * - placement
     - -0.693 ns
     - -0.343 ns
     - no timing repair at this stage
   * - clock tree, repaired
     - -13.47 ns
     - +0.04 ns
     - 140 setup and 339 hold buffers
   * - global route
     - -13.36 ns
     - -0.20 ns
     - overflow 0, 4.60 m of wire
   * - detailed route
     - 
     - 
     - 0 violations after 13 minutes

Causes and fixes:

- ``rst_n`` to ``reg_ack`` read -13.4 ns. The RTL forced ``reg_ack`` low through a gate on the
  raw reset, which made a path from an asynchronous input to an output with a 20 ns budget. No
  bound of 7.0 ns can hold it. ``reg_ack`` is now a ``reg_clk`` flop whose input is masked by
  ``rst_n``, and the interface says it falls at the first ``reg_clk`` edge of a core reset.
- The regenerator's write arbitration from ``u_compositor/s4_valid_reg`` missed by 0.69 ns at
  placement through an ``sg13g2_nand3_1``, the only drive of that function on the list. Repair
  after the tree buffered it.
- The lattice macros' ``A_DIN`` missed hold by up to 0.34 ns at placement, fed straight from the
  regenerator's write-data flops. Hold repair after the tree fixed it.
- The synthesized netlist had 38,707 logic cells, so the slot count went to four (see
  "First synthesis and the slot count").

The second placement, at four slots, read -0.648 ns at placement and -0.56 ns after the tree
(placement parasitics, propagated clock). The worst endpoints were ``u_compositor/s4_data``
(-0.56 ns), ``u_gain_filter/cap_work`` (-0.49 ns) and ``u_power_estimator/estimate_running``
(-0.40 ns), each a rank with too much logic. S4 now computes the G1 blends of all four G0
candidates in parallel with the coverage select, the cap's divide step takes three cycles, and the
frame accumulator's halves are joined by a registered carry.

Not run on this pass: the sign-off command beyond the early check, and the ECO stage.
