# Yabby-TSM

Yabby-TSM is the sector-boundary track stitcher of a TPC online tracking
processor. It steps the track segments of two neighbouring sector trackers to
their common boundary, pairs every side-A segment with the side-B segments of
nearby angle bins, scores each pair by a chi-square on eight match tiles, and
streams out the best side-B match of every side-A segment. It is hardened in
ASAP7 at 1.125 GHz as a 5:1 strip: eight copies of the match tile `tsm_tile`
in one row, and the top `yabby_tsm` with nine SRAM macros in the middle.

![Routed top level of the run at 290bb6f, tiles and SRAMs dark, top-level cells shaded by unit (scripts/layout_picture.py)](runs/pictures/yabby_tsm_290bb6f_routed.png)

**Status.** The block is not signed off at the current RTL. Commit 290bb6f
mended the result collector's grant index and three assertions
(`runs/r15_collector.rst`), and `make signoff` rebuilt both levels from a
clean clone. The tile passed (SIGNOFF PASS, 28 checks, the same figures as
its build at 98bf927). The top routed clean but failed four of the command's
checks (slack, electrical, clocks and ir): hold at FF, a data slew, port
skew, clock slew at TT and static IR drop at VSS. Flat timing fails hold on
the same path, and the project's other checks pass. Each stands in
`signoff/pending` with its cause. The last signed-off result is that of
commit ea52a77, whose RTL had the collector's signed index.

## Targets and measured results

Figures come from the `make signoff` run of commit 290bb6f
(`runs/r15/run_summary.txt`, `runs/r15/top_signoff.txt`), and checks means
the project's own checks in the same run (`runs/r15/checks.txt`). The tiles
are timed by their views and the SRAM views are typical only, so every
top-level timing figure is an estimate. Misses are in bold.

| Target | Specification | Measured at 290bb6f |
|---|---|---|
| Core clock | 1.125 GHz at SS | tile setup +2.0 ps at SS, hold +3.7 ps at FF; top setup +13.1 ps, **hold -0.94 ps**; flat setup +13.1 ps, **hold -0.9 ps** at FF (the same path) |
| Ring clock | 250 MHz, asynchronous | crossings into `clk` pass |
| Modes | functional and scan shift, full scan, clock gating | both modes timed at both levels; 16 chains of 3,442 to 3,444 flops and one of 126, all shifted through |
| Clock uncertainty | setup 3%, hold 8 ps | in the SDC of both modes |
| Port delays | inputs 35%, `mt_` 50%, ring 45% | **port skew 45.9 ps at SS** against 44.4 ps |
| Outline | 5:1, frozen: die at most 111,065 um2, tile 9,255.4 um2 | 745.2 x 149.04 um, 111,064.6 um2; tile 9,255.4 um2; both goals pass |
| Tile utilization | 58% at start | 57.65% |
| Channels | at most 12 um | 10.044 um |
| Routing layers | tiles M1 to M5, top to M7 | no net above either, no violations |
| Slew | 320 ps data, 60 ps clock at TT | **322.6 ps** on `rs_data[29]` at SS, **clock 75.7 ps** at TT (23 pins) |
| SLVT share | at most 28% of cells | tile 22.99%, top 11.22%, block 21.80% |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.68%; top **VSS 2.153%** (VDD 1.52%); tile plus top at the tile pins 1.565% VDD, 1.656% VSS |
| Power | estimate | tile 18.32 mW, block 221.11 mW at TT on the workload |
| Pair delivery | at most 4 cycles | 3 cycles, asserted in the RTL, bench passes |
| Best-match compare | one cycle with forwarding | one cycle, asserted in the RTL, bench passes |
| `LANES` | 6 to 10 | 6 |
| Pair interval | ceil(240 / `LANES`) = 40 | 24 cycles |
| Throughput | at least 190 pairs per 1000 cycles, and 95% of 1000 x `LANES` / 30 | 310.9 |
| Mutants | the command's bars, 85% of 30 and 70% of 20 in control logic | tile 29 of 30 and 20 of 20; top 29 of 30 and 18 of 20 |
| Cells | about 24,000 a tile, 18,000 top | at `LANES` = 6, tile 33,201 at synthesis and 37,603 placed, top 23,964 and 33,779; no `LANES` reaches the estimate (27,519 to 38,099 a tile at synthesis without scan, `runs/r01_lanes_counts.rst`, d0437ee) |

