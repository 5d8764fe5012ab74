Runs
====

One row per run that decided something. Slack is at SS for setup and at FF
for hold, from OpenSTA in the flow with estimated parasitics and ideal clocks
before the clock tree, and propagated clocks after it; the sign-off row is
the command's own, with extracted parasitics. Overflow is from global route,
DRC from the router. A dash means the run did not reach that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Counts of LANES 6 to 10
     - tile
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 4,613 at LANES 6
     - r01_lanes_counts.rst
   * - Tile placement, RTL 8759b09
     - tile
     - placement
     - +49.6
     - 0
     - -0.3
     - \-
     - \-
     - 5,057 cells in 8,861 core
     - r03_placement.rst
   * - Top placement 1, RTL 7a16951
     - top
     - placement
     - -584.4
     - -894,012
     - -67.2
     - \-
     - \-
     - 3,952 cells
     - r03_placement.rst
   * - Top placement 3, RTL b17b9e6
     - top
     - placement
     - -22.8
     - -22.8
     - -32.6
     - \-
     - \-
     - 3,921 cells
     - r03_placement.rst
   * - Top placement 4, RTL b17b9e6
     - top
     - placement
     - -108.4
     - -475.9
     - -39.9
     - \-
     - \-
     - 3,924 cells
     - r03_placement.rst
   * - Top global route, placement 3
     - top
     - global route
     - \-
     - \-
     - \-
     - 17,379
     - \-
     - \-
     - r02_top_tracks_congestion.rst
   * - Tile placement, spread pins, flow 3a21890
     - tile
     - placement
     - +46.1
     - 0
     - -0.4
     - \-
     - \-
     - 5,061 cells in 8,861 core
     - r04_tile_layout.rst
   * - Tile clock tree, HB delay cells for hold
     - tile
     - clock tree
     - +2.1
     - 0
     - -7.5
     - \-
     - \-
     - +7.4% area
     - r04_tile_layout.rst
   * - Tile global route, first
     - tile
     - global route
     - \-
     - \-
     - \-
     - not converged after 60 extra iterations; stopped
     - \-
     - \-
     - r04_tile_layout.rst
   * - Tile global route, clock rule cleared, 20%/15% derating
     - tile
     - global route
     - -2.4
     - -5.5
     - +10.0
     - 0
     - \-
     - \-
     - r04_tile_layout.rst
   * - Tile detailed route and GDS, flow 389e1a1
     - tile
     - GDS
     - -13.1
     - -68.8
     - 0 violations
     - 0
     - 0
     - 5,830 cells in 8,861 core (65.8%)
     - r04_tile_layout.rst
   * - Tile whole sign-off run
     - tile
     - sign-off
     - +4.1
     - \-
     - -0.66
     - \-
     - 0
     - 5,782 (cell_area_um2)
     - signoff/pending; r04_tile_layout.rst
   * - Tile repair ECO with rerouting, trials
     - tile
     - ECO
     - \-
     - \-
     - \-
     - GRT-0116, then the detailed router stalled; stopped
     - \-
     - \-
     - r04_tile_layout.rst
   * - Tile threshold-swap ECO and second whole sign-off run
     - tile
     - sign-off
     - +4.1
     - \-
     - +2.03
     - \-
     - 0
     - 5,782 (cell_area_um2)
     - r04_tile_layout.rst; runs/signoff.csv
   * - Top placement 5, port stage, routed tile's views, RTL a29b3c3
     - top
     - placement
     - -41.2
     - -101.3
     - -32.3
     - \-
     - \-
     - 4,025 cells
     - r05_top_port_stage.rst
   * - Top first clock tree
     - top
     - clock tree
     - +2.1
     - 0
     - -34.3
     - \-
     - \-
     - +0.8% area
     - r05_top_port_stage.rst
   * - Top global route, M6 and M7 derated 5% and 10%
     - top
     - global route
     - \-
     - \-
     - \-
     - not converging: 3,981 overflowing cells after 15 extra iterations, over 10,000 after 20 and 25; stopped
     - \-
     - \-
     - r05_top_port_stage.rst
   * - Top global route, M6 without a default via (trial from placement 5)
     - top
     - global route
     - \-
     - \-
     - \-
     - 0 (M6 28% used), 1 min 18 s
     - \-
     - \-
     - r06_top_clock_route.rst
   * - Top clock tree, register tree and tile trunk (trial 9, placement 5)
     - top
     - clock tree
     - +0.3
     - 0
     - -10.9
     - \-
     - \-
     - \-
     - r06_top_clock_route.rst
   * - Top placement 6, port-stage enables, RTL 84965aa
     - top
     - placement
     - -51.9
     - -51.9
     - -39.2
     - \-
     - \-
     - 4,070 um2 of cells
     - r06_top_clock_route.rst
   * - Top clock tree, port stage on the spine, flow 86e731e
     - top
     - clock tree
     - -0.9
     - -0.9
     - -46.0
     - \-
     - \-
     - +0.5% area
     - r06_top_clock_route.rst
   * - Top global route, flow 518130a
     - top
     - global route
     - +9.1
     - 0
     - -60.2
     - 0
     - \-
     - \-
     - r06_top_clock_route.rst
   * - Top clock tree, port stage fed by repeaters (trial 10)
     - top
     - clock tree
     - -11.2
     - -11.2
     - -26.0
     - \-
     - \-
     - +0.5% area
     - r06_top_clock_route.rst
   * - Top detailed route, fill and GDS, flow 518130a
     - top
     - GDS
     - -45.1
     - -1,111.6
     - -69.4
     - 0
     - 0
     - \-
     - r06_top_clock_route.rst
   * - Top sign-off checks on the routed first pass (11 of the command's checks)
     - top
     - sign-off
     - -36.7
     - \-
     - -68.4
     - \-
     - 0
     - 4,979 (cell_area_um2)
     - r06_top_clock_route.rst; r6/signoff_top_timing.txt
   * - Top whole sign-off run, first pass (commit 766b53e)
     - top
     - sign-off
     - -36.7
     - -567.2
     - -68.4
     - \-
     - 0 (drc PASS)
     - 4,979 (cell_area_um2)
     - r07_second_pass.rst; r7/signoff_top_whole_pass1.txt
   * - Tile second build, RTL b8a353a, ECO of 9845860
     - tile
     - sign-off
     - +11.1
     - 0
     - +0.6
     - 0
     - 0 (drc PASS)
     - 5,800 (cell_area_um2)
     - r07_second_pass.rst; r7/signoff_tile_whole.txt
   * - Clock-tree trial on the first pass's placement, test controls free in the flow's SDC (failed)
     - top
     - clock tree
     - \-
     - \-
     - 4,226 hold endpoints
     - \-
     - \-
     - \-
     - r07_second_pass.rst
   * - Top second pass, placement attempts 1 and 2 (stopped: EST-0104 at chain stitching, DPL-0017 in the port-stage box)
     - top
     - placement
     - -85.1 at resize
     - -904
     - \-
     - \-
     - \-
     - \-
     - r07_second_pass.rst
   * - Top second pass, frozen RTL, global route
     - top
     - global route
     - +4.3
     - 0
     - +10.0
     - 0
     - \-
     - \-
     - r07_second_pass.rst
   * - Top second pass, routed, sign-off checks (19 of the command's checks)
     - top
     - sign-off
     - -17.1
     - -106.8
     - -33.6
     - 0
     - 0
     - 5,126 (cell_area_um2)
     - r07_second_pass.rst; r7/signoff_top_pass2.txt
   * - Top second pass, whole sign-off run with --record
     - top
     - sign-off
     - -17.1
     - -106.8
     - -33.6
     - 0
     - 0 (drc PASS)
     - 5,126 (cell_area_um2)
     - r08_third_pass.rst; r8/signoff_top_whole_pass2.txt
   * - Tile whole sign-off run again (its ECO GDS written again)
     - tile
     - sign-off
     - +11.1
     - 0
     - +0.6
     - 0
     - 0 (drc PASS)
     - 5,800 (cell_area_um2)
     - r08_third_pass.rst; r8/signoff_tile_whole.txt
   * - Top routed ECO trial on the second pass (stopped: detailed route at a full route's pace)
     - top
     - ECO
     - \-
     - \-
     - \-
     - \-
     - \-
     - +504 cells
     - r08_third_pass.rst; r8/eco_trial_pass2.txt
   * - Top third pass, placement attempts 1 to 3 (stopped in chain stitching: ORD-2018, then a renamed buffer twice)
     - top
     - placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r08_third_pass.rst
   * - Top third pass, global route after repair
     - top
     - global route
     - -43.7
     - -73.7
     - \-
     - 0
     - \-
     - \-
     - r08_third_pass.rst
   * - Top third pass, routed, sign-off checks (27 of the command's checks, all but drc and mutants)
     - top
     - sign-off
     - -54.6
     - -79.9
     - -9.5
     - 0
     - 0 (drc PASS, run on its own)
     - 5,146 (cell_area_um2)
     - r08_third_pass.rst; r8/signoff_top_pass3.txt; r8/signoff_top_pass3_drc.txt
   * - Own checks on the routed second pass (scan shift failed on 2 of 17 top chains with zero-delay models; passes with 50 ps from clock to output)
     - both
     - own checks
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r08_third_pass.rst; r8/checks_routed_pass2.txt; r8/check_ir_pass2.txt
   * - Flat timing and own checks on the routed third pass
     - both
     - flat timing
     - -137.2
     - -277.6
     - -15.6
     - \-
     - \-
     - \-
     - r08_third_pass.rst; r8/flat_timing_pass3.txt; r8/checks_routed_pass3.txt; r8/check_ir_pass3.txt
   * - Tile rebuilt from the repository on a new machine (commit 589d775), whole sign-off run
     - tile
     - sign-off
     - +11.1
     - 0
     - +0.6
     - 0
     - 0 (drc PASS)
     - 5,800 (cell_area_um2)
     - r09_fourth_pass.rst; r9/signoff_tile_rebuilt.txt
   * - Top fourth pass, placement, flow d4d5512
     - top
     - placement
     - -209.4
     - -8,324.2
     - -55.9
     - \-
     - \-
     - \-
     - r09_fourth_pass.rst
   * - Top fourth pass, clock tree and repair
     - top
     - clock tree
     - -0.05
     - -0.05
     - +10.0
     - \-
     - \-
     - +0.5% area
     - r09_fourth_pass.rst
   * - Top fourth pass, global route after repair
     - top
     - global route
     - +5.9
     - 0
     - +9.5
     - 0
     - \-
     - \-
     - r09_fourth_pass.rst
   * - Top fourth pass, routed, sign-off checks (27 of the command's checks, all but drc and mutants; crossings again with its new entry)
     - top
     - sign-off
     - -45.9 (output setup)
     - -103.5
     - -4.4
     - 0
     - 0
     - 5,182 (cell_area_um2)
     - r09_fourth_pass.rst; r9/signoff_top_pass4.txt; r9/signoff_top_pass4_crossings.txt
   * - Flat timing and own checks on the routed fourth pass
     - both
     - flat timing
     - -15.2
     - -20.7
     - -2.0
     - \-
     - \-
     - \-
     - r09_fourth_pass.rst; r9/flat_timing_pass4.txt; r9/checks_routed_pass4.txt
   * - Top fifth pass, first tree step (leaf split that also moved buffers), stopped in global route
     - top
     - clock tree
     - +2.5 (with the 50 ps output margin)
     - \-
     - +2.2 (with the 15 ps ``mt_ready`` margin)
     - \-
     - \-
     - \-
     - r10_fifth_pass.rst (latest register 912.3 ps, 150 ps after the mean)
   * - Top fifth pass, clock tree after repair (port margins in force)
     - top
     - clock tree
     - -2.3 (with the 50 ps output margin)
     - \-
     - -1.3 (with the 15 ps ``mt_ready`` margin)
     - \-
     - \-
     - \-
     - r10_fifth_pass.rst
   * - Top fifth pass, global route after repair (port margins in force)
     - top
     - global route
     - +1.8
     - 0
     - +5.5
     - 0
     - \-
     - \-
     - r10_fifth_pass.rst
   * - Top fifth pass, routed, the command's timing checks before the ECO
     - top
     - sign-off
     - -5.6 (output setup)
     - \-
     - -15.0
     - 0
     - 0
     - \-
     - r10_fifth_pass.rst; r10/signoff_top_pass5_timing.txt; r10/signoff_top_pass5_base_stopped.txt
   * - Top fifth pass, threshold-swap ECO (flow's own parasitics, before and after)
     - top
     - ECO
     - -19.9 to +3.4
     - \-
     - -24.5 to -16.9
     - \-
     - \-
     - \-
     - r10_fifth_pass.rst (297 swaps)
   * - Top fifth pass after its threshold-swap ECO, whole sign-off run with --record
     - top
     - sign-off
     - +3.9
     - 0
     - -4.5
     - 0
     - 0
     - 5,175 (cell_area_um2)
     - r10_fifth_pass.rst; r10/signoff_top_pass5_whole.txt
   * - Flat timing and own checks on the fifth pass after its ECO
     - both
     - flat timing
     - -24.3
     - -71.9
     - -4.5
     - \-
     - \-
     - \-
     - r10_fifth_pass.rst; r10/flat_timing_pass5.txt; r10/checks_routed_pass5.txt
   * - Top routed clock and hold ECO, first run (make top-fix), the command's timing checks
     - top
     - sign-off
     - +1.4
     - 0
     - -4.3
     - 0
     - 0
     - \-
     - r11_fix_eco.rst; r11/eco_fix1_log.txt; r11/signoff_top_fix1_timing.txt
   * - Top routed clock and hold ECO, five starts stopped (first version: a name lookup, then the port stage moved; second version: a hold repair on the head pointer's path, then two Tcl errors)
     - top
     - ECO
     - \-
     - \-
     - -36.8 (the port stage moved, as the flow read it)
     - \-
     - \-
     - \-
     - r11_fix_eco.rst
   * - Top routed clock and hold ECO, second version, the command's timing checks
     - top
     - sign-off
     - -37.1
     - -37.1
     - +2.8
     - 0
     - 0
     - \-
     - r11_fix_eco.rst; r11/eco_fix2_log.txt; r11/signoff_top_fix2_timing.txt
   * - Top after the routed ECO and the head pointer's swaps (make top-headvt), whole sign-off run with --record
     - top
     - sign-off
     - +1.4
     - 0
     - +2.8
     - 0
     - 0
     - 5,186 (cell_area_um2)
     - r11_fix_eco.rst; r11/signoff_top_whole.txt (SIGNOFF PASS)
   * - Flat timing and own checks on that database
     - both
     - flat timing
     - -39.3
     - -361.2
     - +0.6
     - \-
     - \-
     - \-
     - r11_fix_eco.rst; r11/flat_timing.txt; r11/checks_routed.txt
   * - Rebuild on a new machine: tile through views, whole run
     - tile
     - sign-off
     - +11.1
     - 0
     - +0.6
     - 0
     - 0
     - 5,800.2 (cell_area_um2)
     - r12_rebuild.rst; r12/signoff_tile_rebuilt.txt (SIGNOFF PASS, figures equal)
   * - Rebuild: top through its three ECOs, whole run with --record
     - top
     - sign-off
     - +2.9
     - 0
     - +2.7
     - 0
     - 0
     - 5,187.8 (cell_area_um2)
     - r12_rebuild.rst; r12/signoff_top_rebuilt.txt (SIGNOFF PASS)
   * - Flat timing from the top's own registers, before the result-path swaps
     - both
     - flat timing
     - -2.5
     - -2.5
     - +0.6
     - \-
     - \-
     - \-
     - r12_rebuild.rst; r12/flat_timing_rebuilt.txt
   * - Result-path swaps in top-headvt, whole run with --record
     - top
     - sign-off
     - +3.6
     - 0
     - +2.7
     - 0
     - 0
     - 5,187.8 (cell_area_um2)
     - r12_rebuild.rst; r12/signoff_top_whole.txt (SIGNOFF PASS)
   * - Flat timing and own checks on that database
     - both
     - flat timing
     - +3.6
     - 0
     - +0.6
     - \-
     - \-
     - \-
     - r12_rebuild.rst; r12/flat_timing.txt; r12/checks_routed.txt
   * - Top's detailed route twice from one global-route database, 8 threads
     - top
     - detailed route
     - \-
     - \-
     - \-
     - 0
     - 0
     - \-
     - r13_closure.rst; r13/route_repeat.txt (equal, DEF and database hashes too)
   * - Tile ECO trial: swaps and routed hold repair, goal sessions
     - tile
     - ECO
     - +12.1
     - \-
     - +6.3
     - \-
     - 0
     - \-
     - r13_closure.rst; r13/eco_tile_trial.txt
   * - Top ECO chain trial (vt, fix, swap), goal sessions
     - top
     - ECO
     - +20.4
     - \-
     - -5.0
     - \-
     - 0
     - \-
     - r13_closure.rst; r13/eco_top_trial.txt
   * - make signoff from a clean clone at 8511a3a, tile
     - tile
     - sign-off
     - +6.6 (goal session)
     - \-
     - \-
     - \-
     - 0
     - \-
     - r13_closure.rst; r13/prove_first_tile.txt (electrical failed)
   * - make signoff again at 776a38d, tile whole run
     - tile
     - sign-off
     - +11.1
     - 0
     - +1.1
     - 0
     - 0
     - 5,808.1 (cell_area_um2)
     - r13_closure.rst; r13/prove_second_tile.txt (SIGNOFF FAIL, electrical alone)
   * - make signoff again, top
     - top
     - global route
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r13_closure.rst; r13/prove_second_top.txt (stopped in the hook)
   * - Top ECO chain trial again with the hold buffer rule (f76f32a)
     - top
     - ECO
     - +20.3
     - \-
     - +7.1
     - \-
     - 0
     - \-
     - r13_closure.rst; r13/eco_top_trial.txt (port skew 40.9 ps at FF)
   * - make signoff from a clean clone, 5d918e8 to 98bf927, tile whole run
     - tile
     - sign-off
     - +2.0
     - 0
     - +3.7
     - 0
     - 0
     - 5,809.4 (cell_area_um2)
     - r14_prove.rst; r14/prove_tile_signoff.txt (SIGNOFF PASS at 83c8d67; goals missed)
   * - Tile ECO route in the same run, five starts
     - tile
     - ECO
     - +12.1 (repair, dropped)
     - \-
     - +0.5 (repair, dropped)
     - \-
     - 4
     - \-
     - r14_prove.rst; r14/prove_tile_eco_route.txt
   * - Tree builder's delay-buffer derate 0.75 and 0.90, scratch tiles from the same placement
     - tile
     - clock tree
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r14_prove.rst (48 delay buffers in all three)
   * - Tile routed repair, diagnosis in a scratch run (98bf927 with counts)
     - tile
     - ECO
     - +12.1
     - \-
     - +0.5
     - \-
     - \-
     - \-
     - r14_prove.rst; r14/tile_eco_diag.txt (65 delay cells became BUFx4, 17 new delay cells, one beside the VDD strap)
   * - make signoff from a clean clone, top (98bf927)
     - top
     - fix ECO, routing
     - +19.6 (ECO view)
     - \-
     - +0.8 (ECO view)
     - 0
     - 0 (flow route)
     - \-
     - r14_prove.rst (no sign-off result in the session)
   * - Shared flat loading, flat timing and view comparison before and after (8dffa06, on the sign-off outputs of ea52a77)
     - both
     - sign-off databases
     - +3.6
     - 0
     - +0.6
     - \-
     - \-
     - \-
     - r14/flat_loading.txt (equal outputs; FLAT_CORRUPT fails three of four sessions)
   * - make signoff from a clean clone after the collector mend (290bb6f), tile
     - tile
     - sign-off
     - +2.0
     - 0
     - +3.7
     - 0
     - 0
     - 5,809.4 (cell_area_um2)
     - r15_collector.rst; r15/run_summary.txt (SIGNOFF PASS, figures equal to 98bf927's; goals missed)
   * - The same run, top
     - top
     - sign-off
     - +13.1
     - 0
     - -0.9
     - 0
     - 0
     - 5,193.0 (cell_area_um2)
     - r15_collector.rst; r15/top_signoff.txt (SIGNOFF FAIL: ir, slack, clocks, electrical); r15/top_failures_diag.txt
   * - Four-state traffic run on the top's gate netlist from the same run
     - top
     - netlist simulation
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r15/xprop_netlist_traffic.txt (flops started at x: mt_valid unknown from cycle 115 through X pessimism); with flops started at random 0 or 1 the run passes, r15/checks.txt
   * - Closing ECO on the 290bb6f build's swap database (make top-close), the command's slack, clocks, electrical and ir checks
     - top
     - sign-off (partial)
     - +14.5
     - 0
     - -13.5 at SS
     - \-
     - 0
     - \-
     - r16_close.rst; r16/close_eco.txt; r16/close_partial_signoff.txt (clock slew, port skew, data slew and IR drop pass; 8 new hold misses)
   * - Routed hold repair on that database (make top-trim), whole sign-off run with --record at af13e9e
     - top
     - sign-off
     - +9.8
     - 0
     - +3.8
     - \-
     - 0
     - 5,198.0 (cell_area_um2)
     - r16_close.rst; r16/trim_eco.txt; r16/top_signoff.txt (SIGNOFF PASS, 29 checks); r16/top_goals.txt (goals missed)
   * - Hand-off views from the signed-off databases (make views, views-compare, check-views)
     - both
     - views
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r16/views.txt (check-views passes; the top's Liberty reads data ports up to 177.4 ps optimistic, rst_n 752.6 ps)
   * - Tile views against flat timing on the current build (make view-accuracy)
     - tile in top
     - views
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r16/view_accuracy.txt (every group within 9.1 ps of slack, data groups within 4.6 ps)
   * - The command's bench, coverage, mutants and gate-level checks after the bench's random_track function (fdf1be7)
     - top
     - function
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r16/bench_refactor.txt (all pass; control mutants 20 of 20; bench logs equal to the whole run's)
   * - The command's bench, coverage and mutants with the bench's high_bins windows, and its bench on a copy without the feeder's next_high_bin assignment (RTL of 96f45cd)
     - top
     - function
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r17_high_bins.rst; r17/function.txt (all pass; mutants 29 of 30 and 20 of 20); r17/line_fault_bench.txt (96f45cd's bench passes the fault, the new one fails it)
