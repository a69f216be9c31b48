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

![Spare clusters of release 1.2, marked in red](runs/spares.png)

**Release 1.2 is commit 3a1bf7f: `signoff run --release` gives SIGNOFF PASS (31 checks) on the
kit's cell Liberty, revision 0.1.4, with 1,080 spare cells in the base layers** (run 21,
runs/release-1.2.rst). Its layout was built by one `make signoff` from a clean checkout of commit
69d6095, and the same run built the metal-only ECO trial on it, whose own configuration gave
SIGNOFF PASS, 31 checks (runs/metal-eco-trial.rst). Release 1.1 (commit 781980e, run 19) had the same
function and no spare cells. Release 1.0 (commit 15760bd, run 15) passed on the flow-scripts
platform's copy of the Liberty, revision 0.1.3, and misses setup at slow by 0.074 ns on the kit's
revision (run 16).

The sign-off verdict is the `signoff` command's. The plan also sets goals for the clock tree that
the command does not judge, and scripts/check_clock_tree measures them: three lattice SRAM clocks
lead the registers by less than 0.3 ns or more than 0.5 ns (signoff/pending). Because that own
script fails, the block is not signed off as the project defines it.

## Release 1.3, in development

Release 1.3 recovers power without a change of function, latency or throughput: each pixel reads
the four lattice SRAMs of its tetrahedron instead of all eight, twelve clock gates hold the data
flops of the pixel ranks in empty cycles, and the clock tree is built from smaller buffers. Its
goal is 49.0 mW on the workload at typical, against release 1.2's 57.46 mW (runs/power.rst).

A development build of commit 3290568 (run 27, `make signoff SIGNOFF_FLAGS=--record THREADS=8`)
recorded both configurations' figures in runs/signoff.csv. Its whole sign-off run gave SIGNOFF
PASS with 30 checks (the record is not judged in a recording run), and the trial's run on its
layout gave SIGNOFF PASS as well. A clean `make signoff` of commit 8004070, which holds that
record (run 28), repeated run 27 through routing and the balance's first round, but in the second
round it took another move of equal predicted cost, because the stage looped over clock-tree
objects in the order of their handles' addresses. Commit 4d1cc8f orders them by name; two runs of
the balance on the same database then gave the same moves. Run 28 was stopped there. The record
must now be made again from a development build of 4d1cc8f's flow before the clean
`make signoff` and `signoff run --release` of release 1.3, none of which has run.

| Figure | Release 1.2 (run 21) | Run 27 | Goal or limit |
|---|---|---|---|
| Power on the workload at typical | 57.46 mW | 40.05 mW | 49.0 mW |
| Power on the panel's profile (scaled) | 55.97 mW | 38.64 mW | |
| Setup at slow, func | +0.117 ns | +0.120 ns | 0 |
| Hold at fast, func | +0.046 ns | +0.081 ns | 0 |
| Utilization at the floorplan | 56.35% | 56.18% | 56.0 +/- 0.5% |
| Latency, throughput (bench) | 12, 1.000 | 12, 1.000 | 12, 1 |
| Clock skew at slow (check_clock_tree) | 0.277 ns | 0.480 ns | 0.3 ns |
| Latest register at slow (check_clock_tree) | 1.96 ns | 2.546 ns | 2.5 ns |
| SRAM clocks ahead of the registers | 7 of 10 in 0.3 to 0.5 ns | 9 of 10, L4 0.029 ns | 0.3 to 0.5 ns |

The clock gates on the pixel ranks head trees of their own, which the tree builder balances on
placement estimates. On the routed layout the compositor's S2 gate, 174 um from its tree's root,
put its flops 0.47 ns behind the mean (run 24: skew 0.784 ns, latest register 2.774 ns). The SRAM
lead stage now also balances register branches on the routed extraction, in two rounds
(flow/tree_balance.tcl), which brought the skew to 0.480 ns and the latest register to
2.546 ns. Both still miss the plan's goals and stand in signoff/pending with their cause, as does
lattice L4's lead.

Run 27's sign-off proves 5,702 of 6,017 registers' next states against the RTL; the rest, among
them 37 registers that synthesis merged or removed and that both configurations list under
`[[retimed]]`, rest on random runs (release 1.2's run proved 6,014 of 6,032). Its metal-only trial
took nine spares and changed no cell (runs/metal-eco-trial.rst). The kit's DRC deck with its extra
rules passes on run 27's GDS (`signoff run signoff/renderer_drc.toml --only drc`, 3 of 3 items,
862 rules, 46 minutes), as on release 1.2's.

