Whole sign-off of the first pass, the last RTL changes and the second pass
==========================================================================

Whole sign-off run of the top's first pass
------------------------------------------

The command's whole run on the top's first pass (layout of RTL 84965aa, flow
518130a, GDS b5c0a41, with the tile of commit 16985f0) ran at repository
commit 766b53e with ``-j 4`` and took about 2 h 10 min, most of it DRC
(7,845 s in 225 windows, beside the other checks). Its lines are in
``r7/signoff_top_whole_pass1.txt``.

.. list-table::
   :header-rows: 1

   * - Verdict
     - Checks
   * - PASS (21)
     - lock, placement, size, grid, design, crossings, parasitics, corners,
       lvs, power, routing, macros, bench, exceptions, constrained, sdc,
       coverage, gatesim, mutants, drc, goals
   * - FAIL
     - structure (``mt_data[127]`` constant), equiv (tile ``scan_in`` pins
       rewired by the chains), rtl (223 registers), ir (3.5% VDD, 3.7% VSS
       against 2%), record (no row for the top in ``runs/signoff.csv``)
   * - OPEN (pending rows)
     - slack (port stage, P4), clocks (port skew 150.6 ps, clock slew
       135.5 ps), electrical (unbuffered ``scan_en``), levels (tile open)

The power figure is 218.3 mW at TT on the top bench's workload, nine SRAMs at
3.2 mW each included. Each failure and its fix:

- structure: bit 127 of every merged-track beat is zero by the record format.
  It is now listed under ``[[allow]]`` with that reason.
- equiv and rtl, macros: the chains ran from ``scan_in`` through top flops
  into each tile, so the tiles' ``scan_in`` pins differed from the RTL, and
  ``[[inserted]]`` takes ports only (a try with ``u_tile*/scan_in*`` was
  refused: "matches no port of the final netlist"). The chains now enter each
  tile straight from its port, as in the RTL, and run through the top flops
  after it.
- rtl, registers: 52 RTL registers had no partner in the netlist, and the
  rest of the 223 followed from them. The causes were an unpacked array that
  yosys turned into a memory (``holdoff``), two copies of one flop
  (``pr_half_west``, ``pr_half_east``), two state machines that synthesis
  recoded (``issue_state``, ``list``) and equal bits that synthesis merged
  (``tsm_stepmul`` and ``tsm_feeder``). The RTL changes are in commit
  7679f88. The check on the new synthesized top proves 6,500 of 6,500
  registers, and on the old RTL's netlist it fails with 60.
- ir: the worst drop is at the small SRAM ``u_index_a`` (24.5 mV), whose
  macro grid is 6 um tall and reaches at most one M6 strap of each net, and
  the end tiles see 14.5 mV (2.07%). Not changed in the second pass: the grid
  needs straps over the small SRAMs that reach the M6 straps on both sides.

Flat timing on the first pass
-----------------------------

``make flat-timing`` stopped on 2,766 drivers without parasitics. Every one
of them drives no load: the trees' dummy loads (416 at the top, 280 in each
tile), 82 unused SRAM read bits and 28 buffers whose outputs drive nothing.
The script now counts those by class and fails on any other unannotated
driver. It was seen to fail on a missing, empty, wrong-level, renamed and
truncated tile SPEF.

