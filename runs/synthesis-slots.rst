First synthesis and the slot count
==================================

The plan sets ``SPRITE_SLOTS`` from the first synthesis, within 4 to 12, to come nearest 32,000
logic cells. We ran flow/synth.tcl on the full RTL at eight slots (the planned value), then on a
copy of the RTL with four slots. Logic cells are instances of the synthesized netlist less
buffers and ties, macros counted.

.. list-table::
   :header-rows: 1

   * - Slots
     - Instances
     - Buffers
     - Ties
     - Logic cells
   * - 8
     - 40,283
     - 1,547
     - 29
     - 38,707
   * - 4
     - 36,998
     - 1,211
     - 29
     - 35,758

A slot costs about 740 cells (slot registers with their shadows, hit test and priority). Four is
the count nearest 32,000, so ``SPRITE_SLOTS`` is 4. The block stays about 12% over the plan. The
excess against the plan's unit estimates is in the register file (working and shadow copies of
1,561 configuration bits, 131 clock gates), the power estimator and the gain filter.
