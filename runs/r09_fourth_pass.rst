Tile rebuilt on a new machine, and the top's fourth pass
=======================================================

Tile rebuilt from the repository
--------------------------------

The build folder of the earlier passes was gone, so the tile was built again
from the committed files (commit 589d775, RTL b8a353a) with ``make
tile-abstract THREADS=8``: synthesis, layout, ECO, GDS and the three timing
views in 1 h 54 min. The whole sign-off run without
``--record`` then gave SIGNOFF PASS with all 28 checks, and its record check
found every recorded figure equal (setup +11.1 ps at SS, hold +0.6 ps at FF,
5,800.2 um2 of cells, 18.33 mW). Excerpt: ``r9/signoff_tile_rebuilt.txt``.

Flow changes for the fourth pass
--------------------------------

Commit d4d5512, RTL unchanged at 7679f88. Each change answers one of the
third pass's misses (``r08_third_pass.rst``).

.. list-table::
   :header-rows: 1

   * - Third pass
     - Change
   * - Setup -54.6 ps from ``scan_in[14]`` and ``[15]`` into ``u_tile7``
     - ``scan_chains.tcl`` removes only the buffers that split a net over the
       fanout limit of 24 (213 on 118 nets); the other 122 new buffers, most
       of them on long wires, stay. ``func.sdc`` times no setup from the scan
       inputs (below).
   * - Port stage 41 to 61 ps early at SS
     - ``post_cts.tcl``: spine lag 7 ps in place of 38. Aimed 58 ps early,
       the stage sat 51 ps early at SS on the third pass, so the repeated
       spine lags its estimate by about 7 ps.
   * - ``u_store_a/read_half[258]`` 65 ps early at SS (a gated leaf)
     - An early port register that cannot move gets clock buffers of its own.
       None was early with the flow's estimate on this pass, so the step
       added nothing.
   * - Clock slew 69.6 ps at TT on 21 pins
     - A leaf takes moved port registers only up to 20 sinks while another
       leaf lies within reach.
   * - 62 pins over the slew limit at SS, among them the scan-enable tree
     - ``post_grt.tcl`` repairs slew with ``scan_en`` and ``test_mode`` freed,
       on global-route parasitics.
   * - Hold -6.9 ps at FF and -9.5 ps at SS
     - ``post_grt.tcl`` repairs hold once more to a 15 ps margin.

Two faults showed on the way and were mended before the run went on:

- On a trial with the tile's clock-tree views (a copy of the build, 4
  threads), the reset copy ``u_a_port_rst/rst_n_local`` sat 220 ps late on a
  leaf of its own in a channel, with no leaf near the mean within 50 um. The
  move now reaches 120 um where nothing lies within 50.
- The first placement stopped in legalization (DPL-0036) on two gates of
  ``mt_valid`` and ``mt_last``, which global placement had left over the last
  tile, east of the port-stage box. The nearest rows outside the box lay
  beyond the legalizer's reach, so such cells now join the box. Global
  placement does not read ``legalizer.tcl``, so only the legalization step
  was run again, by hand, on the stage's saved global placement, and the
  stage's input hashes were then written as make would. A clean build runs
  the whole stage; that its global placement repeats with the same inputs
  and thread count is expected, not checked here.

Scan inputs in functional mode
------------------------------

In functional mode ``scan_en`` is held low, and no register samples a scan
input. ``func.sdc`` now has ``set_false_path -setup -from [get_ports
{scan_in[*]}]``; hold stays timed, and shift mode times the scan inputs at
10 ns as before. The new check ``make check-scan-paths``
(``scripts/scan_paths.py``) proves the exception on the gate-level netlists
of both levels: from each scan input it follows buffers and inverters only,
into the tiles through their scan inputs, and every sink must be a flop pin
whose Liberty next state, with SE low, does not depend on it; every such
flop's SE must come from ``scan_en`` through buffers and an even number of
inverters. It passed on the placed and routed tile with the trial top, and
failed as it should with a chain head's scan input moved to D
(``CHECK_CORRUPT=d-pin``) and with its SE tied high (``se-tie``). It trusts
the Liberty functions and reads the netlists as written from the databases.

Placement, clock tree and global route
--------------------------------------

``make top-grt THREADS=10`` from the top's synthesis (run again for the new
SDC, same netlist) on the rebuilt tile's views, with the legalization step
run again as above. Figures from the flow's own reports, with estimated
parasitics until global route and global-route parasitics after it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - Placement
     - -209.4 (ideal clocks)
     - -55.9 at FF
     - the port stage's ``mt_`` outputs; the test-control repair kept 347
       tree buffers, removed 213 on 118 nets over the fanout limit and kept
       122 others
   * - Clock tree and repair
     - -0.05 (``mt_data[55]``)
     - +10.0
     - 15 alignment buffers; port stage at 718.9 ps on 12 chain buffers,
       42 ps before the final mean of 761.3 ps (the third pass: 65 ps before
       its mean); tiles' registers 753.4 to 776.6 ps after 26 delay buffers
       at their taps; 2 port registers moved; 4,786 hold buffers
   * - Global route and repair
     - +5.9
     - +9.5
     - no overflow, M6 29.9% and M7 1.2% used; 371 hold buffers to the 10 ps
       margin; the test-control trees' repair found 98 slew misses and put
       in 8 buffers

