Runs
====

One row for each run of the flow that decided something. WNS and hold are at the slow and fast
corners in the functional mode; "sign-off" means the whole ``signoff run``, the other stages are
the flow's own reports on estimated parasitics. Cell area is standard cells without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - GR overflow
     - DRC
     - Cell area
   * - 1, eight slots
     - 363efca with uncommitted flow
     - GDS
     - -13.36 ns (``rst_n`` to ``reg_ack``), -4.11 ns in ``clk``, global route
     - -269 ns
     - -0.20 ns
     - 0
     - 0 router markers
     - 
   * - 2, four slots
     - 19d2caa
     - clock tree
     - -0.56 ns
     - -11.65 ns
     - +0.05 ns
     - 
     - 
     - 
   * - 3, long ranks split
     - 9f9bb68
     - sign-off
     - -0.370 ns
     - 25 endpoints, -2.47 ns
     - -0.114 ns (``scan_in[2]``)
     - 0
     - pass (main and extra rules)
     - 939,630 um2
   * - 4, capture flops at the pins
     - 9f9bb68
     - global route
     - -0.40 ns after the tree
     - -29.7 ns
     - +0.19 ns
     - 60
     - 
     - 

   * - 5, sign-off fixes
     - 9f9bb68, flow of the commit "Flow fixes from the first whole sign-off run"
     - sign-off
     - -0.394 ns
     - 31 endpoints, -4.91 ns
     - +0.103 ns
     - 0
     - pass (main rules)
     - 1,026,020 um2
   * - 6, lattice in rows
     - b94e0f2
     - global route, no tree
     - -0.873 ns (before repair)
     - -25.3 ns
     - -0.025 ns
     - 0
     - 
     - 850,152 um2
   * - 7, wide pair channels
     - b94e0f2
     - global route, no tree
     - -0.839 ns (before repair)
     - -24.0 ns
     - -0.184 ns
     - 0
     - 
     - 856,533 um2
   * - 8, rows, glyph pair west
     - b94e0f2
     - routing, sign-off timing
     - -0.429 ns
     - 33 endpoints, -6.83 ns
     - +0.051 ns
     - 0
     - 0 router markers
     - 
   * - 9, balanced clock levels
     - b94e0f2
     - routing, sign-off timing
     - -0.281 ns
     - 24 endpoints, -2.73 ns
     - +0.136 ns
     - 0
     - 0 router markers
     - 
   * - 10 and 13, clock branch balance
     - b94e0f2
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
   * - 11, ECO stage
     - b94e0f2
     - ECO, sign-off timing
     - -0.182 ns
     - 5 endpoints, -0.44 ns
     - +0.136 ns
     - 0
     - 0 router markers, 7 open nets
     - 
   * - 12, no port buffers
     - b94e0f2
     - placement
     - 
     - 
     - 
     - 
     - 
     - 
   * - 14, clean build
     - 5f6a6fc
     - sign-off
     - +0.145 ns
     - 0
     - +0.081 ns
     - 0
     - pass (main rules)
     - 1,000,812 um2
   * - 15, release 1.0
     - f664833 (flow), 15760bd (record)
     - sign-off
     - +0.145 ns
     - 0
     - +0.080 ns
     - 0
     - pass (main rules)
     - 1,002,102 um2
   * - 16, release 1.0 on the kit's Liberty
     - 15760bd (layout of run 15)
     - sign-off
     - -0.074 ns
     - -0.164 ns
     - +0.049 ns
     - 0
     - pass (main rules)
     - 1,002,102 um2
   * - 17, synthesis trials
     - 65ac933 (kept netlist)
     - placement
     - -0.022 ns
     - -0.022 ns
     - +0.017 ns
     - 
     - 
     - 857,048 um2
   * - 18, clean build
     - 7634bf6
     - sign-off
     - -0.064 ns
     - -0.064 ns
     - +0.096 ns
     - 0
     - pass (main rules)
     - 1,013,867 um2
   * - 19, release 1.1
     - 65ac933 (flow), 781980e (record)
     - sign-off
     - +0.072 ns
     - 0
     - +0.053 ns
     - 0
     - pass (main rules)
     - 1,005,981 um2
   * - 20, ECO rounds
     - caafba1 (routed database), ECO in rounds
     - ECO, sign-off slack only
     - +0.120 ns
     - 0
     - +0.053 ns
     - 
     - 0 router markers
     - 
   * - 21, release 1.2
     - 69d6095 (flow), 3a1bf7f (release)
     - sign-off, and the metal-only ECO trial's sign-off
     - +0.117 ns
     - 0
     - +0.046 ns
     - 0
     - pass (main rules)
     - 1,020,732 um2 with 14,914 um2 of spares
   * - 22, SRAM lead stage on run 21's routed database
     - 69d6095 (layout), flow of the working tree
     - SRAM lead stage and one ECO round
     - +0.119 ns (ECO's own extraction)
     - 0
     - +0.083 ns (ECO's own extraction)
     - 
     - 0 router markers
     - 1,020,687 um2 with 14,914 um2 of spares
   * - 23, clock tree buffers
     - 69d6095 (placement), flow of the working tree
     - clock tree, four buffer choices
     - +0.01 to +0.10 ns (estimates)
     - 
     - 
     - 
     - 
     - 
   * - 24, power recovery
     - fc72880 (development build)
     - sign-off (fails ``rtl`` only), own checks
     - +0.115 ns
     - 0
     - +0.041 ns
     - 0
     - pass (main rules)
     - 1,011,913 um2 with 15,412 um2 of spares
   * - 25, clock trees of the gated netlist
     - fc72880 (spare-cell database of run 24)
     - clock tree, seven variants
     - -0.09 to +0.06 ns (estimates)
     - 
     - 
     - 
     - 
     - 
   * - 26, register branches balanced
     - fc72880 (routed and spare-cell databases of run 24), flow of the working tree before
       0281131
     - SRAM lead stage with one balance round, two stub models; tree with ``sg13g2_buf_16``
       throughout, routed
     - -0.40 ns (``buf_16`` tree at global route)
     - 
     - 
     - 
     - 
     - 
   * - 27, power recovery, record
     - 3290568 (development build)
     - sign-off, own checks, trial
     - +0.120 ns
     - 0
     - +0.081 ns
     - 0
     - pass (main rules)
     - 1,011,700 um2 with 15,412 um2 of spares
   * - 28, clean run of the record commit
     - 8004070 (clean checkout, empty build folder)
     - SRAM lead stage, stopped in its second round
     - 
     - 
     - 
     - 0
     - 
     - 
   * - 29, gates beside their tree roots
     - fc72880 (spare-cell database of run 24), tree stage of 3290568 with the gates moved
     - routing
     - -0.01 ns (tree stage, estimates)
     - 
     - +0.19 ns (tree stage)
     - 0
     - 
     - 
   * - 30, record of the release flow
     - c3d6e1f (development build)
     - sign-off, own checks, trial
     - +0.106 ns
     - 0
     - +0.059 ns
     - 0
     - pass (main rules)
     - 1,011,635 um2 with 15,412 um2 of spares
   * - 31, release 1.3
     - 37024f4 (clean checkout, empty build folder)
     - sign-off, own checks, trial
     - +0.106 ns
     - 0
     - +0.059 ns
     - 0
     - pass, and pass with the extra rules
     - 1,011,635 um2 with 15,412 um2 of spares
   * - 32, gates beside their roots, balanced
     - 37024f4 (SRAM lead stage on run 29's routed database)
     - SRAM lead stage
     - 
     - 
     - 
     - 0
     - 
     - 
   * - 33, tree built to the plan, release 1.3's placement
     - 37024f4 with the tree stage of 178f5b5 (run 31's spare-cell database)
     - routing, SRAM lead stage to its second route
     - -0.58 ns, global route
     - -8.88 ns
     - -0.06 ns
     - 0
     - 0 router markers
     - 
   * - 34, tree built to the plan, new placement
     - 178f5b5 without far SRAM taps
     - SRAM lead stage, a session a round
     - -0.66 ns, global route
     - -10.07 ns
     - -0.13 ns
     - 0
     - 0 router markers
     - 
   * - 35, development build
     - 178f5b5 with the SRAM lead stage in two sessions
     - SRAM lead stage, stopped in the ECO
     - -0.363 ns before the ECO
     - 
     - -0.021 ns before the ECO
     - 0
     - 0 router markers
     - 
   * - 36, balance by buffer size
     - 96db973 (second round on run 35's first-round database)
     - SRAM lead stage
     - 
     - 
     - 
     - 0
     - 0 router markers
     - 
   * - 37, development build
     - 96db973
     - ECO round 3, stopped with the session
     - +0.120 ns before round 3
     - 
     - -0.020 ns before round 3
     - 0
     - 0 router markers
     - 
   * - 38, development build of the frame-end repairs
     - 8597989, flow up to 1a16901 (clean clone, stages restarted where the flow changed)
     - sign-off, own checks, trial
     - +0.067 ns
     - 0
     - +0.039 ns
     - 0
     - pass
     - 1,021,430 um2 with 15,909 um2 of spares

Run 5's whole sign-off run failed only ``slack`` (setup at the slow corner) and ``electrical``
(SRAM read-data capacitance and slew); its figures are in runs/signoff.csv. Against run 3,
``crossings`` passes with every crossing listed, ``rtl`` passes now that synthesis keeps state
encodings, ``antenna`` passes after the second antenna round, and hold moved from -0.114 ns to
+0.103 ns with the larger hold margin. Setup got 0.02 ns worse, and placement read -0.361 ns against -0.026 ns. The worst
paths now start at the pixel ports, behind the port buffers that placement adds; no run separated
the buffers from the commit's other changes.

Runs 6 to 13 ran the flow of the working tree on the frozen netlist while the floorplan, the
tree and the ECO stage were changed, and each went only as far as the table says. Run 14 is
``make signoff`` from a clean checkout with the reopened RTL. Its whole sign-off run met setup
and hold in both modes and failed on the slew at two lattice address pins, one register clock
pin's slew at typical, two pending rows that nothing failed under any more, and the record.
Run 15 is the release run (runs/release.rst).

Run 16 is the whole sign-off run of release 1.0's layout once sign-off read the kit's cell
Liberty. Run 17 compared six netlists at placement, which skip synth's generic ABC pass in
different sets of units, and its row is the netlist that was kept. Runs 18 and 19 are ``make signoff``
from clean checkouts with empty build folders. Run 18 missed setup by 0.064 ns and failed the
antenna check on one net, and run 19 is release 1.1 (runs/release-1.1.rst). Run 17's placements
ran at 4 threads, and runs 18 and 19 at 8. Run 20 ran the ECO in rounds at 4 threads on a routed
database of commit caafba1, and sign-off ran only ``slack`` and ``antenna`` on it (both pass).
Run 21 is release 1.2 (runs/release-1.2.rst), ``make signoff`` at 8 threads from a clean checkout
with the spare cells, the ECO in rounds and the metal-only ECO trial (runs/metal-eco-trial.rst).
Run 22 ran the SRAM lead stage twice on a copy of run 21's routed database at 3 threads, and the
ECO on each result. Its row is the second build, whose clock tree passed check_clock_tree after
the ECO (runs/clock-tree.rst). No fill, views or sign-off ran on it.

Run 23 ran the clock-tree stage alone on run 21's spare-cell database with four choices of tree
buffers, and estimated their power on placement parasitics (runs/power.rst). Run 24 is ``make
signoff SIGNOFF_FLAGS=--record THREADS=8`` in a development build of the power-recovery RTL; its
sign-off run failed only ``rtl``, on 37 registers that synthesis merged or removed, which passed
once they were listed as retimed (``--only rtl`` on the same layout), and check_clock_tree missed
skew and insertion. Run 25 ran the clock-tree stage alone on run 24's spare-cell database with
other buffers, moved taps, and moved and copied clock gates, to find the cause of the skew.
Run 26 ran the SRAM lead stage with one round of register-branch balancing on run 24's routed
database, at 4 and 8 threads, with two stub models, and routed a tree of ``sg13g2_buf_16`` on run
24's spare-cell database at 4 threads; its figures are clock arrivals on each stage's own
extraction (runs/power.rst). Run 27 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in the
development build of commit 3290568, which reused run 24's stages up to routing, since their
inputs were unchanged, and built the rest; it recorded both configurations' figures. Run 28 is
``make signoff THREADS=8`` in a fresh clone of commit 8004070 with an empty build folder. Its
routing stage's extraction equals run 24's apart from the date line, and the SRAM lead stage's
first round made run 27's 24 moves, but at move 15 of the second round it chose another tap of
equal predicted cost. The stage looped over its units in the order of their handles, which are
memory addresses. Run 28 was stopped there, and commit 4d1cc8f orders the loops by name.
Run 29 ran the tree stage with each clock gate moved beside its tree's root, and routing, at 4
threads on run 24's spare-cell database, outside the flow (runs/power.rst). Run 30 is ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` in the development build of commit c3d6e1f, which reused the stages up
to routing that run 27 had taken from run 24, and built the rest with the ordered balance; it recorded both
configurations' figures. Its check_clock_tree failed on the fanout of one clock net, ten loads of
which three were antenna diodes from the ECO, which sign-off's electrical check does not count as
fanout; the check now sets diodes aside and passed on the same database with the listed misses
(tests/cases/README.rst). Run 31 is ``make signoff THREADS=8`` in a fresh clone of the record commit 37024f4 with
an empty build folder, the release run (runs/release-1.3.rst). Run 32 ran that commit's SRAM lead
stage at 4 threads on run 29's routed database, outside the flow (runs/power.rst).

Runs 33 to 36 built the tree of release 1.4 (runs/clock-tree.rst, from section Release 1.3's tree by
group). All ran at 8 threads except run 36 (6 threads), and outside the flow except run 35. Run 33
ran the new tree stage and routing on run 31's spare-cell database and the SRAM lead stage on the
result, which crashed in its second detailed route (signal 11). Run 34 ran the same tree stage,
without far SRAM taps, on the spare-cell database of the new synthesis, and the SRAM lead stage with
a session a round. Run 35 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in the development
build of commit 178f5b5 with the two-session SRAM lead stage, stopped in the ECO once run 36 had
shown the better balance. Run 36 ran the second round of the SRAM lead stage with balance by buffer
size on run 35's first-round database. Run 37 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8``
in the development build of commit 96db973, which reuses run 35's stages up to routing; its ECO
was in its third round, with hold at L6's ``A_DIN[3]`` still at -0.020 ns, when the session that
ran it ended, and it has no result beyond that.

Run 38 is the development build of the frame-end repairs: ``make finish views THREADS=8`` in a
fresh clone of commit 8597989 with an empty build folder, on another machine, then again from the
stage that changed after each flow commit pulled into the clone: from spares (the plan's 64
clusters), from the tree stage (far leaves, the relay's net name) and from the ECO (hold on the
extraction, the later rounds' margin, the setup target), and finally ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` (runs/release-1.4.rst).

Records: first-pass.rst (runs 1 and 2), synthesis-slots.rst (slot count), capture-flops.rst
(run 4), port-cones.rst (RTL changes after run 5), floorplan-arrangements.rst (runs 6 and 7),
clock-tree.rst (runs 8 to 10, 13, 22 and 33 to 38), eco.rst (runs 9, 11, 15, 18 to 21 and 38), port-buffers.rst
(run 12), release.rst (run 15), liberty-revision.rst (runs 16 to 19), release-1.1.rst (run 19), release-1.2.rst and
metal-eco-trial.rst (runs 21, 24, 27 and 31), power.rst (runs 23 to 27, 29, 30 and 32), release-1.3.rst (runs 30 and 31), release-1.4.rst (run 38).
