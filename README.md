# Renderer

The always-on overlay and ambient tone renderer of the cluster display driver, one flat block on
IHP SG13G2 at 140 MHz under the fab's approved cell list. It takes one 36-bit pixel per cycle,
draws telltale sprites from two glyph SRAMs, maps the colour through a 9x9x9 lattice split over
eight SRAMs with tetrahedral interpolation, dithers to 30 bits and hands the pixel on 12 cycles
later. Between frames it rebuilds the lattice from a colour matrix, tone curves and an ambient
gain that the frame's own power estimate caps. The plan is doc/plan.rst, the ports and registers
are in doc/interface.rst, the review of the plan is doc/design_review.rst, and what chip
integration needs is in doc/integration.rst.

![Routed layout](runs/layout.png)

**Release 1.0 is commit 15760bd: `signoff run --release` gives SIGNOFF PASS** (29 checks, run 15,
runs/release.rst). The block is still not signed off as the project defines it,
because one of the project's own scripts fails: scripts/check_clock_tree misses the plan's skew
and SRAM lead goals (signoff/pending).

## Targets

Measured on release 1.0 (run 14 in runs/runs.rst, commit 15760bd), built by `make signoff`
from a clean checkout, by the whole `signoff run` and the project's own checks, unless the row
says otherwise.

| Target | Specification | Measured | Met |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C, 5% OCV, 0.2 ns uncertainty | 140 MHz (7.1428 ns), slack >= 0 | +0.145 ns (func), +3.974 ns (shift); the kit's newer cell Liberty reads -0.074 ns (below) | yes |
| Hold at fast, 50 ps uncertainty | slack >= 0 | +0.080 ns (func and shift) | yes |
| Register-port clock and scan shift | 25 MHz functional, 20 MHz shift, asynchronous to clk | both modes timed; shift setup +3.97 ns at slow; crossings bounded to 7.0 ns and listed | yes |
| Port budgets | 2.9 / 3.2 / 3.6 / 20 ns, 40% elsewhere | sdc check passes; port skew 0.077 ns | yes |
| Pixel latency, transfer to transfer | at most 12 cycles | 12 (bench `workload`) | yes |
| Throughput | 1 pixel a cycle | 1.000 (bench `workload`) | yes |
| Outline | near 3:2, 56% starting utilization, fixed at freeze | die 1872.48 x 1258.74 um (1.49:1, 2,356,965 um2, in the locked range), 56.08% at the floorplan | yes |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | routing check passes, check_tm2 reads no TopMetal2 shape | yes |
| Static IR drop | within 3% a rail | 0.13% (1.55 mV), fed at the TopMetal1 pins | yes |
| Approved cell list | no instance off the list | 0 in the synthesized, post-CTS, ECO and routed netlists (check_cells) | yes |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | no pin over its limit at any corner; every SRAM pin cell within 57.8 um of its pin (check_floorplan) | yes |
| Clock-pin slew | 150 ps at typical | 82 ps at most (sign-off `clocks`) | yes |
| DRC and LVS | kit decks, no waiver | pass, pass (DRC without the kit's extra rules) | yes |
| Size | about 32,000 cells | 38,596 logic cells at four slots | over the plan |
| Clock tree (plan's goals, check_clock_tree) | skew 0.3 ns, insertion 2.5 ns, SRAM clocks 0.3 to 0.5 ns early | skew 0.322 ns, insertion 2.04 ns at most, SRAM clocks 0.158 to 0.505 ns early (L3, L4, L5 and L1 outside) | no |

Power on the workload is 57.1 mW at the typical corner. Coverage is 99.5% of lines and 99.0% of branches, and the
mutant check catches 30 of 30 and 20 of 20. Gate-level simulation of the synthesized and routed
netlists, equivalence of the routed netlist, the RTL check and the crossing check pass. The scan
shift through all nine chains, the four-state reset check, the hand-off views check and the
equivalence of the rewritten units with the frozen RTL pass.

## Closed and open

Closed in this release:

- Lattice floorplan: the lattice stands in two rows along the north and south edges with every
  pin edge facing the open core, and every SRAM pin cell is placed at its pin
  (runs/floorplan-arrangements.rst). No SRAM capacitance limit is broken, and global route has
  no overflow.
- Port cones and setup: `out_ready` reaches no clock-gate enable, the pixel markers reach the
  counters through the input register only (runs/port-cones.rst), and the ECO stage repairs the
  routed database (runs/eco.rst).
- Hand-off views: GDS, LEF, Liberty for three corners, routed and supply-pin netlists, SPEF for
  three corners, SDC per mode and the cell list, built by `make views` and checked by
  scripts/check_views.

Open, each in signoff/pending with its figure:

- check_clock_tree: skew 0.322 ns against 0.3 ns, and lattice clocks L3, L4 and L5 0.158 to
  0.281 ns ahead and L1 0.505 ns against 0.3 to 0.5 ns, after three attempts
  (runs/clock-tree.rst). Insertion (2.04 ns against 2.5 ns) and fanout are met.

The RTL was frozen and then reopened once, for the port cones, the register module and the
rebuild's copy edge (doc/plan.rst, section RTL freeze).

Sign-off reads its own copy of an earlier revision of the cell Liberty, while the flow and the
views read the kit's, which reads about 0.1 ns slower at the slow corner. The fast SRAM Liberty
is at -55 C against the cells' -40 C, and the extraction rules are nominal, scaled by 1.12 and
0.88 for the slow and fast corners, so figures at those corners are estimates.

Weak points that the checks do not show:

- Sign-off's slow-corner setup of +0.145 ns rests on its own Liberty copy. With the kit's own
  revision, flat timing of run 14's layout read -0.074 ns on five endpoints inside `clk`
  (doc/integration.rst).
- The output FIFO rewrite is covered by the bench and mutants only, not by equivalence, and
  the start-of-frame copy still reaches the shadow clock-gate enables from `in_sof` (design
  review F7).
- Runs 14 and 15 reused one build: run 15 is run 14's clean build with the ECO and later stages
  run again after the ECO change of commit f664833 (runs/release.rst).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: reference-model self-check, bench, coverage and mutants, flow through placement with the floorplan check, four-state reset check, early sign-off |
| `make place` | synthesis, floorplan and placement, each from its checkpoint |
| `make finish views` | clock tree, routing, extraction, ECO, fill, GDS and the hand-off views (build/views) with their check |
| `make signoff` | everything above, the project's own checks and the whole sign-off run |

Stages rebuild when the content of an input changes. Results go to build/, which can be a link
to a cache folder. `signoff run signoff/renderer.toml -D flow=FOLDER` judges another run of the
flow.

## Tools

The machine's `signoff` command is the sign-off, and only its SIGNOFF PASS signs the block off.
The flow also needs Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3
and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs the Debian packages it needs and stops
on a missing tool.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file, top `renderer` |
| tb/ | self-checking bench, twelve runs |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated cases and the bad inputs the own checks were seen to fail on |
| constraints/ | one SDC a mode, `func` and `shift` |
| flow/ | Yosys and OpenROAD scripts, one a stage |
| scripts/ | cell list and the project's own checks |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table, records, the release record and the layout picture |
| doc/ | plan, interface, design review, integration notes |
