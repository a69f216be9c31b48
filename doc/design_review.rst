Design review
=============

The plan was read against the requirements by readers who had no part in it, working concrete cases
through it. Each fault below was shown with its failing case, and the plan carries its fix. Rows R1 to
R10 come from the first reading. Rows C1 to C5 come from a second reading of the plan, which ran
nothing. The last column names the bench run or flow run that covers the row.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The stage table had 13 register ranks, so a pixel accepted at edge t left at t + 13.
     - high
     - Latency is counted transfer to transfer. The spare rank is gone and the output register
       loads at t + 11.
     - bench ``workload`` prints ``FIGURE latency_cycles`` for every pixel, at most 12
   * - R2
     - With a power curve near gamma 2.2 and a limit at half of full-gain power, a two-sided cap
       swings the gain 1.0, 0.5, 1.0 and doubles the limit every second frame.
     - high
     - One-sided cap. The gain drops at once to gain x limit / estimate and rises by at most one
       step a frame.
     - bench ``power_cap``
   * - R3
     - A 36-bit slot colour takes two writes, and a start of frame between them shows a colour
       never written. The matrix and curves tear alike.
     - medium
     - Shadow copies taken at the first start of frame after ``CTRL.APPLY``. The regenerator
       takes its own copy when each rebuild starts.
     - bench ``tear``
   * - R4
     - Input 4095 split as index 7 and fraction 511/512 gives 1022.75, so white never reaches 1023.
     - low
     - Scaled input u = 2v + 2 (v == 4095), so every input 512 n and 4095 land exactly on nodes.
     - bench ``nodes``, reference-model self-check
   * - R5
     - Blanking of 2,000 cycles leaves a rebuild unfinished at the start of frame. A second rebuild
       then rewrites the bank that is swapped in.
     - high
     - A start of frame leaves a running rebuild running and swaps only a finished bank, at a later
       start of frame, with ``STATUS.LATE_SWAP`` set.
     - bench ``short_blank``
   * - R6
     - A core reset just after the core's acknowledge raises ``reg_ack`` in reset with reset data,
       and a register-port reset during the crossing gives the core a one-cycle request.
     - high
     - Either reset clears both ends of the handshake. Held words carry no reset. An overlapped
       request is dropped and performed again from the held ``reg_req``.
     - bench ``core_reset``, ``port_reset``, ``both_resets``
   * - R7
     - A 720-line frame after 360-line frames fires the learned frame end at line 359, and the cap
       uses half the frame's power.
     - medium
     - A later pixel cancels that rebuild. The estimate clears only at a start of frame, and the
       rebuild restarts from the whole frame.
     - bench ``frame_end``
   * - R8
     - A sprite fetched every cycle makes a glyph write wait without bound. A port reset then lets
       the old write's late acknowledge complete a new access.
     - high
     - A glyph word is fetched only when the winning slot's word address changes, so a write waits at
       most 2 x ``SPRITE_SLOTS`` + 2 cycles. A pending access whose request falls is dropped.
     - bench ``glyph``, ``port_reset``
   * - R9
     - The sketch put about 48% of the cells in about 19% of the core, near 80% local density.
     - high
     - Region widths follow the cell estimate. The lattice block moves east and regions are held
       within 10 points of density at the first placement.
     - floorplan check at placement
   * - R10
     - Utilization counted without scan flops came out 5 points low.
     - medium
     - The core is sized from the scan-replaced netlist plus macros.
     - floorplan check at placement
   * - C1
     - A still image of power 100 x gain squared with limit 64 and step 0.05 flickers between 0.76
       and 0.84 with a one-sided cap and breaks the limit every second frame.
     - high
     - The gain rises only while the estimate is below ``LIMIT_LOW`` and holds between it and the
       limit. With ``LIMIT_LOW`` one step below the limit the gain settles at or below 0.80.
     - bench ``power_cap``, reference-model self-check
   * - C2
     - A finished bank that waits for its swap blocks the next frame-end rebuild, so the limit
       acts one frame late for ever.
     - high
     - At a frame end a running or finished rebuild is discarded and redone from the new estimate
       when the last vertical blanking was at least 4,096 cycles, and kept otherwise.
     - bench ``short_blank``
   * - C3
     - Each reset cleared the other domain's handshake flops asynchronously, so a write could be
       half done or ``reg_ack`` sampled high with half-cleared data.
     - high
     - Each domain's handshake flops are reset only by their own reset. The other reset arrives
       through a synchronizer as a synchronous clear. Read data has no reset, and ``reg_ack`` is
       forced low while ``rst_n`` is low.
     - bench ``port_reset``, ``both_resets``; crossing check
   * - C4
     - Grouping cells by footprint kept the drive-1 delay cells, which the fab's rule bans, and the
       count of cells off the list then read zero.
     - medium
     - Cells are grouped by Liberty function and sequential behaviour, so the delay cells go with
       ``sg13g2_buf_1``. Hold repair uses listed buffers.
     - cell-list check on the synthesized, post-CTS and routed netlists
   * - C5
     - After a reset, or after a frame shorter than the learned one, no frame end occurs, so the
       limit misses the next frame.
     - high
     - An idle gap of ``IDLE_LIMIT`` cycles is also a frame end. A later pixel cancels its rebuild
       and the next gap starts it again.
     - bench ``frame_end``