## Closed and open

Closed: the specification, interface, design review and integration notes in
`doc/`; the reference model, RTL and both benches; the collector's grant
index and the pair delivery assertion across a short core reset, each with a
test that fails on the RTL before 290bb6f; the proofs behind the port stage,
the freeze commit, the tile's surviving mutant 23 and the scan inputs' false
path; every flow stage at 8 threads fixed in the Makefile, and ECOs that
choose their cells by timing queries (`runs/r13_closure.rst`); the hand-off
views of both levels and their port check (`runs/r13_views.rst`); the tile's
sign-off from a clean clone, which repeated across two machines
(`runs/r14_prove.rst`, `runs/r15_collector.rst`).

Open:

- The top fails hold at FF (-0.94 ps, `mt_ready` to the merged-track
  stage's head pointer), the data slew on `rs_data[29]` (322.6 ps), port
  skew (45.9 ps) and clock slew at TT (75.7 ps), and IR drop at VSS
  (2.153%, two large clock buffers side by side at a row's end against a
  macro). Scratch sessions on the command's layout found a cause for each
  and a trial fix for all but the IR drop (`runs/r15/top_failures_diag.txt`).
  No fix has been run.
- Closure goals (setup +10 ps, hold +5 ps, port skew 40 ps) are missed at
  the tile (setup +2.0 ps, hold +3.7 ps) and the top (hold, port skew).
  The tile's port registers hang on a chain of delay buffers that scales
  1.45 times from FF to SS against 2.0 times for the gated trees that hold
  the command's reference, which costs every input path about 107 ps of
  its window. The tile's routed repair that reached +12.1 ps of setup was
  dropped because its route kept four violations.
- The top's mutants 90 and 101 (the grant search's `!grant_found` term)
  survive, and the mend of the table's two assertions has no failing
  test. The top's mutant 6 changes only results that the specification
  leaves undefined in test mode.
- On the gate netlist the four-state traffic run starts every flop at one
  fixed random draw of 0 and 1, because a feeder count's synthesized reset
  logic keeps an `x` start unknown (`runs/r15/xprop_netlist_traffic.txt`).
  The netlist's reset run still starts every flop at `x`.
- In the top, the tiles' `scan_in` pins see up to 1,807 ps of slew in the
  fix ECO's view, which the top's check cannot see through the views. The
  block's Liberty is up to 203.6 ps optimistic on port paths
  (`runs/r13_views.rst`).
- The tile is larger than planned and its pair latency is 121 cycles
  against 40 to 70. No release has been made.

## Repository

`rtl/`, `model/`, `tb/`, `constraints/`, `flow/`, `signoff/`, `scripts/`,
`runs/` and `doc/`.

## Building and testing

The project needs the `signoff` command (the project's sign-off), OpenROAD
with OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog,
SymbiYosys and the ASAP7 kit that comes with the flow scripts.

| Command | What it does |
|---|---|
| `make ci` | The test command that `.ci/run` calls: function checks of both levels, the port-stage and freeze proofs, the schedule check, the tile through global placement with its checks, and the early runs of both levels |
| `make signoff` | Rebuilds both levels to GDS with their ECOs at 8 threads a stage, runs the whole sign-off and the closure goals of each, then flat timing and the project's own checks |
| `make checks`, `make flat-timing`, `make check-ir` | The project's own checks on the routed databases |
| `make tile-abstract`, `make views`, `make check-views`, `make view-accuracy` | The tile's views, the hand-off views of both levels in `build/views/`, their port check, and the tile views against flat timing |
| `make top-route-repeat`, `make tile-goals`, `make top-goals` | Two detailed routes of the top compared, and the closure goals of each level in one-corner sessions |
| `python3 scripts/tile_schedule.py --check` | Builds and checks the tile schedule for every `LANES` from 6 to 10 |

`make ci` passed from a clean clone of commit f35b174 with an empty HOME in
20 min 1 s. A level is signed off only when its run of `signoff run
signoff/NAME.toml` ends in SIGNOFF PASS.
