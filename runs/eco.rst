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

The flow's timing reads the kit's cell Liberty, and sign-off reads its own copy of an earlier
revision, so the two differ by about 0.1 ns at the slow corner. Repair in the ECO keeps a 20%
margin on slew and capacitance for that reason.
