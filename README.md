# Renderer

The always-on overlay and ambient tone renderer of the cluster display driver, one flat block on
IHP SG13G2 at 140 MHz under the fab's approved cell list. It takes one 36-bit pixel per cycle,
draws telltale sprites from two glyph SRAMs, maps the colour through a 9x9x9 lattice split over
eight SRAMs with tetrahedral interpolation, dithers to 30 bits and hands the pixel on 12 cycles
later. Between frames it rebuilds the lattice from a colour matrix, tone curves and an ambient
gain that the frame's own power estimate caps. The plan is doc/plan.rst, the ports and registers
are in doc/interface.rst, the review of the plan is doc/design_review.rst, and what chip
integration needs is in doc/integration.rst.

![Floorplan of release 1.3: macros, pin groups, units and spare clusters](runs/floorplan.png)

![Routed layout of release 1.3](runs/layout.png)

![Spare clusters of release 1.3, marked in red](runs/spares.png)

**Release 1.3 is commit 37024f4: `signoff run --release` gives SIGNOFF PASS (31 checks, the record
included) on the kit's cell Liberty, revision 0.1.4, at 40.03 mW on the workload against the goal
of 49.0 mW** (run 31, runs/release-1.3.rst). Its layout was built by one uninterrupted `make signoff THREADS=8` from a
clean checkout of that commit with an empty build folder, after a development build of the same
flow (run 30) had recorded both configurations' figures in runs/signoff.csv. The same run built
the metal-only ECO trial on the release layout, whose own configuration gave SIGNOFF PASS with 31
checks (runs/metal-eco-trial.rst). Release 1.3 has the function, ports, outline, budgets, clocks, modes
and cell list of release 1.2 (commit 3a1bf7f, run 21, 57.46 mW); release 1.1 is commit 781980e
(run 19) and release 1.0 commit 15760bd (run 15).

The sign-off verdict is the `signoff` command's. The plan also sets goals for the clock tree that
the command does not judge, and scripts/check_clock_tree measures them: the tree's skew, its
latest register and lattice L4's clock lead miss the plan's goals (signoff/pending). The script
passes only with those three listed misses, so the block is not signed off as the project defines
it.

## Floorplan

The floorplan picture is drawn from release 1.3's final DEF by `make floorplan-picture`
(flow/floorplan_picture.py). The eight lattice macros stand in two rows along the north and south
edges, L0 to L3 and L4 to L7, each row with a gap of about 146 um at its centre. The glyph macros
G0 and G1 sit on the west edge at mid-height, with the compositor's glyph channel between them.
Pixels enter on the west edge above G0 and leave on the east edge at mid-height. The register
port, the sensor pins, the clocks and the resets share the north gap, and the scan ports and
`test_mode` the south gap. The compositor fills the south-west quarter, the colour mapper the band
above L5 to L7 with its capture flops along both macro rows, the regenerator the centre, and the
register file spreads over the centre and north. The gain filter holds the north-west corner and
the power estimator the north-east, and the output FIFO lies at the east edge next to the output
pins. The 64 spare clusters of the current flow (62 in release 1.3) are spread on a grid over the
core.

## Release 1.4, in progress

