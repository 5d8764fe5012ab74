Whole sign-off of the second pass, a routed ECO trial and the third pass
=======================================================================

Whole sign-off run of the top's second pass
-------------------------------------------

The command's whole run with ``--record`` (``signoff run
signoff/yabby_tsm.toml -j 4 --record``) on the second pass's layout (frozen
RTL 7679f88, flow a06c5ff, the tile of 9845860), from a worktree of commit
ff96914 whose ``build/`` held copies of that layout, the tile's views and GDS,
and the tile's whole-run report. Excerpt: ``r8/signoff_top_whole_pass2.txt``.

The run took 9,142 s, most of it DRC. 24 checks pass: lock, placement,
size, grid, design, structure, equiv, crossings, lvs, parasitics, corners,
routing, bench, rtl, macros, exceptions, constrained, sdc, coverage, power,
gatesim, mutants, drc and goals. Open with the second pass's figures, as on
its earlier ``--only`` run: slack, clocks, electrical and ir. levels failed:
the tile's ECO GDS had been written again (same database) after the tile's
whole run, and the command found no run that had judged it. Power then read
73.6 mW, since the tile copies drew only what their Liberty states, and the
IR run saw almost no current at the tiles.

The tile's whole run was made again at commit 8884783: SIGNOFF PASS, 28
checks, its record compared (``r8/signoff_tile_whole.txt``). Then levels,
power and ir ran again on the top with ``--record``
(``r8/signoff_top_levels_power_pass2.txt``): levels passes, power 220.27 mW
with each tile copy at its own 18.33 mW, and the drop unchanged (3.50% and
3.72%). ``runs/signoff.csv`` took the top's rows from these two runs.

``make check-ir`` first failed on the whole run's report: the VDD item prints
24.5 mV for 3.4957% of 700 mV (24.47 mV), beyond the script's 6 uV
tolerance; it now allows half a unit of the last printed digit. It then read
0.08 mV at the tile pins from that run, where the tiles drew no current of
their own; it now refuses a top run whose levels check did not pass. On the
levels, power and ir run it gives 1.919% + 0.565% = 2.484% on VDD and
2.292% + 0.598% = 2.890% on VSS, against 3% (``r8/check_ir_pass2.txt``).

The project's own checks on the routed second pass
--------------------------------------------------

``make checks`` targets with ``CHECK_TOP_ODB`` and ``CHECK_TILE_ODB`` set to
the routed databases (the top's ``6_final.odb`` and the tile's ECO
``6_final.odb``), in place of the placed ones. Excerpt:
``r8/checks_routed_pass2.txt``.

- Four-state runs (``check-xprop``): RTL and netlist of both levels pass;
  every control output is known from the first cycle after reset.
- Targets (``check-targets``): pass (outline 745.200 x 149.040 um, channels
  10.044 um, SLVT 10.97% top, 21.93% for the block with its eight tiles,
  tile utilization at the start 57.65%).
- Scan shift (``check-scan-tile``, ``check-scan-top``): the tile's two chains
  pass. At the top, 15 of 17 chains passed and chains 2 and 12 measured
  3,441 flops for 3,442. The kit's cell models have no delay from clock to
  output, so behind the routed clock tree a flop whose clock passes through
  more buffers than its neighbour's can take the neighbour's new value on the
  same edge in a zero-delay run: in this netlist, 279 of the 6,496 chain
  neighbours have a capture clock that passes more cells than the launch
  clock and the data path together, by up to seven cells against none to four
  on the data path (a count made outside the repository on the written
  netlist; one such pair, ``u_store_a/read_half[77]`` to
  ``u_feeder_a/store_word[111]``, also has the smallest sign-off hold slack
  of the shift paths, -1.1 ps at FF in functional mode). The check now gives
  every flop and latch output 50 ps in its copies of the models, so that it
  follows the chains' order and leaves hold to sign-off. With that, all 17
  top chains and both tile chains pass on the routed netlists, and the tile
  check still fails on a cut chain (``CHECK_CORRUPT=cut``: 1,522 flops on no
  chain) and on a clock gate's test enable tied low (``gate-test``: neither
  chain passes the pattern). The zero-delay failure stays recorded in the
  excerpt.

Routed ECO trial on the second pass
-----------------------------------

``flow/yabby_tsm/eco.tcl`` and ``eco_shift.tcl`` (``make top-eco``) were run
by hand on the second pass with 4 threads: the shift-mode session, then an
earlier version of the ECO script. Excerpt: ``r8/eco_trial_pass2.txt``.

- With the flow's own extracted parasitics, the 823 port registers' mean
  arrival was 767.8 ps at the slow corner and 435.5 ps at the fast one, and
  the port stage sat +13.3 ps and +37.8 ps from it (sign-off: 0 and +39 ps).
  Each of its 13 chain buffers is worth 26.3 ps slow and 14.5 ps fast; one
  buffer less put the stage at -20.0 ps and +15.9 ps.
- The shift session listed 27 endpoints within 10 ps of hold, the worst
  ``u_core_rst_sync/stage1`` at -42.0 ps (sign-off: -33.6 ps).
- Hold repair inserted 408 buffers (530 endpoints within the 10 ps margin)
  and slew repair 73 buffers in 114 nets; 504 cells were new or changed and
  520 nets lost their wires.
- The incremental detailed route then ran at the pace of a full route: the
  first tenth of its first iteration took about 12 minutes on 4 threads, where
  the whole route of the second pass took 1 h 45 min on 10. It was stopped.
  The router takes every net's guide, not only the changed nets'.
- Faults of that script version, mended since but not run: the shift-only
  test read the functional slack after the port stage had moved, so the
  head pointer and slot flags got a delay cell each as well; and the stage
  was judged by its own mean, not by the worst port register against the
  mean that moves with it (the stage is 258 of the 823 port registers).

