Design review findings
======================

The plan was reviewed before design work, and a second review of the plan
followed. Each finding below has the case that fails, its severity, the fix
that is now in the specification, and the test or run that covers it. The
bench cases of R1, R2, R4 to R8 and S1, S3 to S5 run in the testbenches, and
the schedule check of R1 runs in CI.

The runs for S2 and S6 are the IR checks of the two whole sign-off runs. The
top's run counts each tile copy with the 18.33 mW of the tile's own run, and
the tile's run is fed only where the top's M6 straps cross its M5 straps. Both
pass on the signed-off databases (top at commit ea52a77). R3's budget holds,
since global route has used at most 29.9% of M6 with no overflow on all five
routed passes of the top and on its rebuild (run records "Top level:
global-route capacity, clock trees and routing" and "Rebuild on a new machine,
flat timing from the top's own registers").

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Five pivots in series, each a table look-up and three dependent
       multiplies, make one pair take 40 to 70 cycles. One pair at a time
       gives 163 pairs per 1000 cycles against 253 needed.
     - serious
     - Modulo schedule with interval ``ceil(141 / LANES)`` and several pairs
       in flight, each with its own working set. The input register is
       released when its pair starts.
     - Tile bench ``FIGURE pair_interval`` against the locked goal. The
       schedule script checks ``LANES`` 6 to 10 and is seen to fail on a
       corrupted schedule.
   * - R2
     - A dense window (256 segments a side, 3,040 pairs) with LOAD before
       PAIR gives 250 pairs per 1000 cycles, under the 253 needed, while a
       figure counted inside one window still passes.
     - serious
     - PAIR overlaps LOAD bin by bin, the next LOAD overlaps DRAIN, and the
       throughput is measured over three windows with the gaps.
     - Top workload ``FIGURE pairs_per_kcycle`` over three dense windows.
   * - R3
     - About 830 wires cross the centre's east cut, and over the tiles and
       SRAM row only M6 runs east-west. The plan's "under half the tracks"
       did not hold.
     - serious
     - Budget of 60% of the free horizontal tracks after straps at every cut,
       counted from the layout. M4 in the feeder bands, sparser M6 straps
       over the buses or a three-beat pair bus are the remedies.
     - Track count at each cut and the top's global-route congestion map,
       committed with the first top placement.
   * - R4
     - An empty side-A window gives no merged record and no ``mt_last``, so
       downstream falls a window behind. A core reset in DRAIN does the same.
     - serious
     - Every merged window ends with a trailer carrying ``mt_last``, an empty
       one too.
     - Top bench: empty side-A, empty side-B and both empty windows, and a
       core reset in DRAIN.
   * - R5
     - The kit's ``fakeram_256x128`` model ORs each write into the old word
       and ``fakeram7_64x28`` has only a stub, so rewritten stores hold the
       OR of two segments.
     - serious
     - Own behavioural models of both macros that overwrite, used in RTL and
       netlist runs. Read data is registered in the cycle it arrives.
     - Top bench windows that rewrite every store and table entry, and a
       table entry improved twice in one window.
   * - R6
     - A toggle crossing lets the parity of ring updates decide whether a
       core reset alone reloads the configuration.
     - serious
     - Four-phase request and acknowledge. The core asks for the held
       configuration after its own reset, and the ring raises a fresh request
       after its reset.
     - Top bench: core reset after an even and an odd number of ring updates,
       ring reset alone mid-window, ring update during a core reset.
   * - R7
     - A core reset alone with the sides a window and some beats apart
       leaves the feeders misaligned, and every later pair mixes windows.
     - serious
     - Window numbers in every record. After a core reset each feeder
       discards up to the end of the next trailer, and the older side's
       window is discarded.
     - Top bench: core reset with the sides a window apart, and unequal
       window numbers.
   * - R8
     - A saturated sum of two positive-definite covariances gives a negative
       pivot, and the chi-square goes negative or zero and wins the table.
     - serious
     - A pivot at or below the floor of 32 forces the chi-square to 65535.
     - Tile bench: saturated sums, a zero pivot and nearly singular sums.
   * - R9
     - 0.13 um2 a cell leaves out the scan flops and working sets, so the
       tile would sit at 64 to 68% utilization.
     - minor
     - Tile sized from the first synthesis with the operand store and scan
       flops, outline frozen after it.
     - First synthesis cell and area count, and the floorplan utilization.
   * - R10
     - The floorplan drawing showed two rows of SRAMs, 168 um in a die
       about 129 um tall.
     - minor
     - One row of upright SRAMs with shared pin channels.
     - The floorplan script and its committed picture.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The configuration is taken when the next window's LOAD starts, while
       the last pairs of the previous window are still in the tiles. With one
       static gate, a pending ring update to a lower gate rejects a pair of
       the old window that should match.
     - serious
     - The gate taken at LOAD start waits in a second register and reaches
       ``cfg_gate`` only at the window's PAIR start, after the previous
       DRAIN, when every tile is empty.
     - Top bench: a lower gate arriving while the previous window's last
       pairs are in flight.
   * - S2
     - The top-level IR run sees no current for the eight tiles, because a
       timing abstract carries no power.
     - serious
     - The top takes each tile's power from the tile's own sign-off run, the
       default of the sign-off command for a hardened block, whose check of
       the levels fails when that run is missing.
     - Top IR run with the tiles' power.
   * - S3
     - The bin is computed after the step, so two segments sent in angle
       order can arrive in reverse bin order, and the second is lost.
     - serious
     - Per-bin linked lists through the record bits that the window number
       used, with the list head in the bin index. A bin closes when the
       highest raw bin is two past it, or at the trailer. A segment that
       still lands in a closed bin is dropped and counted.
     - Top bench: segments stepped across a bin edge, and one far out of
       order that is dropped and counted.
   * - S4
     - After a core reset the first window can start before the
       configuration handshake has brought the programmed values.
     - serious
     - After a core reset the ready outputs stay low until the handshake has
       completed. A ring held in reset therefore holds off both streams.
     - Top bench: core reset with the ring held in reset.
   * - S5
     - A merged record has no window or side-A index, so after a core reset
       during DRAIN the receiver assigns the next window's records to the
       wrong segments.
     - serious
     - A ``first`` bit marks the first beat of every window, a lone trailer
       included. The receiver drops an unfinished window when it sees it.
     - Top bench: core reset in DRAIN followed by a new window, checked by a
       receiver that follows the rule.
   * - S6
     - The drop along the tile's M5 straps between the top's M6 straps is
       counted at neither level when the tile's whole M5 straps are its
       sources.
     - serious
     - The M6 strap positions over the tiles are fixed in both floorplans,
       and the tile's IR run is fed only where those straps cross M5.
     - Tile IR run with those sources, rerun when the M6 pitch changes.

Review of the merged-track port stage
-------------------------------------

The port stage added between the egress and the ``mt_`` pins was reviewed on
its own, with cases worked through and simulated against the egress, the
stage and the reset logic as the top connects them. Order, the ``first``
bit, the trailer, back-pressure (four records held against a low
``mt_ready``), one record a cycle with ``mt_ready`` high, and a core reset
with records in either queue or on the port gave no fault.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A trailer on the port at the edge where a core reset takes effect:
       ``mt_valid`` drops in that cycle but ``mt_last`` stays high, against
       the interface's rule that ``mt_last`` is low whenever ``mt_valid`` is.
     - minor
     - ``mt_last`` is the stage's last bit gated by ``mt_valid``.
     - Top bench, ``core_reset`` (both seeds). A trailer is held on the port
       until the reset takes effect, one is taken at the last edge before
       it, and one waits in the stage, with ``mt_last`` checked in every
       cycle. With the gate by ``mt_valid`` removed, both runs fail.
   * - P2
     - The specification placed the stage at both ends of the channel, while
       the floorplan fences it into the north end only.
     - minor
     - The specification now gives the one box at the north end.
     - Floorplan check and run record of placement 5.
   * - P3
     - DRAIN now ends when the trailer leaves the egress, while up to two
       entries still wait in the port stage. Nothing depends on the later
       moment, but the documents said DRAIN ends when the trailer is sent.
     - minor
     - The specification says when DRAIN ends and what the stage may still
       hold.
     - The documents, and the top bench's core-reset runs.
   * - P4
     - ``mt_ready`` arrives half a cycle into the period and reaches the
       stage's 256 load enables through logic, so the same paths need delay
       for hold at FF and have almost none to give at SS. On the first pass
       they end at +9.1 ps setup and -60.2 ps hold after global route.
     - major
     - A registered ``mt_ready`` cannot keep the stream rule, because a
       record that is not taken must be offered again in the very next
       cycle. The stage now holds its records in two slots, and a registered
       head pointer selects the one on the port. ``mt_ready`` reaches three
       flops (the head pointer and the two slot flags) and no data enable,
       and the full rate of one record a cycle is kept. The top's layout
       had to be rerun for it.
     - Port-equivalence proof against the stage before the change (``make
       check-mt-stage``), and the top bench (16 of 16, 310.9 pairs per 1000
       cycles, workload end unchanged at 26146 ns). The first pass is in the
       run record "Top level: global-route capacity, clock trees and
       routing". On the signed-off top the paths from ``mt_ready`` pass
       with +23.9 ps of setup at SS and +19.5 ps of hold at FF (whole run
       at commit ea52a77).

Review of the build's repeatability
-----------------------------------

A rebuild of the released files on another machine gave a top that signed
off with different margins, and its ECO scripts only worked because every
cell they named still existed. The build was reviewed for what makes a
database depend on more than the committed files.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The signed-off top was built with 10, 4, 14 and 8 threads given on
       make's command line, while ``make signoff`` builds every stage at 8.
       A rebuild by the documented command is therefore not the signed-off
       build.
     - major
     - The Makefile fixes every stage at 8 threads, stops when ``THREADS``
       or ``NUM_CORES`` comes from outside, and counts the thread count
       among each stage's inputs.
     - ``make signoff`` from a clean clone with nothing on the command line.
       The top's detailed route gave the same database at 8 and at 10
       threads (run record "Closure that repeats").
   * - B2
     - The top's detailed route gave 11,566 violations after its first
       iteration on one machine and 11,485 on another, from stages whose
       counts were equal, so every later figure moved by up to 2.2 ps.
     - major
     - None in the router's settings. Two routes from one global-route
       database at 8 threads, and the earlier one at 10, are identical to
       the last bit, so the router repeats on one machine. The flow's logs
       give each stage database's hash, and ``scripts/stage_hashes.sh``
       records them, so that the first stage that differs on the next
       machine can be found.
     - ``make top-route-repeat`` (violations after each iteration, wire
       length and a hash of the routed DEF; its bad input fails), and the
       recorded stage hashes.
   * - B3
     - The ECO scripts changed cells named from one database
       (``u_mt_stage/_2440_``, ``u_collect/place9035``, the clock leaves
       ``clknet_leaf_36_clk_regs`` and others). On a rebuild the names
       could point at other cells or at none.
     - major
     - Every ECO stage chooses its cells by timing queries on the database
       that it loads, with the port budgets at the command's references,
       and the named edits are gone. The trials that ``make signoff`` does
       not use left the flow.
     - ``make tile-goals`` and ``make top-goals`` after the ECOs, which
       fail when a goal is missed, and ``make signoff``.
   * - B4
     - The top signed off with setup +3.6 ps at SS, hold +2.7 ps at FF and
       port skew 43.3 ps against 44.4 ps, while a rebuild moved figures by
       up to 2.2 ps. The flow's sessions picked the port budgets' reference
       register before the parasitics were read and carried it forward, so
       they read input hold about 14 ps low and added delay cells that then
       cost input setup at SS.
     - major
     - The flow's repairs and the ECOs move each port budget to the
       register that the command picks at each corner
       (``flow/scripts/port_budgets.tcl``). The ECOs aim 2 ps over the
       goals of setup +10 ps, hold +5 ps and port skew 40 ps, and the
       routed ECO moves port registers that are off the mean.
     - The two-corner session against the command's run on every port
       group (``runs/r13/port_budgets.txt``), ``make tile-goals`` and
       ``make top-goals``, and the whole runs of ``make signoff``.
   * - B5
     - The tile's routed repair stopped its detailed route on a pin without
       access point, and rerouting it, the nets in its violations or the
       whole tile left the same four violations at the VDD strap on M3.
       ``make signoff`` from a clean clone stopped there four times.
     - major
     - On DRT-1231 the ECO route removes the named nets' wires and routes
       once more. A tile repair whose route is not clean is dropped, and
       the threshold swaps' database stands, with a warning.
     - ``make signoff`` from a clean clone (run record "The run that proves
       it"), where the tile then signed off, and ``make tile-goals``, which
       reports the margins that the dropped repair would have given.

Review of the hand-off views
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Only the tile's LEF and Liberty were built, the block's constraints
       sourced a helper file of the sign-off tool, and nothing compared the
       views with each other or with sign-off. A chip team could not place
       and time the block from what it received.
     - major
     - ``make views`` writes GDS, LEF, netlist, SPEF, Liberty at SS, TT and
       FF (one corner a session) and a standalone SDC for each mode and
       corner for both levels. The port delays are numbers at each corner.
     - ``make check-views`` compares the port lists of LEF, Liberty,
       netlist and SDC and the tile's cell in the top's GDS, and fails on
       each of its bad inputs. ``make views-compare`` gives the error of
       each Liberty against sign-off by port group (run record "Hand-off
       views of both levels"), which the integration notes state.
