Top level: global-route capacity, clock trees and routing
=========================================================

Global route over the tiles
---------------------------

The top's global route of placement 5 had not converged (record
"Top level: merged-track port stage"): the router saw two or three M6 tracks
in a cell over the tiles, against nine that the track grid gives. The router's
capacity map (``dbGCellGrid``) after one pass showed why. Over every tile, and
nowhere else, five of the nine M6 tracks were taken before any net was routed,
even over tile 0, which only 43 nets cross:

.. code-block:: text

   M6 at x = 31 um (tile 0), cells from y = 10 to 90 um:  9/5 9/5 9/5 9/5 9/5 9/5 8/7   (capacity/usage)
   M6 at x = 300 um (feeder band):                         9/2 9/3 9/8 9/4 9/5 9/2 8/4

The router halves the capacity of a layer wherever the layer below is blocked
by a macro, if the layer's default via is wider than 0.8 of its track pitch,
to leave room for fat vias. ASAP7's VIA67 is 0.054 um wide on M6 against a
pitch of 0.064 um (0.84), so M6 lost half its tracks over all eight tiles,
where no via can land on the tile's M5 anyway. Neither the PDN (5.4% of M6
over a tile) nor the layer adjustments explained it: with both taken out the
five tracks stayed blocked.

The router takes its default vias from the ``OR_DEFAULT`` property when any
via has it, so ``flow/yabby_tsm/grt.tcl`` marks every via except VIA67 while
``global_route`` runs, and M6 then has no default via. The kit has one via for
each pair of layers, so no via choice changes. The marks come off after each
run: with them left on, the antenna checker, which builds its wires from the
default vias, crashed on M6 (SIGSEGV in ``dbTechVia::getTopLayer``).

.. list-table:: Global route of the same tree (placement 5)
   :header-rows: 1

   * - Run
     - M6 resources
     - Overflow
     - Run time
   * - Before (stopped at iteration 28)
     - 1,475,059
     - 3,981 cells at iteration 15
     - over 60 min
   * - M6 without a default via
     - 2,516,671
     - 0, M6 28% used
     - 1 min 18 s

The cut count of review finding R3 (730 nets cross the middle of tile 4,
33% of its free M6 tracks) now agrees with the router.

Clock trees
-----------

The first tree put the 52 clock gates on the macro tree with the tiles, so the
gated registers were about 250 ps ahead of the ungated ones, and
``-balance_levels`` did not change that. The top now builds its tree without
macros: the SRAM and tile clock pins come off the net before the tree is
built. After it, each SRAM joins the leaf of its nearest ungated flop, and the
tiles hang on a spine from a buffer at the ``clk`` port, with one buffer in
each channel. Buffers ahead of the register tree and of each tile's tap then
bring each tile's registers (pin arrival plus the mean of the slow view's
clock-tree paths, 380.7 ps) within half a buffer of the top's mean register
arrival (``flow/yabby_tsm/post_cts.tcl``).

A trial from placement 5 (trial 9, old port stage) gave:

.. code-block:: text

   [INFO FLW-0959] 12 alignment buffers ahead of the top's tree
   [INFO FLW-0960] 22 delay buffers ahead of the tiles' taps
   [INFO FLW-0958] Clock arrival: registers 656.1 to 852.1, mean 746.5 ps; tile registers 733.6 to 767.1 ps

Its post-tree repair ended at +0.3 ps setup and -10.9 ps hold, both on
``mt_ready``: the enable of the port stage's spare-entry clock gate was timed
against the gate's clock, 193 ps ahead of the reference register, with a gate
setup time of 109 ps at SS, while hold into ``spare_valid`` needed about
106 ps at FF. After global route, setup was -7.4 ps at that enable. The port
stage's data registers therefore load through enables now (RTL change of
commit 84965aa, top bench 16 of 16).

With the enables, the tree reached the stage's 254 registers through long
wires, up to 955 ps against a mean of 740 ps, and the same leaf clocked
``u_a_port_rst``, which launches ``sa_ready`` (-68.6 ps). The stage's leaf
buffers now hang on the tile spine's buffer in the stage's channel, behind
delay buffers up to the registers' mean.

The legalizer's ``check_placement`` stopped with a vector range error
(550 >= 549) once the port-stage region's group held the new cells; it passes
on the same placement with the group emptied, so the group is emptied before
each check and refilled from the box before each legalization.

First pass of the top
---------------------

Placement 6 is the first with the port stage's enables (RTL 84965aa) and
ends at -51.9 ps, on the functional path from ``u_mt_stage/out_data[73]``,
the last flop of scan chain 15, to ``scan_out[15]``; the repair after the
tree closes it. The figures below are the flow's own, with estimated
parasitics after the tree and global-route parasitics after global route.

.. code-block:: text

   [INFO FLW-0959] 14 alignment buffers ahead of the top's tree
   [INFO FLW-0962] Port stage: 256 registers on 11 leaf buffers, 13 buffers from the spine, at 735.2 ps
   [INFO FLW-0960] 18 delay buffers ahead of the tiles' taps
   [INFO FLW-0958] Clock arrival: registers 664.1 to 884.7, mean 737.6 ps; tile registers 726.7 to 748.3 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Overflow
   * - Placement 6
     - -51.9
     - -39.2 (FF)
     - \-
     - \-
   * - Clock tree, after repair
     - -0.9 (``sa_ready``)
     - -46.0
     - -930.8
     - \-
   * - Global route, after repair
     - +9.1
     - -60.2
     - -3,501.7
     - 0

