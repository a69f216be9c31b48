Sign-off on the kit's cell Liberty
==================================

Release 1.0 was timed by sign-off on the flow-scripts platform's copy of the cell Liberty,
revision 0.1.3, while the cell list, synthesis, placement, the tree, the ECO and the hand-off
models read the kit's revision 0.1.4. signoff/renderer.toml now names the kit's file for each of
the three corners, and every timing session of sign-off reads it. From run 16's scripts
(build/signoff/NAME/timing/MODE/CORNER/sta.tcl):

.. code-block:: text

   func/slow_1p08V_125C: set ::so::libs [list "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" ...
   func/typ_1p20V_25C:   set ::so::libs [list "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" ...
   func/fast_1p32V_m40C: set ::so::libs [list "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib" ...
   power/power.tcl:      set ::so::libs [list "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" ...

The shift mode's sessions read the same files. Each file's header gives ``revision : "$Revision:
0.1.4 $"``.

Starting point
--------------

Run 16 is the whole sign-off run on the release 1.0 layout (run 15's database, commit 15760bd)
with the kit's corners. It failed ``slack`` and ``record`` only.

.. list-table::
   :header-rows: 1

   * - Run 16
     - slow
     - typical
     - fast
   * - setup, func
     - -0.074 ns (4 of 12,385 endpoints, -0.164 ns in all)
     - +1.690 ns
     - +2.407 ns
   * - hold, func
     - +0.299 ns
     - +0.144 ns
     - +0.049 ns
   * - setup, shift
     - +3.946 ns
     - +5.159 ns
     - +5.827 ns
   * - hold, shift
     - +0.317 ns
     - +0.144 ns
     - +0.049 ns
   * - slew, capacitance, fanout (both modes)
     - no pin over
     - no pin over
     - no pin over

Clock-pin slew at typical was 84 ps and power 57.8 mW. The four failing endpoints were
``u_gain_filter/filtered_ambient[14]`` (-0.074 ns) and ``[15]`` (-0.002 ns), both from
``filtered_ambient[0]``, and ``u_regenerator/u_node_datapath.product_b[17]`` (-0.056 ns) and
``[18]`` (-0.032 ns). Timing the same layout with the flow's own extraction (the views' SPEF) gave
the same four slacks to the picosecond, so the flow and sign-off differed only in the Liberty.

Cause
-----

The ambient filter's path runs through 43 gates: a ripple of alternating ``nand3_1`` and
``nand2_2`` for the 17-bit difference, three ``o21ai_1`` of the shift, and a second ripple for
the 16-bit sum, with 0.33 ns of scan-flop setup at the end.

.. code-block:: text

   8   0.1989  0.4897  2.3971 v u_gain_filter/filtered_ambient[0]_reg/Q (sg13g2_sdfrbp_2)
   3   0.2777  0.2848  2.8085 v u_gain_filter/_3317_/Y (sg13g2_nand3_1)
   2   0.1506  0.2026  3.0111 ^ u_gain_filter/_3318_/Y (sg13g2_nor2_2)
   ...                                    (30 more nand2_2, nand3_1, o21ai_1 and xnor2_1)
   1   0.0685  0.0943  8.5637 ^ u_gain_filter/_5567_/Y (sg13g2_nand2_2)
                       -0.3338  8.4902   library setup time
                                -0.0737  slack (VIOLATED)

Synthesis maps the adders to Kogge-Stone prefix trees, but synth's own ABC pass, which maps to
generic gates for area before the Liberty mapping, had rebuilt them as ripple chains: after it,
the gain filter's longest path was 51 generic gates deep, and the Liberty mapping kept that
depth. The node products' final adders in the regenerator (``product_b``) show the same ripple of
``nand2_2`` and ``nand3_1``.

The ECO can't close this. The approved list has one size of each gate in the chain
(``nand2_2``, ``nand3_1``, ``o21ai_1``, ``xnor2_1``), so there is no size to step up to, and a
buffer only lengthens a chain whose nets are short. On release 1.0 the ECO's repair stopped at
+0.001 ns on its own timing, and sign-off read -0.074 ns on the result.

Fix
---

Cells of the gain filter and of the regenerator's node datapath (those whose source attribute
names renderer_node_datapath.sv) now skip synth's generic pass and go to the Liberty mapping
straight from the prefix trees (flow/synth.tcl, section Generic gates). We judged six netlists
at placement (run 17, 4 threads, slow corner, placement parasitics). The outline is fixed, so
the floorplan check's starting utilization of 56.0 +/- 0.5% bounds the area that the fix may add.

.. list-table::
   :header-rows: 1

   * - Generic pass skipped in
     - Logic cells
     - Utilization
     - Setup WNS
     - Setup TNS
   * - nothing (release 1.0, run 14's placement)
     - 40,035
     - 56.08%
     - -0.535 ns
     - -6.195 ns
   * - every unit
     - 45,717
     - 58.64%
     - -0.019 ns
     - -0.029 ns
   * - gain filter and regenerator
     - 41,291
     - 56.67%
     - +0.136 ns
     - 0
   * - gain filter
     - 40,689
     - 56.41%
     - -0.181 ns
     - -0.292 ns
   * - gain filter and regenerator, with a level-preserving rewrite before the mapping
     - 41,199
     - 56.57%
     - -0.187 ns
     - -1.486 ns
   * - gain filter and node datapath (kept)
     - 40,562
     - 56.35%
     - -0.022 ns
     - -0.022 ns

Without the pass everywhere the block took 14% more cells, and with the whole regenerator it
broke the utilization bound. The worst paths left at placement run from the pixel input's hold
select into the node datapath's write and issue counters, and from the node datapath's knot
fraction into ``tone_value``. With the gain filter synthesized on its own, the ambient filter's
path went from 4.78 ns to 3.45 ns without wires.

The ECO stage now repairs setup to +0.1 ns (runs/eco.rst) and prints its own slack at each
corner. The RTL is unchanged.

Result
------

Two clean builds followed, each ``make signoff THREADS=8`` in a fresh checkout with an empty
build folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Setup at slow (func)
     - Hold at fast
     - Whole sign-off run
   * - 18, gain filter and regenerator
     - 7634bf6
     - -0.064 ns, 1 endpoint
     - +0.096 ns
     - FAIL: ``slack``, ``antenna`` (one net at a ratio of 202.17 against 200), ``record``
   * - 19, gain filter and node datapath
     - 65ac933
     - +0.072 ns
     - +0.053 ns
     - only ``record`` failed, then ``signoff run --record``: SIGNOFF PASS

Run 18's last path ran from the compositor's ``s3_select`` through a ``nor4_2`` that drives
148 fF at 1.96 ns of slew, where the ECO's repair had stopped (runs/eco.rst). Its antenna miss
came from the ECO: its one round of diode insertion repaired one net, and the routing pass after
it left another net over the ratio, which the ECO did not check again. Run 19's ECO inserted 16
diodes on six nets in its round and the antenna check passed, so the single round stands as a
weak point. Run 18 also
started at 56.67% utilization, over the floorplan check's bound, which CI would have failed. Run
19 is release 1.1 (runs/release-1.1.rst).
