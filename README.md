# Yabby-TSM

Yabby-TSM is the sector-boundary track stitcher of a TPC online tracking
processor. It steps the track segments of two neighbouring sector trackers to
their common boundary, pairs every side-A segment with the side-B segments of
nearby angle bins, scores each pair by a chi-square on eight match tiles, and
streams out the best side-B match of every side-A segment. It is hardened in
ASAP7 at 1.125 GHz as a 5:1 strip: eight copies of the match tile `tsm_tile`
in one row, and the top `yabby_tsm` with nine SRAM macros in the middle.

![Routed top level as signed off, tiles and SRAMs dark, top-level cells shaded by unit](runs/pictures/yabby_tsm_rebuilt_routed.png)

**Status.** Both levels signed off on the databases of commit ea52a77: the
tile with 28 checks and the top with 29, each in a whole run, with flat
timing over both levels passing and `signoff/pending` empty. The figures
below come from those runs. The flow has changed since, so that `make
signoff` rebuilds the signed-off result from a clean clone (thread counts
fixed, ECOs that choose their cells by timing queries, port budgets read as
the command reads them, closure goals with a guard band). No build of the
changed flow has been signed off yet: its first `make signoff` stopped at the
tile, whose whole run fails electrical alone (`runs/r13_closure.rst`). The
RTL is frozen at 7679f88. The story is in `runs/history.rst` and `runs/`.

## Targets and measured results

Top figures come from the top's whole run with `--record` at commit ea52a77
(`runs/r12/signoff_top_whole.txt`), and tile figures from the tile's whole run
on its rebuild, whose sources are those of commit f5eaaa1
(`runs/r12/signoff_tile_rebuilt.txt`). Checks means the project's own checks
on the same databases at ea52a77 (`runs/r12/checks_routed.txt`). The tiles are
timed by their views and the SRAM views are typical only, so every top-level
timing figure is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.125 GHz at SS | tile setup +11.1 ps at SS, hold +0.6 ps at FF; top setup +3.6 ps, hold +2.7 ps; flat setup +3.6 ps, hold +0.6 ps | tile run f5eaaa1; top run ea52a77; `make flat-timing` ea52a77 (`runs/r12/flat_timing.txt`) |
| Ring clock | 250 MHz, asynchronous | crossings into `clk` pass | top run ea52a77 |
| Modes | functional and scan shift, full scan, clock gating | both modes timed at both levels; 16 chains of 3,442 to 3,444 flops and one of 126, all shifted through | tile run f5eaaa1; top run and checks ea52a77 |
| Clock uncertainty | setup 3%, hold 8 ps | in the SDC of both modes | tile run f5eaaa1; top run ea52a77 |
| Port delays | inputs 35%, `mt_` 50%, ring 45% | port skew 43.3 ps at SS against 44.4 ps | top run ea52a77 |
| Outline | 5:1, frozen: die at most 111,065 um2, tile 9,255.4 um2 | 745.2 x 149.04 um (5.000), 111,064.6 um2; tile 9,255.4 um2 | checks ea52a77; goals at 1822284 (`runs/r13/goals_lock.txt`) |
| Tile utilization | 58% at start | 57.65% | checks ea52a77 |
| Channels | at most 12 um | 10.044 um | checks ea52a77 |
| Routing layers | tiles M1 to M5, top to M7 | no net above either, no violations | tile run f5eaaa1; top run ea52a77 |
| SLVT share | at most 28% of cells | tile 23.15%, top 11.68%, block 22.00% | checks ea52a77 |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.565% VDD, 0.598% VSS; top 1.47% VDD, 1.85% VSS; tile plus top 1.456% and 1.626% | tile run f5eaaa1; top run ea52a77; `make check-ir` ea52a77 |
| Power | estimate | tile 18.33 mW, block 220.95 mW at TT on the workload | tile run f5eaaa1; top run ea52a77 |
| Pair delivery | at most 4 cycles | 3 cycles, asserted in the RTL | top run ea52a77 (bench) |
| Best-match compare | one cycle with forwarding | one cycle, asserted in the RTL | top run ea52a77 (bench) |
| `LANES` | 6 to 10 | 6 | tile run f5eaaa1 |
| Pair interval | ceil(240 / `LANES`) = 40 | 24 cycles | tile run f5eaaa1 |
| Throughput | at least 190 pairs per 1000 cycles, and 95% of 1000 x `LANES` / 30 | 310.9 | top run ea52a77 |
| Mutants | the command's bars, 85% of 30 and 70% of 20 in control logic | tile 29 of 30 and 20 of 20; top 29 of 30 and 20 of 20 | tile run f5eaaa1; top run ea52a77 |
| Cells | about 24,000 a tile, 18,000 top | at `LANES` = 6, tile 33,201 at synthesis and 37,574 routed, top 23,918 and 33,481; no `LANES` reaches the estimate (27,519 to 38,099 a tile at synthesis without scan) | tile run f5eaaa1; top run and checks ea52a77; `runs/r01_lanes_counts.rst` (d0437ee) |

