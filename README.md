# Yabby-TSM

Yabby-TSM is the sector-boundary track stitcher of a TPC online tracking
processor. It steps the track segments of two neighbouring sector trackers to
their common boundary, pairs every side-A segment with the side-B segments of
nearby angle bins, scores each pair by a chi-square on eight match tiles, and
streams out the best side-B match of every side-A segment. It is hardened in
ASAP7 at 1.125 GHz as a 5:1 strip: eight copies of the match tile `tsm_tile`
in one row, and the top `yabby_tsm` with nine SRAM macros in the middle.

![Routed top level after make top-trim on the build of 290bb6f, tiles and SRAMs dark, top-level cells shaded by unit (scripts/layout_picture.py)](runs/pictures/yabby_tsm_trim_af13e9e_routed.png)

**Status.** Both levels are signed off at the current RTL. Commit 290bb6f
mended the result collector's grant index and three assertions
(`runs/r15_collector.rst`), and `make signoff` rebuilt both levels from a
clean clone. The tile passed (SIGNOFF PASS, 28 checks, the same figures as
its build at 98bf927). The top failed five of the command's items on that
build. Two ECO stages were added after the threshold swaps, `make top-close`
and `make top-trim`, and run on the same build's databases
(`runs/r16_close.rst`). The top's whole run with `--record` on their result
at commit af13e9e ended in SIGNOFF PASS with 29 checks. The project's own
closure goals are still missed by small amounts at both levels, and stand in
`signoff/pending`.

## Targets and measured results

Tile figures come from the `make signoff` run of commit 290bb6f
(`runs/r15/run_summary.txt`). Top figures come from the top's whole run at
af13e9e on the `make top-trim` database of that build
(`runs/r16/top_signoff.txt`), and checks means the project's own checks on
that database (`runs/r16/checks.txt`). The tiles are timed by their views and
the SRAM views are typical only, so every top-level timing figure is an
estimate.

| Target | Specification | Measured |
|---|---|---|
| Core clock | 1.125 GHz at SS | tile setup +2.0 ps at SS, hold +3.7 ps at FF; top setup +9.8 ps, hold +3.8 ps; flat setup +9.8 ps, hold +3.7 ps at FF |
| Ring clock | 250 MHz, asynchronous | crossings into `clk` pass |
| Modes | functional and scan shift, full scan, clock gating | both modes timed at both levels; 16 chains of 3,442 to 3,444 flops and one of 126, all shifted through |
| Clock uncertainty | setup 3%, hold 8 ps | in the SDC of both modes |
| Port delays | inputs 35%, `mt_` 50%, ring 45% | port skew 36.7 ps at SS, 31.9 ps at TT, 35.8 ps at FF, against 44.4 ps |
| Outline | 5:1, frozen: die at most 111,065 um2, tile 9,255.4 um2 | 745.2 x 149.04 um, 111,064.6 um2; tile 9,255.4 um2; both goals pass |
| Tile utilization | 58% at start | 57.65% |
| Channels | at most 12 um | 10.044 um |
| Routing layers | tiles M1 to M5, top to M7 | no net above either, no violations |
| Slew | 320 ps data, 60 ps clock at TT | data 303.0 ps at SS, clock 54.1 ps at TT |
| SLVT share | at most 28% of cells | tile 22.99%, top 11.21%, block 21.80% |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.68%; top VDD 1.52%, VSS 1.85%; tile plus top at the tile pins 1.565% VDD, 1.656% VSS |
| Power | estimate | tile 18.32 mW, block 221.16 mW at TT on the workload |
| Pair delivery | at most 4 cycles | 3 cycles, asserted in the RTL, bench passes |
| Best-match compare | one cycle with forwarding | one cycle, asserted in the RTL, bench passes |
| `LANES` | 6 to 10 | 6 |
| Pair interval | ceil(240 / `LANES`) = 40 | 24 cycles |
| Throughput | at least 190 pairs per 1000 cycles, and 95% of 1000 x `LANES` / 30 | 310.9 |
| Mutants | the command's bars, 85% of 30 and 70% of 20 in control logic | tile 29 of 30 and 20 of 20; top 29 of 30 and 20 of 20 |
| Cells | about 24,000 a tile, 18,000 top | at `LANES` = 6, tile 33,201 at synthesis and 37,603 placed, top 23,964 and 33,818; no `LANES` reaches the estimate (27,519 to 38,099 a tile at synthesis without scan, `runs/r01_lanes_counts.rst`, d0437ee) |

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
(`runs/r14_prove.rst`, `runs/r15_collector.rst`); the top's sign-off at the
current RTL after its closing ECO, with the grant search's two surviving
control mutants now caught by the bench (`runs/r16_close.rst`); the
bench's `high_bins` windows at the end of `full_store`, which close bin
`max_raw + 1` from the feeder's top live slot and fail on a one-line fault
in its address that the bench of 96f45cd passed (`runs/r17_high_bins.rst`).

