ECO stage on the routed database
================================

flow/eco.tcl had been written before run 8 but never run on the real layout. It now runs between
routing and fill: flow/extract.tcl writes the routed database's slow and fast parasitics in one
session each, and the ECO reads them, repairs slew, capacitance, fanout, setup and hold with the
approved cells only, legalizes what it added or resized with every other cell locked, and routes
again only the nets it touched. scripts/check_cells then counts the ECO database.

The resizer's buffering did not crash on the real database (it had crashed on a stub with
RSZ-0074), so the ECO uses every move that repair_timing has.

Three faults showed on the way, each on run 9's or run 11's routed layout:

- With a fresh global route of every net first, the detailed router kept about 20 markers
  through 20 iterations and three rounds of removing the marked nets' wires (run 9, killed after
  40 minutes). Without it, only the touched nets are planned again, and the first pass routed clean
  in about 8 minutes (run 11b).
- Removing the wires of every net of a changed cell left 7 nets open, which sign-off's
  parasitics check reported as "no or partial parasitics". Only nets whose pins changed, or whose
  cells moved or changed master, are routed again now, and the stage stops if any net with two
  pins or more is left without wires.
- Antenna repair after the last routing pass took the wires off 44 nets and inserted 7 diodes,
  and the stage routed again only while the antenna check still failed, which it no longer did.
  A routing pass now always follows a diode insertion (run 11e).

