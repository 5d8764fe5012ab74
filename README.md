# Yabby-TSM

Yabby-TSM is the sector-boundary track stitcher of a TPC online tracking
processor. It takes the track segments of two neighbouring sector trackers,
steps them to the common boundary, pairs every side-A segment with the side-B
segments of nearby angle bins, scores each pair by a chi-square on eight match
tiles, and streams out the best side-B match of every side-A segment. The
block is hardened in ASAP7 at 1.125 GHz as a 5:1 strip: eight copies of the
match tile `tsm_tile` in one row, and the top `yabby_tsm` with nine SRAM
macros in the middle.

![Top level, second pass after global route (frozen RTL 7679f88, flow a06c5ff), with the same cell placement as the routed database: tiles and SRAMs dark, top-level cells shaded by unit; the port stage fills the north half of the last channel](runs/pictures/yabby_tsm_pass2_grt.png)

**Status: the tile is signed off; the top is not.** The tile's second build (RTL of commit b8a353a, ECO of commit 9845860) gives SIGNOFF PASS in a whole run with all 27 checks (`runs/r7/signoff_tile_whole.txt`). The top's first pass (RTL 84965aa) had its whole sign-off run at commit 766b53e: 21 checks pass, DRC and LVS among them (`runs/r7/signoff_top_whole_pass1.txt`). The RTL changes that these runs called for are made, and **RTL freeze is declared** (below). The top's second pass, on the frozen RTL with flow a06c5ff, is routed with no violations, filled and streamed to GDS with the tiles (the flow's final report: setup -15.3 ps, hold -23.7 ps, both at the port stage). Nineteen of the command's checks ran on it at commit 2bd8acc (`runs/r7/signoff_top_pass2.txt`): structure, equiv, rtl and levels now pass, as do placement, routing, parasitics, power and the timing constraints; slack, clocks and electrical are down to a few port paths and pins, and ir still fails. Its DRC, LVS, gate-level, crossing and function checks have not run yet.

`make ci` (`.ci/run`) passed ("ci: 4 passed, 0 failed") from a clean clone of commit 69f51ea with an empty HOME in 44 minutes (2,621 s).

## RTL freeze

The RTL is frozen at commit 7679f88. The last changes, each with its reason:

| Commit | Change | Reason |
|---|---|---|
| b8a353a | `tile_recip`: no register for the Booth encoder's constant top digit | tile rtl check, 29 registers |
| b8a353a | `tsm_mt_stage`: two slots and a registered head pointer | review finding P4, sign-off setup -36.7 ps and hold -68.4 ps from `mt_ready` |
| 7679f88 | `tsm_distrib`, `tsm_pairgen`, `tsm_stepmul`, `tsm_feeder`: every register keeps a partner through synthesis | top rtl check, 223 registers |

The frozen outline is a die of 745.200 x 149.040 um (5:1). The tile's 5,139.8 um2 of cells with scan, at 58% utilization, give a core of 8,868.7 um2 and a tile of 62.100 x 149.040 um; the top is five tile heights wide, with eight tiles, six channels of 10.044 um and the centre. From here on, an RTL change needs a reason from a report, a review or a failing test.

## Targets and measured results

