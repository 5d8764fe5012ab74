# Yabby-TSM

Yabby-TSM is the sector-boundary track stitcher of a TPC online tracking
processor. It takes the track segments of two neighbouring sector trackers,
steps them to the common boundary, pairs every side-A segment with the side-B
segments of nearby angle bins, scores each pair by a chi-square on eight match
tiles, and streams out the best side-B match of every side-A segment. The
block is hardened in ASAP7 at 1.125 GHz as a 5:1 strip: eight copies of the
match tile `tsm_tile` in one row, and the top `yabby_tsm` with nine SRAM
macros in the middle.

![Top level routed (first pass, commit 518130a, routed database after fill): tiles and SRAMs dark, top-level cells shaded by unit; the port stage is the box at the top of the last channel](runs/pictures/yabby_tsm_final.png)

**Status: not signed off.** The tile is routed, streamed to GDS and mended by a threshold-swap ECO, and its whole sign-off run at commit 16985f0 passes 26 checks, with `rtl` and `electrical` open (`signoff/pending`). The top's first full pass (RTL of commit 84965aa, flow of commits 518130a and, for the GDS, b5c0a41) is routed with no violations, filled and streamed to GDS with the tiles in it. The flow's final report gives setup -45.1 ps and hold -69.4 ps, both on the port stage's paths from `mt_ready` (review finding P4). Eleven of the command's checks ran on it at commit 46437e9: placement, parasitics, macros, routing, sdc, constrained and exceptions pass, and slack (setup -36.7 ps, hold -68.4 ps at FF, both at the port stage), clocks (port skew 150.6 ps) and electrical (the unbuffered `scan_en` net) fail. The rest of the top's whole run, flat timing and the IR drop of tile plus top have not run yet. RTL freeze is not declared.

`make ci` (`.ci/run`) passed from a clean clone of commit 86e731e with an empty HOME in 35 minutes. The commits after it change the top's layout scripts, the Makefile's top stages, the top's sign-off time-out factor and documents, none of which CI runs. The tile's layout was rebuilt at commit 54e0420 and gave an ECO database byte-identical to the earlier build (flow of commit 389e1a1, ECO of commit 41e4b59); no tile file of the flow has changed since. The top's routed database was finished by hand at one step: the port-stage group was emptied before fill, which the flow now does itself after global route. The antenna settings have since moved into the top's stage settings, so a rebuild reruns the top from the clock tree.

## Targets and measured results

