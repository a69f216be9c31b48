Release 1.1
===========

Release 1.1 is the layout of run 19, timed by sign-off on the kit's cell Liberty, revision 0.1.4,
at every corner. ``make signoff THREADS=8`` ran once, without a stop, in a fresh clone of commit
65ac933 whose build folder was an empty cache folder, so no stage came from an earlier build. It
took 83 minutes. The clone lay where sign-off's ``lock`` check finds the locked limits, and the
check compared both locked files. The whole sign-off run inside ``make signoff`` failed only
``record``, since runs/signoff.csv still held release 1.0's figures. ``signoff run --record``
then wrote runs/signoff.csv from the same layout (SIGNOFF PASS), which was committed as 781980e,
and ``signoff run --release`` ran in the same clone, updated to that commit. Between the two
commits only records, the review and signoff/pending changed, so make rebuilt nothing.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - whole sign-off run inside ``make signoff`` (65ac933)
     - SIGNOFF FAIL, 30 passed, only ``record`` failed
   * - ``signoff run --record`` (65ac933)
     - SIGNOFF PASS, 30 passed
   * - ``signoff run --release`` (781980e)
     - SIGNOFF PASS, 31 passed (record included)
   * - own scripts in ``make signoff``
     - check_cells (synthesized, placed, post-CTS, ECO and routed netlists), check_scan,
       check_reset_x, check_tm2, check_equiv, check_fifo and check_views pass; check_clock_tree
       fails (four lattice clock leads, in both modes)

The release run's verdict lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  placement    3 of 3 items passed, 37 s
   PASS  structure    6 of 6 items passed, 38 s
   PASS  antenna      1 of 1 items passed, 94 s
   PASS  crossings    10 of 10 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 105 s
   PASS  grid         7 of 7 items passed, 107 s
   PASS  bench        16 of 16 items passed, 120 s
   PASS  macros       7 of 7 items passed, 146 s
   PASS  parasitics   3 of 3 items passed, 164 s
   PASS  electrical   19 of 19 items passed, 167 s
   PASS  corners      12 of 12 items passed, 168 s
   PASS  slack        39 of 39 items passed, 172 s
   PASS  coverage     3 of 3 items passed, 210 s
   PASS  frozen       4 of 4 items passed, 227 s
   PASS  power        4 of 4 items passed, 316 s
   PASS  clocks       16 of 16 items passed, 351 s
   PASS  constrained  19 of 19 items passed, 351 s
   PASS  exceptions   3 of 3 items passed, 351 s
   PASS  sdc          23 of 23 items passed, 351 s
   PASS  routing      6 of 6 items passed, 376 s
   PASS  ir           2 of 2 items passed, 489 s
   PASS  gatesim      24 of 24 items passed, 549 s
   PASS  rtl          7 of 7 items passed, 611 s
   PASS  mutants      2 of 2 items passed, 614 s
   PASS  lvs          10 of 10 items passed, 619 s
   PASS  drc          3 of 3 items passed, 692 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS renderer: 31 passed; not applicable: rebuilt, levels, faults

Sign-off's timing sessions read the kit's files, from this run's scripts
(build/signoff/renderer/timing/MODE/CORNER/sta.tcl):

.. code-block:: text

   func/slow_1p08V_125C: set ::so::libs [list "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" ...
   func/typ_1p20V_25C:   set ::so::libs [list "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" ...
   func/fast_1p32V_m40C: set ::so::libs [list "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib" ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 19
     - Release 1.0 on the kit's Liberty (run 16)
   * - setup at slow, func and shift
     - +0.072 ns, +4.165 ns
     - -0.074 ns, +3.946 ns
   * - setup at typical and fast, func
     - +1.745 ns, +2.458 ns
     - +1.690 ns, +2.407 ns
   * - hold at fast, func and shift
     - +0.053 ns, +0.094 ns
     - +0.049 ns, +0.049 ns
   * - slew, capacitance and fanout
     - no pin over its limit at any corner
     - no pin over its limit at any corner
   * - largest clock-pin slew at typical
     - 80 ps
     - 84 ps
   * - port skew at slow
     - 0.115 ns
     - 0.077 ns
   * - static IR drop
     - 1.53 mV (0.13%)
     - 1.55 mV (0.13%)
   * - power on the workload, typical
     - 57.5 mW
     - 57.8 mW
   * - logic cells after synthesis, cell area
     - 40,552, 1,005,981 um2
     - 40,025, 1,002,102 um2
   * - starting utilization (floorplan)
     - 56.35%
     - 56.08%
   * - ECO (frozen check against the routed database)
     - 121 cells added, 4 resized, 7 moved, 370 nets routed again, logic unchanged
     - 103 cells added, 5 moved, 272 nets routed again
   * - DRC, LVS, antenna
     - pass (main rules), pass, pass
     - pass (main rules), pass, pass
   * - clock tree at slow (check_clock_tree)
     - skew 0.269 ns, insertion 1.94 ns at most, lattice leads 0.153 to 0.506 ns
     - skew 0.322 ns, insertion 2.04 ns at most, lattice leads 0.158 to 0.505 ns

The worst setup path at slow runs from the pixel input's ``line_length_before`` into the node
datapath's ``write_i`` counter, and the worst hold path at fast from the node datapath's
``lattice_write_data`` into lattice L3's data input. The record's exceptions now cover 11,892
endpoints against 11,890, with 36,045 endpoints timed against 36,044, for the new netlist of the
same 16 exceptions.

What failed or went unchecked:

- check_clock_tree: lattice clocks L3 and L7 lead the registers by 0.156 and 0.153 ns, and L6 and
  L2 by 0.500 and 0.506 ns, against the plan's 0.3 to 0.5 ns (signoff/pending). The plan's skew
  and insertion goals are met.
- The kit's extra DRC rules and density were not run, as in release 1.0.
- The ECO checks antennas once after its diode round. Run 18 ended with one net over the ratio
  that way; run 19's antenna check passed.
- The ECO does not time the typical corner, and its own setup figure includes scan-enable paths
  that sign-off does not time (runs/eco.rst).
- The fast SRAM Liberty is the kit's -55 C view, and extraction scales nominal rules by 1.12 and
  0.88, so fast and slow figures are estimates in that respect.