Reading of the first full pass
------------------------------

The routed layout of run 5 was read against the requirements and the plan.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - Lattice read pins up to 333 fF against 64 fF and 4.2 ns of slew. Four macros faced each
       80 um pair channel, which drained only through a 40 um column gap of halo and its two ends,
       and capture flops held at their pins overflowed the channel's end (60 overflows). The plan's
       10 to 15 fF was wrong.
     - high
     - Lattice macros in two rows along the north and south edges with every pin edge facing the
       open core, sized from a track count. Capture flops and SRAM input drivers are placed at
       their pins by flow/macro_pins.tcl before global placement.
     - runs/floorplan-arrangements.rst (runs 6 and 7 at global route), check_floorplan
       ``pin_cells``, ``electrical`` of the whole sign-off run (passes in run 15)
   * - R12
     - ``out_ready`` (3.2 ns outside) reached the output FIFO's clock-gate enables and ``in_sof``
       (2.9 ns) the blanking counter, -0.394 ns at slow.
     - medium
     - ``out_ready`` reaches no clock-gate enable and the counters run from the input register
       without an added rank. The shadow copy enables stay on ``in_sof`` (F7).
     - setup at slow with the port budgets, bench latency 12
   * - R13
     - Clock tree at 0.418 ns of skew, 2.78 ns of insertion and SRAM clocks 0.24 ns early, against
       the plan's 0.3 ns, 2.5 ns and 0.3 to 0.5 ns.
     - low
     - Tree planned from the register and macro spread of the rows floorplan: root at the core
       centre under the ``clk`` pin, a buffer every 200 um, SRAM branches tapped within 400 um.
     - check_clock_tree at slow on the routed layout

Reading of the rows floorplan
-----------------------------

The floorplan section of the plan and its scripts were read against the requirements, on the
placed database of run 6 and a clock tree built on it.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The 80 um glyph channel leaves 9 rows, which both macros' 434 pin cells fill to 54% before
       any other logic, 79 to 81% at placement and 97.4% after the tree, with the channel on the
       core's mid-line where the tree's root buffers land.
     - high
     - The glyph pair moves flush with the west core edge and its channel widens to 100 um
       (15 rows). The channel reads 67.8% at placement and 87.6% after the tree (run 8).
     - global route of run 8, check_floorplan ``channels``
   * - F2
     - The SRAM clock lead did not settle: L4 went 0.693, 0.100, 0.589, 0.235 ns over four
       rounds, because far taps loaded the register tree and the branch model missed.
     - medium
     - Taps are taken within 400 um of the macro pin. Run 8 settled every macro in two rounds.
     - cts log, check_clock_tree
   * - F3
     - With a buffer every 200 um, two small trees had no buffer at their short levels, so one
       net drove 32 loads and another 16.
     - medium
     - A buffer at every branch point longer than 50 um. Run 8 has at most 8 loads on every
       clock net.
     - check_clock_tree fanout
   * - F4
     - Register arrivals at slow spread over 0.383 ns against the 0.3 ns goal (estimate).
     - medium
     - See signoff/pending while it stands.
     - check_clock_tree at slow on the routed layout
   * - F5
     - The 0.4 ns SRAM lead is taken from the address path, and the north row's address from the
       S4 logic in the south runs about 1,450 um, leaving 0.381 ns at L0.
     - medium
     - Judged on the routed layout, where setup is met (+0.145 ns, run 15). Run 14 left two
       address pins over their slew limit, because the gate at the pin passed on a long net's
       slew, so the ECO stage gives every SRAM address and control pin a buffer of its own.
     - setup and ``electrical`` at slow, runs 14 and 15
   * - F6
     - The track count took 70% of every layer, while the flow holds back 65% of Metal2, 50% of
       Metal3 and 15% above.
     - low
     - The table counts with the flow's own derating.
     - doc/plan.rst, section Track count
   * - F7
     - ``in_valid`` and ``in_sof`` still reach the enables of the register file's eight shadow
       clock gates (the copy at an accepted start of frame), which R12 rules out; +0.151 ns at
       slow in run 5.
     - low
     - Not changed. Taking the copy from the input register moves it one edge later, which
       changes which register write a start of frame takes (Renderer interface, Shared
       resources). The path is timed and met.
     - setup at slow, bench ``tear``