.. list-table:: Flat timing, first pass (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
     - Flop to flop, setup / hold
     - Worst
   * - func slow
     - -105.1
     - 8.0
     - 36.8 / 8.0
     - ``mt_ready`` to ``u_mt_stage/out_data``
   * - func fast
     - 80.6
     - -28.5
     - 336.1 / -28.5
     - ``u_egress`` to ``u_mt_stage`` (hold)
   * - shift slow
     - 760.4
     - 27.2
     - 760.4 / 27.2
     -
   * - shift fast
     - 823.0
     - -26.2
     - 823.0 / -3.3
     - ``mt_ready`` to ``u_mt_stage/out_data`` (hold)

Flat, the port budgets count from a register near the mean of every clock
arrival, tiles included (794 ps at func slow against the top's own 680 ps), so
the ``mt_ready`` paths start 114 ps later than in the top's own run. Hold
inside a tile read 11.9 ps flat against 11.8 ps for the tile alone.

RTL changes
-----------

Three RTL changes came out of the first pass, each with its reason:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
     - Evidence
   * - b8a353a
     - ``tile_recip``: no register for the Booth encoder's constant top digit
     - tile rtl check, 29 registers (a constant 1 without reset, which
       synthesis folds)
     - tile bench 9 of 9, mutants 29 of 30
   * - b8a353a
     - ``tsm_mt_stage``: two slots and a registered head pointer
     - finding P4: ``mt_ready`` reached 254 data enables (setup -36.7 ps,
       hold -68.4 ps)
     - ``make check-mt-stage`` (pdr proof of equal ports against the old
       stage, fails on four mutated copies), top bench 16 of 16
   * - 7679f88
     - ``tsm_distrib``, ``tsm_pairgen``, ``tsm_stepmul``, ``tsm_feeder``:
       every register keeps a partner through synthesis
     - top rtl check, 223 registers
     - rtl check on the synthesized top 6,500 of 6,500; top bench 16 of 16,
       top mutants 29 of 30

The top bench gives 310.9 pairs per 1000 cycles and ends its workload at
26,146 ns before and after each change.

Flow changes for the second pass
--------------------------------

- ``scan_en`` and ``test_mode``: freeing them in the flow's SDC (as the tile
  does) was tried on the first pass's placement and gave 4,226 hold misses at
  the tree, since the registers' clocks spread about 160 ps around the mean
  that the inputs count from. The SDC holds them low again. After chain
  stitching, each gets a buffer at its pin and one ``repair_design`` with
  both freed and a fanout limit of 24 builds the trees (288 buffers on the
  first pass's placement, no slew or capacitance violator left).
- Spine lag: on the first pass, with sign-off's parasitics at SS, the register
  tree came out 11 ps earlier than the placement estimate that the clock
  scripts use, and the tiles' pins 37 to 42 ps and the port stage 36 ps later.
  The spine-fed clocks now aim 38 ps ahead of the estimated register mean.
- Port stage: a leaf shared with other registers had reached 144 um west and
  saw 135 ps of clock slew once it hung on the spine. Other registers now move
  off the stage's leaves, a leaf that also drives a repeater of the tree stays
  on the tree, and the stage's reset copy joins the stage.
- Port registers more than 20 ps from the registers' mean move to a leaf near
  the mean (the side-A reset copy was 150 ps late).

Tile, second build
------------------

The tile was rebuilt for the ``tile_recip`` change with a slew margin of 15%
(its first build missed the slew limit by 4 ps on one net). The outline grew
by one site to 62.100 x 149.040 um (5,139.8 um2 of cells with scan at 58%, a
core of 8,868.7 um2). After routing, the flow's final report read -35.8 ps
setup at ``pr_data[88]``: hold repair before routing had left two HB4 delay
cells on the input path, which then had 47.8 ps of hold slack at FF. The ECO
now also swaps buffers on failing setup paths to faster flavours while their
hold keeps 5 ps (51 swaps; the hold check after each swap looks at that
endpoint only, and the swapped buffers each drive one pin), and the report reads -7.2 ps, on ``scan_en`` to a
clock gate, which sign-off holds by case analysis.

The tile's whole run on this build gives SIGNOFF PASS with all 27 checks:
setup +11.1 ps at SS, hold +0.6 ps at FF, IR drop 0.60% (4.2 mV), power
18.3 mW (``r7/signoff_tile_whole.txt``).

Top, second pass
----------------

The second pass runs the frozen RTL with the flow changes above and the
tile's second build. Two stops on the way, each fixed and committed before the
stage ran again:

- Chain stitching: ``insert_buffer`` on the test-control nets stopped with
  EST-0104 after the placer's parasitic estimate. The hook estimates again
  after the stitching (with that line taken out, the same sequence on the
  first pass's placement stops the same way).
- Detailed placement stopped on an ``mt_data`` port buffer (DPL-0017): the
  port stage's region of 38.5 um held 1,493 members with the tree buffers and
  port buffers that join it. It is now 77 um tall, half of a channel that
  holds little else. That attempt's resize step had read -85.1 ps (TNS
  -904 ps) with ideal clocks, worst from ``u_tile3`` to
  ``u_distrib/ready_sampled[3]``.

.. list-table:: Top second pass, flow figures
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold
     - Notes
   * - Placement
     - -207.3
     - \-
     - ideal clocks; worst from the port stage's head pointer to ``mt_data``
       through its 127-way select
   * - Clock tree
     - -142.7 after repair
     - 4,987 hold buffers
     - registers 724.3 to 861.2 ps (mean 794.4), tiles 745.4 to 767.7 ps,
       port stage 745.2 ps, estimated wires; worst setup at
       ``u_tile7/scan_in[0]``, now driven from the west edge
   * - Global route
     - +4.3
     - +10.0 after 401 hold buffers
     - no overflow, M6 28% used

.. figure:: pictures/yabby_tsm_pass2_grt.png

   Second pass after global route (``5_1_grt.odb``): tiles and SRAMs dark,
   top-level cells shaded by unit. The port stage fills the north half of the
   last channel.

The clock-tree step repaired hold at 4,771 endpoints. The first pass's
clock-tree log was not kept, so the count cannot be compared; the same flow on
the first pass's placement gave 4,226. The endpoints listed first were data
pins (``u_feeder_a/fifo_tail``) and scan inputs, against a register spread of
about 137 ps with estimated wires. Not examined further.

Top IR drop: a grid for the next pass
-------------------------------------

The first pass's drop was reproduced outside the command by rerunning the
body of its own IR script on the exported database with the grid rebuilt:
3.5006% on VDD and 3.7157% on VSS, equal to the whole run's figures, with the
same shape and via counts. The index SRAM draws 5.9 mA in that analysis, fed
at the middle of its M4 rails, and all of it reaches one M6 strap through
three M5 to M6 vias and two M6 to M7 vias. The tiles are fed at their M5 pins'
mid-height, 3.8 to 4.3 um of M5 from the nearest M6 crossing. A larger halo
for the small SRAMs does not help, since the macro grid's straps end with the
pins, and a halo of 4 um stops pdngen (PDN-0179).

.. list-table:: Drop of candidate grids, same analysis (%)
   :header-rows: 1

   * - Grid
     - VDD worst
     - VSS worst
     - Index SRAMs (VSS)
     - End tiles (VSS)
   * - First pass
     - 3.50
     - 3.72
     - 3.72 / 3.71
     - 2.22 / 2.27
   * - M6 at half pitch
     - 3.46
     - 3.69
     - 3.69 / 3.63
     - 1.28 / 1.34
   * - and M7 at half pitch, index M5 at 2.7 um
     - 2.02
     - 2.30
     - 2.30 / 2.27
     - 0.96 / 1.01
   * - and the index SRAMs' own M6 straps, M5 centred on the macro
     - 1.27
     - 1.88
     - 1.85 / 1.84
     - 0.96 / 1.01

The last grid passes the top's 2% with 0.12% to spare on VSS. It doubles the
top's M6 and M7 strap share (M6 from 5.3% to 10.7% of the area, M7 from 10.1%
to 20.1%) and the parent's feed points (VDD 552 to 1,096), so
``[power] sources`` must be written again. The edit is kept as
``r7/pdn_ir_candidate.patch``; it is not in the flow yet, because no routed
layout or DRC has seen it (the M6 over the tiles carries the top's buses).

Detailed routing took about 1 h 45 min on 10 threads (9,542 violations after
the first pass, none after the last), and the run from placement to GDS took
2 h 23 min. The flow's final report reads setup -15.3 ps (TNS
-75.8 ps) at ``mt_data[35]`` from the head pointer, and hold -23.7 ps at FF
from ``mt_ready`` to the head pointer.

Nineteen of the command's checks then ran on it (``r7/signoff_top_pass2.txt``).
The pending rows still held the first pass's misses, so structure, equiv, rtl
and levels failed only on "nothing fails under the pending row": on the design
they pass, and those rows are gone.

.. list-table:: Top sign-off checks, first and second pass
   :header-rows: 1

   * - Item
     - First pass
     - Second pass
   * - Setup at SS (worst, endpoints)
     - -36.7 ps, 48 (``mt_ready`` to the data enables)
     - every internal path met; output -17.1 ps, 19 (``mt_data`` from the
       head pointer)
   * - Hold at FF
     - -68.4 ps, 415
     - -15.2 ps, 6 (``mt_ready`` to the head pointer and slot flags); shift
       mode -33.6 ps, 7 (``rst_n`` to the synchronizer)
   * - Port skew at SS
     - 150.6 ps, 145 of 810 registers
     - 68.7 ps, 4 of 796 (63 at FF, up to 50.5 ps)
   * - Clock slew at TT
     - 135.5 ps, 50 pins (port stage)
     - 109.9 ps, 25 pins (side-A reset copy)
   * - Slew over 320 ps
     - 6,613 pins, worst 225 ns (``scan_en``)
     - 31 pins at SS, worst 426 ps; one pin at TT and FF
   * - structure, equiv, rtl
     - fail
     - pass
   * - IR drop
     - 3.50% / 3.72%
     - 3.50% / 3.72%
   * - Power at TT
     - 218.3 mW
     - 220.3 mW

The select's fanout tree is partly the flow's own doing. The repair that
builds the test-control trees after chain stitching ran with a fanout limit of
24 on every net (666 buffers in 155 nets in that step), and the head pointer's
path in the placement report runs through BUFx2 cells of 24 loads each
(``fanout10020``, ``fanout9992``). The limit should reach the two test-control
nets only; that change has not been made or run.

What is left at the port stage is the select: the head pointer drives 127
two-input selects on the way to ``mt_data``, and ``mt_ready`` reaches the head
pointer in half a period with little to spare for hold at FF. A routed ECO
(hold cells on ``mt_ready`` and ``rst_n``, the head pointer's fanout tree
sized up) is the next step. The side-A reset copy's new leaf is within 50 um
but drives it through a long wire; the leaf search should weigh distance
against arrival.

Flat timing of the second pass (``r7/flat_timing_pass2.txt``), with the
signed-off tile in every copy:

.. list-table:: Flat timing, second pass (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup WNS
     - Hold WNS
     - Flop to flop, setup / hold
     - Worst
   * - func slow
     - -73.1
     - 1.3
     - 6.3 / 1.3
     - ``scan_in[12]`` to the first flop of tile 6's chain
   * - func fast
     - 137.6
     - -2.0
     - 323.4 / -2.0
     - ``u_tile3/u_in.beat[209]`` (hold)
   * - shift slow
     - 763.6
     - 15.8
     - 763.6 / 30.9
     -
   * - shift fast
     - 824.1
     - -0.6
     - 824.1 / -0.6
     -

The port stage no longer shows. The worst setup is new: the east tiles' scan
inputs now come straight from the west-edge ports, 600 um away, and the top's
own run times them only to the tiles' pins with the views' arcs. The hold
misses inside the tiles are the 4 to 6 ps that flat timing costs a block,
against the tile's own +0.6 ps.
