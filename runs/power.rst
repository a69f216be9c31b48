Power
=====

Release 1.2 signs off at 57.46 mW on the workload at the typical corner. The block is always on
in the cluster, so we broke that figure down before changing anything, estimated each measure
from the breakdown, and built only those worth 1 mW or more. The tables below come from
``scripts/power_report`` on the sign-off run's own files (``power/instances.tsv``,
``report.json`` and the workload's ``activity/activity.tcl``).

Release 1.2 breakdown
---------------------

Source: release 1.2, commit 3a1bf7f, run 21, ``build/signoff/renderer`` of the clean
``make signoff`` (``scripts/power_report build/signoff/renderer``).

Workload profile
~~~~~~~~~~~~~~~~

The workload case is six frames of 192 x 72 pixels with 24 idle cycles after each line, a
rebuild blanking after each frame, and its register traffic. From its activity:

=====================================  ==============
Share of the 138,896 cycles            Value
=====================================  ==============
valid pixel at the input port          0.597
valid at each of the 13 ranks          0.597
valid at the output port               0.597
line blanking (432 lines x 24 cycles)  0.075
vertical blanking and register setup   0.328
lattice rebuilds                       7 (one per 19,800 cycles)
lattice L0 to L7 reads a cycle         0.597 each
lattice L0 to L7 writes a cycle        0.0032 to 0.0063
glyph G0 reads, writes a cycle         0.0041, 0.0007
glyph G1 reads, writes a cycle         0.0032, 0.0006
=====================================  ==============

Line blanking and vertical blanking are taken from the case's geometry, the rest from the
activity. Every valid pixel reads all eight lattice macros.

By component
~~~~~~~~~~~~

=============  =====
Component      mW
=============  =====
total          57.46
internal       46.40
switching      11.05
leakage        0.02
clock          17.91
sequential     15.37
combinational  6.40
macro          17.78
=============  =====

By unit
~~~~~~~

Synthesis flattens the hierarchy, so a unit's row holds the cells that kept its name: its
registers, macros, clock gates and most of its logic. The interpolator's logic carries the colour
mapper's name, and only its registers have a row of their own. Clock buffers and every clock
gate are one row.

The panel column scales the workload's figures to the 1920 x 720 panel at 60 Hz: pixel units
by the valid share (0.592 on the panel), the regenerator and the lattice writes by the rebuild
rate (one a frame, 0.0085 of the workload's rate), and the rest not at all.

=============================  =========  ========  =========  ===========  ========
Unit                           Instances  Internal  Switching  Workload mW  Panel mW
=============================  =========  ========  =========  ===========  ========
clock buffers and gates        1,673      11.802    6.106      17.910       17.910
colour mapper, lattice macros  904        17.655    0.008      17.664       17.391
colour mapper                  11,019     4.566     2.744      7.312        7.254
compositor                     9,683      4.177     1.096      5.275        5.233
power estimator                3,872      1.743     0.460      2.204        2.187
gain filter                    4,335      1.575     0.002      1.577        1.577
pixel input                    1,085      1.018     0.074      1.093        1.084
regenerator and node datapath  5,870      0.827     0.255      1.084        0.009
interpolator registers         128        0.981     0.049      1.031        1.023
output FIFO                    2,922      0.949     0.078      1.028        1.020
register port                  1,021      0.591     0.003      0.595        0.595
dither                         172        0.256     0.041      0.298        0.295
compositor, glyph macros       228        0.117     0.000      0.117        0.116
top-level buffers, ties, fill  74,905     0.030     0.078      0.108        0.108
hold buffers                   1,078      0.041     0.037      0.078        0.078
registers                      9,901      0.054     0.007      0.064        0.064
SRAM pin buffers               414        0.015     0.006      0.022        0.022
spares                         1,080      0.000     0.000      0.000        0.000
total                          130,290                         57.459       55.968
=============================  =========  ========  =========  ===========  ========

What the breakdown shows:

- The lattice macros take 17.66 mW, 26.2 pJ a read at 0.597 reads a cycle each. Half of these
  reads return a word that S7 never selects.
- The clock tree takes 17.91 mW. Every tree and leaf buffer is ``sg13g2_buf_16``: 344 leaf buffers
  of the register tree alone take 9.16 mW, about 27 uW each, to drive at most eight flops.
- A clocked ``sg13g2_sdfrbp_2`` whose output never moves still takes about 6.1 uW (the mean of the
  222 flops of run 21 whose Q never toggled), so the clock pins of the pixel ranks cost power in
  the 40% of cycles that hold no pixel.
- The regenerator is 1.08 mW on the workload and nearly nothing on the panel, because the workload
  rebuilds the lattice 117 times as often as the panel does. None of the measures relies on it.
- The workload's input holds its data in empty cycles (``in_data`` toggles about 0.5 times a bit
  in each valid cycle and not in between), so no rank's logic toggles in an empty cycle once the
  rank before it holds.

