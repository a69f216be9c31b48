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

Release 1.3's tree by group
---------------------------

.. image:: tree-1.3.png

The picture is release 1.3's final database with its hand-off extraction at slow, each ``clk``
register coloured by its clock arrival, from ``make tree-picture`` (flow/tree_report.tcl and
flow/tree_picture.py).

Release 1.3's final database (run 31) with the hand-off extraction at slow, the figures that
check_clock_tree judges, gives 0.478 ns of skew between ``clk`` registers (2.073 to 2.550 ns, mean
2.292 ns), where the middle 98% lie within 0.26 ns (2.172 to 2.430 ns). The breakdown is
``flow/tree_report.tcl`` on that database, and the group table ``scripts/tree_table`` on its
register list. A group is a unit's clock gate domains, with the compositor's ranks apart. Slew is
the worst at a register clock pin.

=====================  =======  =========  ========  =====  ======  =====
Group                  Domains  Registers  Earliest  Mean   Latest  Slew
=====================  =======  =========  ========  =====  ======  =====
free tree              1        1119       2.133     2.311  2.426   0.144
color mapper gates     5        394        2.211     2.257  2.336   0.089
compositor read        1        32         2.156     2.163  2.168   0.037
compositor s1          1        84         2.203     2.277  2.550   0.129
compositor s2          1        54         2.263     2.352  2.476   0.127
compositor s3          1        296        2.073     2.290  2.442   0.100
compositor s4          1        36         2.200     2.203  2.205   0.033
compositor word0       1        32         2.233     2.239  2.247   0.036
compositor word1       1        32         2.235     2.238  2.242   0.035
dither gates           1        30         2.378     2.383  2.387   0.039
output fifo gates      15       480        2.225     2.273  2.322   0.065
power estimator gates  2        132        2.234     2.246  2.257   0.040
regenerator gates      5        669        2.195     2.271  2.356   0.129
registers gates        103      2450       2.153     2.304  2.414   0.120
=====================  =======  =========  ========  =====  ======  =====

The registers sit 7 to 15 cells below the ``clk`` port, most of them 10 to 13, because the tree
builder balances each gated tree against the free tree with chains of delay buffers ahead of the
gates. Every gate drives a single root buffer of its own tree.

=====  =========  =====================  ============
Cells  Registers  Arrival, ns            Tree nets
=====  =========  =====================  ============
7      34         2.263 to 2.330         40
8      20         2.385 to 2.476         54
9      266        2.073 to 2.284         140
10     1165       2.133 to 2.393         342
11     1251       2.156 to 2.442         367
12     1460       2.139 to 2.550         397
13     1477       2.155 to 2.422         280
14     166        2.341 to 2.420         36
=====  =========  =====================  ============

Each level of the tree, by its driver's count of cells below the ``clk`` port, with the nets that
drive tree cells, the half perimeter of each net's pins and the slew at its loads:

=====  ====  ==========  ===============  ===========  ===============
Cells  Nets  Above leaf  Pin span, um     Median span  Slew, worst/med
=====  ====  ==========  ===============  ===========  ===============
1      2     2           139 to 308       308          0.065 / 0.065
2      3     3           91 to 207        123          0.067 / 0.038
3      4     4           129 to 245       216          0.076 / 0.073
4      7     7           88 to 812        122          0.177 / 0.049
5      13    13          28 to 538        187          0.624 / 0.078
6      24    24          9 to 540         76           0.284 / 0.073
7      40    37          7 to 530         59           0.158 / 0.057
8      54    50          6 to 557         154          0.162 / 0.062
9      140   92          4 to 634         90           0.192 / 0.055
10     342   112         4 to 672         67           0.182 / 0.046
11     367   151         5 to 1017        86           0.340 / 0.086
12     397   92          7 to 614         127          0.143 / 0.043
13     280   9           10 to 371        103          0.115 / 0.050
14     36    1           22 to 135        80           0.094 / 0.036
15     1     0           14 to 14         14           0.050 / 0.050
=====  ====  ==========  ===============  ===========  ===============