The extra hold round to 15 ps found 826 endpoints under that margin and put
in only 3 buffers (RSZ-0064, unable to repair within the margin), in 15
minutes of the stage's 32. It did not do what it was meant to, and the next
pass should take it out or find why the repair stops there (the worst
endpoint, ``u_mt_stage/slot0_data[70]``'s SI pin, stayed at +10.6 ps).

With the false path, the two scan inputs that cross the die to ``u_tile7``
keep two buffers each (``make check-scan-paths`` on the global-route
netlist lists them), placed for slew alone.

Detailed route, GDS and the command's checks
--------------------------------------------

``make top-final THREADS=10``: detailed routing took 2 h 06 min (10,370
violations after the first iteration, none after the last), then fill, the
final report and GDS. The flow's final report: setup -24.8 ps at
``mt_data[124]`` (the port stage's outputs), hold -3.9 ps inside
``u_feeder_a``.

The command's checks, all but drc and mutants, with ``--only`` and
``--record -j 6`` at commit b43c3ef (``r9/signoff_top_pass4.txt``): 23 pass, among them LVS,
equivalence, gate-level simulation, bench, power (220.8 mW) and IR drop
(1.47% VDD at 10.3 mV and 1.85% VSS at 12.9 mV, against 2%).

.. list-table::
   :header-rows: 1

   * - Check
     - Third pass
     - Fourth pass
   * - setup (SS)
     - -54.6 ps, 2 endpoints (scan inputs into ``u_tile7``)
     - passes between registers; output setup -45.9 ps at ``mt_data``,
       5 endpoints
   * - hold
     - -9.5 ps SS, -5.6 ps TT, -6.9 ps FF (11 endpoints)
     - -2.0 ps SS (1), -4.4 ps FF (2, ``mt_ready`` to the head pointer), TT
       passes
   * - port skew
     - 65.0 ps SS, 166 of 797 registers
     - 57.2 ps SS (2 of 794), 44.6 ps TT (2), 51.0 ps FF (3); the port
       stage within the limit
   * - clock slew (TT)
     - 69.6 ps, 21 pins
     - 122.1 ps, 41 pins
   * - slew (electrical)
     - 62 pins SS, 8 TT, 2 FF
     - 31 pins SS, none at TT and FF
   * - crossings
     - passes
     - failed: the scan inputs, with no setup in functional mode, count as
       asynchronous inputs into the tiles; listed as a crossing of scheme
       ``other`` with its reason, crossings passes, run again on its own
       (``r9/signoff_top_pass4_crossings.txt``)

What moved and why:

- The port stage now sits within the limit at every corner, as meant. Its
  outputs lost the margin that the early stage had given them, and output
  setup misses by 45.9 ps at SS. The stage's clock and its output paths pull
  in opposite directions: the next pass must shorten the head pointer's path
  to the ``mt_data`` muxes (its select net has a fanout of over 100)
  rather than move the clock.
- The port registers over the limit are single ones at each corner, the
  worst one early on a small leaf, one 101 um from its leaf buffer and one
  synchronizer stage late.
- The clock slew got worse: a leaf of ``u_distrib``'s gated east clock
  spans 111 um (``u_distrib/pr_data_east[45]`` lies 96 um from its leaf
  buffer). The tree's clustering leaves such leaves; the tree step does not
  yet look at leaf spans.
- Electrical misses halved, and all are now at SS in ``u_collect``.

Routed ECO routing trial
------------------------

``flow/scripts/eco_route.tcl`` (with its test driver ``eco_route_test.tcl``)
routes only an ECO's changed nets, holding every other wire: the other nets
become special nets built from their own shapes while the router runs, and
their wires are put back unchanged afterwards. It stops with an error if a
held wire changed, a changed net stays unrouted or open, or the router
leaves a violation, and each of these was seen to fail on an injected fault.
On the ORFS example ``gcd`` it routed 5 hold buffers in 12 s with no
violation. On the routed tile, 30 hold delay cells took 19 minutes on 4
threads and left 5 violations, where one new buffer lay under held M2 and M3
wiring with no way in. It is therefore not used by ``make top-eco`` yet: the
blocked cells must be legalized away from dense held wiring, or the router
must be let move their neighbours.

The trial driver and ``eco.tcl`` had the same lock, legalize and unlock
step; both now take it from ``flow/scripts/eco_lib.tcl``. The driver ran
with it on ``gcd`` again (5 buffers, 0 violations, no held net changed, 14 s
in the routing script); ``eco.tcl`` has not run since the change.

Flat timing and the project's own checks
----------------------------------------

Flat timing over both levels (``r9/flat_timing_pass4.txt``): func slow setup
-15.2 ps at the head pointer's ``mt_data`` outputs, between flops +9.1 ps,
and hold -2.0 ps at the path inside ``u_feeder_a`` that the top's own run
also lists; func fast (hold +0.2 ps), shift slow and shift fast pass. On
the third pass func slow had read -137.2 ps on the scan inputs.

``make checks`` on the routed databases (``r9/checks_routed_pass4.txt``):
scan shift through both tile chains and all 17 top chains, the scan-path
proof, the four X runs, the targets (top SLVT 10.90% of 33,760 cells, block
21.91%), the IR drop of tile plus top (1.456% VDD, 1.626% VSS of 3%) and the
port stage's proof all pass.

``make ci`` passed from a clean clone of commit 34e0d3c with an empty HOME
in 2,128 s, and of commit 526fe60 (the ECO scripts' shared step) in 2,217 s.

For the next pass
-----------------

- Output setup at ``mt_data``: a shorter path from the head pointer to the
  output muxes (the select's fanout tree), not an earlier stage clock.
- Clock slew and port skew: split or bound the tree's leaves by span (one
  gated leaf of ``u_distrib`` spans 111 um), and leave a port register on
  its leaf unless the new one lies close.
- Hold: take out the 15 ps round after global route, which added 3 buffers
  in 15 minutes, and close the last few picoseconds by a routed ECO once its
  routing holds the other wires and still reaches every new cell.
- A whole run with drc and mutants, once slack, clocks and electrical pass.