Measures
--------

Each expected saving was computed from the figures above before the measure was built.

.. list-table::
   :header-rows: 1

   * - Line
     - Measure
     - Expected saving
     - Basis
     - Built
   * - P1
     - Four of eight lattice macros enabled a pixel
     - 8.7 mW
     - 17.53 mW of lattice reads, half of them unused
     - yes
   * - P2
     - Clock tree leaves on ``sg13g2_buf_4``, tree levels on ``sg13g2_buf_8``
     - 8.1 mW
     - clock-tree stage on release 1.2's placement with run 21's activity (run 23): 57.5 mW
       with the 1.2 tree, 49.4 mW with these buffers
     - yes
   * - P3
     - Clock gates on the pixel data ranks, enable = valid of the rank before
     - 2.5 to 3 mW
     - about 1,020 data flops outside the valid chain and the SRAM capture flops, 6.1 uW each,
       idle 40% of cycles, plus the gated leaf buffers
     - yes
   * - P4
     - Held multiplier and interpolator operands in an empty rank
     - under 0.1 mW beyond P3
     - with S7 gated the operands hold; the workload's input holds in empty cycles anyway
     - by P3 only
   * - P5
     - Downsizing off the critical paths in the routed ECO
     - under 0.3 mW
     - the approved list has no drive 1, so most logic is already at its smallest; only
       ``sg13g2_buf_8`` and ``sg13g2_buf_4`` logic cells (0.23 mW together) can shrink
     - no, under 1 mW

Expected total: 57.46 - 8.7 - 8.1 - 2.5 = about 38 mW against the goal of 49.0 mW.

Clock tree buffers (run 23)
---------------------------

We ran the clock-tree stage (``flow/cts.tcl``) on release 1.2's spare-cell database with
different tree buffers, and estimated the power of each result with OpenSTA on placement
parasitics and run 21's activity. The same estimate on release 1.2's own ``cts.odb`` gives 57.5 mW,
within 0.1 mW of sign-off's 57.46 mW on the routed layout.

====================  ===========  =============  =====================  ==================  ===============
Leaf, level buffers   Power (est)  Clock buffers  Mean register arrival  Setup after repair  Design area um2
====================  ===========  =============  =====================  ==================  ===============
buf_16, buf_16 (1.2)  57.5 mW      17.5 mW        1.70 ns                +0.10 ns            1,513,260
buf_4, buf_16         50.7 mW      10.8 mW        1.80 ns                +0.01 ns            1,501,286
buf_4, buf_8          49.4 mW      9.5 mW         1.88 ns                +0.04 ns            1,494,971
buf_4, buf_4          49.4 mW      9.4 mW         2.33 ns                +0.01 ns            1,504,880
====================  ===========  =============  =====================  ==================  ===============

Design area is the stage's ``report_design_area``, macros included. Clock buffer power counts every
instance named for the clock tree. The leaf and level buffers are set in ``flow/cts.tcl``
(``CTS_LEAF_BUFFER``, ``CTS_TREE_BUFFER``, ``CTS_SPLIT_BUFFER``). We took ``sg13g2_buf_4`` at the
leaves and ``sg13g2_buf_8`` at the levels, because ``sg13g2_buf_4`` at the levels as well saved
nothing more and added 0.45 ns of insertion delay against the plan's 2.5 ns.

Result (run 24)
---------------

Run 24 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a development build of commit
fc72880 (RTL of the twelve rank gates and the four-of-eight lattice read, the tree on
``sg13g2_buf_4`` leaves and ``sg13g2_buf_8`` levels, the SRAM lead stage). Sign-off's ``power``
reads 40.12 mW on the workload at typical, 30.2% under release 1.2 and under the goal of 49.0 mW
(``goals`` passes). The tables are ``scripts/power_report build/signoff/renderer`` on that run.

=============  =============  ============
Component      Release 1.2    Run 24
=============  =============  ============
total          57.46          40.12
internal       46.40          30.36
switching      11.05          9.75
leakage        0.02           0.02
clock          17.91          11.35
sequential     15.37          13.24
combinational  6.40           6.32
macro          17.78          9.20
=============  =============  ============

