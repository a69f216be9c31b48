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

Fourth attempt, on the routed layout
------------------------------------

Release 1.2's routed layout (run 21) left lattice clocks L3 and L7 0.171 and 0.166 ns ahead of the
mean register arrival, and L6 0.511 ns, on its own extraction at slow. The tree stage had already
left L3 and L7 at 0.160 and 0.141 ns after its four rounds on placement estimates. Its model adds
0.5 ps of wire delay for each um between the tap's driver and the macro pin, so the early tree nets
300 to 400 um from these two macros looked late to it. Routing then moved L6 from 0.450 to
0.511 ns.

The fourth attempt is a stage of its own between routing and the ECO (flow/sram_lead.tcl, ``make
sram-lead``). It reads route.odb with the extraction at slow that the ECO used to read, and for
each macro outside the window it weighs two kinds of change:

- the branch buffer's input moves to another ungated tree net with at most 400 um of new stub. The
  new arrival is the measured arrival at that net's pin nearest the buffer, plus 0.1 ps for each
  um of stub.
- the buffer keeps its tap and takes another size no wider than its own (``sg13g2_buf_4`` instead
  of ``sg13g2_buf_8``). Each size is tried with ``replace_cell`` and measured, then put back.

The options are taken in order of their predicted lead's distance from 0.4 ns, and the first whose
predicted register skew stays within 0.29 ns is kept. The skew model moves every register under
the old tap net earlier, and every register under the new one later, by the same 0.1 ps a um.
Only the changed nets are routed again, with ``global_route -start_incremental`` and
``-end_incremental`` around the change and one ``detailed_route``. The ECO then starts from this
database and its own extraction, and a report step prints each macro's figures on it.

We ran the stage twice on a copy of run 21's routed database, at three threads (run 22). The first
build chose on the lead alone and had no buffer sizes. It moved L3 onto ``delaynet_5_clk``, L6
onto ``clknet_3_4_0_clk_regs`` and L7 onto ``u_output_fifo/delaynet_14_clk``, which put all ten
macros at 0.352 to 0.498 ns. The ECO on it needed one round (setup +0.111 ns at slow, hold
+0.082 ns at fast on its own extraction), and check_clock_tree then read

.. code-block:: text

   check_clock_tree_skew: FAIL, at most 0.303 ns (func clk) at slow, goal 0.3 ns
   check_clock_tree_lead: PASS, SRAM clock pins 0.355 to 0.499 ns ahead of the mean register at slow, window 0.3 to 0.5 ns, listed in the pending list although met, so its row can go

The 128 tone registers under L3's new tap, the latest of the tree, had moved 37 ps later, and the
133 interpolator registers under L6's old tap 22 ps earlier. The second build added the skew
model and the buffer sizes, and chose

.. code-block:: text

   sram_lead: 5837 registers, skew 0.274 ns at slow
   sram_lead: u_color_mapper/u_lattice3/u_macro 0.171 ns ahead, sram_clock_buffer_3 from sg13g2_buf_8 on clknet_4_15_0_clk_regs to sg13g2_buf_4 on delaynet_5_clk with 374 um of new stub, predicted 0.420 ns ahead and skew 0.289 ns
   sram_lead: u_color_mapper/u_lattice6/u_macro 0.511 ns ahead, sram_clock_buffer_6 from sg13g2_buf_8 on clknet_2_2_1_clk_regs to sg13g2_buf_4 on clknet_2_2_1_clk_regs with 0 um of new stub, predicted 0.481 ns ahead and skew 0.289 ns
   sram_lead: u_color_mapper/u_lattice7/u_macro 0.166 ns ahead, sram_clock_buffer_7 from sg13g2_buf_8 on clknet_4_10_0_clk_regs to sg13g2_buf_4 on u_output_fifo/delaynet_15_clk with 377 um of new stub, predicted 0.400 ns ahead and skew 0.289 ns
   sram_lead: 8 nets routed again

L6 keeps its tap with a smaller buffer. The two taps that would have put it nearer 0.4 ns
predicted a skew of 0.302 and 0.291 ns, because the registers under its old tap, within 5 ps of
the earliest of the tree, would have moved about 20 ps earlier.

