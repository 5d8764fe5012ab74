Hand-off views of both levels
=============================

``make views`` writes the set that goes to the chip owner into
``build/views``, for the top (``yabby_tsm``) and the tile (``tsm_tile``)
alike. It reads the signed-off databases as they stand, the tile's
``eco/6_final`` and the top's ``headvt/6_final`` (``VIEWS_TILE`` and
``VIEWS_TOP``), and depends on no flow stamp, so it never starts a flow
stage. Every timing view comes from an OpenROAD session of its own with
the libraries of one corner loaded, three threads, one session at a time.

From a clean folder at commit 4edf6a8 it took 630 s, each session under
about a minute. ``make views-compare`` took 28 s and ``make check-views``
5 s. The list of files with their sizes is in ``r13/views_files.txt``.

The views
---------

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - How it is made
   * - Layout
     - ``LEVEL.gds``
     - A copy of the flow's ``6_final.gds``
   * - Abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers``: signal pins, the
       ``VDD`` and ``VSS`` supply pins on the top layer, and obstructions
       over the whole block on M1 to M5 (tile) or M1 to M7 (top)
   * - Netlist
     - ``LEVEL.v``
     - ``write_verilog`` from the routed database with the scan flops and
       chains, without the fill, decap and tap cells
   * - Parasitics
     - ``LEVEL.spef``
     - ``extract_parasitics`` with the kit's ``rcx_patterns.rules``
   * - Timing models
     - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``write_timing_model`` in functional mode, one session for each corner
   * - Constraints
     - ``LEVEL_MODE_CORNER.sdc`` for ``func`` and ``shift`` at each corner
     - ``write_sdc`` after the mode's SDC, with the port delays as numbers
       for that corner

The top's GDS holds the tile's layout. The flow's merge reads the tile's
``eco/6_final.gds``, and ``make check-views`` finds the cell ``tsm_tile``
placed 8 times with the same 381,298 shapes and 189 child cells as the
tile's own GDS. The SRAMs stay the kit's black boxes: ``fakeram_256x128``
(7 copies) and ``fakeram7_64x28`` (2 copies) are empty cells, because the
kit has no layout for them and the merge ignores them.

The kit's extraction rules hold one corner, so there is one SPEF for each
level and it serves SS, TT and FF. Sign-off does the same: its three SPEFs
of the top are byte-identical. Ours equal the flow's ``6_final.spef``
below the date line.

The tile's LEF and its three Liberty files are byte-identical to the
flow's abstract in ``build/tsm_tile/abstract``, which the top was built
and signed off with. The top's Liberty reads the tile's Liberty of the
same corner from ``build/views``.

Both timing models are written from the functional SDC with
``set_driving_cell`` turned off for the session, as
``constraints/views/tsm_tile.sdc`` does for the flow's abstract, because
``write_timing_model`` counts the clock port's driver into every arc.

Constraints with numbers
------------------------

Our port budgets count from the clock arrival at a reference register
that the sign-off helper picks (``-reference_pin``). That arrival differs
by corner, so the written SDC can't keep one number for both. The script
wraps ``set_input_delay`` and ``set_output_delay`` while the project's
SDC is read. Where a call names a reference pin, the wrapper adds the
pin's late clock arrival at this corner to a ``-max`` delay and its early
arrival to a ``-min`` delay (subtracts for outputs), and drops the pin.
``write_sdc`` then writes the result, and its first line names the mode
and the corner. No file is sourced and no procedure is left.

For example, the top's ``clk`` reference is
``u_feeder_a/store_cov[21]$_DFF_P_/CLK``, reached 664.2 ps (early) and
762.9 ps (late) after the clock edge at SS, and 425.6 ps and 486.4 ps at
FF. The ``sa_data`` budget of 311.1 ps becomes:

.. list-table::
   :header-rows: 1

   * - Port delay
     - Project's SDC
     - SS file
     - FF file
   * - ``sa_data[0]`` input, ``-max``
     - 311.1 ps from the reference
     - 1,074.0 ps
     - 797.5 ps
   * - ``sa_data[0]`` input, ``-min``
     - 0 from the reference
     - 664.2 ps
     - 425.6 ps
   * - ``mt_valid`` output, ``-max``
     - 444.4 ps from the reference
     - -318.5 ps
     - -42.0 ps

An output delay comes out negative where the reference register's clock
arrival is longer than the budget, since it now counts from the edge at
the ``clk`` port. More lines are in ``r13/views_sdc.txt``.
The ``-reference_pin`` form would hold at every corner, but it names a
pin inside the block that a run on the Liberty model can't find, so we
did not keep it.

