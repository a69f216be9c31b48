Release 1.3
===========

Release 1.3 is a base-layer release that recovers power without a change of function, latency,
throughput, outline, budgets, clocks, modes or cell list. Each pixel reads the four lattice SRAMs
of its tetrahedron instead of all eight, twelve clock gates hold the data flops of the pixel ranks
in empty cycles, the clock tree is built from ``sg13g2_buf_4`` leaves and ``sg13g2_buf_8`` levels,
and the SRAM lead stage balances the register branches of the routed tree before it sets the SRAM
clock leads (runs/power.rst). It is commit 37024f4 and the layout of run 31.

Record and clean run
--------------------

The figures were first recorded from a development build of the release flow: run 30,
``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on commit c3d6e1f, which reused the stages up to
routing that runs 24 and 27 had built from the same inputs, and built the SRAM lead stage and
everything after it. Its whole sign-off run and the trial's each gave SIGNOFF PASS with 30 checks
(a recording run does not judge the record). Its check_clock_tree failed on fanout: one clock net
had seven tree buffers and three antenna diodes from the ECO, and the check counted the diodes
both as loads and as registers. Sign-off's electrical check counts antenna diodes as
capacitance and not as fanout; check_clock_tree now does the same, and on run 30's final database
it passed with the listed misses skew, insertion and lead (tests/cases/README.rst).

Commit 37024f4 adds run 30's record (runs/signoff.csv, both configurations), that change to
scripts/check_clock_tree, run 30's figures in signoff/pending, and documents. No stage of the
flow and no sign-off check reads any of these files except check_clock_tree itself and the
record check.

``make signoff THREADS=8`` then ran once, without a stop, in a fresh clone of commit
37024f4 beside the project folder, whose build folder was an empty cache folder, so no
stage came from an earlier build. The clone lay where sign-off's ``lock`` check finds the locked
limits, bench and cases, and the check compared them. The clone stayed on that commit throughout.

Run 31 reproduced the development build exactly: the routing stage's extraction and guides, the
SRAM lead stage's log, line for line, and the final DEF, apart from its date line, equal run 30's.
``make signoff`` took 161 minutes. Its whole sign-off run of the block gave SIGNOFF PASS with
31 checks, the record included, because every recorded figure equalled run 30's. The trial's run
after it gave SIGNOFF PASS with 31 checks, its record included. ``make signoff`` itself ended
with status 0, since every own check passed or missed only on a row of signoff/pending.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - whole sign-off run of the block inside ``make signoff``
     - SIGNOFF PASS, 31 passed (record included)
   * - the trial's sign-off run inside ``make signoff``
     - SIGNOFF PASS, 31 passed (record included)
   * - ``signoff run --release`` (37024f4)
     - SIGNOFF PASS, 31 passed (record included)
   * - own scripts in ``make signoff``
     - check_cells (synthesized, spare-stage, post-CTS, ECO and routed netlists, and the trial's
       netlists), check_spare_cells after the spare stage, the tree, routing, the SRAM lead stage,
       the ECO and fill, check_spares, check_views, check_scan, check_reset_x, check_tm2,
       check_equiv, check_fifo and check_compare pass, each bad-input case of the last three
       fails as it must; check_clock_tree passes with the listed misses skew, insertion and lead

``signoff run signoff/renderer.toml --release -j 12`` ran in the same clone, still on commit
37024f4, once ``make signoff`` had ended, and read the database that ``make signoff`` built. Its
verdict line was ``SIGNOFF PASS renderer: 31 passed; not applicable: rebuilt, levels, faults``, the same
checks as the run inside ``make signoff`` with the same item counts, and the same figures.