The ends of the spread have four causes.

- Registers on nets above the leaves. 54 registers hang on a net that also drives tree buffers,
  33 on ``sg13g2_buf_8`` level nets of the free tree and 21 on ``sg13g2_buf_16`` nets of gated
  trees, one stage above their neighbours. The tree builder left 26 of them; the others sit on
  five leaf nets that the balance chose as new taps for tree buffers. They hold the earliest arrivals: the S3 register
  ``s3_pixel[15]`` at 2.073 ns, and free-tree flops of the pixel input, gain filter and compositor
  at 2.133 to 2.19 ns. The level nets that carry them span up to 670 um, with up to 0.144 ns of
  slew at the registers.
- Clock gates away from their roots. The S2 gate stands 180 um from its tree's root and drives it
  with a 0.624 ns slew that the tree builder's estimates did not see, and the scalar shadow gate
  105 um with 0.284 ns. S2's registers arrive at 2.262 to 2.476 ns. Every other gate is within
  51 um of its root, with 0.13 to 0.18 ns of slew at its output.
- Registers spread under one leaf. S1's leaf ``clknet_4_4__leaf_u_compositor/s1_clock`` drives six
  data flops beside the pixel ports and others 300 um away. The routed extraction read 0.173 to
  0.220 ns of slew at them, and the ECO gave each a ``sg13g2_buf_8`` of its own, which put them at
  2.506 to 2.550 ns, the latest of the tree. Three more S1 leaves read 0.18 to 0.21 ns on the tree
  stage's estimates with their registers together but their buffer away from them.
- The south edge. The free tree's leaves at the lattice capture flops along L4 to L7 take 0.29 to
  0.32 ns from leaf buffer to register, against 0.20 ns for a typical ``sg13g2_buf_4`` leaf,
  because their parent nets are long and slow, and they arrive at 2.43 to 2.47 ns before the
  balance. The ``clk`` port is on the north edge and the tree's root near the core centre.

The ten SRAM branches each hang a buffer of their own beside the macro pin, on an ungated tree
net. Nine are 0.305 to 0.450 ns ahead of the mean register. L4 is 0.003 ns ahead on a level-11 net,
because within 400 um of its pin no ungated net is early enough.

=======  =============  =====  ==========  ============
Macro    Branch buffer  Cells  Clock, ns   Ahead, ns
=======  =============  =====  ==========  ============
L0       sg13g2_buf_4   10     1.842       0.450
L1       sg13g2_buf_8   9      1.884       0.408
L2       sg13g2_buf_8   10     1.919       0.373
L3       sg13g2_buf_8   10     1.987       0.305
L4       sg13g2_buf_8   11     2.289       0.003
L5       sg13g2_buf_8   7      1.874       0.418
L6       sg13g2_buf_4   10     1.856       0.436
L7       sg13g2_buf_8   9      1.915       0.377
G0       sg13g2_buf_8   9      1.870       0.422
G1       sg13g2_buf_4   9      1.907       0.385
=======  =============  =====  ==========  ============

Cells counts the cells from the ``clk`` port to the branch buffer's tap, and Ahead the lead on the
mean register arrival.

The measures at the tree stage
------------------------------

Each measure below names the group that it moves and what it was expected to gain, from the
breakdown above. All are in flow/cts.tcl and run right after the tree builder and its fanout split,
before the SRAM branches are tapped.

- Registers on leaves (54 registers, 2.073 to 2.19 ns). Every register on a net that also drives
  tree buffers goes behind a ``sg13g2_buf_4`` leaf of its own on that net, grouped by position
  within 150 um. Expected: one leaf stage later, about 0.15 ns, so the earliest register rises to
  the middle 98%'s lower end (2.17 ns on run 31).