Reading of release 1.0
----------------------

Release 1.0 was read against the requirements once it had passed the whole sign-off run.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - Sign-off timed the block on the flow-scripts platform's copy of the cell Liberty (revision
       0.1.3), not the kit's revision 0.1.4 that the cell list and the flow read. On the kit's
       revision the release 1.0 layout misses setup at slow by 0.074 ns in the gain filter and
       the regenerator.
     - high
     - signoff/renderer.toml names the kit's file at each corner. The two units skip synth's
       generic ABC pass, whose ripple chains caused the misses, and the ECO repairs to +0.1 ns.
     - runs/liberty-revision.rst (runs 16 and 17), the whole sign-off run of release 1.1
   * - R15
     - The README's headline gave the release verdict without the Liberty revision it rests on,
       and did not separate the sign-off verdict from the plan's clock-tree goals.
     - medium
     - The headline gives the verdict, run, commit and Liberty revision of each release, and
       lists the plan's goals that stay open apart from it.
     - README, runs/release-1.1.rst
   * - R16
     - The output FIFO rewritten after the freeze was compared with the frozen one only by a
       simulation kept outside the repository.
     - medium
     - ``make check-fifo`` runs both copies side by side on random pushes, backpressure and
       resets and compares every output each cycle, and fails on
       tests/cases/fifo_wrong_pointer.patch.
     - ``make check-fifo`` in CI and in ``make signoff``

Reading of release 1.1
----------------------

Release 1.1 was read against the requirements for a production block once it had signed off, and
the spare cells and the metal-only ECO stage that followed were read in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R17
     - The layout of release 1.1 holds no spare cell, so a change of function found after
       tape-out needs every mask again.
     - high
     - Spare gates and reset scan flops stand in 60 clusters over the standard-cell area, with
       their inputs tied low, placed after scan stitching and held by every later stage (plan,
       Spare cells). A metal-only ECO stage uses them.
     - ``make check-spares`` and the spare comparison at the end of each stage, release 1.2
       (run 21)
   * - R18
     - In run 18 the routed ECO reached +0.011 ns at slow against its +0.1 ns target, and
       sign-off read -0.064 ns, because the ECO judged its result on placement estimates for
       the nets that it had touched.
     - high
     - The ECO extracts its own result, one session a corner, and repairs again until setup
       reaches +0.1 ns at slow and hold +0.03 ns at fast, and fails the build after three
       rounds otherwise.
     - runs/eco.rst (run 20), ECO log of release 1.2 (run 21)
   * - R19
     - The routed ECO checked antennas once after its diode round, and run 18 left one net at
       202.17 against 200.
     - medium
     - Diodes and routing repeat until the antenna check is clean, and the stage fails after
       three rounds otherwise.
     - ECO logs of runs 20 and 21
   * - R20
     - ``make ci`` printed no closing count, so a landing could not be seen to have run a test.
     - medium
     - ``make ci`` runs each check on its own and ends with ``ci: N passed, M failed`` from
       their exit codes, and exits non-zero when one fails.
     - tests/cases/README.rst (``make ci`` on the four-state case)
   * - R21
     - A spare flop is a scan flop. If scan stitching saw it, a chain would run through a cell
       whose clock is tied, and scan would shift nothing past it. If the checks skipped more
       than spares, an unstitched design flop would pass.
     - high
     - Spares are placed after stitching, and flow/scan.tcl, check_scan and check_floorplan skip
       the ``spare_`` prefix and nothing else.
     - tests/cases ``scan_unstitched_flop.v`` and ``floorplan_unstitched_flop.def``,
       check_scan in release 1.2 (run 21)
   * - R22
     - The trial's sign-off configuration could compare the trial with its own start, or run
       where ``lock`` finds no locked limits, and still pass.
     - high
     - signoff/renderer_trial.toml includes the same limits file, and its [frozen] start is the
       released final database with the base layers, pins, outline and ports kept. It runs from
       the project's root, where ``lock`` compares the locked limits.
     - the trial's run in release 1.2 (runs/metal-eco-trial.rst)
   * - R23
     - A trial change written into the sources, or cases left from the unchanged model, would
       ship the trial or let its bench pass without checking the change.
     - high
     - The change is eco/trial.patch, applied to a copy under the build folder. It changes the
       specification, the model, the RTL, the bench and the cases regenerated from the changed
       model, and the bench fails on the unchanged RTL with those cases (``short_blank``, word
       2063).
     - the trial's bench in release 1.2, runs/metal-eco-trial.rst
   * - R24
     - A used spare flop clocked from a crowded or distant clock net would break the fanout of 8
       or the clock slew, and a flop fed from nearby logic could miss hold.
     - medium
     - The stage takes a leaf net of the sibling register's tree with fewer than eight loads
       within 60 um, checks fanout, clock slew and hold on estimates, and stops with a message
       when one fails. The trial's timing is read on its own extraction.
     - runs/metal-eco-trial.rst
   * - R25
     - A trial that fails could go unseen if ``make signoff`` stopped at the main verdict, or
       could hold up the main verdict if it ran first.
     - medium
     - ``make signoff`` runs the main configuration first, then builds and judges the trial,
       and fails at the end when the trial fails or can't be built.
     - release 1.2 (run 21)