The block's verdict lines inside ``make signoff``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    6 of 6 items passed, 36 s
   PASS  crossings    10 of 10 items passed, 114 s
   PASS  antenna      1 of 1 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 137 s
   PASS  bench        16 of 16 items passed, 138 s
   PASS  placement    3 of 3 items passed, 159 s
   PASS  electrical   19 of 19 items passed, 186 s
   PASS  grid         7 of 7 items passed, 188 s
   PASS  parasitics   3 of 3 items passed, 188 s
   PASS  corners      12 of 12 items passed, 189 s
   PASS  slack        39 of 39 items passed, 190 s
   PASS  macros       7 of 7 items passed, 204 s
   PASS  coverage     3 of 3 items passed, 240 s
   PASS  frozen       4 of 4 items passed, 278 s
   PASS  constrained  19 of 19 items passed, 338 s
   PASS  clocks       16 of 16 items passed, 338 s
   PASS  exceptions   3 of 3 items passed, 339 s
   PASS  sdc          23 of 23 items passed, 341 s
   PASS  routing      6 of 6 items passed, 537 s
   PASS  power        4 of 4 items passed, 590 s
   PASS  gatesim      24 of 24 items passed, 706 s
   PASS  ir           2 of 2 items passed, 716 s
   PASS  mutants      2 of 2 items passed, 830 s
   PASS  drc          3 of 3 items passed, 837 s
   PASS  rtl          7 of 7 items passed, 871 s
   PASS  lvs          10 of 10 items passed, 933 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS renderer: 31 passed; not applicable: rebuilt, levels, faults

Power
-----

Sign-off's ``power`` check on the final layout at typical, on the workload run, against release
1.2 (run 21). The tables are ``scripts/power_report --label "run 31" build/signoff/renderer`` on
run 31; release 1.2's columns are the same script on run 21 (runs/power.rst). The panel's figures
are scaled from the units' power to 1920x720 at 60 Hz, with about two thirds of the cycles valid
and one rebuild a frame.

=============  ===========  ===========
Component, mW  Release 1.2  Release 1.3
=============  ===========  ===========
total          57.46        40.03
internal       46.40        30.27
switching      11.05        9.74
leakage        0.02         0.02
clock          17.91        11.28
sequential     15.37        13.24
combinational  6.40         6.30
macro          17.78        9.20
=============  ===========  ===========

=============================  ======  =============  =============  ==========  ==========
Unit, mW                       Line    1.2, workload  1.3, workload  1.2, panel  1.3, panel
=============================  ======  =============  =============  ==========  ==========
clock buffers and gates        P2, P3  17.910         11.237         17.910      11.237
colour mapper, lattice macros  P1      17.664         9.088          17.391      8.881
colour mapper                  P3      7.312          6.467          7.254       6.416
compositor                     P3      5.275          4.372          5.233       4.337
power estimator                P3      2.204          1.952          2.187       1.937
gain filter                            1.577          1.560          1.577       1.560
regenerator and node datapath          1.084          1.092          0.009       0.009
pixel input                            1.093          1.074          1.084       1.065
output FIFO                            1.028          1.032          1.020       1.024
interpolator registers         P3      1.031          0.825          1.023       0.819
register port                          0.595          0.590          0.595       0.590
dither                         P3      0.298          0.261          0.295       0.259
other rows                             0.389          0.478          0.388       0.477
total                                  57.459         40.028         55.968      38.611
=============================  ======  =============  =============  ==========  ==========

"Line" names the measure of runs/power.rst that acts on the row: P1 the four-of-eight lattice
read, P2 the smaller tree buffers, P3 the rank clock gates. "Other rows" are the top-level
buffers, ties and fill, the hold buffers, the glyph macros, the registers, the SRAM pin buffers
and the spares. The goal of 49.0 mW (``[[goal]]`` on ``power_mw``) is met by 8.97 mW, and the
block draws 30.3% less than release 1.2 on the workload and 31.0% less on the panel's profile.

Timing against release 1.2
--------------------------

==================================  ====================  ====================
Figure (sign-off)                   Release 1.2 (run 21)  Release 1.3 (run 31)
==================================  ====================  ====================
setup at slow, func and shift       +0.117, +4.176 ns     +0.106, +4.243 ns
setup at typical and fast, func     +1.764, +2.462 ns     +1.701, +2.457 ns
hold at fast, func and shift        +0.046, +0.105 ns     +0.059, +0.066 ns
hold at slow and typical, func      +0.292, +0.133 ns     +0.287, +0.136 ns
port skew at slow, typical, fast    0.120, 0.080, 0.054   0.137, 0.097, 0.073 ns
largest clock-pin slew, typical     76 ps                 100 ps
mean clk arrival at slow            1.745 ns              2.157 ns
static IR drop, VDD and VSS         1.26, 1.43 mV         1.25, 0.81 mV
cell area without fill              1,020,732 um2         1,011,635 um2
logic cells after synthesis         40,552                40,116
==================================  ====================  ====================