.. list-table::
   :header-rows: 1

   * - Run 11, setup at slow
     - Before the ECO
     - After the ECO
   * - flow's own timing on the extracted parasitics
     - -0.42 ns, -7.20 ns total
     - -0.02 ns, -0.02 ns total
   * - sign-off (run 11b, with the 7 open nets)
     - -0.281 ns (run 9's layout, same placement and tree)
     - -0.182 ns, 5 endpoints

Up to release 1.0, sign-off read an earlier revision of the cell Liberty than the flow, and the
two differed by about 0.1 ns at the slow corner. Repair in the ECO keeps a 20% margin on slew and
capacitance from that time.

Setup target
------------

From release 1.1 on, sign-off reads the same cell Liberty as the flow. What is left between the
two is the ECO's own timing: the nets that it touches are timed on placement estimates, and the
SRAM pin buffers come after its last repair. We compared the ECO's own worst slack after its
repair (its log, line ``eco: after repair``) with sign-off's on the routed result.

.. list-table::
   :header-rows: 1

   * - Run
     - ECO's own, setup at slow
     - Sign-off, setup at slow (func)
     - Gap
     - ECO's own, hold at fast
     - Sign-off, hold at fast
     - Gap
   * - 15 (release 1.0, repaired to 0)
     - +0.001 ns
     - -0.074 ns (run 16)
     - 0.075 ns
     - not printed
     - +0.049 ns (run 16)
     - not measured
   * - 18 (repaired to +0.1 ns)
     - +0.011 ns
     - -0.064 ns
     - 0.075 ns
     - +0.065 ns
     - +0.096 ns
     - -0.031 ns
   * - 19 (release 1.1, repaired to +0.1 ns)
     - +0.095 ns
     - +0.072 ns
     - 0.023 ns
     - +0.062 ns
     - +0.053 ns
     - 0.009 ns

A gap is the ECO's figure less sign-off's. The ECO repairs setup to +0.1 ns, which covers the
0.075 ns measured on runs 15 and 18, and hold to +0.05 ns, against hold gaps of 0.009 ns and less. It does not time the typical corner. Its own worst setup path includes paths from
``scan_en`` into the clock gates' SCE pins, which the flow times with the test controls free and
sign-off times in neither mode, so its figure is a bound over more paths than sign-off's.

In run 18 the repair stopped at +0.011 ns (RSZ-0062) on a compositor path whose ``nor4_2`` drives
148 fF at 1.96 ns of slew, and sign-off then read -0.064 ns there. A second ECO round from the
first round's own extraction was tried on run 18's ECO database: it read -0.064 ns before its
repair, as sign-off did, and repaired to +0.105 ns with one resize and two pin swaps, but its
second ``repair_design`` stopped with RSZ-0074 (no tree from the global routes of a net that the
first round had routed), so the flow kept one round until run 20.

Rounds on the ECO's own extraction
----------------------------------

From run 20 on, the stage repairs in rounds. Round N reads the database before it (route.odb,
then eco_N-1.odb) with that database's own slow and fast extraction, which flow/extract.tcl
writes in one session a corner. It times that database, repairs, routes the touched nets, repairs
antennas and writes eco_N.odb, and make then extracts it. A round that finds its start database
on target writes nothing, and that database becomes eco.odb. The targets, on the database's own
extraction, are:

- setup at slow at least +0.1 ns;
- hold at fast at least +0.03 ns, which covers the hold gaps of 0.009 ns and less above.

Both sit on top of the SDC's uncertainty and 5% derates, as in sign-off. The repair aims at
+0.12 ns of setup and +0.05 ns of hold, so that the touched nets, which it times on placement
estimates, can lose 0.02 ns in routing without another round. Hold repair is given the setup
margin too, so that it does not spend setup slack below it. Paths that start at ``scan_en`` or
``test_mode`` are left out of the targets but not out of the repair, because both modes hold
those ports by case analysis. After three rounds the stage fails. It prints the shortfall, the worst path and the longest stage on it,
and make prints the ``eco:`` lines of every round.

Antenna repair repeats diode insertion and a routing pass until check_antennas is clean, and the
stage fails after three rounds of diodes. Run 18's miss came from a single round.

Before the second ``repair_design`` of each round the changed nets go back to placement
estimates (``est::set_parasitics_src placement``), because ``repair_timing`` switches them to
global-route estimates and run 18's second round then stopped in ``repair_design`` with
RSZ-0074. Run 20's second round found no slew to repair there, with the line and in a trial
without it, so whether the line prevents RSZ-0074 was not seen.

Run 20 ran the stage at 4 threads on the base build's routed database of commit caafba1. Its two
rounds ran with the first version of the check, which counted the paths from the test controls,
and a third round was stopped. The check as committed was then run on each round's result, and
sign-off's ``slack`` on each result after fill (``make finish``).

.. list-table::
   :header-rows: 1

   * - Run 20
     - Round 1
     - Round 2
   * - start, own extraction, setup at slow (all paths)
     - -0.132 ns (route.odb)
     - +0.012 ns (eco_1.odb)
   * - start, own extraction, setup at slow (test-control paths left out)
     - -0.132 ns
     - +0.120 ns, target met
   * - start, own extraction, hold at fast
     - +0.020 ns
     - +0.053 ns
   * - after repair, touched nets on estimates
     - +0.128 ns, +0.062 ns
     - +0.125 ns, +0.053 ns
   * - cells added, nets routed again
     - 121 (89 SRAM pin buffers), 269
     - 6, 18
   * - antenna rounds
     - 1 (6 nets, then clean)
     - 1 (2 nets, then clean)
   * - time, repair session, then extraction
     - 33 min, 20 s
     - 30 min, 20 s
   * - result, own extraction, test-control paths left out
     - +0.120 ns, +0.053 ns
     - +0.116 ns, +0.053 ns
   * - sign-off, ``--only slack``, setup at slow and hold at fast (func)
     - +0.120 ns, +0.053 ns
     - +0.116 ns, +0.053 ns

With the check as committed, the stage stops after round 1, and eco_1.odb is eco.odb. The check
session on eco_1.odb took 1.5 minutes. The figure that drove round 2 was +0.012 ns from
``scan_en`` into the SCE pin of the node datapath's tone clock gate. Without the test-control
paths the own figures of both rounds' results equal sign-off's at three decimals at both corners,
against gaps of 0.023 to 0.075 ns when the ECO judged itself after its repair. We keep the
target at +0.1 ns, because two databases of one placement do not show how the gap spreads from
build to build. The figures that the ECO prints after routing, with the
touched nets on estimates, are not judged: round 1 printed -0.126 ns of hold there, and its
extraction read +0.053 ns. Most of each round's time goes to the two detailed routing passes
(touched nets, then diodes), about 11 to 17 minutes each at 4 threads, however small the change.

The failure was seen with the committed check: with ``ECO_ROUNDS=0`` the first session timed
route.odb and stopped with these lines and an error.

.. code-block:: text

   eco: setup at slow -0.132 ns, 0.232 ns short of +0.100 ns, from u_pixel_input/line_length_before[0]_reg/Q to u_regenerator/u_estimate_used_gate.u_gate/GATE, longest stage 0.901 ns to u_pixel_input/_0703_/Y (sg13g2_o21ai_1)
   eco: hold at fast +0.020 ns, 0.010 ns short of +0.030 ns, from u_regenerator/u_node_datapath.lattice_write_data[4]_reg/Q to u_color_mapper/u_lattice3/u_macro/A_DIN[4], longest stage 0.134 ns to place11162/X (sg13g2_buf_2)

The antenna limit of three rounds was not reached, so that failure was not seen. No spare cells were in this database, so their handling was not exercised.

Run 21, release 1.2
-------------------

The release run built the ECO with 1,080 spare cells in the routed database. The first round held
them and the 240 nets that join only spares, and ``check_spare_cells`` found all 1,080 as listed
before the round wrote eco_1.odb.

.. code-block:: text

   eco: round 1, route.odb on its own extraction, setup at slow -0.101 ns, hold at fast +0.010 ns
   eco: 118 cells added in all, 246 nets to route again
   eco: antenna round 1 for 2 nets over the ratio
   eco: antenna round 2 for 1 nets over the ratio
   eco: antenna check clean after 2 rounds of diodes
   eco: round 2, eco_1.odb on its own extraction, paths from the test controls left out, setup at slow +0.117 ns, hold at fast +0.046 ns
   eco: eco_1.odb meets both targets and becomes eco.odb

The whole sign-off run then read +0.117 ns of setup at slow and +0.046 ns of hold at fast, the
ECO's own figures to three decimals. This is the first build in which the antenna round repeated:
the routing pass after the first diodes left one net over the ratio, and the second round cleared
it. The three-round antenna limit was not reached.


The antenna limit and a later round's repair
--------------------------------------------

After release 1.2 the routed ECO was given the metal-only stage's routing procedures
(flow/eco_procs.tcl), and its limit of three antenna rounds was provoked once with a rule that
diodes cannot meet. tests/cases/antenna_metal4_ratio.tcl wrote a copy of run 21's routed database
whose Metal4 cumulative area ratio is 500 with or without a diode, where the kit allows 200
without one and 3,200 and more with one. The copy has 32 nets over that ratio. The round ran by
hand on the copy with run 21's own extraction of the routed database, at 3 threads::

   INPUT=build/antenna-rounds/route_release.odb OUTPUT=build/antenna-rounds/route.odb RATIO=500 DIFF_RATIO=500 \
     openroad -no_init -no_splash -exit tests/cases/antenna_metal4_ratio.tcl
   FLOW_DIR=build/antenna-rounds ECO_ROUND=1 THREADS=3 openroad -no_init -no_splash -exit flow/eco.tcl

build/antenna-rounds also holds copies of run 21's route_slow.spef, route_fast.spef and
spares.tsv. The round repaired as run 21's first round did, with the same figures, 118 cells and
246 nets, and routed without a marker. The antenna rounds then cut the nets over the ratio from
33 to 4 and stopped after the third, in 82 minutes::

   eco: 118 cells added in all, 246 nets to route again
   eco: antenna round 1 for 33 nets over the ratio
   [INFO GRT-0015] Inserted 34 diodes.
   eco: antenna round 2 for 8 nets over the ratio
   [INFO GRT-0015] Inserted 12 diodes.
   eco: antenna round 3 for 5 nets over the ratio
   [INFO GRT-0015] Inserted 5 diodes.
   [INFO ANT-0002] Found 4 net violations.
   Error: eco.tcl, 279 eco: 4 nets over the antenna ratio after 3 rounds of diodes

Diodes cannot help under this rule. The nets that came under it did so through new wires, since
diode insertion removes the wires of the nets that it repairs and the router routes them again.

The first try was cheaper and failed elsewhere. It started from a copy of run 21's eco_1.odb, with
the same rule and eco_1's own extraction, as round 1 (``FLOW_DIR=build/antenna-stop``), so that
its repair would be small. The first setup repair stopped::

   eco: round 1, route.odb on its own extraction, setup at slow +0.117 ns, hold at fast +0.046 ns
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_regenerator/u_node_datapath.mix_channel\[1\]_reg/Q'
   and net 'u_regenerator/u_node_datapath.mix_channel\[1\]' at grid (1047600, 658800): found route to 1 pins, expected 8
   Error: eco.tcl, 157 RSZ-0074

This is the failure of run 18's second round, here in ``repair_timing -setup`` on a database that
an ECO round had written, before the line that sends the changed nets back to placement
estimates. In run 21 the second round found its targets met and repaired nothing, so it did not
meet this. The failure comes within 2 minutes of the session's start, so it is cheap to repeat. A
copy of the stage with ``est::set_parasitics_src placement`` also before the first repair stopped
in the same way on the same net, so that line does not prevent it. A second round that has to
repair after a round like run 21's can stop with RSZ-0074, and that stays open.

Run 38: hold on the extraction, later rounds and the setup target
-----------------------------------------------------------------

Run 37's ECO kept -0.020 ns of hold at L6's ``A_DIN[3]`` through three rounds, because the
resizer read that pin 0.07 ns better on its estimates than the round's own extraction did. Each
round now lists the endpoints under the hold target on its start extraction, before any repair,
and gives each a stage of ``sg13g2_buf_2`` at the pin, one at a time, until the stages' delay on
estimates covers the pin's shortfall plus 0.02 ns; a stage that leaves setup at the pin under the
repair's margin is taken out again by hand. The approved list has no delay cell. The resizer's
own hold repair follows. On run 38's SRAM lead database one endpoint was under the target, a scan
input of the colour mapper at -0.005 ns, and took one stage.

Run 38's rounds showed why the setup target could not be met:

.. code-block:: text

   eco: round 1, sram_lead.odb on its own extraction, ..., setup at slow -0.205 ns, hold at fast -0.005 ns
   eco: round 1, after routing, touched nets on estimates, setup at slow +0.129 ns, hold at fast -0.057 ns
   eco: round 2, eco_1.odb on its own extraction, ..., setup at slow +0.048 ns, hold at fast +0.039 ns
   eco: round 2, after routing, touched nets on estimates, setup at slow +0.121 ns, hold at fast +0.059 ns
   eco: round 3, eco_2.odb on its own extraction, ..., setup at slow +0.076 ns, hold at fast +0.039 ns
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_regenerator/_5114_/Y' and net 'u_regenerator/_1325_' at grid (961200, 378000): found route to 1 pins, expected 2

Each round promised 0.05 to 0.08 ns more on its estimates than its routed result gave on the next
round's extraction. The worst paths run through the node datapath from ``gain_built`` and the
pixel input's learned length, with the launch clock up to 0.38 ns later than the capture clock.
The third round then stopped with RSZ-0074 in the rebuffering move, on a net that the second round
had routed, as in runs 18 and 21. A third round from the same eco_2.odb without rebuffering, run
by hand, swapped seven pins for +0.115 ns on estimates, and its own extraction read +0.048 ns.

So a round after the first does not rebuffer, and widens its setup margin by the shortfall of its
start extraction against the estimate that the round before wrote after routing (eco_N.txt). The
setup target on a round's own extraction is +0.05 ns. It was +0.1 ns when the stage judged its
estimates, which read up to 0.075 ns above sign-off (runs 15 and 18, table above); a round's own
extraction has read as sign-off does since run 20. The repair still aims at +0.12 ns.