A third run, of the script as committed, made the same choices and printed the same report to
the last digit. The router left no marker. Against route.odb the wires of ten nets differ in the
written DEF: the eight changed nets and two signal nets beside them that the detailed router
moved to clear its markers. The stage took about 18 minutes at three threads, 8 of them in the
router's pin access.

Each macro at slow on the two databases' own extractions, before (route.odb) and after the stage
(sram_lead.odb), from the stage's report. The lead is given against the mean register arrival
and against the mean of the macro's own registers, those that launch its address and enable
paths and those that capture its read data. The slacks are the worst setup path at slow from
A_DOUT to a register and from a launch register to A_ADDR, A_MEN, A_WEN or A_REN, and the worst
hold at fast into any data, address or enable pin.

.. list-table::
   :header-rows: 1

   * - Macro
     - Lead on the mean
     - On its launch registers
     - On its capture registers
     - Read setup
     - Address and enable setup
     - Input hold at fast
   * - L0
     - 0.476, 0.477 ns
     - 0.431, 0.431 ns
     - 0.463, 0.463 ns
     - +1.557, +1.557 ns
     - +0.506, +0.506 ns
     - +0.249, +0.249 ns
   * - L1
     - 0.389, 0.389 ns
     - 0.344, 0.344 ns
     - 0.387, 0.387 ns
     - +1.251, +1.251 ns
     - +1.859, +1.859 ns
     - +0.212, +0.212 ns
   * - L2
     - 0.494, 0.494 ns
     - 0.448, 0.448 ns
     - 0.500, 0.499 ns
     - +1.360, +1.360 ns
     - +0.249, +0.249 ns
     - +0.176, +0.176 ns
   * - L3
     - 0.171, 0.430 ns
     - 0.126, 0.384 ns
     - 0.185, 0.434 ns
     - +1.318, +1.393 ns
     - +1.605, +1.314 ns
     - +0.010, +0.157 ns
   * - L4
     - 0.357, 0.357 ns
     - 0.311, 0.311 ns
     - 0.364, 0.364 ns
     - +1.472, +1.472 ns
     - +1.819, +1.819 ns
     - +0.089, +0.089 ns
   * - L5
     - 0.498, 0.498 ns
     - 0.452, 0.452 ns
     - 0.475, 0.475 ns
     - +1.564, +1.564 ns
     - +1.728, +1.728 ns
     - +0.138, +0.138 ns
   * - L6
     - 0.511, 0.482 ns
     - 0.464, 0.435 ns
     - 0.516, 0.479 ns
     - +1.588, +1.552 ns
     - +1.889, +1.930 ns
     - +0.175, +0.163 ns
   * - L7
     - 0.166, 0.437 ns
     - 0.119, 0.390 ns
     - 0.208, 0.461 ns
     - +1.223, +1.304 ns
     - +1.778, +1.472 ns
     - +0.103, +0.212 ns
   * - G0
     - 0.420, 0.421 ns
     - 0.428, 0.428 ns
     - 0.430, 0.430 ns
     - +1.004, +1.004 ns
     - +0.524, +0.524 ns
     - +0.123, +0.123 ns
   * - G1
     - 0.417, 0.418 ns
     - 0.429, 0.429 ns
     - 0.423, 0.423 ns
     - +0.993, +0.993 ns
     - +0.468, +0.468 ns
     - +0.121, +0.121 ns

check_clock_tree now judges skew, insertion, lead, fanout and slew apart, each with its own line,
and only a result named in signoff/pending (``check_clock_tree_lead``) may miss without failing
it. On release 1.2's final database with its hand-off extraction, in both modes at all three
corners, it ended with ``check_clock_tree: PASS with the listed miss lead``. Its figures in the
functional mode at slow:

.. list-table::
   :header-rows: 1

   * - Database
     - Skew
     - Latest register
     - SRAM leads on the mean
     - Verdict
   * - route.odb of run 21
     - 0.274 ns
     - 1.957 ns
     - 0.166 to 0.511 ns
     - PASS with the listed miss lead
   * - sram_lead.odb, first build, after the ECO
     - 0.303 ns
     - 1.967 ns
     - 0.355 to 0.499 ns
     - FAIL on skew
   * - sram_lead.odb, second build
     - 0.283 ns
     - 1.965 ns
     - 0.357 to 0.498 ns
     - PASS
   * - sram_lead.odb, second build, after the ECO
     - 0.279 ns
     - 1.962 ns
     - 0.357 to 0.498 ns
     - PASS (both modes, slow and fast)

What limits the goal is the skew, not the address paths. Every change of tap moves a few hundred
registers by 10 to 40 ps, and run 21's tree had 26 ps of skew left. L3 and L7 take 0.29 and
0.31 ns from their address and enable paths, which keep +1.314 and +1.472 ns, and the worst
address path of any macro stays L2's +0.249 ns, which the stage leaves alone. Against their own
launch registers the lattice macros lead by about 0.046 ns less than against the mean, so L4 is
0.311 ns ahead of its launch registers, near the window's lower edge.

The ECO on the second build needed one round, as in run 21. Its own extraction read setup
+0.119 ns at slow and hold +0.083 ns at fast, against run 21's +0.117 and +0.046 ns, and on its
result the leads were 0.357 to 0.498 ns, the skew 0.279 ns and the latest register 1.962 ns.
L3's and L7's address and enable paths kept +1.511 and +1.932 ns there. Every branch buffer and
tap driver came out of the ECO with the size and tap that the stage gave it.

.. code-block:: text

   eco: round 1, sram_lead.odb on its own extraction, setup at slow -0.114 ns, hold at fast +0.083 ns
   eco: round 1, after repair, touched nets on estimates, setup at slow +0.130 ns, hold at fast +0.083 ns
   eco: 116 cells added in all, 242 nets to route again
   eco: antenna check clean after 2 rounds of diodes
   eco: round 2, eco_1.odb on its own extraction, setup at slow +0.119 ns, hold at fast +0.083 ns
   eco: eco_1.odb meets both targets and becomes eco.odb
   check_clock_tree_skew: PASS, at most 0.279 ns (func clk) at slow, goal 0.3 ns
   check_clock_tree_insertion: PASS, latest register 1.962 ns (func clk) at slow, goal 2.5 ns
   check_clock_tree_lead: PASS, SRAM clock pins 0.357 to 0.498 ns ahead of the mean register at slow, window 0.3 to 0.5 ns, listed in the pending list although met, so its row can go
   check_clock_tree: PASS

Run 11's balance step changed tree connections inside the ECO's session, and the resizer then
stopped on the changed nets (EST-0104). This stage runs no resizer command and no parasitics
estimate, and it times nothing after a connection changes. The sizes that it tries keep every
connection, so the extracted parasitics still hold. The ECO starts from the written database with
an extraction of its own, so the resizer never sees a net changed under its parasitics. We tried
to provoke the stop by changing L3's tap inside a copy of the ECO's session, once before
``repair_design`` and once after ``repair_timing -setup``. Neither stopped, so the exact condition
of run 11's stop was not reproduced.

From the stage on, the ten branch buffers and the tree buffers that drive their taps are
dont_touch, so that the ECO's sizing and any later downsizing leave them. The tap nets are not,
because the ECO's clock-pin step may still hang a buffer on one of them, and OpenDB refuses a new
connection to a dont_touch net (ODB-0373).

What stays weak or unchecked:

- The stub model's 0.1 ps a um missed the leads by up to 0.037 ns (L7, 0.400 predicted and 0.437
  measured) and the skew by 6 ps (0.289 predicted, 0.283 measured).
- The macros are taken one at a time in name order, so L3's choice spent 15 ps of skew before L7
  was weighed.
- The tree stage still chooses its taps with its own wire model, so the routed layout keeps
  depending on this stage.
- The stage was run on one database, and its result went through the ECO round but not through
  fill, the hand-off views or sign-off. check_clock_tree ran on the ECO's result at slow and fast
  in both modes, not at typical, and the next full build judges it.
- After the ECO the skew has 21 ps left against the goal, and a later change to the tree or to
  the registers under the three moved nets can use it up. check_clock_tree now fails on skew
  alone when that happens.