- Clock gates beside their roots (S2 and the scalar shadow gate). A gate more than 50 um from the
  root buffer of its tree moves beside it, so that the long wire lies on the buffered free tree.
  Every gate drives one root buffer, which serves as the buffer beside the gate for a tree that
  spans several regions, so no gate is copied and the metal-only trial's netlist cut at each gate
  output is unchanged. Expected: S2's gate slew from 0.62 to about 0.13 ns, the other gates'
  figure, and its 54 registers into the middle, as run 29 showed on run 24's placement.
- Wide leaves (S1's leaves near the pixel ports). A leaf whose registers see more than 0.13 ns of
  slew at slow on the tree stage's estimates is mended by position: its buffer moves to the centre
  of its registers, and where they span more than 150 um the other groups get copies of the leaf
  buffer on the same parent. Where the parent has no room, the groups hang behind new leaf buffers,
  one stage later. The estimates read 0.21 ns where the routed extraction read 0.23 ns on run 31.
  Expected: the six S1 flops need no clock buffer from the ECO and arrive with S1's other
  registers, 2.20 to 2.28 ns on run 31, in place of 2.506 to 2.550 ns.
- Far SRAM taps (L4, and L6 and L0 when they fall short). A branch still under the lead window
  after the four rounds takes a relay buffer beside a tap up to 1,000 um away, which drives the
  long wire to the branch buffer, so that the wire loads no register net. Three rounds measure the
  relay's delay and pick the tap again. Expected: L4 into the window, where no tap within 400 um
  was early enough in five attempts.
- Spacing rule above the leaves (R34). After the stage's timing repair, every clock net that drives
  tree cells (635 nets in run 35) is routed at twice the spacing on Metal2 to Metal5. The rule is
  set after repair because repair_timing stops with ODB-0445 on a tree built with one. Leaves keep
  the default rule, since they carry most of the clock wire. Expected: no overflow; the flow has no
  crosstalk analysis, so the rule is the protection.
- Slew criterion. The stage ends by holding every register clock pin to 0.15 ns at slow on its own
  estimates, and fails otherwise. The SRAM lead stage's report holds the same limit on its result's
  extraction, and the ECO stops on it (below).

- The routed balance keeps the registers on leaves. It never moves a tree buffer or gate onto a
  net with registers, as it did onto five leaf nets in run 31, and an SRAM branch takes a leaf as
  its tap only if the leaf's registers stay within 0.15 ns of slew with the new stub, taken as
  twice its delay.

The stage adds 18 leaf buffers (``sg13g2_buf_4``) and 3 relays (``sg13g2_buf_8``) in run 35, 332 um2
in all, and copies no gate. After the tree stage the design area is 1,504,394 um2, 66% of the core
with the macros, against release 1.3's 1,504,247 um2 (run 31); the floorplan's utilization is
56.25% against 56.18%, from synthesis's 17 more flops (R31).

Buffer sizes stay the power plan's (``sg13g2_buf_4`` leaves, ``sg13g2_buf_8`` levels,
``sg13g2_buf_16`` roots); the breakdown showed no level short of drive once the registers were
off the level nets.

The tree stage's estimates now predict the routed arrivals closely. On run 33, the routed extraction
read each register 0.041 ns later than the tree stage's estimate, with a spread of 0.017 ns, and
each gate domain's mean 0.013 to 0.081 ns later.

Trials
------

Each trial ran the tree stage and routing at 8 threads, outside the flow, with the figures on the
routing stage's extraction at slow before any balance or ECO, and then the SRAM lead stage with
its balance. Run 33 used release 1.3's spare-cell database (run 31's placement). Synthesis then
kept the mirrored selects and colour bits apart (R31), which changed the netlist and the
placement, so run 34 and the development build (run 35) start from the new spare-cell database.
Run 34 had no far taps.

