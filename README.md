# Yabby-TSM

Yabby-TSM is the sector-boundary track stitcher of a TPC online tracking
processor. It takes the track segments of two neighbouring sector trackers,
steps them to the common boundary, pairs every side-A segment with the side-B
segments of nearby angle bins, scores each pair by a chi-square on eight match
tiles, and streams out the best side-B match of every side-A segment. The
block is hardened in ASAP7 at 1.125 GHz as a 5:1 strip: eight copies of the
match tile `tsm_tile` in one row, and the top `yabby_tsm` with nine SRAM
macros in the middle.

![Top level, fourth pass, routed (frozen RTL 7679f88, flow d4d5512): tiles and SRAMs dark, top-level cells shaded by unit; the port stage fills the north half of the last channel](runs/pictures/yabby_tsm_pass4_routed.png)

**Status: the tile is signed off; the top is not.** The tile gives SIGNOFF PASS in a whole run with all 28 checks at commit 8884783 (`runs/r8/signoff_tile_whole.txt`), on its second build (RTL b8a353a, ECO of 9845860). Built again from the repository on a new machine (commit 589d775), it gives SIGNOFF PASS once more, with every recorded figure equal (`runs/r9/signoff_tile_rebuilt.txt`). The top's second pass (frozen RTL, flow a06c5ff) had its whole sign-off run with `--record`: 24 checks pass, among them DRC, LVS, gate-level simulation, crossings, bench and mutants; its levels check failed only because the tile's GDS had been written again after the tile's own run, and passes since the tile's run above (`runs/r8/signoff_top_whole_pass2.txt`, `runs/r8/signoff_top_levels_power_pass2.txt`). The top's third pass (same RTL, flow changes for IR drop, the port stage, the clock spine and shift-mode hold) is routed with no violations and streamed to GDS; 27 of the command's checks ran on it with `--only` at commit 76f4e90, all but drc and mutants (`runs/r8/signoff_top_pass3.txt`): 23 pass; ir failed only on the second pass's pending row, which its two drop items no longer need (1.86% and 1.85% against 2%), and the row is removed; slack, clocks and electrical stay open with the figures in `signoff/pending`. DRC passes on it too, run on its own (`runs/r8/signoff_top_pass3_drc.txt`: the command's deck on 225 of the die's 1,125 windows, as in the second pass's whole run). The top's fourth pass (same RTL, flow d4d5512) is routed with no violations and streamed to GDS on the rebuilt tile; 27 checks ran on it with `--only` and `--record` at commit b43c3ef (all but drc and mutants, `runs/r9/signoff_top_pass4.txt`): 23 pass, with IR drop at 1.47% and 1.85%; setup between registers, the port stage's clock skew and the TT and FF slews now pass; output setup at `mt_data`, hold by a few ps, a few port registers' skew, clock slew and 31 slews at SS stay open in `signoff/pending`, and crossings failed only for want of an entry for the scan inputs, with which it passes when run again (`runs/r9/signoff_top_pass4_crossings.txt`, `runs/r09_fourth_pass.rst`). **RTL freeze is declared** (below).

