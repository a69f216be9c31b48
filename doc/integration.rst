Renderer integration notes
==========================

The renderer is hardened as one flat block with ten SRAMs and is placed on the chip as a macro.
Its signals use Metal1 to Metal5, its supply grid ends in TopMetal1 straps, which are its supply
pins, and TopMetal2 over the block belongs to the chip. These notes list what the chip needs to
place, supply, clock, constrain and test the block. The ports and their behaviour are specified in
the Renderer interface.

The figures are those of release 1.4 (run 38). Run 38 is a development build, not a clean run.
``make finish views`` and then ``make signoff`` with ``--record`` ran in one build folder, which was
restarted at the stages that changed. Against release 1.3 (run 31) the ports, pins, outline,
constraints and power grid are unchanged. The RTL mends four faults of the frame-end logic, the
clock tree meets the plan's goals, and the layout was built anew, with 1,152 spare cells in 64
clusters (section Spare cells). Sign-off, the models, the views' flat timing and the own clock
tree check all read the kit's standard-cell Liberty (revision 0.1.4) at all three corners.

Every figure that depends on the layout names its run, and most of them stand in the pin table and
the two tables of the section Figures. Figures named "views" were measured by ``make views`` and
its check on that layout, figures named "sign-off" come from the whole ``signoff run`` of run 38,
and figures named "own check" come from the project's own checks that ``make signoff`` runs before
it.

Views
-----

``make views`` writes the views into build/views. They are built, never committed.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Corners
   * - ``renderer.gds``
     - layout with fill, streamed by KLayout at the finishing stage
     - 
   * - ``renderer.lef``
     - abstract: size, pins, obstructions (section Outline and pins)
     - 
   * - ``renderer.v``
     - routed netlist, fill and antenna cells included
     - 
   * - ``renderer_power.v``
     - the same netlist with supply connections, for the chip's LVS
     - 
   * - ``renderer_slow.spef``, ``renderer_typ.spef``, ``renderer_fast.spef``
     - extracted parasitics of the routed layout
     - slow (capacitance x 1.12), typical, fast (capacitance x 0.88)
   * - ``renderer_slow.lib``, ``renderer_typ.lib``, ``renderer_fast.lib``
     - timing model (section Timing model)
     - slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C
   * - ``renderer_CORNER_early.lib``
     - the same model with early clock-to-output tables, read for min delays (section Timing model)
     - each corner
   * - ``renderer_CORNER_slews.sdc``
     - the input slews that each model was written at
     - each corner
   * - ``renderer_func.sdc``, ``renderer_shift.sdc``
     - the block's constraints of each mode, written out resolved, so they read without the
       sign-off scripts
     - all three
   * - ``cells/cell_list.py``, ``cells/approved.txt``, ``cells/excluded.tsv``
     - the script that derives the approved cell list from the kit's slow Liberty, the list, and
       each excluded cell with its rule
     - 
   * - ``renderer_spares.tsv``
     - every spare cell with its cluster, place and orientation (section Spare cells)
     - 
   * - ``check_views.log``
     - the views check (section Checks on the views)
     - all three

Extraction uses the kit's pattern rules, which are nominal. The typical corner takes them as they
are. The slow and fast corners scale every capacitance, coupling included, by 1.12 and 0.88 through
the SPEF's capacitance unit, as the sign-off extraction does, and resistance stays nominal. The
kit's own minimum and maximum rule files are not used, because they gave coupling capacitances of
tenths of a picofarad between neighbouring wires.

Outline and pins
----------------

