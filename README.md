# Renderer

The always-on overlay and ambient tone renderer of the cluster display driver, one flat block on
IHP SG13G2 at 140 MHz under the fab's approved cell list. It takes one 36-bit pixel per cycle,
draws telltale sprites from two glyph SRAMs, maps the colour through a 9x9x9 lattice split over
eight SRAMs with tetrahedral interpolation, dithers to 30 bits and hands the pixel on 12 cycles
later. Between frames it rebuilds the lattice from a colour matrix, tone curves and an ambient
gain that the frame's own power estimate caps. The plan is doc/plan.rst, the ports and registers
are in doc/interface.rst, the review of the plan is doc/design_review.rst, and what chip
integration needs is in doc/integration.rst.

![Floorplan of release 1.4: macros, pin groups, units and spare clusters](runs/floorplan.png)

![Routed layout of release 1.4](runs/layout.png)

![Spare clusters of release 1.4, marked in red](runs/spares.png)

**Release 1.4 is commit 6c7c95f with the layout of run 38, the development build of the flow at
commit 1a16901: `signoff run --release` on commit 6c7c95f gives SIGNOFF PASS (31 checks, the record
included) on the kit's cell Liberty, revision 0.1.4, at 40.54 mW on the workload against the goal
of 49.0 mW, and every project check passes with no listed miss** (runs/release-1.4.rst). It
repairs four faults of the frame-end logic and meets the plan's clock tree goals: skew 0.270 ns,
latest register 2.395 ns and all ten SRAM clocks 0.322 to 0.497 ns ahead of the registers. The
release run read run 38's database, which restarted its stages in one build folder as the flow
changed; a clean `make signoff` of the record commit with an empty build folder has not been run
yet. Release 1.3 is commit 37024f4 (run 31, 40.03 mW), release 1.2 commit 3a1bf7f (run 21),
release 1.1 commit 781980e (run 19) and release 1.0 commit 15760bd (run 15).

The sign-off verdict is the `signoff` command's. The plan also sets goals for the clock tree that
the command does not judge, and scripts/check_clock_tree measures them; all three are met, and
signoff/pending lists nothing.

## Floorplan

The floorplan picture is drawn from release 1.4's final DEF (run 38) by `make floorplan-picture`
(flow/floorplan_picture.py). The eight lattice macros stand in two rows along the north and south
edges, L0 to L3 and L4 to L7, each row with a gap of about 146 um at its centre. The glyph macros
G0 and G1 sit on the west edge at mid-height, with the compositor's glyph channel between them.
Pixels enter on the west edge above G0 and leave on the east edge at mid-height. The register
port, the sensor pins, the clocks and the resets share the north gap, and the scan ports and
`test_mode` the south gap. The compositor fills the south-west quarter, the colour mapper the
south-east above L6 and L7 with its capture flops along both macro rows, the regenerator the
centre and south, and the register file spreads over the centre and north. The gain filter holds
the north-west corner and the power estimator the north-east, and the output FIFO lies at the east
edge next to the output pins. The 64 spare clusters are spread on a grid over the core.

## Release 1.4

Release 1.4 repairs four faults of the frame-end logic and builds the gated clock tree to the
plan's goals at the tree stage.

- A predicted end never follows an idle end of the same frame, so two late pixels that end on
  the learned last position no longer lose the frame's rebuild (design review R36).
- A one-frame-late rebuild takes the gain of the lattice that rendered its frame, not the one
  swapped in at the same start of frame (R37).
- The blanking is judged at every start of frame from the latest frame end, also after a frame
  without one (R38).
- The line length and line count are learned in 12-bit counts of their own, and a line or frame
  past 2,048 ends idle (R39).

The repairs follow the rules of doc/interface.rst, section Frame end and rebuild. The bench's
`frame_end` and `short_blank` cases carry a sequence for each fault, which fails on the RTL before
the repair, and the pixel input's proof against the frozen RTL and the comparison with release
1.2's block give their reference side the same repair. The four-state reset check now runs
through the build after reset and a first frame and register access (R40).

The tree stage hangs every register on a leaf, moves each clock gate beside its tree's root,
mends leaves whose registers spread over several regions or whose buffer stands more than 100 um
from them, taps a late SRAM branch through a relay buffer, and routes the clock nets above the
leaves at twice the spacing. The SRAM lead stage trims the routed tree in two rounds, the last by
buffer size alone. The routed ECO adds nothing to a clock net, mends hold misses of its start
extraction at the pin, and judges setup at +0.05 ns on its own extraction (runs/eco.rst).