Open:

- Closure goals (setup +10 ps, hold +5 ps, port skew 40 ps, for the noise of
  a rebuild) are missed at the tile (setup +2.0 ps, hold +3.7 ps) and the
  top (setup +9.8 ps, hold +3.8 ps, port skew 43.6 ps at FF as the flow
  reads it). The tile's port registers hang on a chain of delay buffers that
  scales 1.45 times from FF to SS against 2.0 times for the gated trees that
  hold the command's reference, which costs every input path about 107 ps
  of its window. The tile's routed repair that reached +12.1 ps of setup was
  dropped because its route kept four violations. At the top the head
  pointer's input path and the worst setup path share one inverter, so
  their two goals trade against each other.
- The top's signed-off database comes from two ECO stages run on the
  databases of the 290bb6f build in the same clone, not from one `make
  signoff` run from a clean clone. The closing ECO names the two clock
  buffers of its IR drop rule, and stops if they no longer stand stacked at
  a row's end. Its clock-slew and IR rules mend on the routed top what the
  clock tree step leaves (SRAM clock pins on shared leaves, large buffers
  stacked at row ends); the tree step itself does not avoid them yet.
- The closing ECO's port-register rule and the routed hold repair's buffer
  step repeat code of `flow/yabby_tsm/eco_fix.tcl`. Moving it into one
  library changes the inputs of the signed-off `make top-fix` stage, so it
  waits for the next rebuild of the top.
- The mend of the table's two assertions has no failing test. The top's
  mutant 6 changes only results that the specification leaves undefined in
  test mode.
- On the gate netlist the four-state traffic run starts every flop at one
  fixed random draw of 0 and 1, because a feeder count's synthesized reset
  logic keeps an `x` start unknown (`runs/r15/xprop_netlist_traffic.txt`).
  The netlist's reset run still starts every flop at `x`.
- In the top, the tiles' `scan_in` pins see up to 1,807 ps of slew in the
  fix ECO's view, which the top's check cannot see through the views. The
  hand-off views, written again from the signed-off databases, pass their
  check. The block's Liberty reads its data ports up to 177.4 ps
  optimistic, `rst_n` up to 752.6 ps optimistic at SS (sign-off slack
  391.0 ps) and `scan_in[14]` 405.0 ps pessimistic (`runs/r16/views.txt`).
- The bench's `high_bins` windows have passed the command's bench,
  coverage and mutant checks at the RTL of the signed-off build, but not
  its gate-level check, which needs the netlists of a full build. The top's
  sign-off at af13e9e ran the bench before them.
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

`make ci` passed from a clean clone of commit a8b9bd0 with an empty HOME in
25 min 36 s. The commits after it change only the README and `runs/`. A level is signed off only when its run of
`signoff run signoff/NAME.toml` ends in SIGNOFF PASS.
