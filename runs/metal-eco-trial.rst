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
  when a net would exceed a fanout of 8, and when the clock slew or hold at a changed register
  fails on estimates. It never adds a cell.
- The touched nets lose their wires and are routed again incrementally. Antennas may only be
  repaired by jumpers, because a diode is a new cell.
- Every instance keeps its master, place, orientation and status, which the stage checks before
  it writes the database.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release
     - Trial
   * - setup at slow, worst
     -
     -
   * - hold at fast, worst
     -
     -
   * - spares used
     -
     -
   * - nets routed again
     -
     -
   * - antenna nets after routing
     -
     -
   * - sign-off verdict
     -
     -

Stop on a missing spare
-----------------------

The stage run by hand on the trial's change list with one type hidden takes every spare NAND2
out of reach::

   ECO_HIDE_TYPE=sg13g2_nand2_2 CHANGES=build/trial/flow/changes.json \
     openroad -no_init -no_splash -exit flow/metal_eco.tcl

It then stops at the first NAND2 of the change list, before any wire is touched and before any
file is written, with a line of this form::

   metal_eco: no free sg13g2_nand2_2 within 150 um of (X, Y) for gate NAME; the change needs a
   new cell, which a metal-only ECO cannot add