The worst setup path at slow runs from the pixel input's ``line_count_before[1]`` into the node
datapath's ``write_i[3]``, and the worst hold path at fast from the register bridge's
``access_wdata[31]`` into glyph G1's data input. The ECO met its targets (+0.1 ns at slow, +0.03
ns at fast) after one round: its own extraction read +0.106 and +0.059 ns, as sign-off did. The
clock arrives 0.41 ns later than in release 1.2, because the tree of ``sg13g2_buf_4`` leaves and
``sg13g2_buf_8`` levels is slower; the port budgets count from that mean and the views carry it
(doc/integration.rst).

SRAM clock leads
----------------

The SRAM lead stage (flow/sram_lead.tcl) runs on the routed database with its own extraction at
slow. Each round first balances the register branches (flow/tree_balance.tcl) and then moves each
SRAM clock buffer whose lead lies outside 0.3 to 0.5 ns to the tap whose predicted lead is
nearest 0.4 ns with the predicted skew within its limit. Round 1 made 25 balance moves and moved
five SRAM clock buffers (L0, L1, L4, L6, G1); round 2, on the first round's own extraction, made
19 moves and moved G1 again, while no tap within 400 um brought L4 nearer the window. The stage
removed nine tree buffers left without loads and routed 76 nets again. The routed tree's skew at
slow went from 0.777 ns before the stage to 0.436 ns after round 1.