``make top-eco`` is therefore not part of ``make signoff``. Its clock and
hold findings went into the third pass's flow instead.

Third pass
----------

Flow changes (branch of commit ff96914, last flow commit 67cbb39, RTL unchanged at 7679f88):

- ``pdn.tcl``: the grid of ``r7/pdn_ir_candidate.patch`` (M6 and M7 at half
  the plan's pitch, the index SRAMs' own M6 straps); ``[power] sources``
  written again by ``supply_sources.tcl`` on the third pass's floorplan
  (2,055 feed points, from 1,035).
- ``scan_chains.tcl``: the test-control repair keeps its fanout limit of 24,
  but the buffers it puts on other nets come out again (351 kept in the two
  trees, 355 removed). Three placement attempts stopped first, each about
  10 minutes in: marking every other net do-not-touch stopped the repair
  with ORD-2018, and twice a lookup by the name given to ``insert_buffer``
  found nothing, since it appends a number to the buffer's and the net's
  names (``scan_en_input9715``); the trees now start from the buffer that
  each port drives.
- ``post_cts.tcl``: repeaters every 80 um on a spine hop (the first hop, from
  the port on the north edge to the nearest tile's channel, is about 190 um);
  the port stage aims 20 ps before the spine-lag target; two HB4 delay cells
  ahead of ``u_core_rst_sync/stage1`` for shift-mode hold.

The run from the fourth placement attempt to GDS took 2 h 56 min on 10
threads, 1 h 56 min of it in detailed routing (0 violations). The
clock-tree step put the port stage at 728.0 ps with estimated wires, 17 ps
earlier than on the second pass, and 26 delay buffers ahead of the tiles'
taps; hold repair inserted 5,165 buffers there and 396 after global route.
Global route: no overflow, M6 at 29.7% (28% before the denser straps). The
flow's final report: setup -48.0 ps at ``scan_in[15]`` to ``u_tile7``, hold
-14.4 ps at ``mt_ready`` to the head pointer.

The command's checks, all but drc and mutants, with ``--only`` and
``--record`` at commit 76f4e90 (``r8/signoff_top_pass3.txt``): 23 pass;
ir's two items pass (1.8644% VDD, 13.1 mV; 1.8511% VSS, 13 mV) and it failed
only on the second pass's pending row, now removed. Open:

- slack: setup -54.6 ps at SS, ``scan_in[15]`` and ``scan_in[14]`` to
  ``u_tile7``. The removal of the repair's buffers on other nets took the
  long-wire buffers of these west-to-east nets too; the slew repair that
  follows put fewer back, with gaps of up to 237 ps of slew. Hold -9.5 ps
  at SS on scan paths, -6.9 ps at FF from ``mt_ready`` to the head pointer
  (-15.2 ps before). Output setup and the reset synchronizer's shift-mode
  hold pass.
- clocks: port skew 65.0 ps at SS with 166 of 797 port registers over. From
  the check's own arrivals: the port stage sits 41 to 61 ps before the
  reference at SS and 7 to 28 ps before it at FF (second pass: 0 at SS, +39
  at FF). The stage hangs on the spine, whose first hop now has two
  repeaters; the 38 ps lag that the flow allows for was measured on the
  unrepeated spine, and the 20 ps lead came on top. About one chain buffer
  more (26 ps slow, 15 ps fast with the flow's parasitics on the second pass)
  would centre it. Clock slew 69.6 ps at TT at ``u_egress/out_data[45]``.
- electrical: 62 pins over 320 ps at SS (worst 398 ps), among them the
  scan-enable tree's buffers and pins, 8 at TT and 2 at FF.

drc ran on its own with 8 threads (``r8/signoff_top_pass3_drc.txt``): PASS
in 3,849 s, the deck on 225 of the die's 1,125 windows (108,932 markers in
the 17 rules that the command does not judge). mutants did not run: RTL and
bench are those of the second pass's whole run, where they pass.

The project's own checks on the routed third pass
(``r8/checks_routed_pass3.txt``): scan shift through all 17 top chains and
both tile chains, the four X runs and the targets pass (top SLVT 10.99%).
``make check-ir``: 1.454% VDD and 1.621% VSS of 3% (``r8/check_ir_pass3.txt``).

Flat timing (``r8/flat_timing_pass3.txt``): func slow setup -137.2 ps on the
scan inputs into tiles 7 and 5, between flops +15.2 ps; func fast hold
-15.6 ps at ``mt_ready`` and ``sb_data`` paths, between flops -4.2 ps; shift
fast hold -4.9 ps; shift slow passes.

For the next pass: keep the long-wire buffers when the test-control repair's
other buffers come out (take out only buffers on nets that the fanout limit
split); measure the spine lag and the stage lead again on this layout (about
one chain buffer more for the stage); take the reset synchronizer's delay
cells from a shift-mode timing session (as ``eco_shift.tcl`` does) instead
of a fixed two; and route the ECO's changed nets alone so that a routed ECO
can take the last hold and slew misses.

Clock procedures in one place
-----------------------------

After the third pass, ``post_cts.tcl`` and ``eco.tcl`` take
``ungated_from_port``, ``add_clock_buffer``, ``output_net``, ``leaf_driver``
and ``port_registers`` from ``flow/yabby_tsm/clock_lib.tcl``, which is now an
input of the tree stage. The top's tree stage was run again on the third
pass's placement with 10 threads in a copy of its build folder (commit
d8af39e): the same log figures (16 alignment buffers, port stage at
728.0 ps, 26 delay buffers ahead of the taps), and ``4_cts.odb`` and
``4_cts.sdc`` byte for byte equal to the third pass's, so the stages after
it stand for the new scripts.
