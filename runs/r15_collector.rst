Collector grant index and short core resets
===========================================

Two RTL faults were mended in 290bb6f, and the block was built again from
a clean clone with ``make signoff``. The tile signed off again with the
same figures as before. The top routed clean but failed four of the
command's checks, so the block is not signed off at this commit.

The faults
----------

The collector's grant search indexed ``request`` with
``3'(int'(last_served) + i)``. A size cast keeps the signedness of its
operand, so the index was a signed 3-bit value, and tiles 4 to 7 read as
-4 to -1, out of range. A four-state simulator reads ``x`` there and never
serves those tiles, so their results were never taken and the window
never drained. Verilator and the synthesized netlist served all eight
tiles. The index is now the unsigned ``candidate = last_served + 3'(i)``.
The only other signed index in the RTL, ``tsm_feeder``'s
``live_head[k + int'(shift_bins)]``, is guarded by ``k + shift_bins < 3``
and is never negative, so it stays.

``delivery_latency`` in ``tsm_distrib`` looks back three cycles, and
``disable iff`` masks only the cycles in which the synchronized reset is
low. A core reset of one to three edges cleared the delivery registers
while the antecedent still saw a store read from before it, so the
assertion fired. Its antecedent, and those of ``compare_latency`` and
``forwarded_compare`` in ``tsm_bmt``, now require ``rst_n`` high in every
cycle that their past terms reach.

Tests
-----

Both tests were run on the RTL of 159218e and on the mended RTL.

.. list-table::
   :header-rows: 1

   * - Test
     - 159218e
     - 290bb6f
   * - ``make check-xprop-top``, traffic run (one window, 112 pairs, all
       eight tiles)
     - fails: 0 of 13 merged records, every tile 7 pairs loaded and 0
       results taken
     - passes: window out at cycle 854, 14 pairs and 14 results a tile
   * - bench ``core_reset`` (both seeds), now ending with pulses of 1, 2
       and 3 edges at four offsets while pairs are issued
     - fails: ``delivery_latency`` fires about 6 cycles after the pin
       falls (bench 14 of 16)
     - passes (bench 16 of 16)

The pulses went into ``core_reset`` because the command takes at most 12
bench runs; ``+test=short_reset`` runs them alone. No run reaches
``compare_latency`` or ``forwarded_compare`` with a short reset, so their
mend has no failing test. ``CHECK_CORRUPT=no-trailer`` fails the traffic
run on its time bound.

On the gate netlist the traffic run first failed: ``mt_valid`` unknown
from cycle 115 and no pair loaded (``r15/xprop_netlist_traffic.txt``).
Traced back through a VCD, the unknown starts at
``u_feeder_a/live_count[2][5]``, whose synthesized D logic under reset is
``(QN | 0) & (0 | Q)``. That is 0 for any known Q, but a four-state
simulator keeps it unknown when the flop starts at ``x``, so the register
never leaves ``x``. In silicon a flop powers up at 0 or 1, so the netlist's
traffic run now starts every plain flop of the cell models at a random 0
or 1 (a copy of the kit's models in the work folder), while the reset run
keeps the flops at ``x``. On the routed top of this run the netlist's
traffic run then passed (window out at cycle 854, 14 pairs and 14 results
a tile), and ``no-trailer`` fails it.

The run
-------

``make signoff`` ran in a clean clone at 290bb6f, with an empty build
folder, on a new machine. The commits for the tests, the documents and the
four-state check were pulled into the clone before the top's sign-off
started; none of them changes a stage input, so no stage ran again. The
run took 3 h 50 min to the end of the top's sign-off.

The tile's build repeated the last one: the same route violations after
the repair's ECO route (DRT-1231, then 4 violations), the repair dropped
(FLW-1019), and SIGNOFF PASS with 28 checks and the same figures to the
last digit (``r15/run_summary.txt``). Its stage inputs equal those of
98bf927, so the tile repeats across machines.

The top's netlist is new, since the collector changed. Its detailed route
ended clean (9,847, 1,177, 677, 12, 7, 7, 0 violations), the fix ECO's
route too, and the command's equivalence check passed against the mended
RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off top (ea52a77)
     - This run (290bb6f)
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF FAIL: ir, slack, clocks, electrical (26 passed)
   * - Setup at SS
     - +3.6 ps
     - +13.1 ps
   * - Hold at FF
     - +2.7 ps
     - -0.94 ps (``mt_ready`` to ``u_mt_stage/head``)
   * - Port skew at SS
     - 43.3 ps
     - 45.9 ps (at most 44.44), ``u_store_b/read_half[54]``
   * - Data slew at SS
     - under 320 ps
     - 322.6 ps at ``u_collect/place9040/A`` (``rs_data[29]``)
   * - Clock slew at TT
     - under 60 ps
     - 75.7 ps, 23 clock pins over
   * - IR drop, VDD and VSS
     - 1.47%, 1.85%
     - 1.52%, 2.153% (at most 2) at ``clkbuf_3_2_0_clk_regs``
   * - Power at TT
     - 220.95 mW
     - 221.11 mW
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 18 of 20
   * - Throughput
     - 310.9 pairs per 1000 cycles
     - 310.9

The goals (``make top-goals``) miss hold (-0.9 ps at FF in func, -0.5 ps
in shift) and port skew (43.9 ps at FF at ``u_core_rst_sync``, 45.9 ps at
SS); setup (+13.1 ps) meets its goal.

Causes and next fixes
---------------------

The four timing and electrical failures were read on the command's own
layout and parasitics in scratch sessions that reproduce its figures
exactly, and the IR drop from the command's voltage map
(``r15/top_failures_diag.txt``). No fix was run.

- Hold at the head pointer: four R cells within 4 um, so the swap stage
  cannot slow them, and the fix ECO's hold buffer would take more setup
  than the path has. A weaker inverter in the same footprint
  (``INVxp67_R`` for ``_2440_``) gave +2.1 ps of hold with setup at
  +15.1 ps.
- Slew on ``rs_data[29]``: the tile's output pin drives 148 um of wire to
  its only load, a buffer that the fix ECO does not move because a macro
  drives the net. Moving the buffer 30 um toward the pin gave an
  estimated 242.5 ps.
- Port skew: ``read_half[54]`` counts as a port register only through
  ``scan_out[6]``, and its whole leaf is 46 ps late. Another leaf of the
  same gate, 34 um away, gave an estimated +31.5 ps.
- Clock slew at TT: three leaf nets reach loads 35 to 42 um away, one of
  them both SRAM clock pins of ``u_store_b``. The flow checks clock slew
  only at SS. Moving the two ``drain_clk`` leaf buffers to their loads
  left 7 pins over, all on the SRAMs' leaf, which needs a buffer of its
  own per SRAM.
- IR drop at VSS: two ``BUFx24`` buffers of the clock tree sit side by
  side at the end of a row against a macro, where the rail is fed from one
  side. The next-highest drop is 1.84%. Moving them off the row end was
  not tried.

Flat timing and checks
----------------------

Flat timing and the project's own checks ran after the top's sign-off in
the same ``make signoff`` (``r15/checks.txt``). Flat timing fails hold at
FF on the same path (-0.9 ps in func, -0.5 ps in shift), with setup at
+13.1 ps. The scan, four-state, target, IR sum and formal checks pass. The
netlist's traffic run with random flop values was run after the make, on
the same netlists, and passes.

What was not done
-----------------

The mutant survivors 90 and 101 sit in the new grant search line
(``tsm_collect.sv``, the ``!grant_found && request[candidate]`` term in the
logic of ``grant_found``). The command's proof of each ended undecided,
and no better test was written in this run. No fix of the top's failures
was run.
