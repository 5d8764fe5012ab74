Closing ECO of the top after the collector mend
===============================================

The ``make signoff`` run of 290bb6f (``r15_collector.rst``) left the top
with five of the command's items failing on the swap database: hold at FF
on the head pointer's input path, data slew on a result wire from a tile,
port skew at SS, clock slew at TT and IR drop at VSS. Their causes were read
on that run's own layout and parasitics (``r15/top_failures_diag.txt``). We
added two stages after ``make top-swap`` and ran them on that run's
databases, in the same clean clone, so every stage before them is the
rebuild of 290bb6f.

The stages
----------

``make top-close`` (``flow/yabby_tsm/eco_close.tcl``) finds its cells by a
measure on the database, one rule for each item:

- Clock slew. The flow loads only the slow and fast corners, and on the
  290bb6f run every clock pin read less at TT than at SS (0.66 to 0.98 of
  it), so a leaf is judged at SS against 58 ps. A leaf with SRAM clock pins
  gives each SRAM its own buffer beside the pin, fed from the leaf buffer's
  input. A leaf whose loads sit in a tight group far from the buffer has the
  buffer moved to them.
- Port skew. The top-fix rule again, with a reach of 35 um and leaves
  accepted within 32 ps of the mean.
- Data slew. The single buffer load of a tile-driven net over the limit
  moves toward the tile's pin.
- IR drop. The two register-tree BUFx24 stacked at a row's end against a
  macro share one rail point fed from one side. A rule on geometry alone
  found 141 such buffers, almost all on gated or lightly loaded trees, so
  this item names its pair and stops if they no longer stand so. The upper
  one moves 10 um into its row.
- Hold. A weaker drive in the same footprint for a cell on the short path.

``make top-trim`` (``flow/yabby_tsm/eco_trim.tcl``) then repairs hold on the
routed result with its extracted parasitics, as ``make top-fix`` does, and
uses ``flow/yabby_tsm/weaker_drive.tcl`` where a hold buffer has no setup
room.

What each stage did
-------------------

``r16/close_eco.txt`` has the closing ECO's lines. It added three SRAM
clock buffers, moved two drain-clock leaf buffers 38 and 42 um, moved
``u_store_b/read_half[54]`` to a leaf 29 ps off the mean, moved the load of
``rs_data[29]`` 31.5 um toward ``u_tile7`` and moved one clock buffer off
the shared rail. Its hold rule swapped nothing: the head pointer's INVx1
also starts the top's worst setup path, which INVxp67 would have left at
8.5 ps against the 12 ps floor. The route ended with no violations.

The command's partial run on that database (``r16/close_partial_signoff.txt``)
passed the four other items and found hold misses instead:

.. list-table::
   :header-rows: 1

   * - Item
     - 290bb6f, swap
     - top-close
   * - Clock slew at TT
     - 75.7 ps, 23 pins over 60
     - 54.0 ps
   * - Port skew at SS
     - 45.9 ps
     - 36.6 ps
   * - Data slew at SS
     - 322.6 ps
     - 302.9 ps
   * - IR drop, VSS
     - 2.153 %
     - 1.850 %
   * - Hold, worst at SS / FF
     - -0.94 ps at FF
     - -13.5 / -9.8 ps, 8 endpoints

The new misses are scan inputs and two state registers fed from the leaves
that lost load or had their buffer moved, which now launch earlier. The
closing ECO's session could not see this, since its changed clock nets have
no wires there. The repair in ``make top-trim`` inserted 36 hold buffers
and, for the head pointer's path, took its INVx1 to INVxp67, for +2.2 ps
of hold and 10.0 ps of setup on the path through it in the flow's estimate.
``r16/trim_eco.txt`` has its lines. The route ended with no violations.

Sign-off
--------

The command's whole run with ``--record`` on the ``make top-trim``
database, at commit af13e9e, ended in SIGNOFF PASS with 29 checks
(``r16/top_signoff.txt``). The tile's whole run of the 290bb6f build
stands, since nothing of the tile changed, and the top's levels check found
it.