To check the numbers, each SDC session also times the layout with the
written constraints and dumps the worst setup and hold slack of every
port, and ``make views-compare`` holds these against the whole sign-off
run's reports (``build/signoff/LEVEL/timing/MODE/CORNER/sta.tsv``). In
both modes, at SS and FF, on both levels, every port agrees within 0.05 ps
and no port is missing on either side (``r13/views_compare.txt``).

Two faults found on the way
---------------------------

*Parasitics read before the constraints.* The first tile Liberty at SS
differed from the flow's abstract in every clock-to-output table, by
14.0 to 27.7 ps (77 rise and 77 fall tables), and in nothing else. Our
session read the SPEF before the SDC, which sets the 10 fF port loads and
then asks for clock arrivals through the sign-off helper. The flow's
``abstract.tcl`` reads the SPEF after it. The sign-off command's timing
script notes that once an SDC has asked for an arrival, the timer keeps
each net's reduced model, which a later load change does not reach, and
``write_timing_model`` takes the port loads off while it builds the arcs.
``model.tcl`` now reads the SPEF after the constraints, and all three tile
models are byte-identical to the flow's.

*Clock gates in shift mode.* With the kit's flop libraries the shift SDC
of the top came out 24.2 ps off sign-off at SS on every core port (1.2 to
12.0 ps on the ring ports), and 270 ports of the top and 352 of the tile had no
timed path at all: the ``sa_``, ``sb_`` and ``pr_`` registers behind the
clock gates. The ICG cells' arcs carry ``when`` conditions on ``ENA`` and
``SE``, and with ``scan_en`` and ``test_mode`` held at 1 OpenSTA passes no
edge through them. Sign-off reads copies of the libraries without those
conditions. ``libraries.tcl`` now writes copies without that condition
into ``build/views_work`` and reads them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (4edf6a8)
   * - Tile clock-to-output tables against the flow's abstract
     - 14.0 to 27.7 ps longer
     - byte-identical
   * - Shift SDC, top at SS, setup / hold against sign-off
     - 24.2 / 15.6 ps
     - 0.0 / 0.0 ps
   * - Shift SDC, tile at SS and FF, setup / hold
     - 4.2 to 8.0 / 13.1 to 15.3 ps
     - 0.0 / 0.0 ps
   * - Ports without a timed path in shift mode, top / tile
     - 270 / 352
     - 0 / 0

The functional SDC agreed with sign-off from the first run.

Timing models against sign-off
------------------------------

``compare.tcl`` puts a level's Liberty into a harness netlist as its only
instance, reads the numeric functional SDC of the same corner, and takes
the worst setup and hold slack of every port. The error is that slack
minus sign-off's for the same port, so a positive error means the model
is optimistic. Each cell below gives the largest error over the group's
ports.

.. list-table:: Top, ``yabby_tsm``
   :header-rows: 1

   * - Port group
     - Ports
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``sa_data``
     - 128
     - +54.4
     - +52.7
     - +30.9
     - +29.9
   * - ``sb_data``
     - 128
     - +57.7
     - +55.2
     - +32.8
     - +31.7
   * - ``sa_valid``, ``sa_last``
     - 2
     - +53.2
     - +47.8, -30.2
     - +30.7
     - +28.6, -7.2
   * - ``sb_valid``, ``sb_last``
     - 2
     - +53.2
     - +42.5
     - +30.7
     - +30.4
   * - ``sa_ready``, ``sb_ready``
     - 2
     - +9.0
     - +35.3
     - +3.7
     - +19.7
   * - ``mt_data``
     - 127
     - +18.4
     - +203.6
     - +13.9
     - +127.4
   * - ``mt_valid``, ``mt_last``
     - 2
     - +12.0
     - +162.8
     - +7.9
     - +96.0
   * - ``mt_ready``
     - 1
     - +51.4
     - +37.8
     - +28.2
     - +27.6
   * - ``ring_shift``, ``ring_update``, ``ring_so``
     - 3
     - +17.2
     - -81.2
     - +13.1
     - -42.5
   * - ``scan_in``
     - 17
     - not timed
     - +55.3
     - not timed
     - +46.6
   * - ``scan_out``
     - 17
     - +29.3
     - +16.6
     - +25.0
     - -8.4
   * - ``rst_n``, ``ring_rst_n``
     - 2
     - +736.2
     - not timed
     - +492.5
     - not timed

All figures are in ps. The largest error of the top's model on a timed
port path is +203.6 ps, on hold at ``mt_data[80]`` at SS, and on setup it
is +57.7 ps at ``sb_data[19]`` at SS, where sign-off reads 10.9 ps of
slack and the model 68.6 ps. The resets are set apart below.