The block is a rectangle with its origin at the lower left corner (section Figures). Every signal
pin is a 0.20 x 0.72 um rectangle at the die edge, reaching 0.72 um into the block. The west and
east pins are on Metal3 at a pitch of 1.26 um. The west pins lie above the glyph pair and the east
pins between the lattice rows. The north and south pins are on Metal2 at a pitch of 0.96 um and sit
in the port gap of 145.76 um between the two middle lattice macros of each row (section Figures).
Fourteen register-port inputs on the north edge are on Metal4 instead, each over a Metal2 pin at
the same position, and each is reached on its own layer. Positions are the pin centres along the
edge, in um from the lower left corner. Within a bus the bits are not in order, and
``renderer.lef`` gives each one.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Positions (runs 21, 31 and 38)
   * - west
     - Metal3
     - ``in_valid``, ``in_sof``, ``in_sol``, ``in_data[35:0]``, ``in_ready``
     - y 818.16 to 867.30
   * - east
     - Metal3
     - ``out_valid``, ``out_sof``, ``out_sol``, ``out_data[29:0]``, ``out_ready``
     - y 609.00 to 650.58
   * - north
     - Metal2
     - ``reg_req``, ``reg_wdata[26:10]``, ``reg_wdata[1:0]``, ``reg_rdata[31:0]``,
       ``reg_addr[11:0]``, ``reg_ack``
     - x 868.32 to 929.76
   * - north
     - Metal4
     - ``reg_write``, ``reg_wdata[31:27]``, ``reg_wdata[9:2]``
     - x 917.28 to 929.76
   * - north
     - Metal2
     - ``reg_clk`` (931.68), ``reg_rst_n`` (932.64), ``rst_n`` (933.60), ``clk`` (934.56)
     - x 931.68 to 934.56
   * - north
     - Metal2
     - ``sensor_ambient_valid``, ``sensor_ambient[11:0]``, ``sensor_temp_valid``,
       ``sensor_temp[11:0]``
     - x 943.20 to 967.20
   * - south
     - Metal2
     - ``test_mode``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - x 944.16 to 962.40

The abstract obstructs the whole block on Metal1 to Metal5, and TopMetal1 everywhere except the
supply straps and 1.64 um (the layer's minimum spacing) around them. It names neither TopVia2 nor
TopMetal2. The chip may therefore route over the block on TopMetal2 only, and reach the block's
supply pins with TopVia2. The abstract carries no antenna figures. Each signal port is buffered
inside the block, so the chip should protect its own nets into the block's inputs with a diode
beside each pin, as it would for any abstract without them.

Supplies
--------

``VDD`` and ``VSS`` are the TopMetal1 straps, 2.2 um wide, running north to south over the whole
core. The two nets alternate every 37.8 um, so each has a pitch of 75.6 um. The straps are the
block's supply pins, and the grid below them (Metal5 stripes over the SRAMs, via stacks down to the
Metal1 rails) is the block's.

The chip's TopMetal2 runs east to west across the straps and meets each strap it crosses with
TopVia2 arrays inside the strap's width. The block's own drop figure holds each strap ideal along
its length, so the chip's share of the drop (section Static drop) covers the drop along the straps
too, and the chip should meet every strap at each of its TopMetal2 lines that crosses it. Wide TopMetal2 lines of the chip over the block keep the kit's
rule TM2.bR: 5 um between lines where one is wider than 5 um and they run side by side for more
than 50 um.

Static drop
-----------

The limit is 3% of the supply on each rail, shared between the chip and the block. The block's own
drop was measured by the sign-off run at the typical corner on the workload's power, with every
TopMetal1 strap held ideal over its whole length (section Figures). The chip must therefore keep its
own drop, from its supply to every point of every strap, within the rest of the 3%: 35.1 mV on
``VDD`` and 34.6 mV on ``VSS`` at 1.20 V (run 38). The block draws about 34 mA on the workload
(40.5 mW at 1.20 V, run 38; release 1.2 drew about 48 mA, 57.5 mW). On the panel's own profile
(1920x720 at 60 Hz) the figure scaled from the units' power is 39.1 mW, about 33 mA (run 38,
scaled as in runs/power.rst).

Clocks
------

``clk`` (140 MHz, 7.1428 ns) and ``reg_clk`` (25 MHz, 40 ns) are asynchronous. Both run at 20 MHz
(50 ns) in scan shift. Each has one root at its north pin, and the block's tree starts there. The
chip should drive each clock pin as strongly as ``sg13g2_buf_4`` or more: the models were written
at the slew that this driver gives at the pin (0.22 ns rising at ``clk``, slow, run 38), and a
slower edge adds insertion delay that the models do not show.

The port budgets count from the mean clock arrival at the block's registers. The chip's registers
that talk to the block's ports should be clocked at the same time, so the chip's tree must allow
for the block's insertion delay at each corner (section Figures). The skew between the block's own
registers is part of its timing and needs nothing from the chip.

Port budgets
------------

