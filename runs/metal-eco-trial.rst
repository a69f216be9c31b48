Metal-only ECO trial
====================

The trial makes a small RTL change on the released layout with spare cells and metal alone. The
released RTL, scripts and database stay as they are. ``make trial`` copies the sources with the
patch in eco/ applied, synthesizes the copy with the main build's script and settings, compares
the new netlist with the released one (scripts/eco_patch), and then flow/metal_eco.tcl makes the
change on the released final database. signoff/renderer_trial.toml judges the result with the
same limits, corners, modes and crossings as the main configuration, and its [frozen] table
holds the base layers, pins, ports and outline of the released database.

How the stage works
-------------------

- Each gate of the change list takes the free spare of its type nearest the cells on its
  existing nets. A spare is free while its inputs sit on its cluster's tie net and its output is
  open.
- A new register takes the nearest free spare flop. Its clock comes from a leaf net of its
  sibling's clock tree with fewer than 8 loads, and its reset from a leaf net of the tree that
  drives the sibling's reset pin. Scan enable and scan data stay tied low.
- Gates that the change leaves with no load are disconnected and tied to the nearest spare tie
  net with room, so they become spares again.
- The stage stops with a message when a spare type, a clock leaf or a tie net is out of reach,
  when a net would exceed a fanout of 8, when the clock slew or hold at a changed register fails
  on estimates, and when a net is over the antenna ratio after routing. It never adds a cell.
- The touched nets lose their wires and are routed again incrementally, with the routing
  procedures of the routed ECO (flow/eco_procs.tcl). A net over the antenna ratio stops the
  stage, because a diode is a new cell and OpenROAD inserts no jumper on a routed database.
- Every instance keeps its master, place, orientation and status, which the stage checks before
  it writes the database. check_spare_cells then compares every spare that the change did not
  take with the spare stage's list. The spares that it took count as used, and so does each tie
  cell whose net now drives one of their pins or a cell outside its cluster.

The change
----------

eco/trial.patch makes ``LATE_SWAP`` in ``STATUS`` set at the second late start of frame after the
last write-one-to-clear of bit 0, not at the first. A new register ``late_swap_once`` records the
first, and the clear of bit 0 clears both. The patch changes the Renderer interface (``STATUS``
and its write-one-to-clear rule), the reference model, the RTL of the register file, the bench's
start-of-frame access test and the cases ``registers``, ``short_blank`` and ``tear``, which
model/make_cases.py regenerated from the changed model. With those cases the bench fails on the
unchanged RTL, first in ``short_blank`` at case word 2063 (``STATUS`` read 0x29 where the changed
model expects 0x28).

The bench also fails on the trial's own mutant, tests/cases/trial_late_swap_first.patch on top of
the trial patch, which sets ``LATE_SWAP`` at the first late start of frame again while the new
flop still records it. ``make trial-mutant`` runs sign-off's bench on a copy of the patched
sources with the mutant applied and fails unless the bench fails. It gave::

   FAIL  bench        11 of 16 items passed, 38 s
           fail run/test=registers: BENCH FAIL test=registers time=97393.370 ns: case word 299: read of 002 gave 00000029, expected 00000028 (mask ffffffff)
           fail run/test=tear: BENCH FAIL test=tear time=268593.370 ns: case word 1951: read of 002 gave 0000002b, expected 0000002a (mask ffffffff)
           fail run/test=short_blank: BENCH FAIL test=short_blank time=159473.370 ns: case word 2063: read of 002 gave 00000029, expected 00000028 (mask ffffffff)
   SIGNOFF FAIL renderer_trial (not signed off): 0 passed; failed: bench

``core_reset`` and ``both_resets`` failed as well, at word 299 of the cases that they replay.
The same bench on the trial's copy without the mutant gave ``PASS  bench  16 of 16 items
passed``.

Run 21
------

``make signoff`` built the trial after the main layout, from the same build folder
(runs/release-1.2.rst). scripts/eco_patch compared the released netlist with the copy's
synthesis in 74 s. ABC's ``cec`` proved 19,627 points of the two netlists equal before the change
and 19,631 after it in memory, and the random check on 4,096 patterns passed. The change list has
one changed register (``u_registers/late_swap_reg``), one new register
(``u_registers/late_swap_once_reg``) and five gates, which reuse three nets of the released layout
(``late_swap_event``, ``u_registers/_2842_`` and ``u_registers/late_swap``).

