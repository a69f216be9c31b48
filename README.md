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

**Release 1.1 is commit 781980e: `signoff run --release` gives SIGNOFF PASS (31 checks) with
sign-off reading the kit's cell Liberty, revision 0.1.4, at every corner** (run 19,
runs/release-1.1.rst).
Its layout was built by one `make signoff` from a clean checkout of commit 65ac933. Release 1.0
(commit 15760bd, run 15) passed the same run on the flow-scripts platform's copy of the Liberty,
revision 0.1.3, and misses setup at slow by 0.074 ns on the kit's revision (run 16).

The sign-off verdict is the `signoff` command's. The plan also sets goals for the clock tree that
the command does not judge, and scripts/check_clock_tree measures them: four lattice SRAM clocks
lead the registers by less than 0.3 ns or more than 0.5 ns (signoff/pending). Because that own
script fails, the block is not signed off as the project defines it.

## Targets

Measured on release 1.1 (run 19, flow commit 65ac933, record commit 781980e) by the whole
`signoff run` and the project's own checks, unless the row says otherwise.

| Target | Specification | Measured | Met |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C, 5% OCV, 0.2 ns uncertainty | 140 MHz (7.1428 ns), slack >= 0 | +0.072 ns (func), +4.165 ns (shift), kit Liberty 0.1.4 | yes |
| Hold at fast, 50 ps uncertainty | slack >= 0 | +0.053 ns (func), +0.094 ns (shift) | yes |
| Register-port clock and scan shift | 25 MHz functional, 20 MHz shift, asynchronous to clk | both modes timed; crossings bounded to 7.0 ns and listed | yes |
| Port budgets | 2.9 / 3.2 / 3.6 / 20 ns, 40% elsewhere | sdc check passes; port skew 0.115 ns | yes |
| Pixel latency, transfer to transfer | at most 12 cycles | 12 (bench `workload`) | yes |
| Throughput | 1 pixel a cycle | 1.000 (bench `workload`) | yes |
| Outline | near 3:2, 56% starting utilization, fixed at freeze | die 1872.48 x 1258.74 um (1.49:1, 2,356,965 um2, in the locked range), 56.35% at the floorplan | yes |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | routing check passes, check_tm2 reads no TopMetal2 shape | yes |
| Static IR drop | within 3% a rail | 0.13% (1.53 mV), fed at the TopMetal1 pins | yes |
| Approved cell list | no instance off the list | 0 in the synthesized, post-CTS, ECO and routed netlists (check_cells) | yes |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | no pin over its limit at any corner | yes |
| Clock-pin slew | 150 ps at typical | 80 ps at most (sign-off `clocks`) | yes |
| DRC and LVS | kit decks, no waiver | pass, pass (DRC without the kit's extra rules) | yes |
| Size | about 32,000 cells | 40,552 logic cells after synthesis at four slots | over the plan |
| Clock tree skew and insertion (plan's goals, check_clock_tree) | 0.3 ns, 2.5 ns | 0.269 ns, 1.94 ns at most | yes |
| SRAM clock lead (plan's goal, check_clock_tree) | 0.3 to 0.5 ns ahead of the registers | glyph 0.43 ns and lattice L0, L1, L4, L5 0.352 to 0.495 ns, but L3 0.156, L7 0.153, L6 0.500, L2 0.506 ns | no |

Power on the workload is 57.5 mW at the typical corner. Coverage is 99.5% of lines and 99.0% of
branches, and the mutant check catches 30 of 30 and 20 of 20. Gate-level simulation of the
synthesized and routed netlists, equivalence of the routed netlist, the RTL check, the crossing
check and the frozen check of the ECO against the routed database pass. The scan shift through
all nine chains, the four-state reset check, the hand-off views check, the equivalence of the
rewritten units with the frozen RTL and the side-by-side run of the frozen and current output
FIFOs pass.

## Closed and open

Closed in release 1.1:

- Sign-off reads the kit's cell Liberty at all three corners, the files the cell list, the flow
  and the views read (runs/liberty-revision.rst).
- The misses on that revision came from synth's generic ABC pass, which had turned the prefix
  adders of the gain filter and the node datapath into ripple chains. Those cells skip the pass,
  and the ECO repairs setup to a target of +0.1 ns, which covers the 0.075 ns measured between
  its own timing and sign-off's (runs/eco.rst). The RTL, floorplan, SDC, derates and port budgets
  are unchanged.
- The output FIFO rewritten after the freeze is run beside the frozen one on random traffic
  (`make check-fifo`, in CI).

Open, in signoff/pending with its figure:

- check_clock_tree: lattice clocks L3 and L7 lead by 0.156 and 0.153 ns and L6 and L2 by 0.500
  and 0.506 ns, against 0.3 to 0.5 ns. The tree builder balances the SRAM branches against the
  register tree coarsely, and three attempts to steer them are in runs/clock-tree.rst.

The RTL was frozen and then reopened once, for the port cones, the register module and the
rebuild's copy edge (doc/plan.rst, section RTL freeze).

The fast SRAM Liberty is at -55 C against the cells' -40 C, and the extraction rules are nominal,
scaled by 1.12 and 0.88 for the slow and fast corners, so figures at those corners are estimates.

Weak points that the checks do not show:

- Setup at slow has 0.072 ns to spare, and release 1.1's ECO judged itself after its repair,
  0.023 to 0.075 ns more optimistic than sign-off in runs 15, 18 and 19. In run 18 the repair
  stopped at +0.011 ns, short of its target, and sign-off read -0.064 ns. The ECO now times each
  round's result on its own extraction and repairs again until +0.1 ns, or fails after three
  rounds. In run 20 its figure equalled sign-off's, +0.120 ns, after one round (runs/eco.rst).
- Release 1.1's ECO checked antennas once after inserting diodes, and in run 18 the routing pass
  after the diodes left one net over the ratio. The ECO now repeats diodes and routing until the
  check is clean, or fails after three rounds; run 20 needed one.
- The start-of-frame copy still reaches the shadow clock-gate enables from `in_sof` (design
  review F7).
- The FIFO comparison is a random simulation, not a proof.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: reference-model self-check, bench, coverage and mutants, flow through placement with the floorplan check, four-state reset check, FIFO comparison, early sign-off |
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
