Write-back of the bin above the highest raw bin
===============================================

A one-line fault in ``tsm_feeder`` passed every CI check at 96f45cd: the
line ``assign next_high_bin = max_raw + 6'd1;`` removed, which leaves
``next_high_bin`` undriven. Verilator's unique initial values make it a
random constant, so the third write-back address ``{high_bin,
low_bin[0]}`` names a fixed bin pair instead of bin ``max_raw + 1``. Its
list then goes to the wrong bin index entry, and the pair generator never
sees the segments of that bin. No RTL was changed.

Why the bench missed it
-----------------------

Only a segment that the step carries up over the edge of the highest raw
bin lands in bin ``max_raw + 1``. The feeder writes that bin from its top
live slot in two cases: at the trailer, or when a later segment's raw bin
lies three or more above ``max_raw``. We ran the twelve bench runs of
96f45cd on a copy of the RTL with a ``$display`` on every bin index write
(not committed). Crossings into bin ``max_raw + 1`` did occur (four in
each ``stalls`` run), but every one of them was shifted down to a lower
slot by a later segment before its bin closed, so no run wrote from the
top slot.

The test
--------

``high_bins`` now runs at the end of ``full_store``, because the command
takes at most twelve bench runs. ``+test=high_bins`` runs it alone. It
sends twelve windows, 82 to 93. Each has a plain pair in bin ``m``, a
crossing with raw bin ``m`` and final bin ``m + 1`` on one side, and a
partner for it on the other side whose raw bin is ``m + 1``. Half of the
windows end there, so the trailer closes the crossing's bin. The others
add a pair in bin ``m + 4``, which shifts every live bin out at once. Each
side takes the crossing in both kinds of window, at ``m`` = 6, 33 and 58.
The entries then go to bins 7, 34 and 59, which differ in bit 0 and in
bits 5 to 1, so no constant upper field can hit all of them. The test
checks its own setup: the crossing's raw bin and its partner's, and that
the pair passes the gate. On 96f45cd's RTL the instrumented copy saw
twelve writes from the top slot, one a window, to bins 7, 34 and 59.

Results
-------

``signoff run signoff/yabby_tsm.toml --only design,bench`` on a copy of
96f45cd without the line (``r17/line_fault_bench.txt``):

.. list-table::
   :header-rows: 1

   * - Bench
     - Fault in the RTL
     - RTL of 96f45cd
   * - 96f45cd's
     - passes, 16 of 16
     - passes
   * - With ``high_bins``
     - fails, ``full_store``: all twelve windows differ from the model.
       In each, the side-A segment of bin ``m + 1`` goes out unmatched,
       where the model matches it at a chi16 of 0 to 10.
     - passes, 16 of 16

The command's function checks on the RTL of 96f45cd with the new bench
(``--only lock,design,bench,coverage,mutants``) all pass. The mutants are
caught as before: 29 of 30 over all modules and 20 of 20 in control
logic, with mutant 6 (a clock gate's test enable inside a tile) still the
survivor. The throughput figure is unchanged at 310.9 pairs per 1000
cycles, since ``workload`` did not change.

The plain pairs of ``high_bins`` then moved into one function
(a8b9bd0). Its twelve bench logs and the fault's ``full_store`` log were
equal to these apart from run times, and ``make ci`` passed from a clean
clone of a8b9bd0 with the mutants again at 29 of 30 and 20 of 20.

Not run
-------

The command's gate-level check (``gatesim``) was not run with the new
windows, because it reads the synthesized and final netlists of a full
build, and this machine holds no build. The top's sign-off at af13e9e ran
the earlier bench.
