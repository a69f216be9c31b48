Release 1.0
===========

Release 1.0 is the layout of run 15. ``make signoff THREADS=8`` ran in a clean checkout of commit
5f6a6fc with an empty build folder (run 14) and failed the whole sign-off run on two lattice
address pins' slew, one register clock pin's slew and the record. The ECO stage was changed in
commit f664833 to give those pins buffers of their own, and ``make signoff`` then ran again in
the same checkout, updated to that commit. Make's content hashes rebuilt the ECO stage and every
stage after it, and reused synthesis, floorplan, placement, the tree and routing, whose inputs had
not changed. ``signoff run --record`` wrote runs/signoff.csv from that layout (commit 15760bd),
and ``signoff run --release`` ran last, on commit 15760bd.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - whole sign-off run inside ``make signoff`` (f664833)
     - SIGNOFF FAIL, 28 passed, only ``record`` failed (figures of run 5 in the record)
   * - ``signoff run --record`` (f664833)
     - SIGNOFF PASS, 28 passed
   * - ``signoff run --release`` (15760bd)
     - SIGNOFF PASS, 29 passed (record included)
   * - own scripts in ``make signoff``
     - check_cells, check_scan, check_reset_x, check_tm2, check_equiv and check_views pass;
       check_clock_tree fails (10 misses)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
   * - setup slack at slow, func and shift
     - +0.145 ns, +3.974 ns
   * - hold slack at fast
     - +0.080 ns
   * - slew, capacitance and fanout
     - no pin over its limit
   * - largest clock-pin slew at typical
     - 82 ps
   * - static IR drop
     - 1.55 mV (0.13%)
   * - power on the workload, typical
     - 57.1 mW
   * - logic cells, cell area
     - 38,596, 1,002,102 um2
   * - die
     - 1872.48 x 1258.74 um, 2,356,965 um2
   * - DRC, LVS
     - pass (the kit's extra rules were not run), pass
   * - clock tree at slow (check_clock_tree)
     - skew 0.322 ns, insertion 2.04 ns at most, SRAM leads 0.158 to 0.505 ns

What went unchecked: the kit's extra DRC rules and density (left out at this size), the ``lock``
check inside the release checkout (the checkout lies outside the project's folder, so it had no
locked limits to compare; ``signoff lock`` passes in the project), and any timing with the kit's
newer cell Liberty beyond the one flat run of doc/integration.rst, which read -0.074 ns at slow on
run 14's layout.