==========================================  ==============  ==============  ==============  ==============
Figure at slow, routing stage's extraction  Run 31 (1.3)    Run 33          Run 34          Run 35
==========================================  ==============  ==============  ==============  ==============
Registers above the leaves                  26              0               0               0
S2 gate's output slew                       0.675 ns        0.133 ns        0.130 ns        0.130 ns
Register clock pins, tree stage estimates   up to 0.21 ns   up to 0.126 ns  up to 0.126 ns  up to 0.126 ns
Register arrivals                           1.990-2.768 ns  1.929-2.306 ns  1.882-2.378 ns  1.892-2.397 ns
Skew                                        0.777 ns        0.378 ns        0.496 ns        0.505 ns
Middle 98%                                  2.116-2.483 ns  1.955-2.227 ns  1.900-2.272 ns  1.913-2.293 ns
==========================================  ==============  ==============  ==============  ==============

The gates beside their roots and the registers on leaves did what was expected of them: S2's
slew fell to the other gates' figure and its registers moved into the middle (1.954 to 1.992 ns in
run 33), and no register is left above the leaves. On the new placement the spread before the
balance is wider again (0.505 ns in run 35). Its late end is the free tree's leaves at the far
edge (up to 2.397 ns) and S1's groups that the wide-leaf step hung one stage later for want of
room on their parent (up to 2.340 ns). Its early end is whole gate domains whose trees the tree
builder's delay chains balance only coarsely, the scalar shadow and S7 trees at 1.892 to 1.968 ns.
The latest register is 2.40 ns before the balance, against 2.77 ns in run 31.

The SRAM lead stage of run 33 crashed in the detailed router's pin access (signal 11) in its
second round, the second detailed route of that session, once the tree nets carried their spacing
rule. Run 31 had made the same kind of second route without a rule, and clearing the rule of the
nets that the stage destroys did not help. The stage now runs each round in a session of its own,
the second from the first round's database and its extraction, which runs 34 to 37 passed.

The balance on the new tree
---------------------------

The SRAM lead stage then trims the tree in two rounds, each on its own extraction at slow. Its
moves are predicted by the stub model (flow/tree_balance.tcl), which missed by 30 to 40 ps a round
on the new tree: run 35's first round predicted 0.306 ns and measured 0.346 ns, and its second
round predicted 0.289 ns and measured 0.328 ns. The misses come from moves that change a buffer's
input slew, which the model does not see. In run 34, one second-round move of a level buffer onto
an earlier net took the output FIFO's entry 7 from 2.111 ns to 1.913 ns, 0.2 ns earlier, and it
became the earliest domain of the tree.

So the last round now balances by buffer size alone. Every tree buffer on the path of a register
below the window may take a smaller size in its place, which adds delay below it and keeps every
connection. Each size is tried with ``replace_cell``, measured at a register under the buffer and
put back, as the SRAM branches' sizes are, and the size that lowers the registers' distance outside
the window most without raising the predicted skew is kept. The window then ends at the latest
register, since no size makes a branch earlier. A leaf keeps its registers' clock pins within
0.15 ns at slow. The kept sizes are set after the incremental global route starts, so only the
resized buffers' nets are routed again.

Run 36 ran that second round on run 35's first-round database at 6 threads, outside the flow.
It resized 19 tree buffers to ``sg13g2_buf_4``: S7's root and four of its level buffers, the
regenerator's estimate root and two of its level buffers, two of S3's level buffers, the roots of
S1, S2, S8, the scalar shadow and one FIFO entry, and four level buffers of the free tree. Each
moved its registers 0.027 to 0.182 ns later.

===================================  =================  =================
Second round, on its own extraction  Run 35, moves      Run 36, sizes
===================================  =================  =================
Start                                0.346 ns           0.346 ns
Predicted                            0.289 ns           0.276 ns
Measured after routing               0.328 ns           0.281 ns
Register arrivals                    1.904 to 2.232 ns  1.988 to 2.269 ns
Mean register arrival                2.073 ns           2.100 ns
Register clock pin slew              up to 0.131 ns     up to 0.131 ns
SRAM clocks in the lead window       7 of 10            8 of 10
===================================  =================  =================

