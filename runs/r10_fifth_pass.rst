The top's fifth pass
====================

Flow changes
------------

RTL unchanged at 7679f88 (frozen); flow commits cede5c9 and dffd0de, with
the tile and its views as in ``r09_fourth_pass.rst``. Each change answers
one of the fourth pass's misses.

.. list-table::
   :header-rows: 1

   * - Fourth pass
     - Change
   * - Clock slew 122.1 ps at TT against 60 ps, 41 pins, at a leaf of
       ``u_distrib``'s gated east clock that reached 104 um from its buffer
       after the tree step (111 um routed)
     - ``split_long_leaves`` (``clock_lib.tcl``), run once in
       ``post_cts.tcl`` right after the tree is built: a leaf net with a load
       over 50 um from its buffer is split in two by position; the half
       nearer the buffer keeps it, the other half gets a copy of it at its
       centre, fed from the same net; halves still out of reach are split
       again, to three levels.
   * - Output setup -45.9 ps at SS from ``u_mt_stage/head`` to ``mt_data``
       (the flow's repair at global route had left +5.9 ps; its final report
       read -24.8 ps); hold -4.4 ps at FF from ``mt_ready`` to the head
       pointer (+9.5 ps or better at global route)
     - ``port_margin.tcl``: after the flow's repair at the tree step and
       again after global route, the 130 merged outputs' late budgets are
       made 50 ps tighter and ``mt_ready``'s early budget 15 ps tighter, the
       setup and hold repair runs, and the budgets are put back exactly as
       they were (the step reads them back with ``write_sdc`` and stops if
       one differs), so the stages' SDCs and later reports keep
       ``func.sdc``'s. That check was seen to fail on a bad input
       (``port_margin_test.tcl`` on a copy of the fourth pass's
       ``4_cts.odb``: one budget put back 1 ps off, FLW-0991 on
       ``mt_data[127]``).
   * - 31 pins over 320 ps at SS in ``u_collect`` and ``u_distrib``
     - The slew repair after global route (``post_grt.tcl``), which already
       frees the test controls, aims 30% under the Liberty limit in place of
       15%.
   * - The hold round to 15 ps after global route added 3 buffers in
       15 minutes (RSZ-0064)
     - Removed.

Two trials on the way, each judged at the tree step:

- The first version of the leaf split also moved each kept buffer to its
  half's centre, and ran a second time after the port registers' moves. In
  the flow's first tree step with it, the first split raised the latest
  register before the alignment from 486.4 ps (as on the fourth pass) to
  514.9 ps, and the second put a buffer 100 um away beside the two port
  registers moved there (``u_feeder_a/beat_ready`` and ``u_a_port_rst``'s
  reset copy), fed from the net ahead of their leaf: the latest register
  came out at 912.3 ps, 150 ps after the mean of 762.4 ps. That run was
  stopped during global route. The split now leaves every buffer where the
  tree builder put it and runs once, before the tree is timed. Tried on the
  fourth pass's tree (``flow/yabby_tsm/leaf_split_trial.tcl`` on a copy of
  its ``4_cts.odb``: placement parasitics, the tree's wire setting), it split 23 leaves with 29 buffers and cut the
  sinks with a slew over 50 ps from 92 to 24, the worst from 109.7 to
  83.0 ps; the latest register rose there from 836.1 to 872.8 ps, among
  them the registers on the net ahead of the leaf that already held the
  two moved port registers (+36 ps). In the flow the split runs before
  those moves, and the latest register stayed at 486.4 ps before the
  alignment.
- A copy fed from the leaf's own net, behind the kept buffer (a variant of
  the procedure, not kept), was tried on the same tree with the same
  figures: the worst port register then sat 72.7 ps from the mean
  (against 56.7 ps when fed from the net ahead, and 55.6 ps before any
  split) and 34 sinks kept a slew over 50 ps, so the copies are fed from
  the net ahead. The port registers counted here include the port stage's
  258, which the flow aims early on purpose.

Clock tree and global route
---------------------------