=============================  ======  =============  ================  ==========  =============
Unit                           Line    1.2, workload  Run 24, workload  1.2, panel  Run 24, panel
=============================  ======  =============  ================  ==========  =============
clock buffers and gates        P2, P3  17.910         11.301            17.910      11.301
colour mapper, lattice macros  P1      17.664         9.088             17.391      8.881
colour mapper                  P3      7.312          6.467             7.254       6.416
compositor                     P3      5.275          4.389             5.233       4.354
power estimator                P3      2.204          1.952             2.187       1.937
gain filter                            1.577          1.560             1.577       1.560
regenerator and node datapath          1.084          1.092             0.009       0.009
pixel input                            1.093          1.074             1.084       1.066
output FIFO                            1.028          1.032             1.020       1.024
interpolator registers         P3      1.031          0.825             1.023       0.819
register port                          0.595          0.590             0.595       0.590
dither                         P3      0.298          0.261             0.295       0.259
other rows                             0.389          0.489             0.388       0.488
total, mW                              57.459         40.120            55.968      38.703
=============================  ======  =============  ================  ==========  =============

"Other rows" are the glyph macros, hold buffers, SRAM pin buffers, register file, fill, ties and
top-level buffers. Run 24 has 31% more hold buffers (1,414 against 1,078), which take 0.06 mW more.

====  ==========================================  ===========  ==========================
Line  Measure                                     Expected     Measured
====  ==========================================  ===========  ==========================
P1    four of eight lattice macros a pixel        8.7 mW       8.58 mW
P2    tree on ``buf_4`` leaves, ``buf_8`` levels  8.1 mW       6.61 mW, with P3's gates
P3    rank clock gates                            2.5 to 3 mW  2.23 mW in the gated units
====  ==========================================  ===========  ==========================

A comment edit in flow/sram_lead.tcl made the same build run its back end again from the SRAM
lead stage before the trial. The new GDS equals run 24's record for record, apart from the dates
of its library and structure records, so the flow repeats at 8 threads.

Each pixel now reads exactly four lattice macros (the reads a cycle of L0 to L7 add up to 2.388,
four times the valid share). The tree's saving is 1.5 mW short of the estimate on release 1.2's
netlist, because the rank gates put more of the tree under gates with trees of their own. On the
panel's profile the block takes 38.70 mW against 55.97 mW.

Area: synthesis of the merged RTL gives 40,126 instances and 1,170,022 um2 against 40,562 and
1,173,815 um2 for release 1.2 (``synth_stat.txt``). The twelve gates and the corner decode cost
about 600 um2, and ABC's mapping of the changed units came out smaller, so the floorplan check reads
56.18% against 56.35% (cells 791,496 um2).

Clock tree after the power changes (runs 24 and 25)
----------------------------------------------------

Run 24 is the development build of the power-recovery RTL (twelve rank gates, four-of-eight lattice
read) with the ``sg13g2_buf_4`` leaves and ``sg13g2_buf_8`` levels. Setup and hold closed, but the
routed tree misses two of the plan's goals that release 1.2 met:

======================  =============  =========================  ======
check_clock_tree, slow  Release 1.2    Run 24                     Goal
======================  =============  =========================  ======
skew, ``clk``           0.277 ns       0.784 ns                   0.3 ns
insertion, latest       1.96 ns        2.774 ns                   2.5 ns
======================  =============  =========================  ======

On the routed layout the middle 98% of the registers arrive within 0.37 ns (2.116 to 2.483 ns).
The extremes are whole gated ranks: the S1 rank of the compositor arrives first (from 1.990 ns)
and its S2 rank last (up to 2.768 ns). The placer leaves each clock gate near its enable, up to
400 um from the flops that it serves, and a rank's flops span up to 750 x 390 um, so the tree
under a rank gate differs in depth from the free tree.

Run 25 ran the clock-tree stage alone on run 24's spare-cell database to find the cause. Figures
are check_clock_tree's on placement estimates at slow, before routing:

======================================================  ========  ===============  ===========
Tree on the power-recovery netlist                      Skew      Latest register  Setup after
======================================================  ========  ===============  ===========
``buf_16`` leaves and levels (release 1.2's buffers)    0.329 ns  1.974 ns         +0.06 ns
``buf_16`` leaves, ``buf_8`` levels                     0.478 ns  2.216 ns         +0.06 ns
``buf_8`` leaves and levels                             0.383 ns  2.136 ns         +0.04 ns
``buf_4`` leaves, ``buf_8`` levels (run 24)             0.442 ns  2.257 ns         +0.05 ns
run 24's buffers, leaves and gates moved to other taps  0.485 ns  2.301 ns         -0.00 ns
``buf_8`` leaves and levels, moved taps                 0.431 ns  2.208 ns         +0.04 ns
run 24's buffers, gates copied per 150 um of registers  0.346 ns  2.257 ns         -0.09 ns
run 24's buffers, gates at their registers' centre      0.442 ns  2.257 ns         +0.05 ns
======================================================  ========  ===============  ===========

Release 1.2's own tree read 0.248 ns in the same way. Even release 1.2's buffers miss 0.3 ns on
the gated netlist, so the rank gates, not the buffer sizes, move the skew. Moving each branch to a
free-tree net with a better arrival (three rounds, up to 48 moves a round) made it worse, because
every move loads another net. Copying each gate for every 150 um of its registers and placing the
copies at their parts' centres cut the skew by a fifth and put all ten SRAM clocks in their window
on estimates, but it added 219 gates (about 6,750 um2, twice the job's area budget) and lost
0.14 ns of setup at this stage. Moving each gate to its registers' centre without copies changed nothing on estimates, while the routed layout shows the S2 gate driving its tree's root with a 0.676 ns slew, which only a routed trial can judge. Routed at 4 threads, the moved gates gave 0.726 ns of skew and 2.679 ns at the latest register against 0.777 and 2.768 ns for run 24's own routed tree (both on the routing stage's extraction, before the SRAM lead stage and the ECO), so the gate's place is not the main cause. None of these changes went into the flow.

Register branches balanced on the routed layout (runs 26 and 27)
-----------------------------------------------------------------

Grouped by the clock gate that each register lies behind, run 24's routed layout (sign-off's
extraction at slow) shows where the spread comes from:

================================================  =========  ==============  ==============================
Registers                                         Count      Arrival         Cause
================================================  =========  ==============  ==============================
behind the compositor's S2 gate                   54         2.712-2.774 ns  gate 174 um from its tree's root, 0.675 ns slew
on the free tree                                  1,119      1.991-2.471 ns  level-5 nets with flops on them (1.99-2.05 ns), leaves at the lattice capture flops (2.43-2.47 ns)
behind the other 137 gates                        4,667      2.025-2.443 ns
================================================  =========  ==============  ==============================

Every other gate stands within 25 um of its tree's root but the scalar shadow gate (112 um, 0.284
ns slew). The tree builder balances the gated trees on placement estimates, which do not see the
gate's drive into a long wire. flow/tree_balance.tcl, sourced by the SRAM lead stage, moves the
clock input of a tree buffer or gate whose registers lie outside a 0.27 ns window to another net
of the same gate domain (plan, Clocks and resets). Run 26 tried it in one round on run 24's routed
database, measured on the stage's own extraction at slow before the ECO:

=================================================  =====  =========  ========
Stub model, one round                              Moves  Predicted  Measured
=================================================  =====  =========  ========
0.1 ps a um on every net, stubs up to 400 um       10     0.340 ns   0.486 ns
by driver (below), stubs up to 400 um              19     0.320 ns   0.439 ns
=================================================  =====  =========  ========

The first model missed because a stub's load costs more on a weak driver: a net on
``sg13g2_buf_4`` read 0.6 ps a um (its slew went from 0.07 to 0.21 ns), one on ``sg13g2_buf_8``
0.05 to 0.12 ps. The second still missed by 0.12 ns, mostly on long stubs and on branches of
several hundred registers, whose error reaches every register below them. The flow therefore
takes stubs up to 300 um, branches of at most 200 registers, and a second round on the first
round's own extraction.