Each budget is the share of the period that the logic outside the block may use, counted from the
mean clock arrival at the block's registers. An input delay is the time after that clock edge at
which the input arrives at the pin, and an output delay is the time before the next edge at which
the output must be at the pin. Every input is assumed to be driven by ``sg13g2_buf_4`` and every
output to see 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode
     - Shift mode
   * - ``in_valid``, ``in_sof``, ``in_sol``, ``in_data``
     - ``clk``
     - input 2.9 ns
     - input 20 ns
   * - ``in_ready``
     - ``clk``
     - output 2.9 ns
     - output 20 ns
   * - ``out_valid``, ``out_sof``, ``out_sol``, ``out_data``
     - ``clk``
     - output 3.2 ns
     - output 20 ns
   * - ``out_ready``
     - ``clk``
     - input 3.2 ns
     - input 20 ns
   * - ``sensor_*``
     - ``clk``
     - input 3.6 ns
     - input 20 ns
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - input 20 ns
     - input 20 ns
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - output 20 ns
     - output 20 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 2.857 ns (40% of the period)
     - 20 ns
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``reg_clk``
     - 16 ns (40% of the period)
     - 20 ns
   * - ``test_mode``, ``scan_en``
     - ``clk``
     - held at 0
     - held at 1, budget 20 ns
   * - ``rst_n``, ``reg_rst_n``
     - own domain
     - asynchronous, 7.0 ns from the pin inside the block, no hold check
     - as functional

Every minimum delay is 0 ns. The block meets hold for inputs that change at its mean register
clock arrival, and its outputs may change from that arrival on. ``renderer_func.sdc`` and ``renderer_shift.sdc`` hold these budgets against a
register chosen near the mean arrival at all three corners.

Resets
------

Both resets are active low, asserted asynchronously and released through a synchronizer of their
own domain (Renderer interface, section Resets). ``rst_n`` resets the core and ``reg_rst_n`` the
register-port side. Each must be held low for at least 4 ``reg_clk`` periods (160 ns) whenever it is
asserted, alone or together with the other, with both clocks running, because each reset also
reaches the other domain through a synchronizer. After ``rst_n`` rises the
block first rebuilds its lattice, and ``in_ready`` stays low until then.

Scan and test
-------------

Full scan has nine chains. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Registers (run 38)
   * - 0 to 7
     - ``clk``
     - 739 each, 5,912 in all
   * - 8
     - ``reg_clk``
     - 86

Shift needs ``test_mode`` and ``scan_en`` high and both clocks at 20 MHz or less. With
``test_mode`` high, each reset synchronizer passes its reset pin straight through, so the tester
drives the resets. With ``scan_en`` high, every SRAM's memory enable is held low, so no memory is
read or written while the chains shift. Functional operation needs both low. No chain crosses
between the clocks.

The SRAMs' built-in self test is held off. Each macro's BIST inputs are tied inactive inside the
block, no BIST port reaches the boundary, and the memories are not tested through it. The chip has
nothing to connect for it.

Spare cells
-----------

From release 1.2 the block carries spare cells, 1,152 in 64 clusters in release 1.4, so that a
logic change can be made in the metal layers alone. The view ``renderer_spares.tsv`` lists every
spare with its name, cell, cluster, lower left corner in um from the block's origin and
orientation, as DEF gives them. It is written by ``make views`` only when the routed spares match
the plan (counts per cluster and a reach of 150 um from every standard cell outside the pin
channels between facing macros to a cluster of each type, section Spare cells of the Renderer
plan). In run 38 that reach is at most 141.7 um. Release 1.4's list is committed
as runs/spares-1.4.tsv, a copy of the view that scripts/check_spares wrote in run 38 (``make
check-spares``), so the chip team can plan a change without a build. Release 1.3's list stays as
runs/spares-1.3.tsv and release 1.2's as runs/spares-1.2.tsv.

Each cluster holds two ``sg13g2_inv_2``, two ``sg13g2_nand2_2``, two ``sg13g2_nor2_2``, one each of
``sg13g2_a21oi_2``, ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``, ``sg13g2_mux2_2``,
``sg13g2_buf_2``, ``sg13g2_buf_4`` and ``sg13g2_sdfrbpq_2``, and four ``sg13g2_tielo``. All of them
are on the approved list. Hold is repaired with the buffers, since no delay cell is approved.

A chip-level ECO uses a spare as follows:

- It picks the nearest cluster that holds the type and a spare whose name is not yet on its list
  of used spares. A spare is named ``spare_<cluster>_<type>_<index>`` and its tie cells
  ``spare_<cluster>_tielo_<k>``. Every instance whose name starts with ``spare_`` must be kept by
  the chip's flow, even with its output open.
- It disconnects the inputs that it needs from their tie net ``spare_<cluster>_tie_<k>`` and
  connects them and the output to the new nets. Inputs that the change does not use stay on the
  tie. A tie cell whose loads are all taken may stay in place with its output open.