``make top-grt THREADS=10`` from the fourth pass's placement (same
database), then ``make top-final THREADS=10``. Figures from the flow's own
logs, with estimated parasitics at the tree step and global-route
parasitics after it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - Clock tree and repair
     - -2.3 with the 50 ps output margin in force
     - -1.3 with the 15 ps margin on ``mt_ready``
     - 22 leaves split, 28 buffers; the latest register 486.4 ps before the
       alignment, as on the fourth pass; 15 alignment buffers, the port
       stage at 718.9 ps on 12 chain buffers; tiles' registers 753.4 to
       776.6 ps against a mean of 762.0 ps; 2 port registers moved; 4,785
       hold buffers; the margin repair resized 66 cells and added 13
       buffers
   * - Global route and repair
     - +1.8 with the output margin in force
     - +5.5 with the ``mt_ready`` margin in force (the head pointer's D pin);
       the flow's own round to 10 ps found 424 endpoints under the margin
       and added 2 buffers (RSZ-0064)
     - no overflow, M6 29.8% and M7 1.3% used; the slew repair at 30% found
       557 slews and added 259 buffers on 307 nets, and resized 281 cells

DRC and mutants on the fourth pass
----------------------------------

While the fifth pass ran, the two checks that the fourth pass's ``--only``
run had left out ran on the fourth pass's layout (its build folder kept
apart), with ``--only drc,antenna,mutants -j 4`` at commit 02a8ca7
(``r10/signoff_top_pass4_drc_mutants.txt``): drc passes (the command's deck
on 225 of the die's 1,125 windows, 5,075 s), antenna is not applicable (the
kit has no antenna rules), and mutants passes with 49 of 50 drawn mutants
caught, one proved equivalent and one set aside by the command's rule. The
survivor is number 6, a clock gate's test enable stuck low in ``u_tile1``,
which shows only with ``scan_en`` high; the command's bench never shifts,
and the project's scan-shift check is the test that catches it (README,
"Closed and open").

Detailed route and the checks before the ECO
--------------------------------------------

``make top-final THREADS=10``: detailed routing took 1 h 30 min (11,485
violations after the first iteration, none after the last; the fourth pass
took 2 h 12 min), then fill, the final report and GDS. The flow's final
report: setup -13.6 ps at ``mt_data[126]`` (TNS -22.2 ps), hold -23.0 ps at
FF from ``mt_ready`` to the head pointer, against the reference register
that the tree step chose.

The command's timing checks on it (``--only slack,clocks,electrical`` at
commit dc74976, ``r10/signoff_top_pass5_timing.txt``; a whole run with
``--record`` at the same commit, stopped in its DRC windows once the ECO's
database was ready, gave the same figures and passed its other checks,
``r10/signoff_top_pass5_base_stopped.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Fourth pass
     - Fifth pass, before the ECO
   * - output setup (SS)
     - -45.9 ps, 5 endpoints
     - -5.6 ps, 2 endpoints (``mt_data[126]``)
   * - hold
     - -2.0 ps SS (1), -4.4 ps FF (2), TT passes
     - -9.2 ps SS (3), -9.4 ps TT (6), -15.0 ps FF (17); the worst from
       ``u_feeder_a/window_number[7]`` to ``u_ctrl/drain_window[7]``, whose
       clock comes from a copy that the leaf split put on the net ahead of
       a leaf of ``u_ctrl``'s gated drain clock, 81 ps after the launch
       register's at FF; ``mt_ready`` to the head pointer -10.6 ps at FF
   * - slew (electrical, SS)
     - 31 pins, worst 375 ps
     - 10 pins, worst 357.7 ps (``u_collect/_1913_/B1``)
   * - clock slew (TT)
     - 122.1 ps, 41 pins
     - 81.9 ps, 11 pins, worst at ``u_feeder_a/beat_ready``, the port
       register moved 100 um to a leaf
   * - port skew
     - 57.2 ps SS (2), 44.6 ps TT (2), 51.0 ps FF (3)
     - 63.1 ps SS (5; ``u_feeder_a/fifo_count[1]`` 63 ps early), 44.57 ps
       TT (2), FF passes

The port margin did what it was for at the outputs. The leaf split cut the
clock slew, but registers on at least one of its copies (on ``u_ctrl``'s
gated drain clock) now miss hold by up to 15 ps at FF, where every endpoint
had at least +5.5 ps with the flow's global-route parasitics. The flow's
own hold repair after global route had found 424 endpoints under its 10 ps
margin and ended at +9.7 ps (RSZ-0064).

Threshold-swap ECO
------------------

``make top-vt`` runs ``flow/yabby_tsm/eco_vt.tcl`` on the routed database
in a flow variant of its own, then the flow's final report and GDS
(commit a80e9b7, about 10 minutes). Like the tile's ECO it swaps cells for
their threshold twins, which share footprint and pins, so no cell moves and
no wire changes; unlike it, any cell on a failing path may swap, flops
included, while no data pin of the cell falls below 0 of setup or 5 ps of
hold (or gets worse if already below), and endpoints may be ports. The
tile's script could not serve: it stopped on the port endpoint
``mt_data[126]`` (STA-0511), and it swaps only buffers that drive the path
alone, where the top's short paths run through a flop and one gate, or an
input buffer and two gates. The tile's script is left unchanged, since the
tile's ECO and views are signed off.

