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
timing over both levels passing. The figures below come from those runs.
The flow has changed since, so that `make signoff` rebuilds the result from
a clean clone. Its run from a clean clone (`runs/r14_prove.rst`) signed off
the tile at commit 83c8d67, with setup +2.0 ps at SS and hold +3.7 ps at
FF, under the closure goals of +10 ps and +5 ps. The top of that run was
still in its ECOs when this README was written, so the changed flow has no
signed-off top yet. The RTL's logic is frozen at 7679f88, and only its
comments changed since. The story is in `runs/history.rst` and `runs/`.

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
seen to fail on a bad input; the proofs behind the port stage, the freeze
commit, the tile's surviving mutant 23 and the scan inputs' false path.
Since then (`runs/r13_closure.rst`, `runs/r14_prove.rst`):

- Every flow stage runs at 8 threads, fixed in the Makefile, and the top's
  detailed route repeats to the last bit on one machine
  (`runs/r13/route_repeat.txt`).
- The ECOs choose their cells by timing queries and read the port budgets
  as the command does, to 0.01 ps (`runs/r13/port_budgets.txt`).
- `make views` builds the hand-off set of both levels, `make check-views`
  holds their port lists together (`runs/r13_views.rst`), and the tile's
  views are within 10 ps of flat timing on inputs and 15 ps on outputs
  (`runs/r13_tile_views.rst`).
- `make signoff` from a clean clone built the tile to SIGNOFF PASS. Its SE
  pins' slew, which failed the last two builds, passes with the repairs
  30% under the slew limit.
- Flow scripts, constraints, RTL and benches were read against the house
  style (comments only).

Open:

- The changed flow has no signed-off top. In the same run the top routed
  clean and its fix ECO was routing when this was written (setup +19.6 ps,
  hold +0.8 ps in the ECO's view, built at 98bf927, `runs/r14_prove.rst`).
- Closure goals (setup +10 ps, hold +5 ps, port skew 40 ps) stand in
  `signoff/pending` with their figures. They are missed at
  the tile (setup +2.0 ps, hold +3.7 ps). Its port registers are clocked
  60 ps before the command's reference at SS and 47 ps after it at FF,
  because their branch of delay buffers scales 1.45 times from FF to SS
  and the gated trees 2.0 times. That costs every input path about 107 ps
  of its window. The routed repair that reached +12.1 ps of setup was
  dropped. It turned delay cells into buffers, its new delay cells crowded
the VDD strap at the tile's edge, and its route kept four violations. The top's
  reset synchronizer read 40.9 ps of port skew at FF in a trial for the
  same reason (`runs/r13/eco_top_trial.txt`).
- The top's route did not repeat between the last two machines, for a
  cause unknown. Stage hashes are now recorded.
- In the top, 92 tile input pins see over 320 ps of slew at SS, which the
  top's check cannot see through the views. The block's Liberty is up to
  203.6 ps optimistic on port paths (`runs/r13_views.rst`).
- The top's mutant 6 changes only results that the specification leaves
  undefined in test mode, so no bench can catch it. Flat timing's bad
  input fails three of its four sessions (in shift mode at SS the
  reference moves within the top, unseen).
- The scan inputs' crossing rests on `make check-scan-paths`, the scan-shift
  check gives every flop output 50 ps, and the freeze commit's changes rest
  on the bench and the rtl check.
- The tile is larger than planned (37,574 cells) and its pair latency is 121
  cycles against 40 to 70. No release has been made.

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

`make ci` passed from a clean clone of commit 24e0a48 with an empty HOME in
21 min 0 s. A level is signed off only when its run of `signoff run
signoff/NAME.toml` ends in SIGNOFF PASS.