Each macro at slow before (route.odb, on the routing stage's extraction) and after the stage
(sram_lead.odb, on its own), from the stage's log and report. The lead is given against the mean
register arrival and against the mean of the macro's own registers: those that launch its address
and enable paths and those that capture its read data. The slacks are the worst setup path at
slow from A_DOUT to a register and from a launch register to A_ADDR, A_MEN, A_WEN or A_REN.

.. Generated by scripts/sram_lead_table from sram_lead.log and sram_lead.txt.
   Mean register arrival at slow: 2.270 ns before, 2.293 ns after.

.. list-table::
   :header-rows: 1

   * - Macro
     - Lead on the mean
     - On its launch registers
     - On its capture registers
     - Read setup
     - Address and enable setup
   * - L0
     - 0.289, 0.447 ns
     - 0.212, 0.377 ns
     - 0.244, 0.456 ns
     - +1.307, +1.537 ns
     - +0.169, +0.032 ns
   * - L1
     - 0.546, 0.404 ns
     - 0.469, 0.335 ns
     - 0.480, 0.327 ns
     - +1.404, +1.237 ns
     - +0.494, +0.623 ns
   * - L2
     - 0.349, 0.372 ns
     - 0.272, 0.303 ns
     - 0.304, 0.458 ns
     - +1.081, +1.314 ns
     - +0.491, +0.457 ns
   * - L3
     - 0.303, 0.306 ns
     - 0.226, 0.236 ns
     - 0.284, 0.417 ns
     - +1.213, +1.479 ns
     - +0.323, +0.309 ns
   * - L4
     - -0.356, 0.061 ns
     - -0.433, -0.008 ns
     - -0.174, 0.095 ns
     - +0.773, +1.083 ns
     - +1.221, +0.852 ns
   * - L5
     - 0.428, 0.419 ns
     - 0.351, 0.350 ns
     - 0.478, 0.439 ns
     - +1.389, +1.290 ns
     - +1.377, +1.377 ns
   * - L6
     - -0.130, 0.434 ns
     - -0.208, 0.364 ns
     - -0.134, 0.504 ns
     - +0.966, +1.449 ns
     - +1.114, +0.624 ns
   * - L7
     - 0.436, 0.378 ns
     - 0.359, 0.308 ns
     - 0.421, 0.502 ns
     - +1.357, +1.614 ns
     - +0.481, +0.520 ns
   * - G0
     - 0.464, 0.418 ns
     - 0.369, 0.391 ns
     - 0.415, 0.328 ns
     - +0.860, +0.842 ns
     - +1.285, +1.317 ns
   * - G1
     - 0.358, 0.383 ns
     - 0.267, 0.356 ns
     - 0.308, 0.292 ns
     - +0.642, +0.789 ns
     - +1.694, +1.737 ns

After the ECO, check_clock_tree on the final database with the hand-off extraction reads, at
slow in the functional mode:

=====  =================  ==================  ===================
Macro  Lead on the mean   On its launch regs  On its capture regs
=====  =================  ==================  ===================
L0     0.450 ns           0.382 ns            0.456 ns
L1     0.408 ns           0.339 ns            0.327 ns
L2     0.372 ns           0.304 ns            0.460 ns
L3     0.305 ns           0.236 ns            0.418 ns
L4     0.003 ns           -0.065 ns           0.060 ns
L5     0.418 ns           0.349 ns            0.437 ns
L6     0.436 ns           0.368 ns            0.507 ns
L7     0.376 ns           0.308 ns            0.501 ns
G0     0.421 ns           0.393 ns            0.331 ns
G1     0.385 ns           0.357 ns            0.293 ns
=====  =================  ==================  ===================

Nine of ten leads lie in the plan's window; lattice L4 does not, and stands in signoff/pending.
What limits it: L4 sits at the south edge, where the leaves at the lattice capture flops are the
free tree's latest, and in the second round no tap within reach lowered its clock without raising
the predicted skew. The other limit is the address path: moving L0's clock 0.16 ns earlier left
its address and enable paths +0.032 ns of setup at slow before the ECO, which the ECO then
repaired (sign-off's worst setup path, +0.106 ns, lies elsewhere). A larger lead for L0 would take
slack that its address paths need.

Metal-only trial
----------------

``make signoff`` built the trial on the release layout. eco/trial.patch applied as it stands; the
stage took nine spares (``check_spare_cells: 1107 spares as listed, 9 used``), among them
``spare_c49_sdfrbpq_2_1`` for ``u_registers/late_swap_once_reg``, whose clock pin joined leaf net
``clknet_5_25_0_clk_regs`` 16.9 um away, and routed 18 nets again. No cell was added, removed,
moved or resized (sign-off's ``frozen``: 0 changes to base layers, pins, outline and ports).
Setup at slow +0.106 ns and hold at fast +0.059 ns, as on the base; at the changed register setup
1.680 ns and hold 0.281 ns (the flow's own build/trial/flow/timing.txt). Power on the workload
40.04 mW. The trial's sign-off run gave SIGNOFF PASS, 31 passed (record included).

DRC with the extra rules
------------------------

``signoff run signoff/renderer_drc.toml --only drc --out FOLDER -D flow=FOLDER -j 4`` ran once on
the release GDS of run 31, in a run of its own beside ``make signoff``, which had written the GDS
and did not read the output folder. The configuration has the main one's limits with the kit's
extra rules turned on. It gave ``PASS drc 3 of 3 items passed, 2534 s``: the GDS holds every
shape and cell of the database, and the deck ran 862 KLayout rules with no marker. Density was not
checked, as sign-off's note says. There is no marker to fix or list.

What failed or went unchecked
-----------------------------

- check_clock_tree passes only with three listed misses (signoff/pending): skew 0.478 ns against
  0.3 ns, latest register 2.550 ns against 2.5 ns, and lattice L4's lead of 0.003 ns against 0.3
  to 0.5 ns. ``make signoff`` therefore ends with status 0 only because those rows are listed.
- The release commit differs from the development build's commit c3d6e1f in check_clock_tree's
  handling of antenna diodes, in the record and in documents; no stage and no sign-off check but
  ``record`` reads them. Run 30's own check_clock_tree failed on fanout before that change.
- Sign-off's ``rtl`` proves 5,702 of 6,017 registers' next states; the rest rest on 64 random
  runs of 20,000 cycles.
- The views check's largest hold difference, 0.108 ns at ``scan_out[4]`` at slow, is within
  0.012 ns of its tolerance.
- The ECO's three-round limits for setup and antennas were not reached in this run.
- Density was not checked by sign-off's main run, as in every release.
