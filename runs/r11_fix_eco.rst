The top's routed clock and hold ECO
===================================

Starting point
--------------

The fifth pass after its threshold-swap ECO (variant ``vt``; whole run at
commit e97add6, ``r10/signoff_top_pass5_whole.txt``) left four checks open
on the top: hold -4.5 ps at FF on 2 endpoints, port skew 63.1 ps at SS (5 of
794 port registers), clock slew 81.7 ps at TT (11 pins) and one pin at
324.6 ps of slew at SS. ``make top-fix`` (``flow/yabby_tsm/eco_fix.tcl``)
is a routed ECO on that database in the flow variant ``fix``, followed by
the flow's final report and GDS; sign-off reads its result from here on.

Tracing the misses
------------------

Each miss was traced in OpenROAD sessions of one corner each, like the
command's own, that read the command's layout, its extracted SPEF of that
corner and ``func.sdc`` (analysis only, nothing written). They gave the
command's figures to the 0.1 ps: hold -4.5 ps at ``u_ctrl/drain_window[7]``
and -3.0 ps at ``u_mt_stage/head`` at FF, 324.6 ps at
``u_collect/_1913_/B1`` at SS, 81.7 ps of clock slew at
``u_feeder_a/beat_ready`` at TT. The flow's own extraction of the ``vt``
database has the same net capacitances as the command's (same rule set).

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause found
   * - Port skew at SS: ``u_feeder_a/fifo_count[0]`` and ``[1]`` 63 ps early
       (44.6 ps at TT)
     - They hang on ``clknet_leaf_36``, a leaf of three registers and a
       dummy load whose buffer sits at the level above's driver.
   * - Port skew at SS: three more registers, found by counting every port
       as the command does (scan and reset ports too; 795 registers):
       ``u_egress/spare_valid`` 47 ps early, ``u_egress/spare_data[17]``
       53 ps and ``u_feeder_b/cov_low[96]`` 45 ps late
     - The two late ones sit on the gated trees of ``u_egress``'s spare
       buffer and ``u_feeder_b``'s coverage word, whose leaves all arrive
       30 to 63 ps after the mean at SS; no leaf of their own gate within
       60 um is earlier than +36 ps.
   * - Clock slew at TT: ``u_feeder_a/beat_ready`` and ``u_a_port_rst``'s
       reset copy, 82 ps
     - Both hang on ``clknet_leaf_51``, whose buffer is 100 um south of
       them (the tree step moved them there); they are not port skew
       misses (+11 ps at SS).
   * - Clock slew at TT: nine registers of ``clknet_leaf_37`` (``u_feeder_a``'s
       window number and ``u_ctrl/b_discard``), 63 to 75 ps
     - The leaf also clocks ``u_store_b``'s three SRAMs, 80 um south (95 fF
       in all), and its input comes down a long wire (53 ps of slew at its
       buffer's input at FF).
   * - Hold at FF, ``u_feeder_a/window_number[7]`` to
       ``u_ctrl/drain_window[7]``, -4.5 ps
     - A flop and an inverter launched from ``clknet_leaf_37`` and captured
       on a leaf-split copy of ``u_ctrl``'s drain clock 81 ps later.
   * - Hold at FF, ``mt_ready`` to ``u_mt_stage/head``, -3.0 ps
     - Input buffer and two gates, all RVT; the pin has 15.9 ps of setup at
       SS, and ``mt_ready``'s buffer also feeds the slot flags (8.3 and
       11.8 ps of setup at SS). The head pointer's leaf is already the
       earliest of the port stage's seven leaves.
   * - Slew at SS, ``u_collect/_1913_/B1``, 324.6 ps
     - ``u_collect/place9426``, a BUFx2 (SLVT), drives 148 um of wire
       (43 fF).

One trap was found on the way: the flow's sessions load both corners, and
``at_mean_arrival`` then picks one reference register for both, where the
command picks one at each corner. At the head pointer the flow's session
read 30.2 ps of setup and -16.9 ps of hold, the command 15.9 and -3.0 ps: port paths
read 14 ps more setup and 14 ps less hold in the flow than at sign-off.

First run of the ECO
--------------------

``make top-fix THREADS=14``, with the script as first committed:

1. The five port registers of ``clknet_leaf_36`` and ``clknet_leaf_51``
   (``u_feeder_a/fifo_count[0]``, ``[1]``, ``syncing``, ``beat_ready`` and
   ``u_a_port_rst``'s reset copy) move to two new clock buffers in series fed from
   leaf_36 and placed between them (``eco_clock_0``, ``eco_clock_1``).
2. The nine registers of leaf_37 move to a new buffer beside them, fed
   from leaf_37 (``eco_clock_2``).
3. Port registers counted as the command counts them (every port; 795)
   more than 42 ps off the mean move to a nearby leaf of the
   same clock gate near the mean: ``u_egress/spare_valid`` (-53 ps slow as
   the flow reads it) to ``clknet_leaf_27``, 19.8 um away; the two late
   ones found no such leaf.
4. ``u_collect/place9426`` becomes a BUFx4 (SLVT).
5. Hold repair at both corners (margin 6 ps, keeping 20 ps of setup as
   the flow reads it, delay cells allowed); the head pointer's flop to LVT
   and its gate to AOI21xp5 were each tried and put back (hold -16.9 to
   -17.0 ps and -15.1 ps as the flow reads it, for 7.7 and 12.4 ps of
   setup).

Two starts were stopped before routing: one on a name lookup (the
database keeps brackets escaped), and one in which step 3, at 36 ps, moved
25 registers of the port stage (``u_mt_stage``), whose clock the tree step
sets 33 ps early at SS on purpose for the output budgets: the flow then
read -36.8 ps of hold at the head pointer and -17.8 ps of setup. The
port stage is now left out of that step.

The run that routed (``r11/eco_fix1_log.txt``): 69 hold buffers, 73 cells
added or changed, 76 nets rerouted; the detailed route swept the whole
die in each iteration (462, 325, 326 and then 0 violations, 60 minutes on
14 threads); the flow's final report read +2.6 ps of setup.

The command's timing checks on it
(``r11/signoff_top_fix1_timing.txt``, ``--only slack,clocks,electrical``):

.. list-table::
   :header-rows: 1

   * - Check
     - vt variant (before)
     - First run of the ECO
   * - electrical
     - 1 pin at 324.6 ps at SS
     - passes (the pending row then failed the check until removed)
   * - clock slew at TT
     - 81.7 ps, 11 pins
     - passes
   * - port skew
     - 63.1 ps at SS (5 of 794), 44.57 ps at TT (2)
     - 53.2 ps at SS, 2 of 794 (worst ``u_egress/spare_data[17]``; the
       other is taken to be ``u_feeder_b/cov_low[96]``, which that run left
       where it was at 45 ps); TT and FF pass
   * - hold
     - -4.5 ps at FF, 2 endpoints
     - -4.3 ps at FF, 1 endpoint (``mt_ready`` to the head pointer); SS and
       TT pass
   * - setup
     - +3.9 ps
     - +1.4 ps

Second version of the ECO
-------------------------

Three additions, each from the first run's sign-off figures, and one
trial each for the head pointer measured on the first run's routed
database in sessions of one corner, like the command's (its layout, SPEF
and ``func.sdc``; the new cell's nets by pin capacitance alone):

.. list-table::
   :header-rows: 1

   * - Cell added or changed ahead of the head pointer
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - none (first run)
     - +21.6
     - -4.3
   * - BUFx2, SLVT, ahead of the D pin
     - +9.3
     - +3.7
   * - BUFx2, LVT
     - +3.8
     - +5.1
   * - BUFx2, RVT
     - -5.2
     - +7.3
   * - AOI21xp5 for the gate ahead
     - +9.7
     - -2.5
   * - RVT head flop
     - +6.1 (its output setup -31.4)
     - -2.3

- The SLVT buffer goes ahead of the head pointer, and the four nets from
  ``mt_ready``'s input buffer to the pin are marked do-not-touch during the
  flow's hold repair and released after it. A start without that mark was
  stopped at the start of detailed routing: there the repair inserted 90
  hold buffers (89 with the mark), and the pin then read -5.0 ps of setup
  and +31.6 ps of hold against the buffer alone, as the flow reads them, a
  change that no delay on the path gives, so the trial's figures would no
  longer have held.
- ``u_egress/u_spare_gate``'s clock gate moves one delay buffer earlier
  (from ``delaybuf_12_clk``'s output to its input, which the tree builder
  had put ahead of three clock gates): every leaf of that gate's tree
  arrived 30 to 63 ps after the mean at SS. The trial session read at
  least 193 ps of setup into the spare registers at SS and 9.1 ps of hold
  on the paths they launch at FF (inside the tree, which moves as a whole).
- The leaf search for other port registers accepts leaves within 38 ps of
  the mean in place of 30: ``u_feeder_b/cov_low[96]`` moves to
  ``clknet_4_13__leaf_u_feeder_b/cov_low_clk`` (+36.5 ps at SS in sign-off's
  run on the vt variant), 27 um away.

Two more starts of this version stopped on errors in the new lines
before any edit was written: a pin lookup that OpenSTA's database call
refused (a type error), and the buffer's name, which ``insert_buffer``
numbers (``eco_head_hold16077``); the script now takes the buffer's net
from the head pointer's D pin.

The ECO's log of this version: ``r11/eco_fix2_log.txt``.

That version (``make top-fix THREADS=14``; 89 hold buffers, 94 cells added
or changed, 101 nets rerouted; detailed route 434, 323, 319 and then 0
violations in 64 minutes) gave, in the command's timing checks
(``r11/signoff_top_fix2_timing.txt``): electrical and clocks pass (port
skew and clock slew within their limits at every corner), hold passes at
every corner (worst +2.8 ps at FF), and one setup miss, -37.1 ps at SS from
``mt_ready`` to the head pointer. The flow's final report had read
-25.1 ps there.

The cause: at SS the register nearest the mean clock arrival, from which
the port budgets count, is now ``u_ring/cfg_phi_lo[16]`` (mean 713.2 ps,
against 714.1 ps on the first run, whose nearest was a port-stage
register). Behind ``u_ring``'s gated copy clock it shares little of the
head pointer's clock path, so less of the derates' pessimism is taken back
on the path. The registers' arrivals themselves moved by less than 2.1 ps
except on the spare buffer's tree, which moved 23 to 35 ps earlier as
intended.

Threshold swaps on the head pointer's path
------------------------------------------

``make top-headvt`` (``flow/yabby_tsm/eco_head_vt.tcl``) swaps the three
RVT gates of the setup path to their SLVT twins, which move no cell and
change no wire, on the ``fix`` variant's database. Trials on that
database in sessions of one corner, like the command's (its layout, SPEF
and ``func.sdc``):

