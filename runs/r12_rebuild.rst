Rebuild on a new machine, flat timing from the top's own registers
==================================================================

The build folder was gone again, so both levels were built from the
committed files in one session: the tile with ``make tile-abstract
THREADS=8`` (synthesis to views, 47 minutes), then the top with ``make
top-final THREADS=10``, ``top-vt THREADS=4``, ``top-fix THREADS=14`` and
``top-headvt THREADS=8`` (1 h 37 min in all), the thread counts of the
fifth pass.

Tile
----

The whole run (``signoff run signoff/tsm_tile.toml -j 4``, 13 minutes)
gives SIGNOFF PASS with 28 checks, and every figure that
``runs/signoff.csv`` holds for the tile is equal: setup +11.09 ps at SS,
hold +0.63 ps at FF, 5,800.2 um2 of cells, 203,590 um of wire, 18.334 mW
(``r12/signoff_tile_rebuilt.txt``).

Top
---

Every stage up to global route gave the fifth pass's counts: 4,785 hold
buffers and 66 cells resized at the clock tree step, M6 29.8% and M7 1.3%
used with no overflow, 557 slews and 259 buffers in the slew repair after
global route. Detailed routing did not: 11,566 violations after its first
iteration against 11,485, none after the last, in 38 minutes, and the
flow's final report read -19.8 ps of setup (TNS -32.0 ps) where the fifth
pass's read -13.6 ps (-22.2 ps). We did not find the cause. The stage's
inputs are the same files, and the tile, routed on 8 threads, came out
equal to the wire length's last digit.

The ECOs therefore ran on another database. They are scripts that name
their cells, and every name was found.

.. list-table::
   :header-rows: 1

   * - Stage
     - Fifth pass (r11)
     - Rebuilt
   * - ``top-vt``
     - 297 swaps
     - 323 swaps; setup +3.2 ps, hold -17.9 ps in the flow's report
   * - ``top-fix``
     - 94 cells added or changed, 194 nets touched, 101 wires removed;
       64 minutes
     - 115, 236 and 122 (110 hold buffers, 89 on the fifth pass); ECO detailed
       route 0 violations; 25 minutes
   * - ``top-headvt``
     - 3 swaps
     - 3 swaps
   * - Whole run, setup at SS / hold at FF
     - +1.4 ps / +2.8 ps
     - +2.9 ps / +2.7 ps
   * - Port skew SS / TT / FF (limit 44.4 ps)
     - 41.8 / 32.6 / 40.4 ps
     - 43.3 / 32.6 / 40.4 ps

The whole run with ``--record`` (commit 20d1189, 23 minutes on 10 cores)
gives SIGNOFF PASS with 29 checks: power 220.95 mW, IR drop 1.85%, DRC
and LVS clean (``r12/signoff_top_rebuilt.txt``).

Flat timing from the top's own registers
----------------------------------------

On the fifth pass, flat timing failed at -39.3 ps on input ports because
its port budgets counted from a register deep inside a tile. The top's own
run leaves its macros out of the mean clock arrival. The script now does
the same: after every file it sources, it wraps the SDC helper's register
list to drop the tile copies' registers and the macros, and it fails if a
chosen reference lies inside a tile (commit c705a7d). With
``FLAT_CORRUPT=tile-reference`` it fails as it should, on
``u_tile5/u_rf/g_register[47].g_used.held[9]``.

On the rebuilt database the references are ``u_feeder_a/store_cov[21]``
(clk) and ``u_ring/shift_reg[36]`` (ring_clk). The input ports read
+3.6 ps, and one path failed (``r12/flat_timing_rebuilt.txt``):

.. code-block:: text

   u_tile7/u_out.rs_data[31]$_DFFE_PP_/QN  u_collect/result[103]$_DFF_P_/D   -2.52
   sb_data[57] (input)                     u_feeder_b/fifo_tail[57]$_DFF_P_/D  3.63

The path leaves tile 7 and crosses half the die on a wire with two LVT
placement buffers (``u_collect/place9035``, BUFx3, 125.8 ps with its wire,
and ``place9034``, BUFx2, 93.7 ps). The top's own run, which times the
tile by its view, passes it. In a flat session with both buffers replaced
by their SLVT twins the path read +37.7 ps, with hold through them above
460 ps at SS, and flat WNS became the input ports' +3.6 ps. Also
swapping the path's AO22 and OA21 gates would have given +99.1 ps, but it
was not needed. ``top-headvt`` now swaps both buffers besides the head
pointer's three cells (commit ea52a77). No cell moves and no wire changes.

After the swaps
---------------

``make top-headvt`` made its five swaps in 3 minutes, and the flow's final
report read +8.95 ps of setup. The whole run with ``--record`` at commit
ea52a77 (about 20 minutes on 12 cores) gives SIGNOFF PASS with 29 checks
(``r12/signoff_top_whole.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the swaps (20d1189)
     - After (ea52a77)
   * - Setup at SS (command)
     - +2.9 ps
     - +3.6 ps
   * - Hold at FF (command)
     - +2.7 ps
     - +2.7 ps
   * - Flat timing, func slow
     - -2.5 ps (TNS -2.5 ps)
     - +3.6 ps (``sb_data[57]``), +3.8 ps between flops
   * - Flat timing, func fast / shift slow / shift fast, hold
     - +0.6 / +30.3 / +7.5 ps
     - +0.6 / +30.3 / +7.5 ps
   * - Top SLVT share
     - \-
     - 11.68% (3,909 of 33,481 cells)

``make flat-timing`` on both whole runs passes in all four sessions, at
ea52a77 and again at f95a13b, where the script takes its SRAM list from
the libraries it reads; the bad input still fails (``r12/flat_timing.txt``), so the flat timing row is gone from
``signoff/pending``, which is now empty. The project's own checks, among
them the two new proofs, pass on the rebuilt databases
(``r12/checks_routed.txt``, 27 minutes, then ``make check-ir``: 1.456% VDD
and 1.626% VSS for tile plus top).

Proofs kept in the repository
-----------------------------

- ``make check-freeze`` proves ``tsm_stepmul`` (both ``SIDE`` values) and
  ``tsm_pairgen`` equal at their ports to their RTL before commit 7679f88,
  in 27 s. Both bad inputs fail (``r12/freeze_proofs.txt``). It runs in
  CI.
- ``make check-mutant23`` shows that the tile's surviving mutant changes
  no output of ``tile_recip``, from the eighth cycle on after any start
  and in every cycle from an all-zero start, in 105 s. The bit is set only
  when the low four mantissa bits are non-zero, and losing it changes the
  error term only for one mantissa, which comes only from pivots whose
  final shift drops the change. That reasoning came from a model that is
  not kept; the proof does not rest on it. Its bad input, bit 4, fails
  (``r12/mutant23_proof.txt``).

What this run did not settle
----------------------------

The top's detailed route is not reproduced from one machine to the next,
so a rebuild gives a database of its own, and the ECO scripts, which name
their cells, act on it. Here every named cell existed and sign-off passed,
but the margins moved by up to 2.2 ps, and another rebuild may need the
ECOs looked at again.

Before the swaps, the top's own timing report (``--only
slack,clocks,electrical``) read that path at +2.9 ps: arrival at
``u_tile7/rs_data[31]`` 1,000.8 ps against flat timing's 1,003.2 ps at the
tile's output buffer, data arrival 1,484.8 ps against 1,490.2 ps, and the
same required time, 1,487.7 ps. So the tile's view reads this output
5.4 ps faster than the flat netlist with both SPEFs. Other tile outputs
were not compared one by one.