Spares used, with each one's distance from the centre of the cells on its nets (the cone sits at
966.4, 754.6 um, beside clusters c50 and c51 at the register file):

.. list-table::
   :header-rows: 1

   * - Function
     - Spare
     - Distance
   * - NAND2 into ``late_swap`` D
     - ``spare_c50_nand2_2_1``
     - 71.8 um
   * - AOI21 of the event, the clear and the new flop
     - ``spare_c50_a21oi_2_1``
     - 76.9 um
   * - inverter into the new flop's D
     - ``spare_c50_inv_2_1``
     - 100.4 um
   * - NAND2 of the event and the new flop
     - ``spare_c26_nand2_2_1``
     - 111.3 um
   * - NAND2 of the clear and ``late_swap``
     - ``spare_c51_nand2_2_2``
     - 66.8 um
   * - new register ``late_swap_once``
     - ``spare_c50_sdfrbpq_2_1``
     - 35.3 um

The new flop's clock joined the leaf net ``u_registers/delaynet_24_clk`` of the tree that clocks
``late_swap_reg`` (3 loads before, its nearest pin 41.9 um away), and its reset joined the leaf
net ``net10480`` of the ``core_rst_n`` tree (5 loads before). The old gate of the
``late_swap`` input (``u_registers/_5414_``, an a21o) was left with no load and went back to the
spares with its inputs tied low. The stage routed 18 nets again (sign-off's frozen check counts 22
nets whose wires differ, since the router also moved neighbours), with guides on Metal1 to
Metal3 for all 18 and on Metal4 for 6 of them. No antenna repair was needed, and the router ended
with no marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Trial
   * - setup at slow, func, worst (sign-off)
     - +0.117 ns
     - +0.117 ns
   * - hold at fast, func, worst (sign-off)
     - +0.046 ns
     - +0.046 ns
   * - setup and hold at the changed and new registers (own extraction)
     - 
     - ``late_swap_reg`` +1.935 ns and +0.059 ns, new flop +1.623 ns and +0.308 ns
   * - clock slew at the new flop, slow
     - 
     - 0.051 ns
   * - cells added, removed, resized, moved (frozen)
     - 
     - 0, 0, 0, 0
   * - spare cells left unused
     - 1,080
     - 1,074 (6 used, 1 design gate returned)
   * - sign-off verdict
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed

The trial's own sign-off run (signoff/renderer_trial.toml) ran inside ``make signoff`` after the
main run, from the clone's root, where ``lock`` compared the locked limits file. It gave
``SIGNOFF PASS renderer_trial: 31 passed; not applicable: rebuilt, levels, faults``. Its frozen
check read ``base_layers``, ``pins``, ``outline`` and ``ports`` with 0 changes against the
released final.odb. Equivalence compared the copy's synthesis with the changed layout, and the
bench, the RTL check and the gate-level simulations ran on the patched sources and their
regenerated cases. Its record compared the figures that ``signoff run --record`` wrote for the
trial from a development build of the same flow, whose trial DEF equals run 21's byte for byte.
No item failed, so signoff/pending has no row for the trial.