.. list-table::
   :header-rows: 1

   * - Swapped to SLVT
     - Head pointer setup at SS (ps)
     - Head pointer hold at FF (ps)
     - Slot flags setup at SS / hold at FF (ps)
   * - none
     - -37.1
     - +20.0
     - 9.6, 13.6 / 42.0, 41.3
   * - ``_2440_``, ``_2441_``
     - +14.5
     - +20.1
     - 62.2, 37.0 / 27.4, 36.0
   * - ``_2440_``, ``_2441_``, ``_2449_`` (chosen)
     - +33.3
     - +16.3
     - 61.7, 37.0 / 27.6, 36.0
   * - ``_2440_``, ``_2441_`` to LVT
     - -2.9
     - +20.0
     - 44.5, 27.7 / 33.0, 38.1
   * - ``_2440_``, ``_2441_``, ``input87``
     - not read
     - not read
     - 87.1, 58.6 / 20.6, 28.7

With the chosen swaps the trial read a worst setup slack of +1.4 ps at SS
and a worst hold slack of +2.8 ps at FF over the whole block. Sign-off
reads this variant from here on.

Whole sign-off run
------------------

``signoff run signoff/yabby_tsm.toml --record -j 14`` at commit 630f8f5 on
``make top-headvt``'s result (``r11/signoff_top_whole.txt``, about 42
minutes, DRC 2,472 s of it): **SIGNOFF PASS**, 29 checks pass, none open
and none fails (frozen, antenna, rebuilt, faults and record not
applicable; the record wrote 19 figures to ``signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Check
     - vt variant (r10)
     - After the ECOs
   * - setup
     - +3.9 ps
     - +1.4 ps at SS (``sb_data[57]`` to ``u_feeder_b/fifo_tail[57]``);
       output setup +15.8 ps; the head pointer +153.4 ps at TT
   * - hold
     - -4.5 ps at FF, 2 endpoints
     - +2.8 ps at FF, +5.8 ps at SS, +8.3 ps at TT
   * - port skew
     - 63.1 ps at SS (5 of 794), 44.57 ps at TT (2)
     - 41.8 ps at SS (``u_feeder_b/cov_low[96]``), 32.6 ps at TT, 40.4 ps
       at FF, against 44.4 ps
   * - clock slew at TT
     - 81.7 ps, 11 pins
     - 55.5 ps, against 60 ps
   * - slew at SS
     - 324.6 ps, 1 pin
     - within 320 ps
   * - others
     - pass
     - DRC, LVS, equivalence, gate-level simulation, crossings, bench,
       coverage, mutants (29 of 30 and 20 of 20 control), power 220.95 mW,
       IR drop 1.47% VDD and 1.85% VSS, levels and goals pass

The own checks on the same database and the rebuilt tile
(``r11/checks_routed.txt``) all pass: scan shift through both tile chains
and all 17 top chains, the scan-path proof, the four X runs, the targets
(top SLVT 11.68% of 33,460 cells, block 22.00%), the IR drop of tile plus
top (1.456% VDD, 1.626% VSS of 3%) and the port stage's proof.

Flat timing (``r11/flat_timing.txt``) fails func slow setup by 39.3 ps
(TNS -361.2 ps) on input ports: ``sb_data[57]`` and ``[59]`` and
``sa_data[77]`` into the feeders' FIFO tails, counted from flat timing's one
reference register for both levels, a register deep in ``u_tile6``'s gated
register-file clock; the top's own run reads +1.4 ps on the same path. The
path runs through a buffer and three HB4 delay cells named by the hold
repairs (``hold11527``, ``hold11528``, ``hold15449``, ``hold16149``); those
repairs work in the flow's two-corner view, which at the head pointer read
14 ps less hold than the command. Func fast, shift slow and shift fast
pass.