The tile's figures are the command's own, from its whole run with
extracted parasitics. The top's sign-off figures are from the first pass's
whole run; the SRAM views are typical only and the tile's views are
abstracts, so every top-level timing figure is an estimate. Records are in
`runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.125 GHz at SS, 0.63 V, 100 C | tile: setup +11.1 ps at SS, hold +0.6 ps at FF; top, second pass: every internal path meets setup and hold at every corner; output setup -17.1 ps at SS (`mt_data` from the port stage's head pointer), hold -15.2 ps at FF (`mt_ready` to the head pointer) and, in shift mode, -33.6 ps (`rst_n` to the synchronizer) | tile whole run, recorded at commit 80fb405; top checks at 2bd8acc (`runs/r7/signoff_top_pass2.txt`) |
| Ring clock | 250 MHz, asynchronous | constrained in the top's SDC; the crossings into `clk` bounded by `set_max_delay`; crossings PASS | top whole run, first pass |
| Modes | functional and scan shift, full scan, clock gating | both modes timed at both levels; 6,087 scan flops in 2 chains a tile, 17 top chains of 3,442 to 3,444 flops, each entering its tile from its port; every chain shifted through in simulation | tile whole run; `make check-scan-tile` on the routed tile, `make check-scan-top` on the second pass's placement |
| Clock uncertainty | setup 3%, hold 8 ps | in the SDC of both modes | sdc PASS at both levels |
| Port delays | sector inputs 35%, `mt_` 50%, ring 45% | in the SDC, against the mean register arrival; port skew 68.7 ps against 44.4 ps on the second pass (4 of 796 port registers at SS, 63 at FF), 150.6 ps on the first | top checks, second pass |
| Clock insertion at the top | top balanced to the tiles' own insertion | second pass: tiles' registers 745.4 to 767.7 ps against a register mean of 794.4 ps with estimated wires, aimed 38 ps early for the spine's measured lag | top second pass, clock-tree stage |
| Outline | 5:1 | 745.2 x 149.04 um (5.000) | `make check-targets` on the second pass's placement |
| Tile utilization | 58% at start | 57.65% placed, 65.4% of the core after routing (5,800.2 um2 of cells) | `make check-targets`; tile whole run |
| Channels | at most 12 um | 10.044 um | `make check-targets` |
| Routing layers | tiles M1 to M5, top to M7 | tile routed on M2 to M5; top routed on M2 to M7 with no violations, both passes (routing PASS) | tile whole run; top checks, second pass |
| SLVT share | at most 28% of cells | tile 23.15%, top 12.88% at placement, block 22.31% | `make check-targets`, second pass |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.60% (4.2 mV); top 3.50% VDD and 3.72% VSS at the small SRAM `u_index_a` (ir fails, both passes); `make check-ir` not run on the second pass | tile whole run; top checks, second pass |
| Power | estimate | tile 18.3 mW at TT on the tile bench's workload; top 220.3 mW on the top bench's workload, second pass, tiles included | tile whole run; top checks, second pass |
| Pair delivery | at most 4 cycles | 3 cycles (k + 3), asserted in the RTL | top bench |
| Best-match compare | one cycle with forwarding | one cycle, asserted in the RTL | top bench |
| `LANES` | 6 to 10 | 6, nearest to 24,000 cells a tile | `runs/r01_lanes_counts.rst` |
| Pair interval | ceil(240 / LANES) = 40 | 24 cycles (FIGURE pair_interval) | tile bench |
| Throughput | at least 190 and 95% of 1000 x LANES / 30 | 310.9 pairs per 1000 cycles (FIGURE pairs_per_kcycle) | top bench on the frozen RTL (`--only` run at commit 5c1d93c) |
| Mutants | the command's bar (85%) | tile 29 of 30, top 29 of 30 | tile whole run recorded at 80fb405; `signoff --only mutants` on the frozen top RTL at commit 5c1d93c |
| Cells | about 24,000 a tile, 18,000 top | 37,574 a tile after routing; 26,732 top cells at placement, second pass | `make check-targets` |
| Horizontal tracks (R3) | at most 60% of free tracks at each cut | 730 nets cross the middle of tile 4 (33% of its M6 tracks); global route uses 28% of M6 with no overflow, both passes | `runs/r06_top_clock_route.rst` |

## Closed and open

Closed:

- Specification, interface and design review table (`doc/`), with the
  merged-track port stage (P1 to P4); P4's fix is proved equal to the old
  stage at its ports (`make check-mt-stage`).
- Reference model, tile and top RTL, both benches (tile 6 runs, top 12), and
  the mutants of both levels above the bar (29 of 30 each).
- Tile: signed off (SIGNOFF PASS, 27 checks, `runs/signoff.csv` recorded),
  with views at SS, TT and FF from the routed tile, each from a session of
  its own.
- Top first pass: routed with no violations, filled, streamed to GDS with the
  tiles, and its whole sign-off run recorded: DRC, LVS, gate-level
  simulation, crossings, power and routing pass.
- Top second pass on the frozen RTL: routed with no violations, filled and
  streamed to GDS; structure, equiv, rtl and levels, which failed on the
  first pass, pass.
- Top global route converges with no overflow in under two minutes
  (`runs/r06_top_clock_route.rst`).
- RTL freeze, with the outline.
- The project's own checks (`flow/checks.mk`): scan shift through every chain,
  the four-state run after each reset, the SLVT, utilization, channel and
  aspect targets, the IR drop of tile plus top (`make check-ir`), the port
  stage's equivalence proof and flat timing (run on both passes), each seen
  to fail on a bad input.

Open (the sign-off misses of the top stand in `signoff/pending` with their figures):

- Top second pass, timing: output setup -17.1 ps at SS on 19 `mt_data`
  endpoints (the port stage's head pointer through its 127-way select), hold
  -15.2 ps at FF from `mt_ready` to the head pointer and the slot flags, and
  in shift mode -33.6 ps from `rst_n` to the core reset synchronizer. The select's
  fanout tree is partly the flow's own doing: the repair that builds the
  test-control trees after chain stitching ran with a fanout limit of 24 on
  every net, not on those two alone (666 buffers in 155 nets in that step),
  and split the head pointer's loads over BUFx2 cells of 24 loads each. They
  need that repair limited to the two nets, and a routed ECO with hold cells.
- Top second pass, clocks: port skew 68.7 ps at SS (4 of 796 port registers,
  63 at FF) and 109.9 ps of clock slew at TT on the side-A reset copy, which
  the flow moved to a leaf near the mean but far from it. Electrical: 31 pins
  over 320 ps at SS (worst 426 ps), one at TT and FF.
- Top second pass, not yet run: DRC, LVS, gate-level simulation, crossings,
  the function checks, a whole run with `--record`, `make check-ir`, and the
  four-state check on its netlist. The scan shift passes through all 17
  chains of its placement, each entering its tile from the port
  (`runs/r7/scan_shift_top_pass2.txt`), but has not run on the routed
  netlist.
- Top IR drop: 3.50% (VDD) and 3.72% (VSS) against 2% on both passes, worst
  at the small SRAMs, whose 6 um tall macro grid reaches at most one M6 strap
  of each net, and 2.07% at the end tiles. The grid is the same in both.
  A grid with M6 and M7 at half pitch and M6 straps of the index SRAMs' own
  reads 1.27% and 1.88% by the body of the command's IR script on the first
  pass (`runs/r7/pdn_ir_candidate.patch`, `runs/r07_second_pass.rst`); it
  waits for a routed layout and DRC.
- Top record: `runs/signoff.csv` has no row for the top until a whole run with
  `--record`; the first pass's run was made without it.
- Flat timing on the second pass fails by little: func slow setup -73.1 ps
  on three `scan_in` ports that now feed the east tiles' chains straight from
  the west edge (between flops +6.3 ps), func fast hold -2.0 ps at a tile's
  input register and shift fast hold -0.6 ps; shift slow passes
  (`runs/r7/flat_timing_pass2.txt`). On the first pass it failed by up to
  -105.1 ps at the port stage.
- Surviving mutants: the tile's number 23 is unobservable by a
  9-cycle sat miter from any start state and a sweep of all 2^20 pivots
  (runs outside the sign-off command, not kept in the repository). The top's
  number 6 (a clock gate's test enable stuck low in `u_tile1`) shows only
  with `scan_en` high, and the command's bench runs never shift. The
  project's scan-shift check catches that fault: with a tile clock gate's
  test enable tied low (`make check-scan-tile CHECK_CORRUPT=gate-test`, and
  by hand at `u_rf/g_gate[46]`, the mutant's own gate) both tile chains stop
  passing the pattern, where the routed tile's netlist passes. The command
  still counts it as a survivor.
- The single-module proofs behind commit 7679f88 (yosys sat and
  `equiv_induct` for `tsm_stepmul` and `tsm_pairgen`) ran outside the
  repository; `tsm_distrib` and `tsm_feeder` rest on the bench and the rtl
  check on the synthesized top.
- Sizes exceed the plan: 37,574 cells a tile (plan 24,000) and a pair
  latency of 121 cycles (plan 40 to 70).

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
| `make top-eco` | Routed ECO of the top (trial, not part of `make signoff`): port stage and port-register clocks, shift-only hold cells, hold and slew repair, incremental route; its detailed route ran at a full route's pace and was stopped (`runs/r08_third_pass.rst`) |
| `make signoff` | Whole sign-off runs of both levels, then flat timing and the own checks on the routed databases |
| `make checks`, `make flat-timing`, `make check-ir` | The project's own checks; flat timing over both levels' sign-off netlists and parasitics; IR drop of tile plus top from both whole sign-off runs |
| `python3 scripts/tile_schedule.py --check` | Builds and checks the tile schedule for every `LANES` from 6 to 10 |

Sign-off is `signoff run signoff/NAME.toml`. Only SIGNOFF PASS counts as signed
off; open items stand in `signoff/pending` with their figures.
