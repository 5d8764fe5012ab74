The run that proves it
======================

``make signoff`` ran in a fresh clone with an empty build folder and
nothing on make's command line (``/var/cache/prove2/repo``, the project's
lock beside it). It first ran at commit 5d918e8, which sets the tile's
repairs 30% under the slew limit and lets the routed slew upsizing turn a
delay cell into a buffer. The tile's routed repair then stopped three
times in its ECO detailed route, so the ECO library changed three times on
the branch ``prove`` and each fix was pulled into the same clone
(``r14/prove_tile_eco_route.txt``). Every stage keeps its database while
its inputs' content is unchanged, so each start reran the tile's ECO and
what follows it, and nothing before it.

The tile's ECO route
--------------------

The routed repair (``flow/scripts/eco_hold.tcl``) resized 70 cells for
setup and added 17 delay cells for hold. In its own view setup
went from +2.05 ps to +12.08 ps and hold from +3.73 ps to +0.46 ps. It
found no net over 304 ps of slew, where the last build had the scan
enable's SE pins over the limit, so the repairs' 30% margin did its job.

.. list-table::
   :header-rows: 1

   * - Start (commit)
     - ECO route
     - Change for the next start
   * - 5d918e8
     - stopped with DRT-1231 at ``u_rf/g_register[62].g_used.held[2]``'s
       SI pin, a net that the repair did not touch
     - 05ab1be: on DRT-1231 the wires of the named nets are removed and
       the route runs again
   * - 05ab1be
     - the second route ended with 4 violations after 64 iterations: two
       shorts between ``pr_data[129]`` and the VDD strap on M3 at the
       tile's right edge, one short on M2 and one spacing violation
     - 1ce6926: the nets of the violation report lose their wires and the
       route runs again
   * - 1ce6926
     - the same 4 violations in each of three more routes (stopped by
       hand)
     - 116c0a2: where violations stay, every signal wire is removed and
       the block is routed again on its guides
   * - 116c0a2, d7c7e90
     - after the same retry, every signal wire removed and the whole tile
       routed again on its guides (26 minutes): the same 4 violations
     - 98bf927: a repair whose route is not clean is dropped, and the
       swaps' database stands; the ECO route retries only after DRT-1231
   * - 98bf927
     - the same 4 violations after the retry, the repair dropped
       (FLW-1019), setup +2.05 ps and hold +3.73 ps in the ECO's view
     - none

A scratch run of the repair, stopped before its route and counting the
nets without a wire after each step (``r14/tile_eco_diag.txt``), found the
cause. The setup repair's 70 threshold swaps were mostly not swaps. It
turned 65 delay cells (``HB4xp67_ASAP7_75t_R``) into ``BUFx4_ASAP7_75t_SL``,
a cell with other pins, which left 139 nets without a wire. The hold repair
then added 17 new delay cells, mostly on the same input paths near the
tile's right edge, and legalisation moved five of the changed buffers to
make room. One new delay cell (``hold7524``) landed beside the VDD strap on
M3 at x = 60.93 um, where the shorts are. A route of the whole tile on the
same guides left the same four violations, so the cells' places cause
them, and the tile keeps the swaps' database. The setup and hold repairs
also work against each other there. The next change is to keep the setup
repair from turning delay cells into buffers, and to keep new cells off
the strap's edge.

d7c7e90 also runs the tile's whole sign-off and its goals beside the top's
build, since the top needs only the tile's views and GDS. That saves the
tile's sign-off time on the path to the top's result. Its second make,
for the top's sign-off, built the failed tile ECO again in the fourth
start, so after this run the top's sign-off starts only when the first
make finished the top. The repair's fallback was also narrowed after the
run to a route that keeps violations (FLW-0970); any other error stops the
stage. On this build that is the path it took, so the tile's result
stands. Neither change has run in a ``make signoff`` yet.

The tile's result
-----------------

The tile's whole run inside ``make signoff`` passed every check but one:
electrical failed only because ``signoff/pending`` still held the row for
the SE pins' slew, and nothing failed under it. With the row removed
(83c8d67), ``make signoff-tile`` on the same databases gave SIGNOFF PASS
with 28 checks (``r14/prove_tile_signoff.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off tile (rebuild, f5eaaa1)
     - This build (98bf927)
   * - Setup at SS
     - +11.1 ps
     - +2.0 ps
   * - Hold at FF
     - +0.6 ps
     - +3.7 ps
   * - Worst SE pin slew at SS
     - under 320 ps
     - under 320 ps (332 and 407 ps in the two builds of the last session)
   * - Cell area
     - 5,800.2 um2
     - 5,809.4 um2
   * - Wire
     - 203,590 um
     - 202,890 um
   * - Power at TT
     - 18.334 mW
     - 18.323 mW

``make tile-goals`` fails, as it must. Setup at SS (+2.0 ps at
``u_in.beat[318]`` from ``pr_data[318]``) and hold at FF (+3.7 ps from
``u_in.beat[336]`` to ``u_in.side_a[336]``) miss their goals, and port
skew (15.0 ps at FF, 12.8 ps at SS) and shift-mode hold meet theirs.

The tile's input window
-----------------------

The tile's input paths leave little room between setup at SS and hold at
FF, and the routed repair cannot meet both goals there. The last build's
sign-off shows why. The port registers hang on the tree builder's register
tree, which reaches the mean arrival through a chain of 12 ``BUFx24``
delay buffers. The command's reference register sits in a gated tree
behind two clock gates.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - SS (ps)
     - FF (ps)
     - SS / FF
   * - Reference register (gated tree)
     - 463
     - 230
     - 2.0
   * - Port register (register tree)
     - 403
     - 277
     - 1.45
   * - Port register against the reference
     - -60
     - +47
     -

The delay chain's cells drive one short wire each and scale 1.45 times
from FF to SS, while the gated trees, with their ``ICGx1`` cells and long
wires, scale 2.0 times. The port registers are therefore early at SS,
which costs input setup, and late at FF, which costs input hold. Together
that takes about 107 ps from the window of every input path. The flow's
hold repair then fills the window with delay cells (483 hold buffers at
global route in this build), and each costs about twice its FF delay at
SS.

A trial of the tree builder's ``-delay_buffer_derate`` at 0.75 and 0.90
(scratch builds from this run's placed tile) gave the same 48 delay
buffers as the default, so the setting does not act on this balance. A
fix would build the port registers' branch from cells that scale like the
gated trees, or balance it at both corners after the tree is built. That
is listed open.

The top in the same run
-----------------------

The top's build started beside the tile's sign-off. Its detailed route
ended clean (violations after iterations 0 to 6: 10,605, 1,091, 547, 11,
7, 7, 0). The threshold-swap ECO made 367 swaps. The fix ECO moved no
port register (four had no leaf near the mean), gave two early port
registers clock buffers of their own, and added 191 hold buffers. In its
own view it ended at setup +19.57 ps and hold +0.75 ps, where the head
pointer's hold (+0.7 ps) stays because setup leaves no room. Its slew
step found nets into the tiles' ``scan_in[1]`` and ``test_mode`` pins at up
to 1,189 ps, already driven by the strongest buffer, which the tiles'
views do not limit. The fix ECO was still routing when this record was
written, so the top has no sign-off result from this run.