| Figure | Release 1.3 (run 31) | Release 1.4 (run 38) | Goal or limit |
|---|---|---|---|
| Power on the workload at typical | 40.03 mW | 40.54 mW | 49.0 mW |
| Setup at slow, func | +0.106 ns | +0.067 ns | 0 |
| Hold at fast, func | +0.059 ns | +0.039 ns | 0 |
| Cells after synthesis, four slots | 40,116 | 40,496 | about 32,000 |
| Cell area after routing | 1,011,635 um2 | 1,021,430 um2 | |
| Clock skew at slow (check_clock_tree) | 0.478 ns | 0.270 ns | 0.3 ns |
| Latest register at slow (check_clock_tree) | 2.550 ns | 2.395 ns | 2.5 ns |
| SRAM clocks ahead of the registers | 9 of 10, L4 0.003 ns | 10 of 10, 0.322 to 0.497 ns | 0.3 to 0.5 ns |
| Register clock pin slew at slow, after the SRAM lead stage | | up to 0.124 ns | 0.15 ns (flow) |

Setup is lower than release 1.3's because the routed ECO now stops at +0.05 ns on its own
extraction: the worst paths run through the node datapath from `gain_built` and from the pixel
input's learned length, with the launch clock up to 0.38 ns later than the capture clock, and the
estimate-driven repair could not promise more (runs/eco.rst). The worst setup path ends at the
node datapath's `lattice_write_data[5]` and the worst hold path at lattice L5's data input, from
`lattice_write_data[4]`.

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

Measured on release 1.4 (run 38) by the whole `signoff run` and the project's own checks, unless
the row says otherwise. Release 1.3's figure (run 31) follows in brackets where it differs.

