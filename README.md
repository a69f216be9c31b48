# Renderer

The always-on overlay and ambient tone renderer of the cluster display driver, one flat block on
IHP SG13G2 at 140 MHz under the fab's approved cell list. It takes one 36-bit pixel per cycle,
draws telltale sprites from two glyph SRAMs, maps the colour through a 9x9x9 lattice split over
eight SRAMs with tetrahedral interpolation, dithers to 30 bits and hands the pixel on 12 cycles
later. Between frames it rebuilds the lattice from a colour matrix, tone curves and an ambient
gain that the frame's own power estimate caps. The plan is doc/plan.rst, the ports and registers
are in doc/interface.rst, and the review of the plan is doc/design_review.rst.

![Routed layout](runs/layout.png)

**The block is not signed off.** The open items stand in signoff/pending with their figures.

## Targets

Measured on the layout of commit "Flow fixes from the first whole sign-off run" (run 5 in
runs/runs.rst), by the whole `signoff run` and the project's own checks, unless the row says
otherwise.

| Target | Specification | Measured | Met |
|---|---|---|---|
| Core clock, setup at slow 1.08 V 125 C, 5% OCV, 0.2 ns uncertainty | 140 MHz (7.1428 ns), slack >= 0 | -0.394 ns, 31 endpoints | no |
| Hold at fast, 50 ps uncertainty | slack >= 0 | +0.103 ns (func), +0.113 ns (shift) | yes |
| Register-port clock and scan shift | 25 MHz functional, 20 MHz shift, asynchronous to clk | both modes timed; shift setup +3.57 ns at slow; crossings bounded to 7.0 ns and listed | yes |
| Port budgets | 2.9 / 3.2 / 3.6 / 20 ns, 40% elsewhere | sdc check passes; port skew 0.147 ns | yes |
| Pixel latency, transfer to transfer | at most 12 cycles | 12 (bench `workload`) | yes |
| Throughput | 1 pixel a cycle | 1.000 (bench `workload`) | yes |
| Outline | near 3:2, 56% starting utilization | die 1872.48 x 1258.74 um (1.49:1), 55.94% at the floorplan | yes |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | routing check passes, check_tm2 reads no TopMetal2 shape | yes |
| Static IR drop | within 3% a rail | 0.13% (1.54 mV), fed at the TopMetal1 pins | yes |
| Approved cell list | no instance off the list | 0 in the synthesized, post-CTS and routed netlists (check_cells) | yes |
| Slew and capacitance | Liberty limits | 76 SRAM read pins over 64 fF, 50 pins over slew | no |
| DRC and LVS | kit decks, no waiver | pass, pass (DRC without the extra rules) | yes |
| Size | about 32,000 cells | 38,449 logic cells at four slots | over the plan |
| Clock tree (plan's goals) | skew 0.3 ns, insertion 2.5 ns, SRAM clocks 0.3 to 0.5 ns early | 0.418 ns, 2.78 ns, 0.24 to 0.42 ns | no |

Power on the workload is 58.8 mW at the typical corner. Coverage is 99.4% of lines and 99.1% of
branches, and the mutant check catches 30 of 30 and 20 of 20. Gate-level simulation of the
synthesized and routed netlists, equivalence, the RTL check and the crossing check pass. The
scan shift through all nine chains and the four-state reset check pass on the routed and the
synthesized netlist.

The RTL is frozen (doc/plan.rst, section RTL freeze).

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: reference-model self-check, bench, coverage and mutants, flow through placement with the floorplan check, four-state reset check, early sign-off |
| `make place` | synthesis, floorplan and placement, each from its checkpoint |
| `make finish views` | clock tree, routing, fill, GDS and the hand-off views (build/views) |
| `make signoff` | everything above, the project's own checks and the whole sign-off run |

Stages rebuild when the content of an input changes. Results go to build/, which can be a link
to a cache folder.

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
| runs/ | run table, records and the layout picture |
| doc/ | plan, interface, design review |
