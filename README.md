# Yabby-TSM

Yabby-TSM is the sector-boundary track stitcher of a TPC online tracking
processor. It steps the track segments of two neighbouring sector trackers to
their common boundary, pairs every side-A segment with the side-B segments of
nearby angle bins, scores each pair by a chi-square on eight match tiles, and
streams out the best side-B match of every side-A segment. It is hardened in
ASAP7 at 1.125 GHz as a 5:1 strip: eight copies of the match tile `tsm_tile`
in one row, and the top `yabby_tsm` with nine SRAM macros in the middle.

![Routed top level as signed off, tiles and SRAMs dark, top-level cells shaded by unit](runs/pictures/yabby_tsm_rebuilt_routed.png)

**Both levels are signed off.** The tile gives SIGNOFF PASS with 28 checks and
the top with 29, each in a whole run on databases rebuilt from the committed
files, flat timing over both levels passes, and `signoff/pending` is empty.
The RTL is frozen at 7679f88. The story is in `runs/history.rst` and `runs/`.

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
| Outline | 5:1 | 745.2 x 149.04 um (5.000) | checks ea52a77 |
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
`doc/`; the reference model, RTL and both benches; sign-off of both levels
after the top's three ECOs (`make top-vt`, `top-fix`, `top-headvt`); flat
timing; and the project's own checks, each seen to fail on a bad input. The
proofs behind the port stage (`make check-mt-stage`), the freeze commit
(`check-freeze`), the tile's surviving mutant (`check-mutant23`) and the scan
inputs' false path (`check-scan-paths`) pass.

Open, with nothing failing:

- Margins are under the goals we keep for them: setup +3.6 ps at SS against
  +10 ps, hold +2.7 ps at FF against +5 ps, port skew 43.3 ps against 40 ps,
  and flat timing +3.6 ps of setup and +0.6 ps of hold against +5 ps and +3 ps.
  The port budgets count from a register that the command picks at each
  corner, so any clock-tree edit can move them (`runs/r11_fix_eco.rst`).
- The top's detailed route does not repeat between machines (11,566 violations
  after the first iteration against 11,485), so a rebuild gives a database of
  its own (`runs/r12_rebuild.rst`). The tile repeats exactly. `make
  top-route-repeat` routes the top twice and compares, with no result yet.
- The ECO scripts name the cells they change. On the rebuild every name was
  found, but another rebuild may need its ECOs looked at again.
- The signed-off top was built with 10, 4, 14 and 8 threads in its stages, and
  the Makefile now runs every stage at 8 (a4e9e27). No build at the fixed count
  has been signed off.
- The tile's views read tile outputs a little faster than flat timing (5.4 ps
  on the one path compared). Flat timing covers the rest.
- The flow's sessions load both corners and read port paths about 14 ps off
  the command's figures, so the ECO keeps 20 ps of setup in its hold repair.
- The scan inputs' crossing is listed with a reason, not verified by the
  command, and `make check-scan-paths` is the proof.
- `make top-fix` routes its few changed nets with a detailed route over the
  whole die. The trials of a placement ECO and of a route that holds every
  other wire left the flow at 7cc3828.
- Surviving mutants: the tile's number 23 is proved harmless from the eighth
  cycle on (`check-mutant23`), and the top's number 6 shows only in scan shift,
  where the scan-shift check catches it. The command still counts both.
- The scan-shift check gives every flop and latch output 50 ps, because
  zero-delay races behind the clock tree lost flops without it.
- Of the freeze commit's changes, those to `tsm_distrib` and `tsm_feeder` rest
  on the bench and the rtl check alone.
- The tile is larger than planned (37,574 cells) and its pair latency is 121
  cycles against the planned 40 to 70.

## Repository

The RTL is in `rtl/` (`lib/` for the package and the wrappers, `tile/`, `top/`,
and `models/` for the SRAM models that overwrite), the reference model in
`model/`, benches and proofs in `tb/`, constraints by level and mode in
`constraints/`, the flow in `flow/`, sign-off configuration in `signoff/`, our
scripts and checks in `scripts/`, run records in `runs/` and documents in `doc/`.

## Building and testing

The project needs the `signoff` command (the project's sign-off), OpenROAD
with OpenROAD-flow-scripts at `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog,
SymbiYosys and the ASAP7 kit that comes with the flow scripts.

| Command | What it does |
|---|---|
| `make ci` | The test command that `.ci/run` calls: function checks of both levels, the port-stage and freeze proofs, the schedule check, the tile through global placement with its checks, and the early runs of both levels |
| `make signoff` | Rebuilds both levels to GDS with their ECOs, runs the whole sign-off of each, then flat timing and the project's own checks |
| `make checks`, `make flat-timing`, `make check-ir` | The project's own checks on the routed databases |
| `make tile-abstract`, `make views` | The tile's views, and the block's hand-off views in `build/views/` |
| `python3 scripts/tile_schedule.py --check` | Builds and checks the tile schedule for every `LANES` from 6 to 10 |

`make ci` passed from a clean clone of commit f95a13b in 20 min 36 s. The
commits since then change the locked goals and the Makefile, and have not been
through CI yet. A level is signed off only when its run of `signoff run
signoff/NAME.toml` ends in SIGNOFF PASS.
