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
first round had routed), so the flow has one round.
