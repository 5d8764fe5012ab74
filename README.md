# Yabby-TSM

Yabby-TSM is the sector-boundary track stitcher of a TPC online tracking
processor. It takes the track segments of two neighbouring sector trackers,
steps them to the common boundary, pairs every side-A segment with the side-B
segments of nearby angle bins, scores each pair by a chi-square on eight match
tiles, and streams out the best side-B match of every side-A segment. The
block is hardened in ASAP7 at 1.125 GHz as a 5:1 strip: eight copies of the
match tile `tsm_tile` in one row, and the top `yabby_tsm` with nine SRAM
macros in the middle.

![Top level, routed, as signed off: the fifth pass's flow and ECOs rebuilt on a new machine from the committed files (frozen RTL 7679f88, whole run at commit ea52a77): tiles and SRAMs dark, top-level cells shaded by unit; the port stage fills the north half of the last channel](runs/pictures/yabby_tsm_rebuilt_routed.png)

**Status: both levels are signed off, and flat timing over both levels passes.** The build folder was lost with the machine, so both levels were built again from the committed files (`runs/r12_rebuild.rst`). The tile gives SIGNOFF PASS in a whole run with all 28 checks, and every recorded figure is equal to its first build's (`runs/r12/signoff_tile_rebuilt.txt`; first signed off at commit 8884783, RTL b8a353a). The top, from the frozen RTL 7679f88 through `make top-final`, the threshold-swap ECO (`make top-vt`), the routed clock and hold ECO (`make top-fix`) and the threshold swaps of `make top-headvt`, gives SIGNOFF PASS in its whole run with `--record` at commit ea52a77 (`runs/r12/signoff_top_whole.txt`): all 29 checks pass, among them slack (setup +3.6 ps at SS, hold +2.7 ps at FF), clocks (port skew 43.3 ps against 44.4 ps, clock slew 55.5 ps against 60 ps), electrical, DRC, LVS, equivalence, gate-level simulation, crossings, bench, mutants, power (220.95 mW) and IR drop (1.47% VDD, 1.85% VSS). Its detailed route did not repeat the fifth pass's, so its ECOs ran on another database than the one signed off at 630f8f5 (`runs/r11/signoff_top_whole.txt`). The project's flat timing, whose port budgets now count from the top's own registers, passes in both modes at SS and FF (func slow +3.6 ps) after two buffers on one tile-to-top result path were swapped to SLVT in `top-headvt` (`runs/r12/flat_timing.txt`), and `signoff/pending` is empty. What stays open is listed below. **RTL freeze is declared** (below).

`make ci` (`.ci/run`) passed ("ci: 4 passed, 0 failed") from a clean clone of commit f95a13b with an empty HOME in 20 min 36 s, as it had on 6c86c31 (18 min 40 s) and 43aa8ec (23 min 26 s); the commits after it change only `README.md` and run records in `runs/`.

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
extracted parasitics. The top's figures are from the rebuilt top's whole run
after its ECOs (`runs/r12/signoff_top_whole.txt`, run at commit
ea52a77 after `top-vt`, `top-fix` and `top-headvt`) and the own checks
on that database (`runs/r12/checks_routed.txt`) unless a row says
otherwise; the SRAM views are typical only and the tile's views are
abstracts, so every top-level timing figure is an estimate. Records are in
`runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 1.125 GHz at SS, 0.63 V, 100 C | tile: setup +11.1 ps at SS, hold +0.6 ps at FF; top, rebuilt after its ECOs: setup +3.6 ps at SS (output setup +24.8 ps), hold +2.7 ps at FF, +6.6 ps at SS, +11.7 ps at TT (signed off at 630f8f5 before the rebuild: setup +1.4 ps, hold +2.8 ps); flat over both levels, setup +3.6 ps at SS and hold +0.6 ps at FF | tile whole runs at 8884783 and rebuilt (`runs/r12/signoff_tile_rebuilt.txt`); top whole run at ea52a77; `make flat-timing` (`runs/r12/flat_timing.txt`) |
| Ring clock | 250 MHz, asynchronous | constrained in the top's SDC; the crossings into `clk` bounded by `set_max_delay`; crossings PASS | top whole run at ea52a77 |
| Modes | functional and scan shift, full scan, clock gating | both modes timed at both levels; 6,087 scan flops in 2 chains a tile, 17 top chains of 3,442 to 3,444 flops, each entering its tile from its port; every chain shifted through in simulation on the routed netlists | tile whole run; `make check-scan-tile`, `check-scan-top` on the routed second to fifth passes (`runs/r8/checks_routed_pass2.txt`, `runs/r8/checks_routed_pass3.txt`, `runs/r9/checks_routed_pass4.txt`, `runs/r10/checks_routed_pass5.txt`, after the ECOs `runs/r11/checks_routed.txt`, and on the rebuilt databases `runs/r12/checks_routed.txt`) |
| Clock uncertainty | setup 3%, hold 8 ps | in the SDC of both modes | sdc PASS at both levels |
| Port delays | sector inputs 35%, `mt_` 50%, ring 45% | in the SDC, against the mean register arrival; port skew after the ECOs 43.3 ps at SS, 32.6 ps at TT and 40.4 ps at FF against 44.4 ps (794 port registers); on the fifth pass after the threshold-swap ECO alone 63.1 ps at SS (5 registers) | top whole run at ea52a77 |
| Clock insertion at the top | top balanced to the tiles' own insertion | fifth pass: tiles' registers 753.4 to 776.6 ps against a register mean of 762.0 ps with estimated wires, aimed 7 ps early for the repeated spine's lag as measured on the third pass | top fifth pass, clock-tree stage |
| Outline | 5:1 | 745.2 x 149.04 um (5.000) | `make check-targets` on the routed passes |
| Tile utilization | 58% at start | 57.65% placed, 65.4% of the core after routing (5,800.2 um2 of cells) | `make check-targets`; tile whole run |
| Channels | at most 12 um | 10.044 um | `make check-targets` |
| Routing layers | tiles M1 to M5, top to M7 | tile routed on M2 to M5; top routed on M2 to M7 with no violations, all five passes and the rebuild (routing PASS) | tile whole run; top passes |
| SLVT share | at most 28% of cells | tile 23.15%, top 11.68% (3,909 of 33,481 cells) after the ECOs, block 22.00% with its eight tiles | `make check-targets` on the rebuilt databases (`runs/r12/checks_routed.txt`) |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.60% (4.2 mV); top after the ECOs: 1.47% VDD (10.3 mV) and 1.85% VSS (12.9 mV); tile plus top 1.456% VDD and 1.626% VSS at the tile pins | tile whole run; top whole run at ea52a77; `make check-ir` (`runs/r12/checks_routed.txt`) |
| Power | estimate | tile 18.3 mW at TT on the tile bench's workload; top 220.95 mW on the top bench's workload, each tile copy with its own run's 18.33 mW | tile whole run; top whole run at ea52a77 |
| Pair delivery | at most 4 cycles | 3 cycles (k + 3), asserted in the RTL | top bench |
| Best-match compare | one cycle with forwarding | one cycle, asserted in the RTL | top bench |
| `LANES` | 6 to 10 | 6, nearest to 24,000 cells a tile | `runs/r01_lanes_counts.rst` |
| Pair interval | ceil(240 / LANES) = 40 | 24 cycles (FIGURE pair_interval) | tile bench |
| Throughput | at least 190 and 95% of 1000 x LANES / 30 | 310.9 pairs per 1000 cycles (FIGURE pairs_per_kcycle) | top bench on the frozen RTL (`--only` run at commit 5c1d93c) |
| Mutants | the command's bar (85%) | tile 29 of 30; top 49 of 50 drawn mutants caught, one proved equivalent, one set aside by the command's rule (mutants PASS at both levels); the tile's survivor is proved to change no output of `tile_recip` (`make check-mutant23`) | tile whole runs; top whole run at ea52a77 |
| Cells | about 24,000 a tile, 18,000 top | 37,574 a tile after routing; 33,481 top cells after routing and the ECOs, without taps and filler (clock and hold buffers included) | `make check-targets` |
| Horizontal tracks (R3) | at most 60% of free tracks at each cut | 730 nets cross the middle of tile 4 (33% of its M6 tracks); global route uses 28% of M6 with no overflow on the first two passes, 29.7% on the third, 29.9% on the fourth and 29.8% on the fifth and the rebuild with M6 and M7 power straps at half pitch | `runs/r06_top_clock_route.rst`; `runs/r08_third_pass.rst`; `runs/r09_fourth_pass.rst`; `runs/r10_fifth_pass.rst` |

## Closed and open

Closed:

- Specification, interface and design review table (`doc/`), with the
  merged-track port stage (P1 to P4); P4's fix is proved equal to the old
  stage at its ports (`make check-mt-stage`).
- The freeze commit's changes to `tsm_stepmul` (both `SIDE` values) and
  `tsm_pairgen` are proved equal at their ports to the RTL before it (`make
  check-freeze`, in CI, 27 s; abc pdr from an all-zero start), and the
  proof fails on both of its bad inputs (`runs/r12/freeze_proofs.txt`).
- Reference model, tile and top RTL, both benches (tile 6 runs, top 12), and
  the mutants of both levels above the bar (tile 29 of 30, top 49 of 50).
- Tile: signed off (SIGNOFF PASS, 28 checks, record compared), with views at
  SS, TT and FF from the routed tile, each from a session of its own; built
  three times from the repository with every recorded figure equal.
- Top: signed off (SIGNOFF PASS, 29 checks, `--record` at commit ea52a77,
  `runs/r12/signoff_top_whole.txt`) on its rebuild from the committed
  files, and before that at commit 630f8f5 on the fifth pass
  (`runs/r11/signoff_top_whole.txt`), each after three ECOs:
  threshold swaps (`make top-vt`); a routed clock and hold ECO (`make
  top-fix`: two clock buffers in series for five port registers, one for
  nine registers of an SRAM-loaded leaf, two port registers and a clock
  gate moved to other clock nets, a long-wire buffer upsized, a buffer
  ahead of the head pointer and hold buffers, 89 on the fifth pass and 110
  on the rebuild, then incremental global
  and detailed route with no violations); and threshold swaps on the head
  pointer's input path (`make top-headvt`), chosen by trials in sessions of
  one corner like the command's (`runs/r11_fix_eco.rst`), to which the
  rebuild added two buffers on a result path from tile 7 for flat timing
  (`runs/r12_rebuild.rst`).
- Flat timing over both levels' sign-off netlists and parasitics, every
  tile copy in place (`make flat-timing`): passes in func and shift at SS
  and FF on the rebuild (`runs/r12/flat_timing.txt`), with its port
  budgets counted from the top's own registers as the command counts
  them; with the reference taken over both levels
  (`FLAT_CORRUPT=tile-reference`) it fails, as it must
  (`runs/r12/flat_timing_rebuilt.txt`).
- Earlier top passes, each routed with no violations and streamed to GDS:
  the first two with whole sign-off runs (the second's with `--record`,
  passing DRC, LVS, gate-level simulation, crossings, bench and mutants),
  the third and fourth with the command's checks run with `--only` and DRC
  on its own (`runs/r07_second_pass.rst` to `runs/r09_fourth_pass.rst`;
  the fourth pass's DRC and mutants in
  `runs/r10/signoff_top_pass4_drc_mutants.txt`).
- RTL freeze, with the outline.
- The project's own checks (`flow/checks.mk`), each seen to fail on a bad
  input: scan shift through every chain and the four-state run after each
  reset, both on the routed netlists of both levels; the SLVT, utilization,
  channel and aspect targets; the IR drop of tile plus top (`make check-ir`,
  1.456% and 1.626% of 3%); the port stage's equivalence
  proof; flat timing; the freeze and mutant 23 proofs; and
  the proof behind functional mode's one new exception (`make
  check-scan-paths`: with `scan_en` low, every scan input reaches only scan
  flops' SI pins, through the tiles too, so no register samples it). All of
  them pass on the rebuilt databases (`runs/r12/checks_routed.txt`,
  `runs/r12/flat_timing.txt`), as they did on the fifth pass
  (`runs/r11/checks_routed.txt`), flat timing then aside.

Open (`signoff/pending` is empty: no check of the command or of the project fails):

- The top's detailed route did not repeat itself on a new machine: 11,566
  violations after the first iteration against the fifth pass's 11,485,
  with every stage before it giving the same counts; the cause was not
  found. So a rebuild gives a database of its own, and the ECO scripts,
  which name their cells, act on it. On this rebuild every named cell was
  there and sign-off passed, with margins 0.1 to 2.2 ps from the fifth
  pass's, but another may need its ECOs looked at again
  (`runs/r12_rebuild.rst`). The tile repeats exactly.
- The top's margins are thin: setup +3.6 ps at SS and hold +2.7 ps at FF
  in the command's run, port skew 43.3 ps against 44.4 ps at SS, and flat
  timing +3.6 ps at SS and +0.6 ps of hold at FF. The port
  budgets count from the register nearest the mean clock arrival, which the
  command picks at each corner: on the ECO's second version that register
  moved to a gated `u_ring` clock and the head pointer's setup fell from
  +21.6 ps to -37.1 ps with no change to its own path (`runs/r11_fix_eco.rst`);
  any later edit to the clock tree can move it again.
- The tile's views read tile outputs a little faster than flat timing
  does. On the path that flat timing found at -2.5 ps (`u_tile7`'s
  `rs_data[31]` to `u_collect/result[103]`, before the swaps), the top's
  own run read +2.9 ps: 2.4 ps earlier at the tile's pin and 3.0 ps less
  in the top's cells after it, with the same required time
  (`runs/r12_rebuild.rst`). Other tile outputs were not compared one by
  one, and flat timing is the check that covers them.
- The flow's sessions load both corners, and then read 14 ps more setup and
  14 ps less hold on the port paths than the command does (one reference
  register for both corners). The ECO keeps 20 ps of setup in its hold
  repair for that reason; a stage of the flow that repairs port paths reads
  them off by as much.
- Crossings: the scan inputs, with no setup in functional mode, are listed
  as a crossing of scheme `other` with their reason; the command takes such
  an entry as listed, not verified, and `make check-scan-paths` is the
  proof.
- Placement ECO of the top (`make top-eco`, trial, not part of `make
  signoff`, superseded by `make top-fix`): on the second pass its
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
- `make top-fix` routes its handful of changed nets with a detailed route
  that sweeps the whole die in every iteration (64 minutes on 14 threads on
  the fifth pass, 25 on the rebuild's faster machine);
  `flow/scripts/eco_route.tcl`, which holds every other wire, is still a
  trial. `eco_fix.tcl` also repeats `eco.tcl`'s closing steps (legalise the
  changed cells, remove the wires of the nets they touch, incremental
  global route); folding them into `flow/scripts/eco_lib.tcl` changes an
  input of the signed-off `top-vt` and `top-fix` stages. Since the top's
  route does not repeat between machines, no build can show that the same
  database comes out, so the change would need a whole sign-off run of its
  own, and it has not been made.
- Surviving mutants: the tile's number 23 (bit 2 of an `$xor` in the
  reciprocal's error tree stuck at 0) changes no output of `tile_recip`.
  `make check-mutant23` proves it by a 9-step bounded check in which each
  copy starts in a state of its own, so the outputs are equal from the
  eighth cycle on after any start, and equal in every cycle from an
  all-zero start (105 s; the bad input, bit 4 instead, fails;
  `runs/r12/mutant23_proof.txt`). From one shared start that the pipeline
  cannot produce, the outputs can differ before the eighth cycle. The
  command still counts it as a survivor. The top's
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
- Of the freeze commit 7679f88's changes, those to `tsm_distrib` and
  `tsm_feeder` rest on the bench and the rtl check on the synthesized top;
  only `tsm_stepmul` and `tsm_pairgen` have a proof of their own (`make
  check-freeze`). That proof starts both copies with every register at
  zero, since `tsm_stepmul` has no reset.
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
| `make ci` | The test command (`.ci/run` installs what it uses and calls it): sign-off function checks of both levels (lock, design, bench, coverage, mutants), the port stage's and the freeze commit's equivalence proofs, the schedule check, the tile through global placement with its floorplan and scan check, and `signoff run --early` on both levels |
| `make tile-place`, `tile-cts`, `tile-grt`, `tile-route`, `tile-final` (and `top-` alike) | One level through each stage; a stage reruns only when the content of its inputs changes |
| `make tile-abstract` | Tile LEF and Liberty at SS, TT and FF from the routed tile, each from its own session |
| `make tile-eco` | Threshold-swap ECO on the routed tile; the top's views and sign-off read its result |
| `make top-vt` | Threshold-swap ECO on the routed top (`flow/yabby_tsm/eco_vt.tcl`): no cell moves and no wire changes |
| `make top-fix` | Routed clock and hold ECO on `top-vt`'s result (`flow/yabby_tsm/eco_fix.tcl`): clock buffers and moved clock pins for port skew and clock slew, a resized buffer for slew, a buffer and hold repair for hold, incremental global and detailed route (about 75 minutes on 14 threads) |
| `make top-headvt` | Threshold swaps on the head pointer's input path on `top-fix`'s result (`flow/yabby_tsm/eco_head_vt.tcl`): no cell moves and no wire changes; sign-off and the own checks read its result |
| `make top-eco` | Placement ECO of the top (trial, not part of `make signoff`, superseded by `top-fix`): port stage and port-register clocks, shift-only hold cells, hold and slew repair, incremental route; its detailed route ran at a full route's pace and was stopped (`runs/r08_third_pass.rst`) |
| `make signoff` | Whole sign-off runs of both levels, then flat timing and the own checks on the routed databases |
| `make checks`, `make flat-timing`, `make check-ir` | The project's own checks (among them `check-scan-paths`, the proof behind functional mode's false path from the scan inputs, `check-freeze`, the proof of the freeze commit's module changes, and `check-mutant23`, the proof that the tile's surviving mutant changes no output of the reciprocal); flat timing over both levels' sign-off netlists and parasitics; IR drop of tile plus top from both whole sign-off runs |
| `python3 scripts/tile_schedule.py --check` | Builds and checks the tile schedule for every `LANES` from 6 to 10 |

Sign-off is `signoff run signoff/NAME.toml`. Only SIGNOFF PASS counts as signed
off; open items stand in `signoff/pending` with their figures.