Run 26 also routed the tree with release 1.2's ``sg13g2_buf_16`` at every leaf and level on run 24's
spare-cell database (4 threads, routing stage's extraction): 0.616 ns of skew with the S2 rank again
last (2.288 to 2.351 ns, gate slew 0.527 ns) and the other registers within 1.735 to 2.141 ns. The
buffer sizes are not the cause, and the smaller buffers stay.

Run 29 tried the cause at the tree stage: right after the tree is built, each clock gate whose
tree root stands more than 50 um away moves beside it, before the stage's legalisation and
repair. Two gates moved, S2 by 52 um and the scalar shadow gate by 105 um (their roots moved
further during the rest of run 24's flow). Routed at 4 threads on run 24's spare-cell database,
on the routing stage's extraction at slow and before any balance or ECO:

==================  ===================  ===================
Figure              Run 24, routed       Run 29, routed
==================  ===================  ===================
S2 rank             2.712 to 2.774 ns    2.151 to 2.204 ns
S2 gate's slew      0.675 ns             0.134 ns
skew, all clk       0.777 ns             0.577 ns
middle 98%          2.116 to 2.483 ns    2.088 to 2.427 ns
==================  ===================  ===================

The S2 rank moves to the middle, and the rest of the spread lies on the free tree (1.950 to
2.527 ns). This change is not in the flow: with it the tree stage and everything after would have
to be built and recorded again. Whether it and the balance reach 0.3 ns has not been run.


Result of the release flow (run 27)
-----------------------------------

Run 27 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in the development build of commit
3290568, whose SRAM lead stage balanced the register branches in two rounds. Sign-off's
``power`` reads 40.05 mW on the workload at typical, 30.3% under release 1.2 and 8.95 mW under
the goal of 49.0 mW. The tables are ``scripts/power_report --label "run 27"
build/signoff/renderer`` on run 27. The clean run of the release is still to come.

=============  ===========  ===========
Component, mW  Release 1.2  Run 27     
=============  ===========  ===========
total          57.46        40.05
internal       46.40        30.28
switching      11.05        9.76
leakage        0.02         0.02
clock          17.91        11.30
sequential     15.37        13.24
combinational  6.40         6.30
macro          17.78        9.20
=============  ===========  ===========

=============================  ======  =============  =============  ==========  ==========
Unit, mW                       Line    1.2, workload  27, workload   1.2, panel  27, panel 
=============================  ======  =============  =============  ==========  ==========
clock buffers and gates        P2, P3  17.910         11.262         17.910      11.262
colour mapper, lattice macros  P1      17.664         9.088          17.391      8.881
colour mapper                  P3      7.312          6.467          7.254       6.416
compositor                     P3      5.275          4.373          5.233       4.338
power estimator                P3      2.204          1.952          2.187       1.937
gain filter                            1.577          1.560          1.577       1.560
regenerator and node datapath          1.084          1.092          0.009       0.009
pixel input                            1.093          1.074          1.084       1.065
output FIFO                            1.028          1.032          1.020       1.024
interpolator registers         P3      1.031          0.825          1.023       0.819
register port                          0.595          0.590          0.595       0.590
dither                         P3      0.298          0.261          0.295       0.259
other rows                             0.389          0.478          0.388       0.477
total                                  57.459         40.053         55.968      38.637
=============================  ======  =============  =============  ==========  ==========

The balanced tree costs nothing measurable against run 24 (40.05 against 40.12 mW): its two
rounds made 41 moves, removed eight tree buffers that had lost their loads and routed 73 clock
nets again.


Release 1.3 (runs 30 and 31)
----------------------------

Run 30 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in the development build of commit
c3d6e1f, whose balance orders its loops by name; run 31 is the clean ``make signoff`` of the
release commit 37024f4. Sign-off's ``power`` reads 40.03 mW on the workload at typical in both
(run 27: 40.05 mW), 38.61 mW on the panel's profile, and 8.97 mW under the goal. The tables by
component and by unit against release 1.2 are in runs/release-1.3.rst.

The balance's two rounds on run 30's routed tree made 25 and 19 moves. The routed skew at slow went
from 0.777 ns to 0.436 ns after the first round, and the second round predicted 0.364 ns. After
the ECO, check_clock_tree reads 0.478 ns and a latest register of 2.550 ns on the hand-off
extraction (run 27: 0.480 and 2.546 ns). The ends are the same three groups as in run 27: one S3
register on a ``sg13g2_buf_16`` leaf at 2.073 ns, the S2 rank up to 2.476 ns, and six S1 data
flops behind the ECO's register clock buffers at 2.506 to 2.550 ns.

Run 32 ran the SRAM lead stage of commit 37024f4 at 4 threads on run 29's routed database, whose
clock gates stand beside their tree roots, outside the flow. Before the stage the routed skew at
slow read 0.577 ns (0.777 ns without the move). The first round made 18 balance moves and its own
extraction read 0.389 ns (0.436 ns in run 30); the second made 10 moves and predicted 0.342 ns,
and moved L4 to a tap predicted at 0.103 ns ahead. No ECO, extraction of the result or sign-off
ran on it. The move is worth about 0.05 ns after the balance and does not reach the plan's 0.3 ns
alone. The earliest predicted registers are again on the S3 rank's ``sg13g2_buf_16`` leaves
(2.061 ns), and the latest on a leaf of the regenerator's ``estimate_used`` gate (2.402 ns).