Timed again on the global-route database (a separate OpenSTA session with
global-route parasitics), 217 endpoints miss hold, TNS -2,973 ps, every one
at the port stage's registers, on paths from ``mt_ready``: at SS the stage's clock was aligned to the registers' mean,
but the spine's first hop from the port to tile 4 is a long wire (119 ps at
FF), and wire delay shrinks less from SS to FF than buffer delay does, so at
FF the stage was clocked 127 ps after the reference register of the port
budgets. The same paths hold the worst setup slack (+9.1 ps), because
``mt_ready`` arrives at half the period and fans out to 256 enables, so the
repair has no room to add delay. A trial (trial 10) fed the stage from the
register tree's root through repeaters every 60 um instead of from the
spine: hold after the tree improved from -46.0 to -26.0 ps (TNS -930.8 to
-102.6), while ``sa_ready`` fell to -11.2 ps. That is not enough either;
the window closes because ``mt_ready`` reaches 256 registers combinationally
within half a cycle. A registered ``mt_ready`` cannot keep the stream rule
(a record that is not taken must be offered again in the next cycle); a
candidate on branch ``next-pass-mt-ready`` sends ``mt_ready`` to the
``mt_valid`` register only, at one record every two cycles, and passes the
top bench. That is an RTL change for the next pass.

Antenna repair after global route ran for over 16 minutes without finishing
and was stopped. The kit has no antenna rules and no diode cell, and the
sign-off antenna check does not apply, so the top skips it. After detailed
route each antenna check took about 15 minutes and found no violation, so
the top's route settings skip the repair there too.

Detailed route, fill and GDS
----------------------------

The detailed router ended with no violations after the sixth iteration
(11,378 after the first), in 2 h 11 min on 8 threads, with 676,903 um of wire
(M6 carries most of it) and 323,877 vias. Its antenna checks found no
violation but took about 15 minutes each. The filler step then stopped with
the legalizer's vector range error, because the port-stage group still had
its members; they were removed from ``5_2_route.odb`` by hand (1,367 of
them, the step that ``flow/yabby_tsm/post_grt.tcl`` now takes), and fill, the
final report and the GDS ran from there. The GDS holds the tiles' ECO GDS
(``ADDITIONAL_GDS``) and leaves the SRAMs empty, as the kit ships them.

The flow's final report, with parasitics from the flow's extraction:

.. code-block:: text

   wns max -45.13            (mt_ready to u_mt_stage/out_data[7], setup at SS)
   tns max -1111.59
   -69.41   slack (VIOLATED) (mt_ready to u_mt_stage/out_data[84], hold at FF)

Both worst paths are the port stage's paths from ``mt_ready`` (finding P4).

Sign-off checks of the routed top
---------------------------------

The command ran eleven of its checks on this database (``--only placement,
macros,routing,parasitics,slack,clocks,electrical,sdc,constrained,
exceptions,levels``, 10 minutes; excerpt in ``r6/signoff_top_timing.txt``).
Placement, parasitics, macros, routing, sdc, constrained and exceptions
pass. The misses:

.. code-block:: text

   fail setup/func/SS: -0.036731 ns, mt_ready to u_mt_stage/out_data[7]$_DFFE_PP_/D; 48 of 17006 endpoints miss
   fail output_setup/func/SS: -0.006479 ns, u_a_port_rst/rst_n_local$_DFF_P_/QN to sa_ready
   fail hold/func/FF: -0.0684 ns, mt_ready to u_mt_stage/out_data[84]$_DFFE_PP_/D; 415 of 16961 endpoints miss
   fail port_skew/func/SS/clk: 0.15055 ns (at most 0.04444), u_a_port_rst/rst_n_local$_DFF_P_/CLK at 0.8308, mean 0.6802
   fail slew/func/TT: 135.53 ps (at most 60), u_mt_stage/out_data[126]$_DFFE_PP_/CLK; 50 of 6521 pins over
   fail slew/func/SS: 6613 pins over; worst u_distrib/pr_data_west[299]$_DFF_P_/SE 225.3 ns (at most 0.32)

The timing misses are finding P4. The port skew comes from the side-A
port's reset copy, which still hangs on a late leaf, and the clock slew from
the port stage's leaves behind the delay chain. The electrical miss is the
``scan_en`` net: the flow's SDC holds it by case analysis, so no repair step
buffered its 6,577 loads. The next pass needs a buffer tree on it, the
reset copy on a leaf near the mean, and the port stage's change.

Flat timing (``scripts/flat_timing.tcl``, functional mode, slow and fast)
ran once on this database, with the top's parasitics from those checks and
the tile's from its whole run. It needed two fixes first (the command names
its SPEF files by corner tag, and ``get_full_name`` takes one object), and
then both corners stopped before timing, as the script requires:

.. code-block:: text

   Found 2766 unannotated drivers.
   FAIL: 2766 drivers without parasitics

Which drivers lack parasitics has not been found yet. The rest of the whole
run (function, equiv, rtl, structure, crossings, grid, power, ir, drc, lvs
and the others) and the IR drop of tile plus top have not run on this
database yet.

.. image:: pictures/yabby_tsm_final.png
   :width: 700