.. list-table:: Tile, ``tsm_tile``
   :header-rows: 1

   * - Port group
     - Ports
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``pr_data``, ``pr_load``, ``pr_half``
     - 350
     - +28.9
     - +38.3
     - +18.0
     - +19.3
   * - ``cfg_gate``, ``rst_n``, ``rs_ready``
     - 18
     - +26.4
     - +38.2
     - +18.2
     - +19.4
   * - ``pr_ready``, ``rs_valid``, ``rs_data``
     - 75
     - +14.2
     - +9.3
     - +4.8
     - +7.4
   * - ``scan_in``, ``scan_out``
     - 4
     - +26.8
     - +35.1
     - +19.5
     - +17.7

The tile's largest error is +38.3 ps, on hold at ``pr_data[88]`` at SS.
At FF the tile's input hold is 11.7 ps in sign-off at ``rst_n`` and
12.4 ps at ``rs_ready``, and the model adds 18 ps to both. The top is
signed off with this model.

Three causes are seen in the figures:

- Inputs read too much slack at both setup and hold: up to 58 ps at SS
  and 33 ps at FF on the top, up to 38 and 19 ps on the tile. That is
  about the size of the 5% OCV derate on the data and clock paths. In
  OpenSTA's source, ``write_timing_model`` sets the SDC's derates aside
  while it builds the arcs, as it does with the port delays and loads, so
  the scalar setup and hold values would be nominal. We did not prove this
  by a separate run.
- A model has one clock-to-output table for each output, from the
  longest path, and a hold check reads the same delay. ``mt_data[80]`` has
  a shortest path of 798.5 ps and a longest of 1,135.2 ps in the flat
  session at SS, and the model gives about 1,060 ps (nominal) for both, so
  hold at the ``mt_`` outputs is read up to 204 ps too optimistic. The
  tile's ``rs_`` and ``pr_ready`` outputs come straight from registers
  and stay within 10 ps.
- The resets are bounded by ``set_max_delay -ignore_clock_latency`` with
  hold false, which a Liberty arc can't carry, and the model makes a plain
  setup check to ``clk`` of them. Those two rows are not a model error in
  the usual sense. ``ring_update`` hold reads 81 ps pessimistic, because
  the model keeps the largest hold margin of all the port's paths.

Not compared: ``ring_si`` at setup and hold, ``ring_update`` at setup and
``ring_shift`` at hold, since the sign-off reports list only the worst
path to each endpoint and none of those starts at these ports. ``scan_in``
setup is a false path in functional mode.

The chip owner should therefore time the block's ports with the netlist,
SPEF and SDC, which reproduce sign-off, and take the Liberty as optimistic
by the amounts above.

Check of the views
------------------

``make check-views`` (``scripts/check_views.py``) reads the LEF, the
netlist, the SPEF, the three Liberty files and the six SDC files of each
level, and fails on any port that is missing, extra or of another
direction in one of them, and on any file it can't read. It also checks
the supply pins and the top obstruction layer of each LEF, and the tile
and SRAM cells in the top's GDS as above. It passes on the views of
4edf6a8. Each ``VIEWS_CORRUPT`` option makes it fail as it should
(``r13/views_check.txt``):

.. list-table::
   :header-rows: 1

   * - ``VIEWS_CORRUPT``
     - What fails
   * - ``lef-pin``
     - ``yabby_tsm.lef``: ``clk`` missing
   * - ``liberty-bus``
     - ``yabby_tsm_slow.lib``: ``sa_data[127]`` missing
   * - ``netlist-port``
     - all 11 other views of the tile against its netlist
   * - ``sdc-port``
     - ``yabby_tsm_shift_slow.sdc``: ``mt_valid`` missing
   * - ``spef-port``
     - ``yabby_tsm.spef``: ``ring_so`` missing
   * - ``truncated``
     - ``tsm_tile_fast.lib`` can't be read
   * - ``gds-tile``
     - ``tsm_tile`` in the top's GDS has 0 shapes against 381,298

Not done
--------

- No timing model of the shift mode was written. The Liberty files are of
  the functional mode only.
- The models are not corrected for the errors above.
- ``write_timing_model`` lists ``VDD`` and ``VSS`` as inputs without arcs,
  not as ``pg_pin`` groups. The check accepts exactly these two.
- The netlist has no supply connections, and no netlist for LVS was
  written. The GDS is the one sign-off ran DRC and LVS on, not checked
  again.
- The SDC files at TT were written but not compared, and neither was
  the model at TT.
- ``make views`` is not part of CI.