| Target | Specification | Measured | Met |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C, 5% OCV, 0.2 ns uncertainty | 140 MHz (7.1428 ns), slack >= 0 | +0.067 ns (func), +4.257 ns (shift), kit Liberty 0.1.4 [+0.106 ns, +4.243 ns] | yes |
| Hold at fast, 50 ps uncertainty | slack >= 0 | +0.039 ns (func), +0.063 ns (shift) [+0.059 ns, +0.066 ns] | yes |
| Register-port clock and scan shift | 25 MHz functional, 20 MHz shift, asynchronous to clk | both modes timed; crossings bounded to 7.0 ns and listed | yes |
| Port budgets | 2.9 / 3.2 / 3.6 / 20 ns, 40% elsewhere | sdc check passes; port skew 0.137 ns in release 1.3, not read for 1.4 | yes |
| Pixel latency, transfer to transfer | at most 12 cycles | 12 (bench `workload`) | yes |
| Throughput | 1 pixel a cycle | 1.000 (bench `workload`) | yes |
| Outline | near 3:2, 56% starting utilization, fixed at freeze | die 1872.48 x 1258.74 um (1.49:1, 2,356,965 um2, in the locked range), 56.49% at the floorplan [56.18%] | yes |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | routing check passes, check_tm2 reads no TopMetal2 shape | yes |
| Static IR drop | within 3% a rail | 0.07% (0.85 mV) on VDD, 0.12% (1.39 mV) on VSS, fed at the TopMetal1 pins [0.10%, 0.07%] | yes |
| Power on the workload at typical (release 1.3's goal, `[[goal]]`) | at most 49.0 mW | 40.54 mW [40.03 mW] | yes |
| Approved cell list | no instance off the list | 0 in the synthesized, spare-stage, post-CTS, ECO and routed netlists, spares included (check_cells) | yes |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | no pin over its limit at any corner | yes |
| Clock-pin slew | 150 ps at typical | sign-off `clocks` passes (100 ps at most in release 1.3) | yes |
| DRC and LVS | kit decks, no waiver | pass, pass; the deck with its extra rules passed on release 1.3's GDS (signoff/renderer_drc.toml, 862 rules), not run on 1.4's | yes |
| Size | about 32,000 cells | 40,496 logic cells after synthesis at four slots [40,116] | over the plan |
| Spare cells (plan, Spare cells) | about 1% to 2% of the logic area, every cell within 150 um of each type | 1,152 cells in 64 clusters, 15,909 um2, farthest cell 141.7 um outside the pin channels (check_spares) [1,116 in 62] | yes |
| Metal-only ECO trial | base layers, pins, outline and ports of the release unchanged | 7 spares used, 16 nets routed again; setup +0.067 ns, hold +0.017 ns (trial timing); trial's sign-off SIGNOFF PASS, its frozen check included [9 spares, 18 nets] | yes |
| Clock tree skew and insertion (plan's goals, check_clock_tree) | 0.3 ns, 2.5 ns | 0.270 ns, 2.395 ns at most [0.478 ns, 2.550 ns] | yes |
| SRAM clock lead (plan's goal, check_clock_tree) | 0.3 to 0.5 ns ahead of the registers | all ten 0.322 to 0.497 ns [L4 0.003 ns] | yes |

Power on the workload is 40.54 mW at the typical corner against the goal of 49.0 mW (`goals`
passes; release 1.3: 40.03 mW, release 1.2: 57.46 mW). Coverage is 99.5% of lines and 99.1% of
branches. The mutant check catches 30 of 30 and 20 of 20 in the release run. In run 38's own
sign-off it caught 19 of 20: the survivor held the pixel input's `frame_tall_before` at 0, which
only a frame of more than 4,096 lines can show, and `frame_end` now has such frames and lines of
4,097 pixels. Gate-level simulation of the synthesized and routed netlists, equivalence of the routed
netlist, the RTL check, the crossing check and the frozen check of the ECO against the routed
database pass. The scan shift through all nine chains, the hand-off views check, the equivalence
of the register file with the frozen RTL and of the pixel input with the frozen RTL given the same
repairs, the side-by-side run of the frozen and current output FIFOs and the comparison with
release 1.2's block given the same repairs pass. The four-state reset
check of the synthesized netlist runs 4,096 `clk` cycles past the core reset's release, through
the build after reset (`in_ready` high after 2,197 cycles), a short frame and a register write and
read, and passes with every control output known at every edge and changing after reset.

`make check-compare` runs the whole block of release 1.2 (commit 3a1bf7f), with the frame-end
repairs applied (tests/cases/compare_release_repair.patch), and the current RTL side by side in
one Verilator model. Both copies get the same inputs in every cycle: each bench case's
stimulus, once with `out_ready` high and once under random backpressure, and three seeds of 200,000
cycles of random traffic with resets. Every output port is compared at every falling `clk` edge,
except `out_data` while `out_valid` is low, which the interface does not specify. `reg_rdata` is
compared in every cycle, since both copies hold it between accesses. It stands in for a proof of
the clock gating of the pixel ranks and the four-of-eight lattice read. In run 38 it passed with
2,076,975 cycles and 306,625 pixels out, and on tests/cases/compare_wrong_vertex.patch, a wrong
path decode, it failed 9 of 19 runs. It runs in `make signoff` and in `make ci`.

## Closed and open

Closed in release 1.4:

- The four frame-end faults (design review R36 to R39), each with a bench sequence that fails on
  the RTL before the repair, and the four-state reset check's window (R40).
- The plan's clock tree goals: skew 0.270 ns against 0.3 ns, latest register 2.395 ns against
  2.5 ns, and all ten SRAM clocks in the lead window, on the final layout (check_clock_tree).
- Run 37's hold miss at L6's `A_DIN[3]`: the routed ECO now gives each endpoint under the hold
  target on its start extraction a delay stage at the pin, and the relay's net no longer shares a
  name with its instance, which had made the extraction drop that net's nodes.

Open:

- The record of run 38 has not been reproduced by a clean `make signoff` of the record commit
  with an empty build folder (design review T5); run 38 restarted its stages where the flow
  changed, in one build folder.
- The extra DRC rules (signoff/renderer_drc.toml) were not run on release 1.4's GDS.

The RTL was reopened after the freeze for the port cones, the register module and the rebuild's
copy edge, again for the power recovery, and a third time for the frame-end repairs
(doc/plan.rst, section RTL freeze).

The fast SRAM Liberty is at -55 C against the cells' -40 C, and the extraction rules are nominal,
scaled by 1.12 and 0.88 for the slow and fast corners, so figures at those corners are estimates.

Weak points that the checks do not show:

- Hold at fast has 0.039 ns to spare, at lattice L5's data input from the node datapath, and setup
  at slow 0.067 ns, in the node datapath. The views check's largest differences are 0.024 ns at
  slow and 0.018 ns at fast, against its 0.05 ns tolerance.
- Lattice L4's address and enable paths kept +0.129 ns of setup at slow after the SRAM lead stage,
  the least of the ten macros, before the ECO.
- The ECO's own figures have equalled sign-off's in runs 20, 21, 27, 30 and 38 (run 38: +0.067 ns
  of setup at slow and +0.039 ns of hold at fast on eco_2.odb's own extraction, as sign-off read).
- A spare flop is clocked from a leaf net of the tree, so the skew that it sees is that leaf's.
  The metal-only stage stops where hold cannot be met, because the approved list has no delay
  cell and a buffer chain would need more spares than a cluster holds.
- The start-of-frame copy still reaches the shadow clock-gate enables from `in_sof` (design
  review F7).
- The FIFO comparison and the release comparison are simulations, not proofs. The release
  comparison holds `scan_en` and `test_mode` low.
- A routed ECO round after the first does not rebuffer, because rebuffering stopped with RSZ-0074
  on nets that an earlier round had routed (runs/eco.rst, run 38's third round). Such a round
  repairs by sizes and pin swaps only, and each round's estimates promised 0.05 to 0.08 ns more
  setup than its routed result gave.
- Sign-off's `rtl` check proves 5,869 of 6,086 registers' next states against the RTL in run 38
  (release 1.3: 5,702 of 6,017); the rest rest on 64 random runs of 20,000 cycles with no
  difference. Synthesis keeps the mirrored vertex selects and lowest colour bits apart, merges the
  digit-0 Booth signs and one product bit shared by the three channels into flops with the same
  next state, and removes 15 constant product bits, all listed under `[[retimed]]`. Which of the
  other 217 registers are proof time-outs and which read the merged flops was not read for run
  38; in release 1.3 the time-outs lay on the compositor's blend sums and the node datapath.
- The `frame_end` sequences of frames of 4,097 lines, lines of 4,097 pixels and lines of 4, 1 and
  1 pixels came after run 38's own sign-off, so only the release run's bench has them.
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
