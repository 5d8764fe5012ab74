# Yabby-TSM

Yabby-TSM is the sector-boundary track stitcher of a TPC online tracking
processor. It takes the track segments of two neighbouring sector trackers,
steps them to the common boundary, pairs every side-A segment with the side-B
segments of nearby angle bins, scores each pair by a chi-square on eight match
tiles, and streams out the best side-B match of every side-A segment. The
block is hardened in ASAP7 at 1.125 GHz as a 5:1 strip: eight copies of the
match tile `tsm_tile` in one row, and the top `yabby_tsm` with nine SRAM
macros in the middle.

![Top level after placement 3: tiles and SRAMs dark, top-level cells shaded by unit](runs/pictures/yabby_tsm_place.png)

**Status: not signed off.** Both levels are synthesized, floorplanned and
placed, with scan chains stitched. Clock trees, routing, GDS and the sign-off
runs of the layout have not been run yet. RTL freeze has not been declared.
The figures below come from the commits named in the table; `make ci` passed
from a clean clone of commit 4579844, with an empty HOME, in 37 minutes.

## Targets and measured results

Figures are from the runs named, on the commit given. Slack at placement is
from the flow's timer with estimated parasitics and ideal clocks, so it is an
estimate, not sign-off; the top's figures also rest on an abstract of the
placed tile. Records are in `runs/`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 1.125 GHz at SS, 0.63 V, 100 C | tile +49.6 ps WNS after placement; top -108.4 ps (placement 3 reached -22.8 ps) | flow placement, tile 8759b09, top b17b9e6 (`runs/r03_placement.rst`) |
| Ring clock | 250 MHz, asynchronous | constrained; crossings bounded by `set_max_delay` | `signoff run --early` on the top netlist, PASS of sdc, constrained, exceptions |
| Modes | functional and scan shift, full scan, clock gating | both modes constrained; 6,087 scan flops in 2 chains a tile, 17 top chains | flow placement (`runs/r03_placement.rst`) |
| Clock uncertainty | setup 3%, hold 8 ps | in the SDC of both modes | `signoff run --early`, sdc PASS |
| Port delays | sector inputs 35%, `mt_` 50%, ring 45% | in the SDC, pins on the edges given | `signoff run --early`, sdc PASS; `scripts/check_floorplan.tcl` |
| Outline | 5:1 | 745.2 x 149.04 um (5.000) | top floorplan, b17b9e6 |
| Tile utilization | 58% at start | 57.1% placed | tile placement, 8759b09 |
| Channels | at most 12 um | 10.044 um | top floorplan, b17b9e6 |
| Routing layers | tiles M1 to M5, top to M7 | tile M2 to M5, top M2 to M7 planned; not routed yet | `scripts/check_floorplan.tcl` on the tile |
| SLVT share | at most 28% of cells | tile 26.1%, top 13.4% at placement | flow placement |
| Static IR drop | 3% per rail (tile 1%, top 2%) | not run | - |
| Pair delivery | at most 4 cycles | 3 cycles (k + 3), asserted in the RTL | top bench, 901e7d2 |
| Best-match compare | one cycle with forwarding | one cycle, asserted in the RTL | top bench, 901e7d2 |
| `LANES` | 6 to 10 | 6, nearest to 24,000 cells a tile | `scripts/count_cells.sh`, d0437ee (`runs/r01_lanes_counts.rst`) |
| Pair interval | ceil(240 / LANES) = 40 | 24 cycles (FIGURE pair_interval) | tile bench, `signoff --only bench`, 901e7d2 |
| Throughput | at least 190 and 95% of 1000 x LANES / 30 = 190 pairs per 1000 cycles | 310.9 (FIGURE pairs_per_kcycle) | top bench workload, 901e7d2 |
| Cells | about 24,000 a tile, 18,000 top, 210,000 placed | 32,047 a tile, 24,927 top, 281,303 placed | flow placement |
| Horizontal tracks (R3) | at most 60% of free tracks at each cut | at most 33.4% | `scripts/track_budget.py` (`runs/r02_top_tracks_congestion.rst`) |
| Global route | no overflow before detailed routing | 17,379 overflow, in bands on M6 over the tiles | top global route, b17b9e6 |

## Closed and open

Closed:

- Specification, interface and design review table (`doc/`), with the
  second review's six cases settled in the specification.
- Reference model, tile and top RTL, and both benches. `signoff run --only
  lock,design,bench,coverage` passes at both levels, and the tile's mutants
  pass (28 of 30 and the control draw) in `make ci` at commit 901e7d2.
- Tile schedule for every `LANES` from 6 to 10, checked by its generator.
- `LANES` set from the synthesis counts.
- Both levels floorplanned and placed with scan chains; the R3 track count
  and congestion map committed.

Open:

- The top's mutants: 25 of 30 caught against a bar of 26, listed in
  `tb/pending` with the tests they need. The tile's two survivors (a result
  bit while `rs_valid` is low, which the interface now fixes, and a
  reciprocal error-sum bit) also need better tests, although the tile passes
  its bar.
- Top setup at placement: -108.4 ps on the egress output path to `mt_data`
  on the east edge. The output register must move to the east end.
- Top global-route overflow of 17,379, in bands on M6 over the tiles.
- The top's floorplan check fails on 0.032 um M6 supply-pin stubs at the
  west and east die edges.
- The tile is 32,047 cells against the plan's 24,000, and the pair latency is
  121 cycles against the plan's 40 to 70 (see `runs/r01_lanes_counts.rst`).
- Not run yet: clock trees, routing, GDS, parasitic extraction, gate-level
  simulation, equivalence, crossings, power, IR drop, DRC and LVS, the tile
  views from a routed tile, and every whole `signoff run`. No level is signed
  off.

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
| `scripts/` | Schedule generator, cell counts, layout pictures and checks |
| `runs/` | Run table, run records and pictures |

## Building and testing

The project needs these tools on the machine: the `signoff` command (the
project's sign-off), OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME`,
Yosys, Verilator and the ASAP7 kit that comes with the flow scripts.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off function checks of both levels (lock, design, bench, coverage, mutants), the schedule check, the tile through global placement with its floorplan and scan check, and `signoff run --early` on both levels |
| `make tile-place`, `make top-place` | One level through placement; each stage reruns only when its inputs change |
| `make tile-abstract` | Tile LEF and Liberty at SS, TT and FF, each from its own session |
| `python3 scripts/tile_schedule.py --check` | Builds and checks the tile schedule for every `LANES` from 6 to 10 |

Sign-off is `signoff run signoff/NAME.toml`. Only SIGNOFF PASS counts as signed
off; open items stand in `signoff/pending` and `tb/pending` with their figures.