Slack at placement is from the flow's timer with estimated parasitics and
ideal clocks, so it is an estimate. The tile's sign-off figures are the
command's own, with extracted parasitics. The SRAM views are typical only and
the tile's views are abstracts, so every top-level figure is an estimate.
Records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.125 GHz at SS, 0.63 V, 100 C | tile: setup +4.1 ps at SS, hold +2.0 ps at FF; top: sign-off setup -36.7 ps at SS and hold -68.4 ps at FF, both on the port stage's paths from `mt_ready` | tile's whole sign-off run of commit 16985f0 (`runs/r04_tile_layout.rst`); top first pass (`runs/r06_top_clock_route.rst`) |
| Ring clock | 250 MHz, asynchronous | constrained in the top's SDC; the crossings into `clk` bounded by `set_max_delay` | top `signoff run --early` on its netlist in `make ci` |
| Modes | functional and scan shift, full scan, clock gating | both modes timed on the tile; 6,087 scan flops in 2 chains a tile, 17 top chains with the tile chain in the middle, each shifted through in simulation on placement 5 | tile sign-off run; `make check-scan-top` on placement 5 (`runs/r5/scan_shift_top.txt`) |
| Clock uncertainty | setup 3%, hold 8 ps | in the SDC of both modes | sdc PASS in the tile run |
| Port delays | sector inputs 35%, `mt_` 50%, ring 45% | in the SDC, against the mean register arrival; the `mt_ready` paths miss hold at the top (see open items) | top first pass |
| Clock insertion at the top | top balanced to the tiles' own insertion | tiles' registers 726.7 to 748.3 ps against a mean of 737.6 ps for the top's registers (664.1 to 884.7 ps), slow corner, estimated wires | top first pass, clock-tree stage |
| Outline | 5:1 | 745.2 x 149.04 um (5.000) | top floorplan check, placement 5 |
| Tile utilization | 58% at start | 57.1% placed, 65.8% routed | tile placement; tile sign-off run |
| Channels | at most 12 um | 10.044 um | top floorplan check; `make check-targets` |
| Routing layers | tiles M1 to M5, top to M7 | tile routed on M2 to M5; top routed on M2 to M7 with no violations | tile sign-off run (routing PASS); top first pass |
| SLVT share | at most 28% of cells | tile 23.3% after routing and ECO, top 14.4% at placement 6 | `make check-targets` on the tile's ECO database; top placement 6 report |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.79% (5.5 mV); top not run, so `make check-ir` fails | tile sign-off run (ir PASS); `make check-ir` |
| Power | estimate | tile 18.1 mW at TT on the tile bench's workload; top not run | tile sign-off run (power) |
| Pair delivery | at most 4 cycles | 3 cycles (k + 3), asserted in the RTL | top bench |
| Best-match compare | one cycle with forwarding | one cycle, asserted in the RTL | top bench |
| `LANES` | 6 to 10 | 6, nearest to 24,000 cells a tile | `runs/r01_lanes_counts.rst` |
| Pair interval | ceil(240 / LANES) = 40 | 24 cycles (FIGURE pair_interval) | tile bench |
| Throughput | at least 190 and 95% of 1000 x LANES / 30 | 310.9 pairs per 1000 cycles (FIGURE pairs_per_kcycle) | top bench, commit 84965aa |
| Mutants | the command's bar (85%) | tile 29 of 30, top 29 of 30 | tile sign-off run; `signoff --only mutants` on the top at commit 84965aa |
| Cells | about 24,000 a tile, 18,000 top | 37,362 placed a tile after routing; 25,923 top cells at placement 6 | tile sign-off run; top first pass |
| Horizontal tracks (R3) | at most 60% of free tracks at each cut | 730 nets cross the middle of tile 4 (33% of its M6 tracks); global route uses 28% of M6 with no overflow | `runs/r06_top_clock_route.rst` |

## Closed and open

Closed:

- Specification, interface and design review table (`doc/`), with the
  merged-track port stage (P1 to P3); P1 is now covered by the top bench's
  `core_reset` runs.
- Reference model, tile and top RTL, both benches (tile 6 runs, top 12), and
  the mutants of both levels above the bar (29 of 30 each).
- Tile: clock tree, global and detailed route with no violations, fill,
  GDS, ECO, views at SS, TT and FF from the routed tile, and its whole
  sign-off run at commit 16985f0: 26 checks pass, and `runs/signoff.csv` is
  recorded. The tile's layout rebuilt at commit 54e0420 gave a
  byte-identical ECO database to the one of the day before.
- Top global route: the router had halved M6 over every tile (its rule for
  layers whose default via is wide); with M6 left without a default via
  while global route runs, it converges with no overflow in under two
  minutes (`runs/r06_top_clock_route.rst`).
- Top clock: one register tree for the top's registers and clock gates, the
  SRAMs on its leaves, and a tile trunk timed to it, so the tiles' registers
  sit within 11 ps of the top's mean at SS with estimated wires.
- The project's own checks (`flow/checks.mk`): scan shift through every chain,
  the four-state run after each reset, the SLVT, utilization, channel and
  aspect targets, and the IR drop of tile plus top (`make check-ir`), each
  seen to fail on its `CHECK_CORRUPT` input.

Open (the sign-off misses stand in `signoff/pending` with their figures):