## Closed and open

Closed: the specification, interface, design review and integration notes in
`doc/`; the reference model, RTL and both benches; sign-off of both levels on
the databases of ea52a77, with flat timing and the project's own checks, each
seen to fail on a bad input. The proofs behind the port stage (`make
check-mt-stage`), the freeze commit (`check-freeze`), the tile's surviving
mutant (`check-mutant23`) and the scan inputs' false path
(`check-scan-paths`) pass. Since then (`runs/r13_closure.rst`):

- Every flow stage runs at 8 threads, fixed in the Makefile (a4e9e27).
- The top's detailed route repeats to the last bit on one machine, at 8
  threads as at 10 (`make top-route-repeat`, `runs/r13/route_repeat.txt`).
- The ECOs choose their cells by timing queries and name none, and the
  trials that `make signoff` does not use left the flow (7cc3828).
- The flow's repairs and ECOs read the port budgets as the command does, to
  0.01 ps on every port group (`runs/r13/port_budgets.txt`).
- `make views` builds the hand-off set of both levels and `make check-views`
  holds their port lists together (`runs/r13_views.rst`).
- The tile's views now model input slew, derates and the tile's output wire,
  within 10 ps of flat timing on inputs and 15 ps on outputs
  (`make view-accuracy`, `runs/r13_tile_views.rst`). No build uses them yet.

Open:

- The changed flow has no signed-off build. In its `make signoff` from a
  clean clone the tile fails electrical alone (test enable's SE pins at
  407 ps against 320, `signoff/pending`), and the top stopped at global route
  on a fault since fixed (`runs/r13_closure.rst`).
- Margin goals (setup +10 ps, hold +5 ps, port skew 40 ps): that tile has
  +11.1 ps and +1.1 ps, where `rs_ready` leaves 12.2 ps between setup and
  hold. A trial of the top's ECOs at f76f32a read +20.3 ps, +7.1 ps and
  40.9 ps at FF on the reset synchronizer (`runs/r13/eco_top_trial.txt`). Flat timing has not run
  on the changed flow.
- The top's route did not repeat between the last two machines, and the
  cause is unknown; stage hashes are now recorded (`scripts/stage_hashes.sh`).
- In the top, 92 tile input pins see over 320 ps of slew at SS, which the
  top's check cannot see through the views. The block's Liberty is up to
  203.6 ps optimistic on port paths, so a chip should time the block by its
  netlist, SPEF and SDC (`runs/r13_views.rst`).
- Surviving mutants: the tile's 23 is proved harmless (`check-mutant23`).
  The top's 6 changes only results that the specification leaves undefined
  in test mode, so no bench can catch it; the scan-shift check does.
- The scan inputs' crossing rests on `make check-scan-paths`, the scan-shift
  check gives every flop output 50 ps, and the freeze commit's changes to
  `tsm_distrib` and `tsm_feeder` rest on the bench and the rtl check.
- The tile is larger than planned (37,574 cells) and its pair latency is 121
  cycles against 40 to 70.
- No release has been made, and the flow scripts and RTL have not been read
  against the house style. `scripts/view_accuracy.tcl` repeats the flat
  design loading of `scripts/flat_timing.tcl` (parasitics and the port
  budgets' reference kept out of the tiles) and should share it.

## Repository

`rtl/` (with the SRAM wrappers and models), `model/`, `tb/`, `constraints/` by
level and mode, `flow/`, `signoff/`, `scripts/`, `runs/` and `doc/`.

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

`make ci` passed from a clean clone of commit f76f32a with an empty HOME in
22 min 19 s. The commits after it change flow scripts that CI does not reach
(port budgets and the ECOs) and documents. A level is signed off only when
its run of `signoff run signoff/NAME.toml` ends in SIGNOFF PASS.