Release 1.4 builds the gated clock tree to the plan's goals at the tree stage, so that the routed
balance and the SRAM lead stage only trim it. The record of the work is runs/clock-tree.rst (from
section Release 1.3's tree by group), and the measures are:

- The tree stage (flow/cts.tcl) hangs every register on a leaf, moves each clock gate beside its
  tree's root, mends the leaves whose registers spread over several regions, taps a late SRAM
  branch through a relay buffer from up to 1,000 um away, and routes the clock nets above the
  leaves at twice the spacing, since the flow has no crosstalk analysis. It fails on a register
  clock pin over 0.15 ns at slow.
- The SRAM lead stage runs each of its two rounds in a session of its own, and its last round
  balances by buffer size alone, measured with `replace_cell`.
- The routed ECO adds nothing to a clock net and stops on a register clock pin over 0.15 ns at
  slow.
- Synthesis keeps the mirrored vertex selects and the lowest colour bits apart (R31), and the
  hand-off views add an early copy of each timing model for hold (R32).

On the same routing stage's extraction the tree's skew before any balance fell from 0.777 ns
(run 31) to 0.378 ns on release 1.3's placement (run 33), and is 0.505 ns on the new synthesis's
placement (run 35). After the SRAM lead stage it read 0.328 ns with the balance's moves in both
rounds (run 35) and 0.281 ns with sizes in the last round (run 36), with the latest register at
2.269 ns. Those are the stage's own figures before the ECO; the hand-off figures, timing, power and
the trial come with the development build of commit 96db973 (run 37) and then with the clean run.
Run 37's ECO met setup but not hold at lattice L6's data input `A_DIN[3]` (-0.020 ns at fast on
its own extraction after two rounds), which the resizer's estimate reads as met, so it had no
hand-off layout when this page was last written.

## Release 1.3

Release 1.3 recovers power without a change of function, latency or throughput: each pixel reads
the four lattice SRAMs of its tetrahedron instead of all eight, twelve clock gates hold the data
flops of the pixel ranks in empty cycles, and the clock tree is built from smaller buffers. The
SRAM lead stage balances the register branches of the routed tree in two rounds before it sets
the SRAM clock leads (flow/tree_balance.tcl, flow/sram_lead.tcl). The measures and their expected
savings were computed from a breakdown of release 1.2 before they were built (runs/power.rst).

| Figure | Release 1.2 (run 21) | Release 1.3 (run 31) | Goal or limit |
|---|---|---|---|
| Power on the workload at typical | 57.46 mW | 40.03 mW | 49.0 mW |
| Power on the panel's profile (scaled) | 55.97 mW | 38.61 mW | |
| Clock, sequential, combinational, macro | 17.91, 15.37, 6.40, 17.78 mW | 11.28, 13.24, 6.30, 9.20 mW | |
| Setup at slow, func | +0.117 ns | +0.106 ns | 0 |
| Hold at fast, func | +0.046 ns | +0.059 ns | 0 |
| Utilization at the floorplan | 56.35% | 56.18% | 56.0 +/- 0.5% |
| Latency, throughput (bench) | 12, 1.000 | 12, 1.000 | 12, 1 |
| Clock skew at slow (check_clock_tree) | 0.277 ns | 0.478 ns | 0.3 ns |
| Latest register at slow (check_clock_tree) | 1.96 ns | 2.550 ns | 2.5 ns |
| SRAM clocks ahead of the registers | 7 of 10 in 0.3 to 0.5 ns | 9 of 10, L4 0.003 ns | 0.3 to 0.5 ns |

The clock gates on the pixel ranks head trees of their own, which the tree builder balances on
placement estimates; on the routed layout the compositor's S2 gate drives its tree's root with a
0.62 ns slew, and the skew before any balance was 0.777 ns. The balance took it to 0.436 ns after
its first round on the stage's own extraction, and the release reads 0.478 ns after the ECO.

Run 31's sign-off proves 5,702 of 6,017 registers' next states against the RTL; the rest, among
them 37 registers that synthesis merged or removed and that both configurations list under
`[[retimed]]`, rest on random runs (release 1.2's run proved 6,014 of 6,032). The kit's DRC deck
with its extra rules passes on the release GDS
(`signoff run signoff/renderer_drc.toml --only drc`, 3 of 3 items, 862 rules, no marker).

## Targets

Measured on release 1.3 (run 31, commit 37024f4) by the whole `signoff run` and the project's own
checks, unless the row says otherwise. Release 1.2's figure (run 21) follows in brackets where it
differs.

| Target | Specification | Measured | Met |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C, 5% OCV, 0.2 ns uncertainty | 140 MHz (7.1428 ns), slack >= 0 | +0.106 ns (func), +4.243 ns (shift), kit Liberty 0.1.4 [+0.117 ns, +4.176 ns] | yes |
| Hold at fast, 50 ps uncertainty | slack >= 0 | +0.059 ns (func), +0.066 ns (shift) [+0.046 ns, +0.105 ns] | yes |
| Register-port clock and scan shift | 25 MHz functional, 20 MHz shift, asynchronous to clk | both modes timed; crossings bounded to 7.0 ns and listed | yes |
| Port budgets | 2.9 / 3.2 / 3.6 / 20 ns, 40% elsewhere | sdc check passes; port skew 0.137 ns [0.120 ns] | yes |
| Pixel latency, transfer to transfer | at most 12 cycles | 12 (bench `workload`) | yes |
| Throughput | 1 pixel a cycle | 1.000 (bench `workload`) | yes |
| Outline | near 3:2, 56% starting utilization, fixed at freeze | die 1872.48 x 1258.74 um (1.49:1, 2,356,965 um2, in the locked range), 56.18% at the floorplan [56.35%] | yes |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | routing check passes, check_tm2 reads no TopMetal2 shape | yes |
| Static IR drop | within 3% a rail | 0.10% (1.25 mV) on VDD, 0.07% (0.81 mV) on VSS, fed at the TopMetal1 pins [0.12%] | yes |
| Power on the workload at typical (release 1.3's goal, `[[goal]]`) | at most 49.0 mW | 40.03 mW [57.46 mW] | yes |
| Approved cell list | no instance off the list | 0 in the synthesized, spare-stage, post-CTS, ECO and routed netlists, spares included (check_cells) | yes |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | no pin over its limit at any corner | yes |
| Clock-pin slew | 150 ps at typical | 100 ps at most (sign-off `clocks`) [76 ps] | yes |
| DRC and LVS | kit decks, no waiver | pass, pass; the deck with its extra rules passes too (signoff/renderer_drc.toml, 862 rules) | yes |
| Size | about 32,000 cells | 40,116 logic cells after synthesis at four slots [40,552] | over the plan |
| Spare cells (plan, Spare cells) | about 1% to 2% of the logic area, every cell within 150 um of each type | 1,116 cells in 62 clusters, 15,412 um2, farthest cell 142.2 um outside the pin channels (check_spares) [1,080 in 60] | yes |
| Metal-only ECO trial | base layers, pins, outline and ports of the release unchanged | 0 cells added, removed, moved or resized, 9 spares used, 18 nets routed again; setup +0.106 ns, hold +0.059 ns; trial's sign-off SIGNOFF PASS [6 spares, 22 nets] | yes |
| Clock tree skew and insertion (plan's goals, check_clock_tree) | 0.3 ns, 2.5 ns | 0.478 ns, 2.550 ns at most [0.277 ns, 1.96 ns] | no |
| SRAM clock lead (plan's goal, check_clock_tree) | 0.3 to 0.5 ns ahead of the registers | glyph 0.421 and 0.385 ns and lattice L0 to L3 and L5 to L7 0.305 to 0.450 ns, but L4 0.003 ns [L3, L6 and L7 outside] | no |

Power on the workload is 40.03 mW at the typical corner against the goal of 49.0 mW (`goals`
passes; release 1.2: 57.46 mW), and 38.61 mW scaled to the panel's own profile (runs/power.rst).
Coverage is 99.5% of lines and 99.0% of branches, and the mutant check catches 30 of 30 and 20 of
20. Gate-level simulation of the synthesized and routed netlists, equivalence of the routed
netlist, the RTL check, the crossing check and the frozen check of the ECO against the routed
database pass. The scan shift through all nine chains, the hand-off views check, the equivalence
of the register file and the pixel input with the frozen RTL, the side-by-side run of the frozen
and current output FIFOs and the comparison with release 1.2's block pass. The four-state reset
check of the synthesized netlist runs 4,096 `clk` cycles past the core reset's release, through
the build after reset (`in_ready` high after 2,197 cycles), a short frame and a register write and
read, and passes with every control output known at every edge and changing after reset.

`make check-compare` runs the whole block of release 1.2 (commit 3a1bf7f) and the current RTL side
by side in one Verilator model. Both copies get the same inputs in every cycle: each bench case's
stimulus, once with `out_ready` high and once under random backpressure, and three seeds of 200,000
cycles of random traffic with resets. Every output port is compared at every falling `clk` edge,
except `out_data` while `out_valid` is low, which the interface does not specify. `reg_rdata` is
compared in every cycle, since both copies hold it between accesses. It stands in for a proof of
the clock gating of the pixel ranks and the four-of-eight lattice read. In run 31 it passed with
1,710,086 cycles and 275,737 pixels out, and on tests/cases/compare_wrong_vertex.patch, a wrong
path decode, it failed 9 of 19 runs. It runs in `make signoff` and in `make ci`.

## Closed and open

Closed in release 1.3:

- Power on the workload at typical is 40.03 mW against the goal of 49.0 mW and release 1.2's
  57.46 mW: four of eight lattice SRAMs read a pixel, twelve rank clock gates and a tree of smaller
  buffers, each measure's saving expected from a breakdown of release 1.2 before it was built
  (runs/power.rst).
- The SRAM lead stage balances the register branches of the routed tree in two rounds, in an order
  set by names so that a clean run repeats it, before it sets the SRAM clock leads. It took the
  routed tree's skew from 0.777 to 0.436 ns before the ECO (run 31).
- check_clock_tree judges skew, insertion, lead, fanout and slew apart, and a pending row excuses
  only the result that it names. It sets antenna diodes aside, as sign-off's electrical check does.
- The record came from a development build of the release flow (run 30), and one clean
  `make signoff` of the record commit reproduced it (run 31, runs/release-1.3.rst).
- The metal-only ECO shares its routing procedures with the routed ECO, checks its spares with
  check_spare_cells, and stops on an antenna violation. Its stops were provoked on bad inputs
  (runs/metal-eco-trial.rst), and `make trial-mutant` fails the trial's bench on a mutant of the
  trial's change.
- The kit's DRC deck with its extra rules passes on the release GDS, 862 rules and no marker
  (runs/release-1.3.rst).

Open, in signoff/pending with its figure (run 30, which run 31 repeats):

- check_clock_tree_skew: 0.478 ns against 0.3 ns (release 1.2: 0.277 ns). The middle 98% of the
  registers lie within 0.26 ns. The ends are one S3 register of the compositor on a
  `sg13g2_buf_16` leaf (2.073 ns), the S2 rank (up to 2.476 ns), whose gate drives its tree's root
  with a 0.62 ns slew, and six S1 data flops beside the pixel ports that the ECO gave clock buffers
  of their own for slew (up to 2.550 ns). Moving each rank gate beside its tree's root at the tree
  stage put the S2 rank in the middle and cut the routed skew before any balance from 0.777 to
  0.577 ns on run 24's placement (run 29, runs/power.rst); it is not in the flow.
- check_clock_tree_insertion: latest register 2.550 ns against 2.5 ns, those six S1 flops.
- check_clock_tree_lead: nine SRAM clocks lead by 0.305 to 0.450 ns, lattice L4 by 0.003 ns,
  against 0.3 to 0.5 ns. The stage moved L4 from -0.216 ns to a tap predicted at -0.037 ns, and no
  tap within 400 um brought it nearer without raising the predicted skew.

The RTL was reopened after the freeze for the port cones, the register module and the rebuild's
copy edge (doc/plan.rst, section RTL freeze), and again for the power recovery, which
`make check-compare` holds to release 1.2 at every port.

The fast SRAM Liberty is at -55 C against the cells' -40 C, and the extraction rules are nominal,
scaled by 1.12 and 0.88 for the slow and fast corners, so figures at those corners are estimates.

Weak points that the checks do not show:

- Hold at fast has 0.059 ns to spare, at glyph G1's data input from the register bridge. The
  views check's hold difference at `scan_out[4]` reads 0.108 ns against its 0.12 ns tolerance,
  because the model's clock-to-output tables are the late arrival; with the early copies of the
  current flow, release 1.3's views read 0.036 ns against 0.05 ns.
- Lattice L0's address and enable paths kept +0.032 ns of setup at slow after the SRAM lead stage
  moved its clock earlier, before the ECO repaired them (runs/release-1.3.rst).
- The ECO's own setup figure has equalled sign-off's in runs 20, 21, 27 and 30 (+0.106 ns at slow in
  run 30). Its hold figure read +0.059 ns at fast in run 30, as sign-off did.
- A spare flop is clocked from a leaf net of the tree, so the skew that it sees is that leaf's.
  The metal-only stage stops where hold cannot be met, because the approved list has no delay
  cell and a buffer chain would need more spares than a cluster holds.
- The start-of-frame copy still reaches the shadow clock-gate enables from `in_sof` (design
  review F7).
- The FIFO comparison and the release comparison are simulations, not proofs. The release
  comparison holds `scan_en` and `test_mode` low.
- A second routed ECO round that has to repair can stop with RSZ-0074, as a round started from
  release 1.2's eco_1.odb did in its first setup repair (runs/eco.rst). Run 27's second round
  repaired without it, and run 30 met both targets after one round.
- Sign-off's `rtl` check proves 5,702 of 6,017 registers' next states against the RTL in run 31;
  the rest rest on 64 random runs of 20,000 cycles with no difference. Synthesis merges 22 RTL
  flops into flops with the same next state (mirrored vertex selects, digit-0 Booth signs, one
  product bit shared by the three channels, the lowest colour bits) and removes 15 constant
  product bits. Release 1.2's netlist had the same merges, but release 1.3's check leaves these 37
  registers without a partner, so the 223 registers that read them are compared on random cycles
  only. The other 92 are proof time-outs on the compositor's blend sums (89) and the node datapath
  (3), whose logic is that of release 1.2. The current flow keeps the selects and colour bits
  apart, and the check on its synthesized netlist proves 5,815 of 6,031 registers; the Booth signs,
  the shared product bit, the constants and the time-outs stay.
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
| `make floorplan-picture`, `make tree-picture` | the floorplan picture and the clock tree picture of the final layout (build/flow/floorplan.png, build/flow/tree.png) |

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