`make ci` (`.ci/run`) passed ("ci: 4 passed, 0 failed") from a clean clone of commit 526fe60 with an empty HOME in 37 minutes (2,217 s), as it had on 34e0d3c (2,128 s); the commits after it change only `README.md` and `runs/`.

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
extracted parasitics. The top's figures are from the fourth pass's checks
(`runs/r9/signoff_top_pass4.txt`, run at commit b43c3ef on the flow of
d4d5512) unless a row says
otherwise; the SRAM views are typical only and the tile's views are
abstracts, so every top-level timing figure is an estimate. Records are in
`runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.125 GHz at SS, 0.63 V, 100 C | tile: setup +11.1 ps at SS, hold +0.6 ps at FF; top, fourth pass: setup between registers passes, output setup -45.9 ps at SS from the head pointer to `mt_data` (5 endpoints), hold -2.0 ps at SS (1 endpoint) and -4.4 ps at FF (`mt_ready` to the head pointer, 2 endpoints); third pass: setup -54.6 ps from `scan_in` into `u_tile7`, where functional mode now times no setup (proved by `make check-scan-paths`) | tile whole run at 8884783 and rebuilt; top fourth and third pass |
| Ring clock | 250 MHz, asynchronous | constrained in the top's SDC; the crossings into `clk` bounded by `set_max_delay`; crossings PASS | top, second pass's whole run and third pass |
| Modes | functional and scan shift, full scan, clock gating | both modes timed at both levels; 6,087 scan flops in 2 chains a tile, 17 top chains of 3,442 to 3,444 flops, each entering its tile from its port; every chain shifted through in simulation on the routed netlists | tile whole run; `make check-scan-tile`, `check-scan-top` on the routed second, third and fourth passes (`runs/r8/checks_routed_pass2.txt`, `runs/r8/checks_routed_pass3.txt`, `runs/r9/checks_routed_pass4.txt`) |
| Clock uncertainty | setup 3%, hold 8 ps | in the SDC of both modes | sdc PASS at both levels |
| Port delays | sector inputs 35%, `mt_` 50%, ring 45% | in the SDC, against the mean register arrival; port skew at the fourth pass 57.2 ps at SS, 44.6 ps at TT and 51.0 ps at FF against 44.4 ps (2, 2 and 3 of 794 port registers; the port stage within the limit), on the third 65.0 ps at SS (166 of 797, most of them the port stage) | top, fourth and third pass |
| Clock insertion at the top | top balanced to the tiles' own insertion | fourth pass: tiles' registers 753.4 to 776.6 ps against a register mean of 761.3 ps with estimated wires, aimed 7 ps early for the repeated spine's lag as measured on the third pass | top fourth pass, clock-tree stage |
| Outline | 5:1 | 745.2 x 149.04 um (5.000) | `make check-targets` on the routed passes |
| Tile utilization | 58% at start | 57.65% placed, 65.4% of the core after routing (5,800.2 um2 of cells) | `make check-targets`; tile whole run |
| Channels | at most 12 um | 10.044 um | `make check-targets` |
| Routing layers | tiles M1 to M5, top to M7 | tile routed on M2 to M5; top routed on M2 to M7 with no violations, all four passes (routing PASS) | tile whole run; top passes |
| SLVT share | at most 28% of cells | tile 23.15%, top 10.90% (3,681 of 33,760 cells), block 21.91% with its eight tiles | `make check-targets` on the routed fourth pass (`runs/r9/checks_routed_pass4.txt`) |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.60% (4.2 mV); top, fourth pass: 1.47% VDD (10.3 mV) and 1.85% VSS (12.9 mV) with the half-pitch M6/M7 grid and the index SRAMs' own straps (third pass 1.86% and 1.85%, second 3.50% and 3.72%); third pass: tile plus top 1.46% VDD and 1.63% VSS at the tile pins on the fourth pass (1.45% and 1.62% on the third) | tile whole run; top fourth and third pass; `make check-ir` (`runs/r9/checks_routed_pass4.txt`, `runs/r8/check_ir_pass3.txt`) |
| Power | estimate | tile 18.3 mW at TT on the tile bench's workload; top 220.8 mW on the top bench's workload, fourth pass, each tile copy with its own run's 18.33 mW | tile whole run; top fourth pass |
| Pair delivery | at most 4 cycles | 3 cycles (k + 3), asserted in the RTL | top bench |
| Best-match compare | one cycle with forwarding | one cycle, asserted in the RTL | top bench |
| `LANES` | 6 to 10 | 6, nearest to 24,000 cells a tile | `runs/r01_lanes_counts.rst` |
| Pair interval | ceil(240 / LANES) = 40 | 24 cycles (FIGURE pair_interval) | tile bench |
| Throughput | at least 190 and 95% of 1000 x LANES / 30 | 310.9 pairs per 1000 cycles (FIGURE pairs_per_kcycle) | top bench on the frozen RTL (`--only` run at commit 5c1d93c) |
| Mutants | the command's bar (85%) | tile 29 of 30, top 29 of 30 (mutants PASS at both levels) | tile whole run at 8884783; top second pass's whole run |
| Cells | about 24,000 a tile, 18,000 top | 37,574 a tile after routing; 33,760 top cells after routing without taps and filler (clock and hold buffers included), fourth pass | `make check-targets` |
| Horizontal tracks (R3) | at most 60% of free tracks at each cut | 730 nets cross the middle of tile 4 (33% of its M6 tracks); global route uses 28% of M6 with no overflow on the first two passes, 29.7% on the third and 29.9% on the fourth with M6 and M7 power straps at half pitch | `runs/r06_top_clock_route.rst`; `runs/r08_third_pass.rst`; `runs/r09_fourth_pass.rst` |

## Closed and open

Closed:

- Specification, interface and design review table (`doc/`), with the
  merged-track port stage (P1 to P4); P4's fix is proved equal to the old
  stage at its ports (`make check-mt-stage`).
- Reference model, tile and top RTL, both benches (tile 6 runs, top 12), and
  the mutants of both levels above the bar (29 of 30 each).
- Tile: signed off (SIGNOFF PASS, 28 checks, record compared), with views at
  SS, TT and FF from the routed tile, each from a session of its own.
- Top, first and second pass: routed with no violations, filled, streamed to
  GDS with the tiles, each with a whole sign-off run; the second pass's run
  was made with `--record` and passes DRC, LVS, gate-level simulation,
  crossings, bench, mutants, structure, equiv and rtl.
- Top fourth pass: routed with no violations and streamed to GDS; 23 of
  the command's checks pass, among them LVS, equivalence, gate-level
  simulation, bench, IR drop (1.47% and 1.85%) and setup between registers;
  its `--record` run renewed the top's rows of `runs/signoff.csv`.
- Top third pass: routed with no violations and streamed to GDS; IR drop
  passes (1.86% and 1.85% against 2%), as do DRC, LVS, gate-level simulation,
  crossings, the port stage's output setup and the reset synchronizer's
  shift-mode hold.
- RTL freeze, with the outline.
- The project's own checks (`flow/checks.mk`), each seen to fail on a bad
  input: scan shift through every chain and the four-state run after each
  reset, both on the routed netlists of both levels; the SLVT, utilization,
  channel and aspect targets; the IR drop of tile plus top (`make check-ir`,
  1.45% and 1.62% of 3% on the third pass); the port stage's equivalence
  proof; flat timing (run on all four passes, failing as listed below); and
  the proof behind functional mode's one new exception (`make
  check-scan-paths`: with `scan_en` low, every scan input reaches only scan
  flops' SI pins, through the tiles too, so no register samples it). All of
  them pass on the routed fourth pass and the rebuilt tile
  (`runs/r9/checks_routed_pass4.txt`), flat timing aside.

Open (the sign-off misses of the top stand in `signoff/pending` with their figures):

- Top fourth pass, timing (`runs/r09_fourth_pass.rst`): output setup
  -45.9 ps at SS from the head pointer to `mt_data` (5 endpoints). The port
  stage's clock now sits near the registers' mean, as the skew limit wants,
  so its outputs lost the margin that the early stage gave them on the
  third pass; the head pointer's path to the output muxes must get shorter.
  Hold -2.0 ps at SS (one path inside `u_feeder_a`) and -4.4 ps at FF
  (`mt_ready` to the head pointer). The flow's extra hold round to 15 ps
  after global route put in 3 buffers for 826 endpoints and did not work.
- Top fourth pass, clocks: port skew over 44.4 ps at 2, 2 and 3 single
  registers at SS, TT and FF (57.2 ps worst); clock slew 122.1 ps at TT
  (41 pins), from a leaf of `u_distrib`'s gated east clock that spans
  111 um; the tree step does not yet look at leaf spans.
- Top fourth pass, electrical: 31 pins over 320 ps at SS (worst 375 ps in
  `u_collect`), none at TT and FF.
- Top fourth pass, crossings: the scan inputs, with no setup in functional
  mode, count as asynchronous inputs into the tiles, and the `--only` run
  failed crossings for want of an entry. With an entry of scheme `other`
  that lists them with their reason, crossings passes, run again on its
  own (`runs/r9/signoff_top_pass4_crossings.txt`); the command notes that it
  takes such an entry as listed, not verified, and `make check-scan-paths`
  is the proof.
- Top fourth pass, not run: drc and mutants (RTL and bench unchanged since
  the second pass's whole run, where both pass; DRC passed on the third
  pass); its checks ran with `--only`, not as one whole run.
- Routed ECO of the top (`make top-eco`, trial): on the second pass its
  clock and hold steps ran (one port-stage buffer out, 408 hold and 73 slew
  buffers in), but its detailed route ran at a full route's pace and was
  stopped, so no sign-off check has seen its result; it needs the changed
  nets routed alone, with the others held. The script's later version has
  not run (`runs/r08_third_pass.rst`). A routing script that holds every
  other wire (`flow/scripts/eco_route.tcl`, trial) routed 5 hold buffers on
  the flow's example `gcd` in 12 s, but 30 delay cells on the tile in 19
  minutes with 5 violations, one cell lying under held wiring
  (`runs/r09_fourth_pass.rst`); it is not part of `make top-eco` yet.
  `eco.tcl` and that script's trial driver now share their legalization
  step (`flow/scripts/eco_lib.tcl`); the driver ran with it on `gcd`, and
  `eco.tcl` has not run since.
- Flat timing on the fourth pass (`runs/r9/flat_timing_pass4.txt`): func
  slow setup -15.2 ps at the head pointer's `mt_data` outputs (between flops
  +9.1 ps) and hold -2.0 ps at the top's own hold miss in `u_feeder_a`;
  func fast, shift slow and shift fast pass. On the third pass func slow had
  read -137.2 ps on the scan inputs, func fast hold -15.6 ps.
- Surviving mutants: the tile's number 23 is unobservable by a
  9-cycle sat miter from any start state and a sweep of all 2^20 pivots
  (runs outside the sign-off command, not kept in the repository). The top's
  number 6 (a clock gate's test enable stuck low in `u_tile1`) shows only
  with `scan_en` high, and the command's bench runs never shift. The
  project's scan-shift check catches that fault: with a tile clock gate's
  test enable tied low (`make check-scan-tile CHECK_CORRUPT=gate-test`) both
  tile chains stop passing the pattern, where the routed tile's netlist
  passes. The command still counts it as a survivor.
- The scan-shift check gives every flop and latch output 50 ps in its copies
  of the kit's models: without it, two top chains of the routed second pass
  lost a flop to zero-delay races behind the clock tree
  (`runs/r8/checks_routed_pass2.txt`). Hold on those paths is sign-off's to
  judge.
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
| `make checks`, `make flat-timing`, `make check-ir` | The project's own checks (among them `check-scan-paths`, the proof behind functional mode's false path from the scan inputs); flat timing over both levels' sign-off netlists and parasitics; IR drop of tile plus top from both whole sign-off runs |
| `python3 scripts/tile_schedule.py --check` | Builds and checks the tile schedule for every `LANES` from 6 to 10 |

Sign-off is `signoff run signoff/NAME.toml`. Only SIGNOFF PASS counts as signed
off; open items stand in `signoff/pending` with their figures.
