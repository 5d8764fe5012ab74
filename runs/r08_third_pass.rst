Whole sign-off of the second pass, a routed ECO trial and the third pass
=======================================================================

Whole sign-off run of the top's second pass
-------------------------------------------

The command's whole run with ``--record`` (``signoff run
signoff/yabby_tsm.toml -j 4 --record``) on the second pass's layout (frozen
RTL 7679f88, flow a06c5ff, the tile of 9845860), from a worktree of commit
ff96914 whose ``build/`` held copies of that layout, the tile's views and GDS,
and the tile's whole-run report. Excerpt: ``r8/signoff_top_whole_pass2.txt``.

RESULT_WHOLE_PASS2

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

Flow changes (branch of commit ff96914, RTL unchanged at 7679f88):

- ``pdn.tcl``: the grid of ``r7/pdn_ir_candidate.patch`` (M6 and M7 at half
  the plan's pitch, the index SRAMs' own M6 straps); ``[power] sources``
  written again by ``supply_sources.tcl`` on the third pass's floorplan
  (2,055 feed points, from 1,035).
- ``scan_chains.tcl``: the test-control repair keeps its fanout limit of 24,
  but the buffers it puts on other nets come out again (351 kept in the two
  trees, 355 removed). Two attempts failed first: marking every other net
  do-not-touch stopped the repair with ORD-2018, and ``insert_buffer``
  renames the buffer and net that it is given (``scan_en_input9715``), so a
  lookup by the given name found nothing.
- ``post_cts.tcl``: repeaters every 80 um on a spine hop (the first hop, from
  the port on the north edge to the nearest tile's channel, is about 190 um);
  the port stage aims 20 ps before the spine-lag target; two HB4 delay cells
  ahead of ``u_core_rst_sync/stage1`` for shift-mode hold.

RESULT_PASS3