The worst setup and hold paths of the trial are those of the release. The changed register's D
has 0.059 ns of hold at fast, which is now the worst hold of the shift mode (+0.059 ns against
the release's +0.105 ns) and stays above the functional worst of +0.046 ns.

What went unchecked in run 21: the stage's stop on a clock leaf out of reach, on a full tie net
and on a hold miss at the changed registers were not seen on a bad input, and the antenna step
had nothing to repair (section Stops on bad inputs). The scan chains were not run on the trial's
layout, and the new flop is not on a chain.


Shared procedures and the spare check
-------------------------------------

After run 21 the stage and the routed ECO were given one copy of their routing procedures
(flow/eco_procs.tcl): the routing layers, the touch of a changed net, the routing passes with the
removal of marked nets, the marker check and the check for open nets. Before it writes, the stage
now runs check_spare_cells against the spare stage's list, with the spares that it took and the
tie cells that drive one of their pins or a cell outside their cluster as used spares.

The stage was then run by hand on a copy of release 1.2's final database with run 21's change
list, at 3 threads, in 19 minutes::

   CHANGES=build/trial/flow/changes.json TRIAL_FLOW=build/trial/flow THREADS=3 \
     openroad -no_init -no_splash -exit flow/metal_eco.tcl

Its ``metal_eco:`` lines equal run 21's, and two lines are new::

   metal_eco: spares used: spare_c50_nand2_2_1 spare_c50_a21oi_2_1 spare_c50_inv_2_1 spare_c26_nand2_2_1
   spare_c51_nand2_2_2 spare_c50_sdfrbpq_2_1 spare_c50_tielo_1 spare_c50_tielo_3 spare_c51_tielo_4
   check_spare_cells: 1071 spares as listed, 9 used

``spare_c50_tielo_1`` drives the new flop's scan enable and scan data, and ``spare_c50_tielo_3``
and ``spare_c51_tielo_4`` the inputs of the gate returned to the spares. The final DEF and netlist
equal run 21's trial byte for byte. The trial's synthesis, change list, timing and sign-off were
not run again. On run 21's trial database, check_spare_cells without the list of used spares gave
22 problems, among them ``spare_c50_tielo_3/L_LO drives u_registers/_5414_``. This run came
before the antenna change below. The stage with that change ran again in the same way
(``TRIAL_FLOW=build/trial-final``, 22 minutes at 3 threads), with the same lines, a clean antenna
check, and a DEF and netlist equal to run 21's.

Stop on a missing spare
-----------------------

The stage was run by hand on the development build of the release flow (whose final DEF equals
run 21's), with the trial's change list and every spare NAND2 taken out of reach::

   ECO_HIDE_TYPE=sg13g2_nand2_2 TRIAL_FLOW=build/trial-hide CHANGES=build/trial/flow/changes.json \
     openroad -no_init -no_splash -exit flow/metal_eco.tcl

It exited with status 1 before any wire was touched and wrote no database::

   metal_eco: sg13g2_nand2_2 taken out of reach (ECO_HIDE_TYPE)
   metal_eco: the change's cone is centred at (966.4, 754.6) um
   Error: metal_eco.tcl, 268 metal_eco: no free sg13g2_nand2_2 within 150 um of (966.4, 754.6) for
   gate g0; the change needs a new cell, which a metal-only ECO cannot add


Stops on bad inputs
-------------------

Each stop below was run by hand on a copy of release 1.2's final database (build/flow/final.odb),
or on a copy of it with a changed rule, with run 21's change list (build/trial/flow/changes.json).
Each exited with status 1 and wrote no database. The first three ran at one thread and stopped
within about 3 minutes, before any wire was touched.

A clock leaf out of reach, with the reach of a spare flop's clock cut from 60 um to 10 um::

   ECO_CLOCK_REACH_UM=10 TRIAL_FLOW=build/stops/clock_reach CHANGES=build/trial/flow/changes.json \
     openroad -no_init -no_splash -exit flow/metal_eco.tcl

   metal_eco: register u_registers/late_swap_once_reg takes spare_c50_sdfrbpq_2_1, 35.3 um from the centre of its nets
   Error: metal_eco.tcl, 385 metal_eco: no leaf net of the CLK tree of u_registers/late_swap_reg
   (root clk, 432 leaf nets) with room lies within 10 um of spare_c50_sdfrbpq_2_1, the nearest is 41.9 um away

A full tie net, with ``ECO_TIE_LOADS=2``, so that a spare tie net counts as full at two loads
instead of eight. The stop comes where the gate that the change leaves without a load is tied
off::

   ECO_TIE_LOADS=2 TRIAL_FLOW=build/stops/tie_loads CHANGES=build/trial/flow/changes.json \
     openroad -no_init -no_splash -exit flow/metal_eco.tcl

   Error: metal_eco.tcl, 419 metal_eco: no spare tie net within 150 um of u_registers/_5414_
   drives fewer than 2 loads, the most that one may drive

A hold miss, with tests/cases/metal_eco_hold_uncertainty.sdc, the functional constraints with
0.2 ns of hold uncertainty on ``clk`` instead of 0.05 ns. The changed register's 0.090 ns of hold
on estimates drops by the 0.15 ns added::

   FUNC_SDC=tests/cases/metal_eco_hold_uncertainty.sdc TRIAL_FLOW=build/stops/hold \
     CHANGES=build/trial/flow/changes.json openroad -no_init -no_splash -exit flow/metal_eco.tcl

   metal_eco: u_registers/late_swap_reg clock slew 0.030 ns, setup slack 2.014 ns, hold slack -0.060 ns (estimates)
   Error: metal_eco.tcl, 456 metal_eco: hold at u_registers/late_swap_reg/D misses by 0.060 ns on estimates

Antenna violations, with tests/cases/antenna_metal4_ratio.tcl writing a copy of the final
database whose Metal4 cumulative area ratio is 190 instead of 200 (``RATIO=190``). Four nets of
the released layout are then over the ratio, u_color_mapper/s6_corner[228], net11703, limit[25]
and net12613 (196.4 to 192.8 on Metal4). The trial's touched nets reach at most 48.6, on
``late_swap_event``, so no rule that catches them would leave the base layers clean, and the
four base nets stand in for a touched net::

   INPUT=build/flow/final.odb OUTPUT=build/antenna/final.odb RATIO=190 \
     openroad -no_init -no_splash -exit tests/cases/antenna_metal4_ratio.tcl
   BASE_LAYOUT=build/antenna/final.odb TRIAL_FLOW=build/stops/jumpers CHANGES=build/trial/flow/changes.json \
     THREADS=3 openroad -no_init -no_splash -exit flow/metal_eco.tcl

With the stage as it was, which tried ``repair_antennas -jumper_only -iterations 3`` and routed
again, the repair found the four nets and changed none of them, and the stage stopped after a
routing pass that had nothing to do (34 minutes at 3 threads against 19 without the stricter
rule)::

   metal_eco: 4 nets over the antenna ratio, trying jumpers
   [WARNING GRT-0121] repair_antennas should perform only one iteration when the routing source is detailed routing.
   [INFO GRT-0012] Found 4 antenna violations.
   [INFO GRT-0012] Found 4 antenna violations.
   [INFO GRT-0012] Found 4 antenna violations.
   [INFO ANT-0002] Found 4 net violations.
   Error: metal_eco.tcl, 498 metal_eco: 4 nets stay over the antenna ratio after jumpers, and only a
   diode, a new cell, would repair them

No jumper was inserted, and no line of the repair reported one. In a separate session on the same
copy, two of the four nets had their wires removed and were routed again globally, and
``repair_antennas -jumper_only`` then found 2 violations and marked neither net as having
jumpers. Whether the two nets were over the ratio on their global routes was not read. We take
it that this OpenROAD's jumper insertion does not act on a database that is already routed, so
the stage's repair by layer change could not work there. The stage now stops at the first
antenna check, with the nets in a report. On the same input it stopped after 15 minutes at 3
threads::

   [INFO ANT-0002] Found 4 net violations.
   Error: metal_eco.tcl, 494 metal_eco: 4 nets over the antenna ratio, see
   build/stops/jumpers/metal_eco_antenna.rpt; a diode would be a new cell, and jumpers are not
   inserted on routed nets

That run still passed ``-report_violating_nets`` to check_antennas, which this OpenROAD reports
as deprecated (ANT-0011), and the option was then dropped. A metal-only change whose net breaks
the antenna rule needs another route for that net, drawn by hand, or a diode among the spares,
which the spare plan does not hold.

Trial on the power-recovery layout (run 24)
-------------------------------------------

The development build of the power-recovery RTL (run 24) made the trial on its own final layout.
eco/trial.patch applied to the changed sources as it stands. The stage took nine spares, among
them the flop ``spare_c49_sdfrbpq_2_1`` and three tie cells (``check_spare_cells: 1107 spares as
listed, 9 used``), and routed 20 nets again.

==============================  ====================
Figure                          Trial on run 24
==============================  ====================
cells added, removed, moved     0, 0, 0
cells resized                   0
nets routed again               20
setup at slow, hold at fast     +0.115 ns, +0.041 ns
changed register, setup, hold   1.905 ns, 0.303 ns
power on the workload           40.13 mW
==============================  ====================

Its sign-off run passed every check but ``rtl``, which found no partner for the same 37 registers
as the main run. With them listed under ``[[retimed]]`` in signoff/renderer_trial.toml,
``signoff run signoff/renderer_trial.toml --only rtl`` on the same layout passed, with 315 of
19,493 compare points resting on random runs. The whole trial sign-off ran again on run 27's
layout (next section).

Trial on the release flow's layout (run 27)
-------------------------------------------

``make signoff`` made the trial on the final layout of the development build of the release flow
(run 27). eco/trial.patch applied as it stands. The stage took nine spares, as
on run 24 (``check_spare_cells: 1107 spares as listed, 9 used``), among them
``spare_c49_sdfrbpq_2_1`` for ``u_registers/late_swap_once_reg``, whose clock pin joined leaf net
``clknet_5_25_0_clk_regs`` 16.9 um away, and routed 20 nets again.

==============================  ======================
Figure                          Trial on run 27     
==============================  ======================
cells added, removed, moved     0, 0, 0
cells resized                   0
nets routed again               20
setup at slow, hold at fast     +0.120 ns, +0.081 ns
changed register, setup, hold   1.695 ns, 0.274 ns
power on the workload           40.06 mW
trial's sign-off run            SIGNOFF PASS, 30 checks
==============================  ======================

The changed register's figures are the flow's own (build/trial/flow/timing.txt), the others
sign-off's. The trial's configuration lists the same 37 retimed registers as the main one.


Trial on release 1.3 (run 31)
-----------------------------

``make signoff`` made the trial on release 1.3's final layout (run 31, commit 37024f4).
eco/trial.patch applied as it stands. The stage took nine spares (``check_spare_cells: 1107 spares
as listed, 9 used``), among them ``spare_c49_sdfrbpq_2_1`` for ``u_registers/late_swap_once_reg``,
whose clock pin joined leaf net ``clknet_5_25_0_clk_regs`` 16.9 um away, and routed 18 nets again.

==============================  ======================
Figure                          Trial on run 31
==============================  ======================
cells added, removed, moved     0, 0, 0
cells resized                   0
nets routed again               18
setup at slow, hold at fast     +0.106 ns, +0.059 ns
changed register, setup, hold   1.680 ns, 0.281 ns
power on the workload           40.04 mW
trial's sign-off run            SIGNOFF PASS, 31 checks
==============================  ======================

The changed register's figures are the flow's own (build/trial/flow/timing.txt), the others
sign-off's. The development build of the same flow (run 30) gave the same figures and SIGNOFF PASS
with 30 checks.

Trial on release 1.4 (run 38)
-----------------------------

``make signoff`` made the trial on release 1.4's final layout (run 38), with eco/trial.patch
rebased onto the frame-end repairs; the change is the same. The stage took seven spares
(``check_spare_cells: 1145 spares as listed, 7 used``), among them ``spare_c26_sdfrbpq_2_1`` for
``u_registers/late_swap_once_reg``, whose clock pin joined leaf net ``clknet_leaf_10_clk`` 27.1 um
away, and routed 16 nets again.

==============================  ======================
Figure                          Trial on run 38
==============================  ======================
nets routed again               16
setup at slow, hold at fast     +0.067 ns, +0.017 ns
changed register, setup, hold   2.035 ns, 0.017 ns
power on the workload           40.55 mW
trial's sign-off run            SIGNOFF PASS, 30 checks
==============================  ======================

The changed register's figures are the flow's own (build/trial/flow/timing.txt), the others
sign-off's. The trial's worst hold path is the changed register's own input, 0.017 ns, against
the block's 0.039 ns. The trial's sign-off run wrote its figures to the record without comparing
them, and no clean run of the trial has been made.