- For the flop it breaks all five ties. CLK goes to the clock net of a register in the same domain
  near the cluster, RESET_B to that register's reset net, and D to the new logic. SCE and SCD stay
  tied low unless the chip's scan patterns are generated again, because a new register in a chain
  changes its length.
- The spares are placed and fixed, so the change touches only wires and vias, on Metal1 to Metal5
  like the rest of the block. The block's own stage for such a change is flow/metal_eco.tcl
  (``make trial``), which takes a change list from scripts/eco_patch and was run on a trial change
  in runs 21, 31 and 38 (runs/metal-eco-trial.rst). The block's abstract and timing model must be
  written again from the changed layout.
- A changed net must pass the antenna check as routed. The spares hold no diode, and the block's
  stage stops on a net over the ratio, since OpenROAD inserts no jumper on a routed database.

The block's own checks compare every spare that is not on the list of used spares with the list
of the spares stage: same cell, place and orientation, inputs on their ties and outputs open. The
metal-only stage runs this comparison before it writes its database.

Timing model
------------

Each corner's model is written from the routed layout with that corner's SPEF, in a session with no
other corner loaded, from the functional SDC. It holds the setup and hold constraints of every
input against its clock, the clock-to-output arc of every output against its clock as a table of
load, each pin's capacitance, both clock pins with their insertion delay (minimum and maximum clock
tree path), the block's footprint as its area, and ``VDD`` and ``VSS`` as supply pins. Shift mode
has no model, and ``test_mode`` and ``scan_en`` have no arcs, because the model is written with
both held at 0.

The model carries the block's on-chip variation in two ways, which the chip must follow:

- The setup and hold constraints of the inputs include the block's 5% derates. The writer leaves
  the SDC's derates out, so each input's constraint was raised by the difference between its slack
  with and without them. The chip must not derate the block's timing checks again.
- Clock-to-output is nominal. The chip must derate the block's cell delays like its own cells
  (early 0.95, late 1.05).

The writer takes each clock-to-output table from the late arrival, which the chip would also read
for hold at the block's outputs. At slow the early arrival lies 0.020 to 0.077 ns before it (run
38), because the slow Liberty gives the early analysis the low end of each pin's capacitance
range. So each corner also has ``renderer_CORNER_early.lib``, the same model
with every clock-to-output table moved by the nominal difference between the early and the late
arrival of that output edge. The chip reads it for min delays and the model for max delays, in
OpenSTA with ``read_liberty -min`` and ``read_liberty -max``.

The arcs from ``rst_n`` and ``reg_rst_n`` are setup constraints against each clock, which the writer
derives from the 7.0 ns bound. They are no recovery figures. The chip should treat both resets as
asynchronous inputs and meet the minimum length above.

Checks on the views
-------------------

``make views`` runs scripts/check_views after writing the views, and fails when it fails. The check
compares the abstract with the routed DEF: the size, every pin's name, direction, layer, side and
position within 0.005 um, the supply pins on TopMetal1 alone, no TopVia2 or TopMetal2, obstructions
over the whole block on Metal1 to Metal5, and on TopMetal1 over all but the pins and their
spacing. It then reads each corner's model with OpenSTA, in a top level that holds only the block,
against the block's own port budgets, and compares each port's setup and hold slack with the flat
analysis of the routed netlist with that corner's SPEF and the same SDC. The budgets, which the
flat analysis takes from a register's clock arrival, are given to the model's session as plain
delays with that arrival added. The clocks, the two test controls and the two resets are left out
of the comparison.

The tolerances were set on the views of run 5, where setup agreed within 0.04 ns at every corner.
At the outputs the model then read up to 0.10 ns more hold slack than the flat analysis, because
the chip read hold from the late clock-to-output tables. From release 1.4 the check reads the early
copy for min delays, as the chip must, and allows 0.05 ns for both setup and hold. Release 1.4's
slow views read a largest hold difference of 0.024 ns, at ``scan_out[4]`` (run 38). Release 1.3's
slow views, checked this way, read 0.036 ns at ``scan_out[3]``, against 0.108 ns at
``scan_out[4]`` without the early copy. In release 1.3 what remained at those outputs was the
``clk`` port's 625 um wire to the tree's root, which the model writes from an ideal ramp at the
port and the flat analysis times from the driving cell, net of that cell's delay into the model's
lumped pin (+0.050 and -0.016 ns). The wire and its two parts are release 1.3's figures (run 31)
and were not read for release 1.4. A chip that times the block with its model sees the same
difference.

