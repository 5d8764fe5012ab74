Closure that repeats
====================

The signed-off top of the last session was not a property of the committed
files. It was built with thread counts given on make's command line, its
detailed route had come out differently on the machine before, its ECO
scripts changed cells named from one database, and its margins were thin.
This record covers the changes that make ``make signoff`` rebuild the
signed-off result from a clean clone, and the runs that tested them.

Thread counts
-------------

Every flow stage of both levels now runs at 8 threads, fixed in the
Makefile (commit a4e9e27). ``THREADS`` or ``NUM_CORES`` from make's command
line or the environment stops make with an error, and the count is part of
each stage's inputs, so a change reruns the stages.

Route repeatability
-------------------

``make top-route-repeat`` (commit 7cc3828) copies the top's global-route
database into two work folders, runs the flow's detailed route in each at
the fixed 8 threads, writes both routed databases as DEF, and compares the
violations after each iteration, the wire length, the via count and a
hash of the DEF. We ran it on the global-route database of the last
session's rebuild, which had been routed at 10 threads
(``r13/route_repeat.txt``).

.. list-table::
   :header-rows: 1

   * - Route
     - Violations after iterations 0 to 7
     - Wire (um)
     - Database hash (flow log)
   * - rebuild, 10 threads
     - 11,566 1,856 1,256 129 36 7 7 0
     - 699,826
     - 60b06dbaaa348c1a32a3
   * - first, 8 threads
     - the same
     - 699,826
     - 60b06dbaaa348c1a32a3
   * - second, 8 threads
     - the same
     - 699,826
     - 60b06dbaaa348c1a32a3

The router repeats to the last bit on one machine, at 8 threads as at 10,
so the difference from the fifth pass (11,485 violations after the first
iteration on the machine before) lies in its inputs or the machine, not in
the router's settings. We cannot say which: the fifth pass's stage
databases were compared by their counts, never by hash, and that machine is
gone. The flow's logs end with a hash of each stage's database, and
``scripts/stage_hashes.sh`` lists them for both levels
(``r13/stage_hashes_rebuild.txt`` for the last rebuild). The next machine
can then name the first stage that differs. The comparison fails on its bad
input (``REPEAT_CORRUPT=def``).

Port budgets as the command reads them
--------------------------------------

The SDC of each mode counts the port budgets from the register nearest the
mean clock arrival (``at_mean_arrival``), which the command picks afresh in
each session of one corner, with its parasitics read first. The flow's
sessions read the stage's SDC before its parasitics, so the register is
picked from arrivals without wires, and OpenSTA keeps the first reference
pin that a budget gets, so later stages carried it forward. On the routed
top that was ``u_ctrl/tile_gate[10]``, 13.7 ps early at SS and 13.5 ps early
at FF against the command's ``u_feeder_a/store_cov[21]`` and
``u_feeder_a/live_head[2][2]``. The flow read every input 14 ps better for
setup and 14 ps worse for hold than the command, and added delay cells on
input paths that then cost setup at SS.

``flow/scripts/port_budgets.tcl`` (commit 8df1ff6) finds the register that
a one-corner session would pick, at each corner, and moves each budget by
the arrival difference: late budgets at SS, early ones at FF. The flow's
repair after the tree, the top's port-margin repairs and every ECO session
use it and put the budgets back before they write their SDC. In a session
with both corners on the last signed-off top, every port group then reads
as the command's whole run does, to within 0.01 ps (``r13/port_budgets.txt``):

.. list-table::
   :header-rows: 1

   * - Path
     - Flow before
     - Flow after
     - Command
   * - ``mt_ready`` to the head pointer, setup SS / hold FF
     - +37.63 / +6.00
     - +23.92 / +19.48
     - +23.919 / +19.481
   * - ``sb_data[57]``, setup SS
     - +17.34
     - +3.63
     - +3.635
   * - ``mt_data[126]``, setup SS
     - +11.04
     - +24.75
     - +24.753
   * - ``mt_data[80]``, hold FF
     - +95.34
     - +81.86
     - +81.856

ECOs without named cells
------------------------

The ECO stages now choose their cells from the database that they load
(commits 8df1ff6, 6cdefcb). The top's chain is:

- ``top-vt``: threshold swaps by timing, aiming at setup +12 ps and hold
  +7 ps, 2 ps over the goals.
- ``top-fix``: port registers more than 36 ps off the mean arrival at
  either corner move to the leaf of the same clock root within 30 um, then
  60 um, whose registers sit nearest the mean, with the registers of their
  module on the same leaf. Late registers behind a clock gate with no such
  leaf move the gate ahead of the buffer that drives it, if no port
  register behind it then falls more than 36 ps early. Early registers get
  clock buffers of their own. Long leaves are split, then the flow's slew,
  hold and setup repairs run, and the changed nets are routed again. The
  closing steps are in ``flow/scripts/eco_lib.tcl``.
- ``top-swap``: the threshold swaps again, in place of the named swaps of
  ``eco_head_vt.tcl``.

The tile's ECO swaps thresholds up to 12 ps of setup, then runs a routed
hold repair (``flow/scripts/eco_hold.tcl``), since its shortest paths run
from a flop straight into the next scan flop's SI with no buffer to swap.
``make tile-goals`` and ``make top-goals`` read setup, hold and port skew
in one-corner sessions of both modes and fail when a goal is missed; their
bad input (``ECO_GOALS_CORRUPT=setup``) fails.