With the flow's own parasitics (the port budgets set again on the routed
clock): 201 drivers to SLVT for slew, 94 swaps for hold on 88 endpoints
within 5 ps, 2 for setup (the head pointer and its buffer to SLVT); setup
-19.9 to +3.4 ps, hold -24.5 to -16.9 ps (``mt_ready`` to the head pointer,
whose three cells were then all RVT), 297 swaps in all.

After the whole run, the script's hold and setup loops were folded into one
procedure and its load step moved into ``flow/scripts/eco_lib.tcl``
(shared with ``eco.tcl``, which has not run since). Run again by hand on a
copy of the same routed database, outside the build folder, it made the
same 297 swaps in the same order and wrote a byte-identical ``6_1_fill.odb``
and ``6_1_fill.sdc``; ``make top-vt`` will run the stage again on its next
build, since its inputs' content changed.

Whole sign-off run after the ECO
--------------------------------

``signoff run signoff/yabby_tsm.toml --record -j 14`` at commit e97add6,
where ``[files]`` names the ECO variant's database and GDS
(``r10/signoff_top_pass5_whole.txt``, about 55 minutes, the DRC check 3,081 s of it):
SIGNOFF OPEN, 26 checks pass and none fails. It renewed the top's rows of
``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Before the ECO
     - After the ECO
   * - setup
     - output setup -5.6 ps (2 endpoints)
     - passes at every corner, worst +3.9 ps
   * - hold
     - -9.2 ps SS, -9.4 ps TT, -15.0 ps FF (17 endpoints)
     - -4.5 ps at FF (2 endpoints: ``u_ctrl/drain_window[7]`` and
       ``mt_ready`` to the head pointer at -3.0 ps); SS and TT pass
   * - slew (SS)
     - 10 pins, worst 357.7 ps
     - 1 pin, ``u_collect/_1913_/B1`` at 324.6 ps
   * - clocks
     - port skew 63.1 ps SS, 44.57 ps TT; clock slew 81.9 ps at TT
     - unchanged (81.7 ps); no clock cell was swapped
   * - others
     - passed in the stopped run, DRC and mutants not reached
     - DRC (225 of 1,125 windows), LVS, equivalence, gate-level
       simulation, crossings, bench, coverage, mutants (49 of 50 caught),
       power 220.9 mW, IR drop 1.47% VDD and 1.85% VSS, levels and goals
       pass

Flat timing and the project's own checks
----------------------------------------

Flat timing over both levels (``r10/flat_timing_pass5.txt``): func slow
setup -24.3 ps from ``mt_ready`` into the port stage against flat timing's
one reference register for all port budgets (``u_tile4/u_in.beat[215]``),
and -1.6 ps between flops at ``u_collect/result[103]``, where the top's own
run passes setup; func fast hold -4.5 ps, the top's own miss; shift slow
and shift fast pass (hold +29.6 and +6.0 ps).

The own checks on the ECO's database and the rebuilt tile
(``r10/checks_routed_pass5.txt``) all pass: scan shift through both tile
chains and all 17 top chains, the scan-path proof, the four X runs, the
targets (top SLVT 11.70% of 33,367 cells after the ECO's SLVT swaps, block
22.01%), the IR drop of tile plus top (1.456% VDD, 1.626% VSS of 3%) and
the port stage's proof.

For the next pass
-----------------

- Hold at the leaf split's copies: on ``u_ctrl``'s drain clock the hold
  slack fell by over 20 ps from global route (+5.5 ps or better everywhere)
  to sign-off (-15.0 ps before the ECO). Give the registers behind copies
  more hold margin in the repair after global route, or place each copy
  nearer the kept buffer.
- Hold at ``mt_ready`` to the head pointer and at the last FF endpoints:
  delay cells by a routed ECO, once its routing holds the other wires and
  reaches every new cell (``flow/scripts/eco_route.tcl``).
- Port skew: registers that the flow's estimate puts within 20 ps and
  sign-off 63 ps early (``u_feeder_a/fifo_count``); compare the flow's
  routed arrivals with sign-off's after route and move such registers in
  the ECO.
- Clock slew at port registers moved 100 um: a leaf buffer of their own
  beside them, at the level of the leaf they leave.