Estimates
---------

- The fast corner's SRAM Liberty is the kit's -55 C view against the cells' -40 C, so the fast
  model and fast timing through the SRAMs are estimates.
- The slow and fast SPEF are the nominal extraction scaled by 1.12 and 0.88 in capacitance, not an
  extraction at those corners, so every slow and fast figure that rests on them is an estimate.
- The input constraints take their derate margin from the flat analysis of the same layout, so the
  views check confirms the model's form and boundary, not an independent estimate of the derates.

Figures
-------

Slow and fast figures rest on the scaled extraction, and fast figures through the SRAMs on their
-55 C Liberty, so they are estimates (section Estimates).

Layout and supply, run 38:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - die (block outline)
     - 1872.48 x 1258.74 um, 2,356,965 um2
     - sign-off, views
   * - port gap of the north and south edges
     - x 863.36 to 1009.12 um (145.76 um), between lattice macros L1 and L2 in the north row and
       L5 and L6 in the south row
     - routed DEF
   * - supply straps
     - ``VDD`` 24 at x = 61.48 + 75.6 k um, from y = 11.12 um to 1247.62 or 1248.03 um,
       ``VSS`` 25 at x = 23.68 + 75.6 k um, from y = 10.71 or 11.12 um to 1247.62 um (centres)
     - views
   * - block's own static drop, typical, 40.5 mW
     - ``VDD`` 0.85 mV (0.07%), ``VSS`` 1.39 mV (0.12%)
     - sign-off
   * - drop left to the chip at the straps
     - ``VDD`` 35.1 mV (2.93%), ``VSS`` 34.6 mV (2.88%)
     - from the line above
   * - scan chains
     - 0 to 7: 739 registers, 8: 86 registers
     - own check (scan shift)

Clocks and timing, run 38:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
     - Source
   * - ``clk`` mean arrival at the registers, from the pin edge
     - 2.107 ns
     - 1.320 ns
     - 0.878 ns
     - sign-off
   * - ``reg_clk`` mean arrival at the registers
     - 0.583 ns
     - 0.367 ns
     - 0.243 ns
     - sign-off
   * - ``clk`` insertion in the model, minimum to maximum clock tree path (rise)
     - 1.494 to 2.144 ns
     - 0.933 to 1.356 ns
     - 0.615 to 0.912 ns
     - views
   * - ``reg_clk`` insertion in the model
     - 0.461 to 0.582 ns
     - 0.295 to 0.377 ns
     - 0.197 to 0.259 ns
     - views
   * - ``clk`` skew between registers
     - 0.252 ns
     - 
     - 
     - sign-off (slow only)
   * - ``clk`` skew between registers, views' SPEF
     - 0.270 ns
     - 0.174 ns
     - 0.130 ns
     - own check (clock tree)
   * - skew of the registers on port paths
     - 0.129 ns
     - 0.081 ns
     - 0.063 ns
     - sign-off
   * - setup slack, functional
     - +0.067 ns
     - +1.712 ns
     - +2.427 ns
     - sign-off
   * - hold slack, functional
     - +0.258 ns
     - +0.132 ns
     - +0.039 ns
     - sign-off
   * - model against flat, largest setup difference
     - +0.0236 ns
     - +0.0200 ns
     - +0.0181 ns
     - views check
   * - model against flat, largest hold difference
     - +0.0236 ns
     - +0.0201 ns
     - +0.0180 ns
     - views check

The insertion delays in the model start at the clock pin, after the pin's driver. The sign-off
arrivals include the delay of the assumed driver into the pin, 0.18 ns on the early and 0.19 ns on
the late path for ``clk`` at slow in run 21.

Run 38's sign-off run inside ``make signoff`` passed (SIGNOFF PASS, 30 checks). The checks
rebuilt, levels, faults and record did not apply to it, and ``--record`` wrote its figures to the
record without comparing them. ``signoff run --release`` on commit 6c7c95f then read the same
database and passed with 31 checks, the record included. The sign-off figures here come from the
run inside ``make signoff``. The largest clock-pin slew is 78 ps at
typical.

The own clock tree check passes with no listed miss and meets the plan's goals at slow. The
``clk`` skew is 0.270 ns against 0.3 ns, the latest register arrives at 2.395 ns against 2.5 ns,
and all ten SRAM clocks lead the mean register arrival by 0.322 to 0.497 ns, inside the window of
0.3 to 0.5 ns. The largest clock net fanout is 8, at its limit.