## Targets

Measured on release 1.2 (run 21, flow commit 69d6095, release commit 3a1bf7f) by the whole
`signoff run` and the project's own checks, unless the row says otherwise.

| Target | Specification | Measured | Met |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C, 5% OCV, 0.2 ns uncertainty | 140 MHz (7.1428 ns), slack >= 0 | +0.117 ns (func), +4.176 ns (shift), kit Liberty 0.1.4 | yes |
| Hold at fast, 50 ps uncertainty | slack >= 0 | +0.046 ns (func), +0.105 ns (shift) | yes |
| Register-port clock and scan shift | 25 MHz functional, 20 MHz shift, asynchronous to clk | both modes timed; crossings bounded to 7.0 ns and listed | yes |
| Port budgets | 2.9 / 3.2 / 3.6 / 20 ns, 40% elsewhere | sdc check passes; port skew 0.120 ns | yes |
| Pixel latency, transfer to transfer | at most 12 cycles | 12 (bench `workload`) | yes |
| Throughput | 1 pixel a cycle | 1.000 (bench `workload`) | yes |
| Outline | near 3:2, 56% starting utilization, fixed at freeze | die 1872.48 x 1258.74 um (1.49:1, 2,356,965 um2, in the locked range), 56.35% at the floorplan | yes |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | routing check passes, check_tm2 reads no TopMetal2 shape | yes |
| Static IR drop | within 3% a rail | 0.12% (1.43 mV), fed at the TopMetal1 pins | yes |
| Approved cell list | no instance off the list | 0 in the synthesized, spare-stage, post-CTS, ECO and routed netlists, spares included (check_cells) | yes |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | no pin over its limit at any corner | yes |
| Clock-pin slew | 150 ps at typical | 76 ps at most (sign-off `clocks`) | yes |
| DRC and LVS | kit decks, no waiver | pass, pass (DRC without the kit's extra rules) | yes |
| Size | about 32,000 cells | 40,552 logic cells after synthesis at four slots | over the plan |
| Spare cells (plan, Spare cells) | about 1% to 2% of the logic area, every cell within 150 um of each type | 1,080 cells, 14,914 um2 (1.88%), farthest cell 141.5 um outside the glyph pin channel (check_spares) | yes |
| Metal-only ECO trial | base layers, pins, outline and ports of the release unchanged | 0 cells added, removed, moved or resized, 6 spares used, 22 nets with new wires; setup +0.117 ns, hold +0.046 ns; trial's sign-off SIGNOFF PASS | yes |
| Clock tree skew and insertion (plan's goals, check_clock_tree) | 0.3 ns, 2.5 ns | 0.277 ns, 1.96 ns at most | yes |
| SRAM clock lead (plan's goal, check_clock_tree) | 0.3 to 0.5 ns ahead of the registers | glyph 0.41 and 0.42 ns and lattice L0, L1, L2, L4, L5 0.356 to 0.498 ns, but L3 0.173, L7 0.168, L6 0.513 ns | no |

Power on the workload is 57.5 mW at the typical corner. Coverage is 99.5% of lines and 99.0% of
branches, and the mutant check catches 30 of 30 and 20 of 20. Gate-level simulation of the
synthesized and routed netlists, equivalence of the routed netlist, the RTL check, the crossing
check and the frozen check of the ECO against the routed database pass. The scan shift through
all nine chains, the four-state reset check, the hand-off views check, the equivalence of the
rewritten units with the frozen RTL and the side-by-side run of the frozen and current output
FIFOs pass.

`make check-compare` runs the whole block of release 1.2 (commit 3a1bf7f) and the current RTL side
by side in one Verilator model. Both copies get the same inputs in every cycle: each bench case's
stimulus, once with `out_ready` high and once under random backpressure, and three seeds of 200,000
cycles of random traffic with resets. Every output port is compared at every falling `clk` edge,
except `out_data` while `out_valid` is low, which the interface does not specify. `reg_rdata` is
compared in every cycle, since both copies hold it between accesses. The check stands in for a
proof of the coming clock gating of the pixel ranks and four-of-eight lattice read enable. Run as
`make check-compare THREADS=2` on commit 424dfb0, whose RTL is the release's, it passed with
1,710,086 cycles and 275,737 pixels out, taking 45 s, and it failed on
tests/cases/compare_wrong_vertex.patch. It runs in `make signoff` and in `make ci`. On the power-recovery RTL it passed with the same
1,710,086 cycles and 275,737 pixels out, and the wrong-vertex case, rewritten for the new path
decode, failed 9 of 19 runs.

## Closed and open

Closed in release 1.2:

- The base layers carry 60 clusters of spare gates and reset scan flops, with their inputs tied
  low, placed after scan stitching and compared with the spare stage's list at the end of every
  later stage (doc/plan.rst, Spare cells). The routed list is a hand-off view
  (build/views/renderer_spares.tsv), and doc/integration.rst says how a chip ECO uses it.
- A metal-only ECO stage (flow/metal_eco.tcl, `make trial`) makes a change from a patch in eco/ on
  the released final database with spares and metal alone. Its trial change is not shipped
  (runs/metal-eco-trial.rst).
- The routed ECO times each round's result on its own extraction and repairs again until setup
  reaches +0.1 ns at slow and hold +0.03 ns at fast, and fails after three rounds otherwise. In
  run 21 its own figure after one round, +0.117 ns, equalled sign-off's (runs/eco.rst).
- Diodes and routing repeat until the antenna check is clean, or the ECO fails after three
  rounds. Run 21 needed two, and the failure after three was seen on a copy with a stricter
  Metal4 rule (runs/eco.rst).
- `make ci` ends with `ci: N passed, M failed` and fails when a check fails.

Open, in signoff/pending with its figure (run 27):

- check_clock_tree_skew: 0.480 ns against 0.3 ns. The middle 98% of the registers lie within
  0.26 ns. The ends are one leaf of the compositor's S3 rank, the S2 rank, whose gate stands
  174 um from its tree's root and drives it with a 0.68 ns slew, and five S1 data flops beside the
  pixel ports that the ECO gave clock buffers of their own for slew. The balance's model
  predicted 0.325 and 0.374 ns for its two rounds, and the layout read 0.436 and 0.448 ns before
  the ECO (runs/power.rst).
- check_clock_tree_insertion: latest register 2.546 ns against 2.5 ns, those five S1 flops.
- check_clock_tree_lead: nine SRAM clocks lead by 0.313 to 0.442 ns, lattice L4 by 0.029 ns,
  against 0.3 to 0.5 ns. No tap within 400 um brought L4 nearer without raising the predicted
  skew.

The RTL was reopened after the freeze for the port cones, the register module and the rebuild's
copy edge (doc/plan.rst, section RTL freeze), and again for the power recovery, which
`make check-compare` holds to release 1.2 at every port.

The fast SRAM Liberty is at -55 C against the cells' -40 C, and the extraction rules are nominal,
scaled by 1.12 and 0.88 for the slow and fast corners, so figures at those corners are estimates.

Weak points that the checks do not show:

- Hold at fast has 0.046 ns to spare at lattice L3's data input, and the trial's change came
  within 0.059 ns at the changed register (runs/metal-eco-trial.rst).
- The ECO's own timing has equalled sign-off's in runs 20 and 21 only, both from one placement.
- A spare flop is clocked from a leaf net of the tree, so the skew that it sees is that leaf's.
  The metal-only stage stops where hold cannot be met, because the approved list has no delay
  cell and a buffer chain would need more spares than a cluster holds.
- The start-of-frame copy still reaches the shadow clock-gate enables from `in_sof` (design
  review F7).
- The FIFO comparison and the release comparison are simulations, not proofs. The release
  comparison holds `scan_en` and `test_mode` low.
- A second routed ECO round that has to repair can stop with RSZ-0074, as a round started from
  release 1.2's eco_1.odb did in its first setup repair (runs/eco.rst).
- The metal-only stage has no antenna repair. OpenROAD inserted no jumper on the routed database,
  so the stage stops on a changed net over the ratio (runs/metal-eco-trial.rst).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: reference-model self-check, bench, coverage and mutants, flow through placement with the floorplan check, four-state reset check, FIFO comparison, comparison with release 1.2's block, early sign-off |
| `make place` | synthesis, floorplan and placement, each from its checkpoint |
| `make finish views` | spare cells, clock tree, routing, extraction, the SRAM clock lead stage, ECO, fill, GDS and the hand-off views (build/views) with their check |
| `make trial` | the metal-only ECO trial: eco/trial.patch on a copy of the sources, its synthesis, the change list and the change on the final layout (build/trial) |
| `make signoff` | everything above, the project's own checks, the whole sign-off run, then the trial and its own sign-off run |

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
| signoff/ | sign-off configurations (the block and the trial), locked limits, open items |
| eco/ | the trial change for the metal-only ECO stage, a patch that is not shipped |
| runs/ | run table, records, the release record and the layout picture |
| doc/ | plan, interface, design review, integration notes |