The trials that ``make signoff`` does not use left the flow at commit
7cc3828: ``make top-eco`` with ``eco.tcl`` and ``eco_shift.tcl``,
``eco_route.tcl`` with its test driver, and ``leaf_split_trial.tcl``. Their
records stay in ``r08_third_pass.rst`` to ``r11_fix_eco.rst``; the scripts
last stood at a4e9e27.

Trials on the last rebuild's databases
--------------------------------------

Both ECO chains were first run on copies of the last rebuild's routed
databases before their ECOs, in scratch folders, with the flow's SPEF (not
sign-off runs).

The tile (``r13/eco_tile_trial.txt``): 53 swaps, then 24 hold buffers,
routed with no violations. The goals read setup +12.1 ps at SS, hold
+6.3 ps at FF and port skew 14.3 ps, where the tile had signed off with
+11.1 ps, +0.6 ps and 8.7 ps.

The top (``r13/eco_top_trial.txt``, ECO scripts at 6041d7f): the swaps of
``top-vt`` took setup from -11.6 ps to +20.6 ps in the flow's view. In
``top-fix`` one port register moved to a leaf near the mean, the two late
gated trees (the spare buffer's and ``cov_low``) moved one buffer earlier,
the two early ``fifo_count`` registers got two clock buffers of their own,
93 drivers were upsized for slew, and 155 hold buffers went in, routed with
no violations. The goal sessions then read:

.. list-table::
   :header-rows: 1

   * - Goal
     - Trial
     - Signed off at ea52a77
   * - Setup at SS, at least +10 ps
     - +20.4 ps
     - +3.6 ps
   * - Hold at FF, at least +5 ps
     - -5.0 ps (head pointer from ``mt_ready``)
     - +2.7 ps
   * - Port skew, at most 40 ps
     - 32.0 ps at SS, 40.9 ps at FF (``u_core_rst_sync/stage3``)
     - 43.3 ps at SS, 40.4 ps at FF

Three faults of the first versions were found on the way and fixed: a
second reach of 60 um moved the reset synchronizer onto a far leaf and left
it 47 ps late at FF; the flow's slew repair on a routed database reads wire
load models, and it put 45 buffers on long result wires that then read up
to 700 ps of slew (now the SPEF's violators are upsized instead); and a
move of two synchronizer stages without the middle one cost 80 ps of hold
(a moved register now takes the registers of its module on the same leaf
with it). The hold repair gives up on the head pointer, whose setup it
reads too low for a buffer; the fix stage now puts one SLVT buffer ahead of
such an endpoint where 22 ps of setup remain. A second trial at f76f32a,
from the same ``vt`` database, put that buffer ahead of the head pointer
(-2.1 ps to +6.0 ps of hold before routing, 14.4 ps of setup), and after
routing and the swaps the goal sessions read setup +20.3 ps at SS, hold
+7.1 ps at FF in both modes, and port skew 32.0 ps at SS and 40.9 ps at FF,
where the reset synchronizer (``u_core_rst_sync/stage3``) misses the goal by
0.9 ps and stays within the command's 44.4 ps. No leaf within 30 um sits
nearer the mean for it.

The runs of make signoff
------------------------

A clean clone at 8511a3a in an empty build folder ran ``make signoff`` from
23:56 UTC. The tile's whole run failed electrical, with the scan enable's SE
pins at 332 ps of slew at SS against 320, and ``make tile-goals`` read
setup +6.6 ps on ``rs_ready`` (``r13/prove_first_tile.txt``). We stopped it
there, added slew and setup repair to the tile's ECO, pulled to 776a38d and
ran ``make signoff`` again in the same folder. Every tile stage before the
ECO kept its inputs and was not rerun; the stage hashes show that the
tile's databases up to placement equal those of the last rebuild.

The tile's second whole run again failed electrical alone, now at 407 ps on
the test enable's SE pins: the slew repair of the ECO had read wire load
models (``r13/prove_second_tile.txt``). Setup was +11.1 ps and hold +1.1 ps.
The top's global-route stage then stopped in its hook, because a stage that
reads its SDC as the flow wrote it out has none of the helper's procedures
(``r13/prove_second_top.txt``). That is fixed, and a global route of the
same clock-tree database ran through the hook, but no build of the changed
flow reached the top's detailed route in this session.

What is left
------------

- The tile's test-control trees need the slew repair after global route
  that the top's have; upsizing their drivers on the routed tile reached only
  334 ps in a trial. A scratch build of the tile with ``SLEW_MARGIN=30`` on
  make's command line (``make tile-eco BUILD=build/eco_test/tsb``, scripts at
  the last commit of this session) repaired 4 nets with 7 buffers at global
  route, and its ECO then found no net over 304 ps as the flow reads it,
  but the ECO's setup repair (70 threshold swaps) left hold at +0.46 ps, and
  no sign-off run judged its slew. This run also exercised the shared slew
  list of the ECO library, which the threshold swaps and the upsizing now
  read.
- ``rs_ready`` leaves 12.2 ps between the tile's setup and hold, where the
  goals need 15 ps; its budget or its capture clock must give.
- The reset synchronizer's port skew at FF (40.9 ps in the trial) needs
  its own clock branch or a place nearer the tree's mean; the head
  pointer's hold is to be confirmed on the next full build.
- The new tile views (``r13_tile_views.rst``) and the ECO changes after
  776a38d go into the next build, which must start from a clean clone.