Reading of release 1.2
----------------------

Release 1.2 was read once it had signed off, and the power recovery of release 1.3 was reviewed
before it was built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R26
     - The release checkout was moved to a later commit while ``make signoff`` ran, before its
       trial step, and the trial's figures were recorded from a development build, so the
       release was not the product of one commit's build.
     - medium
     - Both configurations are recorded from a full development build of the release commit
       (``make signoff SIGNOFF_FLAGS=--record``). The clean ``make signoff`` then builds that one
       commit throughout and must reproduce each figure within the record's tolerance. If the
       commit has to change, the clean run starts again with an empty build folder.
     - run 30 recorded both configurations from a development build of the release flow; run 31,
       the clean ``make signoff`` of the record commit 37024f4, repeated it (runs/release-1.3.rst)
   * - R27
     - The metal-only ECO's stops on a clock leaf out of reach, a full tie net and a hold miss,
       its antenna repair by jumpers and the routed ECO's limit of three antenna rounds had never
       been seen to act.
     - medium
     - Each was provoked once on a copy of release 1.2's database, by a setting or a case. The
       jumper repair found the nets over the ratio and changed none of them, so the metal-only
       stage now stops at its antenna check. A round of the routed ECO started from release
       1.2's eco_1.odb stopped with RSZ-0074 before its antenna rounds, which stays open.
     - runs/metal-eco-trial.rst (Stops on bad inputs), runs/eco.rst (The antenna limit and a
       later round's repair)
   * - R28
     - The trial's bench was not seen to fail on a mutant of the trial's own change.
     - low
     - tests/cases/trial_late_swap_first.patch, on top of the trial patch, sets ``LATE_SWAP`` at
       the first late start of frame again. Sign-off's bench fails 5 of its 16 items on it.
     - ``make trial-mutant``
   * - R29
     - The metal-only ECO repeated the routed ECO's routing procedures and checked the spares with
       code of its own instead of check_spare_cells and its list of used spares.
     - low
     - Both stages source flow/eco_procs.tcl. The metal-only stage runs check_spare_cells with
       the spares that it took and the tie cells that now drive their pins before it writes.
     - the stage run again on release 1.2's final database (runs/metal-eco-trial.rst), the trial
       and the ECO of the next clean run
   * - R30
     - The kit's DRC deck with its extra rules had not run since run 3, because a release run
       of this size leaves them out.
     - low
     - One run of signoff/renderer_drc.toml (``--only drc``, its own output folder) on the
       release GDS, each marker fixed or listed.
     - the same run on release 1.2's GDS (run 21), on run 24's and on run 27's GDS gave PASS, 3
       of 3 items and no marker, in 94, 99 and 46 minutes; on release 1.3's GDS (run 31)
       PASS, 3 of 3 items, 862 rules and no marker, in 42 minutes
   * - K1
     - Gating every register of a rank on its valid would freeze registers that must move in
       empty cycles: the valid itself, the pixel input's idle and blanking counters (no frame
       end, so no rebuild), and the power estimator's running sum after the frame's last pixel.
     - high
     - Only the data flops of rank k load on the valid of rank k-1. The valid and marker chain,
       the counters and credit, the FIFO control, the estimator's sum, the compositor's hits,
       fetch flags and glyph state stay on the free clock (plan, Clocks and resets).
     - locked bench cases frame_end, short_blank, power_cap and the backpressure runs,
       ``make check-compare``
   * - K2
     - The floorplan check holds 56.0 +/- 0.5% on the fixed die and release 1.2 stands at
       56.35%, so about 3,400 um2 is left for every added cell. A gate for each cluster of eight
       registers would take 5,900 to 8,100 um2.
     - medium
     - One gate a rank and unit (twelve in all) and a decode of the four corners, counted at
       the first synthesis.
     - check_floorplan in CI, runs/power.rst
   * - K3
     - ``make signoff`` runs without ``--record``, so a power figure 10% under the record fails
       ``record`` (2% tolerance) in the clean run.
     - medium
     - The figures are recorded from a development build of the release commit first, and the
       clean run reproduces them (R26).
     - record in the clean run
   * - K4
     - The clock tree step already picks each SRAM branch's tap on estimates, gating thins the
       free tree, the ECO's downsizing can resize a branch buffer after the lead is set, and one
       pending row for the whole clock-tree check would hide a skew miss.
     - medium
     - The lead is set again on the routed and extracted layout, after the power changes, with
       the branch buffers kept out of resizing. check_clock_tree judges skew, insertion, lead,
       fanout and slew apart, and a pending row excuses only the result that it names.
     - check_clock_tree in the clean run, runs/clock-tree.rst
   * - K5
     - A gate enable written as its own expression adds control mutants that change no port,
       so that survivors could sink the mutant bar of the locked bench.
     - medium
     - Each gate enable is a valid register itself, with no logic of its own.
     - mutants in CI
   * - K6
     - Every valid pixel enables all eight lattice macros while the tetrahedron uses four, about
       8.7 mW of the workload's 57.5 mW. An enable that disagrees with the S6 selection at a tie
       would select a word that was never read.
     - medium
     - The path is decoded once in S5 from the comparisons, drives the four enables, and is
       registered for S6's selects, so a tie goes the same way in both.
     - locked bench case nodes and the workload, ``make check-compare``, the power goal
   * - K7
     - The workload rebuilds the lattice far more often than the panel, so a saving in the
       regenerator would show on the bench and not in the car.
     - low
     - The power is also given on the panel's profile, scaled from the per-unit figures. The
       workload rebuilds 117 times as often as the panel; no measure relies on the regenerator.
     - runs/power.rst
   * - K8
     - The rank gates head trees of their own, which the tree builder balances on placement
       estimates. The compositor's S2 gate stood 174 um from its tree's root and drove it with a
       0.675 ns slew, so its 54 flops came 0.47 ns after the mean on the routed layout (run 24:
       skew 0.784 ns, latest register 2.774 ns).
     - medium
     - The SRAM lead stage first balances the register branches on the routed extraction in two
       rounds (flow/tree_balance.tcl): a tree buffer or gate whose registers lie outside a
       0.27 ns window moves its clock input to another net of its gate domain.
     - check_clock_tree in run 31 (skew 0.478 ns, listed in signoff/pending); runs/power.rst
       (runs 26, 27, 30 and 32)
   * - K9
     - The balance of register branches chose among moves of equal predicted cost in the order
       of the clock-tree objects' handles, which are memory addresses, so a clean run of the
       record commit took another tap in the second round (run 28) and could not repeat the
       recorded layout exactly.
     - medium
     - The stage orders its units and its changed nets by name.
     - two runs of the balance's first round on run 24's routed database gave the same 25 moves;
       the SRAM lead stage's log of run 31, the clean run, equals that of run 30, the development
       build, line for line
   * - K10
     - check_clock_tree counted every load of a clock net, so the antenna diodes that the ECO puts
       on a long clock stub counted as fanout and as registers. Run 30 failed on a net with seven
       buffers and three diodes, and the diodes' early arrival took the skew from 0.478 to
       0.535 ns. Sign-off's electrical check counts diodes as capacitance only.
     - low
     - The tree walk sets ``sg13g2_antenna*`` cells aside, as sign-off does.
     - run 30's final database passed with the listed misses, and failed on fanout with a limit of
       6 (tests/cases/README.rst)