.. list-table::
   :header-rows: 1

   * - Figure
     - 290bb6f, swap
     - top-trim
   * - Setup at SS
     - +13.1 ps
     - +9.8 ps (``mt_ready`` to ``u_mt_stage/slot1_valid``)
   * - Hold at FF
     - -0.94 ps
     - +3.8 ps (``mt_ready`` to ``u_mt_stage/head``)
   * - Port skew, SS / TT / FF
     - 45.9 / 43.4 / 41.6 ps
     - 36.7 / 31.9 / 35.8 ps
   * - Clock slew at TT
     - 75.7 ps
     - 54.1 ps
   * - Data slew at SS
     - 322.6 ps
     - 303.0 ps
   * - IR drop, VDD / VSS
     - 1.52 / 2.153 %
     - 1.52 / 1.850 %
   * - Power at TT
     - 221.11 mW
     - 221.16 mW
   * - Cell area
     - 5,193.0 um2
     - 5,198.0 um2
   * - Control mutants caught
     - 18 of 20
     - 20 of 20

The two control mutants that survived at 290bb6f (90 and 101, copies of
the grant search's condition for the fourth and sixth tile after the last
one served) are caught by the bench's new ``lone_pairs`` stimulus at the
end of ``reload``. The top's mutant 6 (a clock gate's test enable inside a
tile, seen only in test mode) still survives, as before.

The closure goals are still missed at the top (``r16/top_goals.txt``):
hold +3.8 ps at FF against +5, setup +9.8 ps against +10, and port skew
43.6 ps at FF against 40 at ``u_core_rst_sync``, which the flow reads
further off the mean than the command does (35.8 ps). The head pointer's
path has only the margin that INVxp67 gave it, and its INVx1 also starts
the worst setup path, so the two goals trade against each other there.

Flat timing and the project's checks
------------------------------------

Flat timing on the whole run's netlists and parasitics now passes in both
modes at both corners, with setup +9.8 ps at SS and hold +3.7 ps at FF
(``r16/checks.txt``), inside its goals of +5 and +3 ps. At 290bb6f it had
failed hold at FF on the head pointer's path (-0.9 ps). Every other check
of the project passed on the same databases: scan shift through all 17
chains, the scan inputs' false path, the four-state runs of both levels
(the top's traffic run on the netlist takes every tile's 14 results), the
targets, the summed IR drop (1.565 % VDD, 1.656 % VSS) and the proofs.

Hand-off views
--------------

``make views`` wrote the hand-off views of both levels from the signed-off
databases (the top's from ``make top-trim``) in 722 s, and ``make
check-views`` passed (``r16/views.txt``). ``make views-compare`` read each
view's port slacks against the whole sign-off runs. The numeric SDCs agree
with sign-off to 0.0 ps on every data port. The top's Liberty model reads
the data ports up to 177.4 ps optimistic (``mt_data[104]``; 203.6 ps at
``mt_data[80]`` at r13). It reads ``rst_n`` up to 752.6 ps optimistic at SS,
where sign-off's slack is 391.0 ps, and ``scan_in[14]`` up to 405.0 ps
pessimistic. These two were not looked into.

``make view-accuracy`` on the same build compared the tile's views with
flat timing pin by pin in 719 s (``r16/view_accuracy.txt``). Every group
agrees within 9.1 ps of slack, and the data groups within 4.6 ps.

After the run
-------------

The closing ECO's hold rule was moved into
``flow/yabby_tsm/weaker_drive.tcl``, which ``make top-trim`` already used,
with the same floors. Run up to its route on the same swap database, the
script before and after the move touched the same 16 nets and changed the
same 7 cells (``r16/close_refactor_dry.txt``), as the stage's route had
(``FLW-0968``), so the signed-off database stands for the script as
committed. The port-register rule and the hold-buffer step still repeat
code of ``eco_fix.tcl``.

The bench's track draws were then gathered into one function. The command's
bench, coverage, mutants and gate-level checks passed again on it, and its
12 bench logs equal those of the whole run apart from run times, with
mutants 90 and 101 caught (``r16/bench_refactor.txt``).

Not run
-------

The two new stages ran on the databases of the 290bb6f build in that
clone. No ``make signoff`` from a clean clone has run through them, so the
repeatability of their result across machines is not shown. The closing
ECO's hold rule swapped nothing, and its IR rule and the weaker-drive
repair each acted on one case only.
