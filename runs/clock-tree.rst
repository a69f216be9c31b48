Clock tree
==========

Run 5's tree missed all three of the plan's goals at the slow corner on the routed layout (skew
0.418 ns, insertion 2.78 ns, lattice clocks 0.24 to 0.26 ns ahead). Its tree had a buffer every
100 um over an H-tree that spans the whole core, so the insertion delay was mostly buffer stages,
and its SRAM branches were tapped anywhere on the tree, so a branch wire could load a register
net far away.

We made three attempts on the rows floorplan, each from a reading of the tree before the next.

- Run 8: a buffer every 200 um, since a 200 um segment on Metal4 and Metal5 adds only about
  35 fF and 2 ps, and SRAM taps within 400 um of the macro pin. Two small gated trees then had
  no buffer below their root (fanout 32 and 16), so branch points longer than 50 um got buffers
  too. That put up to five levels under a clock gate, and the insertion rose to 2.29 ns mean at
  the tree stage.
- Run 9: branch-point buffers taken out, levels balanced across the clock gates, and any clock
  net over 8 loads split by position. At the tree stage the estimate read 1.69 ns mean, 1.79 ns
  at most, and 0.283 ns of skew. On the routed layout with extraction it read 1.83 and 2.00 ns,
  and 0.389 ns of skew. The spread comes from 102 flops of the matrix working registers at
  1.99 ns and about 25 free-tree flops near the trunk at 1.61 to 1.70 ns.
- Runs 10 and 13: each clock gate on the free tree and each free-tree leaf whose registers sat
  more than 0.1 ns from the mean was to be fed from another tree net. On placement estimates no
  branch was outside that window, and on global-route estimates one was, so the spread lies
  within branches and between the window's edges. Neither run went further, and the step is
  not in the flow.

Run 11 also tried the same balance after routing, on extracted wires. Its first version took
leaf buffers under clock gates onto the free tree, which would have clocked registers past
their gate, and the resizer then stopped on the changed nets (EST-0104). It was taken out.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Skew
     - Insertion, mean and most
     - SRAM lead at slow
   * - 5
     - buffer every 100 um, routed
     - 0.418 ns
     - 2.61, 2.78 ns
     - 0.24 to 0.42 ns
   * - 8
     - 200 um, branch-point buffers, tree stage
     - 0.364 ns
     - 2.29, 2.44 ns
     - 0.35 to 0.50 ns
   * - 9
     - 200 um, balanced levels, routed
     - 0.389 ns
     - 1.83, 2.00 ns
     - 0.31 to 0.53 ns

The insertion goal (2.5 ns) and the fanout limit are met from run 9 on. The skew goal (0.3 ns)
and the upper end of the SRAM window (G1 at 0.528 ns in run 9) stand in signoff/pending. The
sign-off's own clock check (``clocks``) passed in every run.