The sizes predicted the skew within 5 ps. The latest register rises to 2.269 ns, which leaves
0.23 ns under the plan's 2.5 ns for the ECO's diodes and the hand-off extraction, and the skew
leaves 19 ps under 0.3 ns. Leaf and level sizes stay the power plan's elsewhere.

Of the SRAM clocks, L4 stays outside the window in both runs (0.541 and 0.568 ns ahead): its
relay from the tree stage lands it 0.07 ns early on the routed layout. L6 left its relay for a
near tap in run 35's first round and stays 0.23 to 0.26 ns ahead. For both the stage found no tap
within 400 um of the branch buffer and no buffer size that brings the clock into the window
without raising the predicted skew, most likely because the nets there carry the far edge's
leaves, the latest of the tree; this was not traced further. L4's address and enable paths
read -0.36 ns of setup at slow before the ECO, because its clock is that early.

Run 37 is the development build of commit 96db973, with that second round in the flow, recorded
with ``--record``. Its SRAM lead stage, at 8 threads, repeated run 36's result to the last digit:
the same 19 sizes, 0.281 ns of skew, 1.988 to 2.269 ns, SRAM leads and register clock pin slew up
to 0.131 ns. Its ECO started at -0.357 ns of setup at slow and -0.019 ns of hold at fast, at L6's
``A_DIN[3]``, whose clock is the latest of the macros. Setup reached +0.116 and +0.120 ns after
the first and second rounds, but hold at that pin read -0.019 and -0.020 ns on each round's own
extraction, while the resizer's hold repair, on its estimates, read +0.052 ns and left it. The
third round changed nothing at that pin either, and the stage fails after its last round when a
target is still missed, so run 37 had no hand-off layout when this record was last written. The path must be mended where the estimate and the extraction part, or by an
explicit delay at that pin, before the release can be built.

The tree on the repaired RTL
----------------------------

Run 38 is the development build of the frame-end repairs (commit 8597989 and the flow commits
after it, up to 1a16901), at 8 threads in a clone of its own with an empty build folder. It
brought out two faults of the tree stage that the earlier placements had not shown.

- Six S1 data flops in the channel between G1 and G0 hung on a leaf whose ``sg13g2_buf_16`` stood
  above G0, 340 um from them. The placement estimate read 0.08 ns of slew there, but the routed
  net goes round the macro, and the SRAM lead stage's check stopped on 0.203 ns at slow. The tree
  stage now mends a leaf whose buffer stands more than 100 um from the centre of its registers as
  it mends a wide one, whatever its estimate. On run 38's placement that moved 42 leaves, 36 of
  them buffers moved to their registers and the rest split by position, and the stage's estimate
  of the register clock pin slew fell from 0.130 to 0.113 ns.
- The relay buffer's output net had the relay's own instance name, so the extraction's nodes on
  that net (``sram_clock_relay_1:37`` and the like) were read as pins of the instance and dropped,
  450 warnings on each read. The net now has a name of its own. Runs 36 and 37 had the same
  fault on L4's relay, which may explain why L4 stayed outside its window there.

==========================================  ==================  ==================
Figure at slow, own extraction              Run 37              Run 38
==========================================  ==================  ==================
Skew before any balance (routing stage)     0.505 ns (run 35)   0.395 ns
After the first round, measured             0.346 ns            0.331 ns
After the second round, predicted           0.276 ns            0.271 ns
Register clock pin slew after the stage     up to 0.131 ns      up to 0.124 ns
Mean register arrival                       2.100 ns            2.240 ns
SRAM clocks in the lead window              8 of 10             10 of 10
==========================================  ==================  ==================

Run 38's first round made ten moves and its second four sizes, among them the roots of S1, S7
and the R channel's S8. All ten SRAM clocks lead the mean register arrival by 0.322 to 0.497 ns
after the stage, L2 and L5 nearest the window's lower end. The hand-off figures of the tree are
check_clock_tree's in the release record.