Reading of release 1.3
----------------------

Release 1.3 was read once it had signed off, and the tree of release 1.4 was reviewed before it
was built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R31
     - Sign-off's ``rtl`` check proved 5,702 of 6,017 registers in release 1.3, against 6,014 of
       6,032 in release 1.2. Synthesis merged mirrored vertex selects and the lowest colour bits
       into flops with the same next state, as in release 1.2, but release 1.3's check found no
       partner for them, so the 223 registers that read them rested on random runs. 92 more are
       proof time-outs on the compositor's blend sums and the node datapath.
     - medium
     - Synthesis keeps the selects and colour bits apart until mapping (17 flops, 184 cells more).
       The Booth signs and one product bit stay merged and 15 constant product bits removed,
       listed under ``[[retimed]]`` with their reasons. The time-outs stay, listed in the
       README.
     - sign-off's ``rtl`` check (``--only rtl``, its own output folder) on the new synthesized
       netlist, linked into an unplaced database, proved 5,815 of 6,031 registers; run 38's
       sign-off proved 5,869 of 6,086 on the repaired RTL
   * - R32
     - The views check read a hold difference of 0.108 ns at ``scan_out[4]`` against its 0.12 ns
       tolerance. The model's one clock-to-output table per edge comes from the late arrival,
       which the check and the chip also read for hold, and the early arrival lies 0.08 ns before
       it through the block's tree.
     - medium
     - The views add an early copy of each model, whose clock-to-output tables take each output
       edge's early arrival, read for min delays. The check reads both and holds hold to 0.05 ns,
       like setup.
     - release 1.3's views with the early copies read 0.036, -0.029 and -0.026 ns at slow, typical
       and fast; the late slow model given as its own early copy failed with 42 misses, and a
       views folder without early copies failed; ``make views`` in run 38 read 0.024, 0.020 and
       0.018 ns
   * - R33
     - The layout picture shows the die saturated with cells and wires, so the floorplan and the
       data flow cannot be read from it.
     - low
     - A floorplan picture at the die's scale shows the macros, pin groups, units and spare
       clusters by colour (flow/floorplan_picture.py, ``make floorplan-picture``).
     - runs/floorplan.png; the script stops on a DEF without spares or an unlabelled macro
   * - R34
     - The clock nets are routed on the default rule, and the flow has no crosstalk analysis.
     - medium
     - The tree stage gives every clock net above the leaves twice the spacing on Metal2 to
       Metal5, after its timing repair. Global routing then needs 1.1 points more of the
       routing resources and keeps no overflow.
     - run 33's global route (35.66% of the resources against run 31's 34.53%, no overflow) and
       detailed route (no marker); runs 34 and 35
   * - R35
     - The routed ECO gave a buffer of its own to every register clock pin over 0.15 ns at slow,
       which hid a fault of the tree stage and added late, unbalanced branches (release 1.3: six
       S1 flops at 2.506 to 2.550 ns).
     - medium
     - The ECO adds nothing to a clock net and stops on a register clock pin over 0.15 ns at slow.
       The tree stage mends wide leaves and checks the same limit.
     - the ECO stopped on a copy of release 1.3's SRAM lead database (six S1 pins, 0.173 to
       0.220 ns, tests/cases/README.rst); the tree stage of runs 33 to 35 ended at 0.126 ns
   * - T1
     - A gate copied into several regions would give a register behind a copy another clock in
       the metal-only trial's netlist, which scripts/eco_patch cuts at each gate output by the
       gate's name, and the trial would stop.
     - medium
     - No gate is copied. Each gate drives one root buffer, and the gate moves beside it, so the
       root buffer is the buffer beside the gate for a tree over several regions.
     - the tree stage of runs 33 to 35 and 38 (two or three gates moved, none copied); the trial
       of run 38, SIGNOFF PASS
   * - T2
     - A clock stage after routing could break the slew at a register clock pin, which the ECO
       used to hide with a buffer.
     - medium
     - The routed balance never lands a unit on a net with registers, an SRAM tap on a leaf
       keeps its registers within 0.15 ns, a resized leaf too, and the SRAM lead stage's report
       and every ECO round fail on a register clock pin over 0.15 ns at slow.
     - the report of runs 34 to 36 (up to 0.150, 0.131 and 0.131 ns); the ECO's stop on release
       1.3's database
   * - T3
     - The balance's added delay could move the SRAM branches' taps out of their lead, and push
       the latest register past 2.5 ns.
     - medium
     - The branches are tapped after the register tree is built, and every predicted shift of a
       tree net moves the branches below it too. The sizes' window ends at the latest register,
       so no size makes it later.
     - run 36: latest register 2.269 ns, eight SRAM clocks in the window, L4 and L6 outside;
       run 38's final layout: 2.395 ns, all ten in the window
   * - T4
     - A synthesis change for R31 after the breakdown would move the placement, the scan
       stitching and every arrival, so measures judged on the old placement might not hold.
     - medium
     - The breakdown is release 1.3's (run 31). The measures were judged on run 31's placement
       (run 33) and again on the new synthesis's (runs 34 to 36).
     - runs/clock-tree.rst, Trials
   * - T5
     - The record holds no clock figure and its 2% slack tolerance is wider than both timing
       margins, so a clean run could build another tree and still pass the record.
     - medium
     - The clean run at the record's thread count must repeat the development build's tree
       stage and SRAM lead stage logs and its final DEF apart from dates.
     - the clean run of release 1.4 (not yet run)
   * - T6
     - A second detailed route in one OpenROAD session crashed in pin access once the tree nets
       carried their spacing rule (run 33).
     - medium
     - The SRAM lead stage runs each round in a session of its own.
     - runs 34 to 38