- Top: of the whole sign-off run only eleven checks ran on the routed first pass (`runs/r6/signoff_top_timing.txt`); the rest and the IR drop of tile plus top (`make check-ir`) have not run. Flat timing ran once and stops on 2,766 drivers without parasitics, cause not yet found.
- Top clocks: port skew 150.6 ps against 44.4 ps at the side-A port's reset copy, which hangs on a late leaf, and clock slew 135.5 ps against 60 ps at the port stage's leaves.
- Top electrical: 6,613 pins over the slew limit, worst 225 ns at scan enable pins. The flow's SDC holds `scan_en` by case analysis, so no repair step buffered its 6,577 loads; the next pass needs a buffer tree on it.
- Top timing at the port stage (finding P4): sign-off gives setup -36.7 ps at SS (48 endpoints, `mt_ready` to `u_mt_stage/out_data`) and hold -68.4 ps at FF (415 endpoints, worst to `out_data[84]`), and -6.5 ps at `sa_ready`. After global route, 217 endpoints missed hold (TNS -2,973 ps), every one at the port stage's registers. `mt_ready` arrives at half the period and reaches 256 load enables, and the stage, clocked from the tile spine, sits 127 ps later than the port budgets' reference register at FF while aligned at SS. The RTL change for the next pass takes `mt_ready` off the enables: a candidate on branch `next-pass-mt-ready` sends it to the `mt_valid` register only, at one record every two cycles, and passes the top bench (`runs/r06_top_clock_route.rst`).
- Placement 6 ends at -51.9 ps (above the 5% bound of -44.4 ps) on the functional path from the last flop of scan chain 15 to `scan_out[15]`; the repair after the tree closes it.
- Tile `rtl`: 29 registers of the reciprocal unit differ from the RTL in the
  command's register-by-register proof. The cause is known: a register of
  the Booth encoder's constant top digit (`mantissa_negative_q[8]`, always
  1, no reset) that synthesis folds. The RTL change that closes it (no
  register for the constant digit) reruns both levels' layouts, so it waits
  for the next pass.
- Tile slew: three loads of one net, up to 324.0 ps against 320 ps; the net
  needs a buffer, which needs a routing ECO.
- Surviving mutants: the tile's number 23 is unobservable by a
  9-cycle sat miter from any start state and a sweep of all 2^20 pivots
  (runs outside the sign-off command, not kept in the repository), a proof
  longer than the command's time limit. The top's number 6 (a clock
  gate's test enable stuck low in `u_tile1`) shows only with `scan_en` high;
  the bench may not reach inside the design, and the documents define no
  behaviour at the ports in that mode. By reasoning, the scan-shift check on a
  mutated netlist would see it; that has not been run.
- Sizes exceed the plan: 37,362 placed cells a tile (plan 24,000) and a pair
  latency of 121 cycles (plan 40 to 70).
- RTL freeze is not declared. This pass calls for two RTL changes, the
  reciprocal unit's constant digit and `mt_ready` off the port stage's
  enables (finding P4), and both rerun the layouts.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | Specification, interface, design review table |
| `rtl/lib/` | Package, wrappers of SRAMs, clock gates and synchronizers |
| `rtl/tile/`, `rtl/top/` | Match tile and top-level RTL |
| `rtl/models/` | Behavioural SRAM models that overwrite, for RTL and netlist runs |
| `model/` | Bit-exact reference model |
| `tb/` | Tile and top-level testbenches |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library and per-level settings under make |
| `signoff/` | Sign-off configuration and the locked limits |
| `scripts/` | Schedule generator, cell counts, layout pictures and the project's own checks |
| `runs/` | Run table, run records and pictures |

## Building and testing

The project needs these tools on the machine: the `signoff` command (the
project's sign-off), OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME`,
Yosys, Verilator, Icarus Verilog and the ASAP7 kit that comes with the flow
scripts.

| Command | What it does |
|---|---|
| `make ci` | The test command (`.ci/run` installs what it uses and calls it): sign-off function checks of both levels (lock, design, bench, coverage, mutants), the schedule check, the tile through global placement with its floorplan and scan check, and `signoff run --early` on both levels |
| `make tile-place`, `tile-cts`, `tile-grt`, `tile-route`, `tile-final` (and `top-` alike) | One level through each stage; a stage reruns only when the content of its inputs changes |
| `make tile-abstract` | Tile LEF and Liberty at SS, TT and FF from the routed tile, each from its own session |
| `make tile-eco` | Threshold-swap ECO on the routed tile; the top's views and sign-off read its result |
| `make signoff` | Whole sign-off runs of both levels, flat timing and the own checks |
| `make checks`, `make flat-timing`, `make check-ir` | The project's own checks; flat timing over both levels' sign-off netlists and parasitics; IR drop of tile plus top from both whole sign-off runs |
| `python3 scripts/tile_schedule.py --check` | Builds and checks the tile schedule for every `LANES` from 6 to 10 |

Sign-off is `signoff run signoff/NAME.toml`. Only SIGNOFF PASS counts as signed
off; open items stand in `signoff/pending` with their figures.
