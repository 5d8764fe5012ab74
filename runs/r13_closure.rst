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