Reading of the frame-end logic
------------------------------

The frame-end, rebuild and gain rules of the interface were worked through at the ports with
legal input after release 1.3, and the four-state reset check was read against what it can see.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R36
     - Two pixels after an idle end, the second on the learned last position, gave a predicted
       end that the same pixel cancelled again, and it disarmed the idle end. The frame's estimate
       reached only a one-frame-late rebuild, so the next frame kept the old lattice.
     - high
     - A frame end of either kind marks the frame, so the predicted end comes at most once a frame
       and never after an idle end. The regenerator applies a late pixel before a frame end of the
       same cycle.
     - bench ``frame_end``; the pixel input's proof against the frozen one with the same repair
   * - R37
     - A one-frame-late rebuild started by a start of frame that also swaps took g from the lattice
       just swapped in (gain 601 where 301 was due), so a capped frame misses the limit by the
       ratio of the two gains.
     - high
     - The regenerator takes the gain of the lattice that rendered the estimated frame together
       with the estimate, and the gain filter holds it through the computation.
     - bench ``short_blank``
   * - R38
     - After a frame without a frame end, the blanking rule used the blanking measured at an
       earlier start of frame (300 cycles, where 5,359 had passed since the latest frame end),
       kept the running rebuild and left the next frame uncapped.
     - high
     - The blanking is judged at every start of frame from the latest frame end, and reads short
       until the first frame end after reset.
     - bench ``short_blank``; the pixel input's proof
   * - R39
     - The learned line length and count came from the 11-bit positions, so 2,049 read as 1 and
       the predicted end could fire at the first pixel of the last line.
     - medium
     - 12-bit counts of their own. A line or frame past 2,048 is marked and never predicted, so it
       ends idle.
     - bench ``frame_end``; the pixel input's proof
   * - R40
     - The four-state reset check stopped 4,000 ns after reset, 560 cycles into the build after
       reset, so no control output left its reset value and an unknown at the build's end passed.
     - medium
     - The check runs 4,096 cycles past the release, fails if ``in_ready`` has not risen, offers
       a frame and a register write and read, and fails on an output that never changes.
     - scripts/check_reset_x with its three bad cases (tests/cases/README.rst)
   * - R41
     - A line-start pixel that both teaches a new line length and lies on the predicted position
       (lines of one pixel after longer ones) was compared with the old length by the RTL and with
       the new one by the reference model, and the interface did not say which. Frames of lines of
       4, 1 and 1 pixels gave a ``STATUS`` read of 00000020 where the model expected 00000024.
     - low
     - The interface judges a pixel on the geometry learned before it, as the RTL and the frozen
       design do, and the model follows.
     - bench ``frame_end`` (two frames of lines of 4, 1 and 1 pixels)
