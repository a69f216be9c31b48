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

FIGURES_TABLE

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model check, bench, coverage and mutants, flow through placement with the floorplan check, four-state reset check, early sign-off |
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
