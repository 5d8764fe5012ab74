Tile timing views against flat timing
=====================================

The top's own sign-off times each tile copy through the tile's Liberty
views, which ``flow/scripts/abstract.tcl`` writes from the routed tile with
``write_timing_model``. On the rebuild (``r12_rebuild.rst``) flat timing read
one tile-to-top path, ``u_tile7/rs_data[31]`` to ``u_collect/result[103]``,
5.4 ps slower than the view did. To see whether that was one path or the
views themselves, we compared every pin of every copy.

``make view-accuracy`` (``scripts/view_accuracy.tcl``, commit 7562f46) times
each pin of ``u_tile0`` to ``u_tile7`` flat on its worst path, setup at SS
and hold at FF, with both sign-off runs' netlists and SPEFs and the top's
``func.sdc``. It then times the same path in a session of the top with the
views: to the same endpoint and edge for an output, from the same
startpoint for an input, whose end in the view is the pin's own check. An
error is view minus flat, so a positive slack error means the view is
optimistic. The tile pin is no node of the flat netlist, so an output's
arrival is compared at the first top pin after it. The clock pin's row
compares the view's clock-tree path, which the top's tree builder reads,
with the flat insertion to the copy's registers, both without derates.

Cause
-----

Three things in the views, each found in the arcs and on the paths
(``r13/tile_views_paths.txt``):

- Each input check was one number, found by ``write_timing_model`` with an
  ideal slew at the pin, because the views SDC had dropped the driving
  cells, and without the OCV derates, which ``write_timing_model`` sets
  aside. In the top the tile's data inputs see 20 to 430 ps of slew at SS.
  On ``u_tile7/pr_load`` it is 299 ps, and the hold buffer behind the pin then
  takes 203 ps. The derates add about 5% of the tile's own clock and data
  delay to a margin. So the view read that setup 125 ps optimistic. The
  scan inputs, whose top wires reach 1.5 ns of slew, read hold 179 ps
  pessimistic at FF.
- The clock pin had no slew either, against 17 to 18 ps from the top's tap
  buffer at SS. The tile's insertion came out 4 ps short, and every
  clock-to-output with it.
- An output arc starts at the tile's output driver, as if it sat on the
  pin. The tile's own wire from the driver to the pin carries the whole
  top load in the flat netlist: 75 ohm on ``rs_data[31]``, 2.4 kohm on
  ``scan_out[0]``. The fast view also took the latest clock-to-output,
  which on ``rs_valid`` is 11 ps later than the earliest, because late
  analysis takes the cells' larger pin capacitances. Hold through it was
  therefore optimistic.

On ``rs_data[31]`` of ``u_tile7`` the 5.3 ps is 2.5 ps by the tile's
output buffer and 2.7 ps more on the wire to ``u_collect/place9035``,
where the view's wire lacks the tile's 75 ohm:

.. code-block:: text

   flat    34.47  232.76   75.65 1003.26 ^ u_tile7/output401/Y (BUFx2_ASAP7_75t_L)
                  279.50   57.85 1061.11 ^ u_collect/place9035/A (BUFx3_ASAP7_75t_SL)
   view    34.49  232.67  604.76 1000.78 ^ u_tile7/rs_data[31] (tsm_tile)
                  275.67   55.13 1055.91 ^ u_collect/place9035/A (BUFx3_ASAP7_75t_SL)

Two other suspects did not hold. Sign-off's SS, FF and TT SPEFs are one
file, since ASAP7 has one extraction rule set, and the flow's SPEF that
``abstract.tcl`` reads has the same nets. A load on the outputs in the
views SDC cannot help, because ``write_timing_model`` sets port loads aside
and OpenSTA puts no wire delay between a driver and a port's own load.

Fix
---

Commit aa166a1. The views SDC now holds only the view's context: the clock,
the test controls, the OCV derates, the clock pin's slew (18, 13 and 12 ps
at SS, TT and FF, as measured at the tile pins of the routed top) and zero
input delays. ``abstract.tcl`` then reworks the Liberty that
``write_timing_model`` writes:

- Every input's setup and hold margin becomes a table over the pin's own
  slew, 10 to 640 ps, read from the tile's slacks against those zero input
  delays with the derates in. The top then looks up each copy at the slew
  it really gives. With the derates taken out, these margins equal
  ``write_timing_model``'s to 0.001 ps (checked on ``pr_load`` and
  ``cfg_gate[15]`` in a session of their own).
- Every output arc's ramp passes through one RC pole: the tile wire's
  resistance, summed from the driver to the pin in the flow's SPEF, times
  the top's part of the load.
- The fast view starts its output arcs from the earliest clock-to-output.

The LEF does not change. The clock-tree path arcs, which the top's
``post_cts.tcl`` balances against, rise by 5.3 ps at SS with the clock
slew.

Before and after
----------------

Largest error of each group (``r13/tile_views_before.txt`` and
``r13/tile_views_after.txt``), view minus flat in ps. The end arrival is at
the top endpoint of an output's path. For the clock pin it is the
insertion.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Corner
     - Slack, before
     - Slack, after
     - End arrival, before
     - End arrival, after
   * - ``pr_``
     - 2,800 in
     - SS / FF
     - +124.80 / -34.94
     - +2.18 / +1.82
     - \-
     - \-
   * - ``pr_ready``
     - 8 out
     - SS / FF
     - +5.81 / +5.61
     - -2.89 / +1.76
     - -5.81 / +5.61
     - +2.89 / +1.76
   * - ``rs_ready``
     - 8 in
     - SS / FF
     - +62.87 / +10.94
     - +1.49 / -9.86
     - \-
     - \-
   * - ``rs_data``, ``rs_valid``
     - 592 out
     - SS / FF
     - +7.81 / +9.01
     - -4.48 / +2.32
     - -7.80 / +9.01
     - +4.48 / +2.32
   * - ``cfg_gate``
     - 128 in
     - SS / FF
     - +110.03 / +15.13
     - +1.58 / +1.88
     - \-
     - \-
   * - ``rst_n``
     - 8 in
     - SS / FF
     - +69.55 / -3.39
     - -3.85 / -4.04
     - \-
     - \-
   * - ``scan_in``
     - 16 in
     - FF
     - -178.63
     - +2.08
     - \-
     - \-
   * - ``scan_out``
     - 16 out
     - SS / FF
     - +105.20 / -54.00
     - +15.09 / -8.88
     - -77.28 / -55.46
     - +5.05 / -6.59
   * - ``clk``
     - 8
     - SS / FF
     - \-
     - \-
     - -4.09 / -1.56
     - +1.50 / +1.23

At SS no scan input has a path, since ``func.sdc`` takes setup from the
scan ports false. ``scan_en`` and ``test_mode`` are held by case analysis
at both corners. The tool counts these pins as having no path on either
side, and fails on a pin with a path on one side only. The ``rs_data[31]`` path of ``u_tile7`` now reads 35.68 ps
through the view against 37.71 ps flat (43.04 ps before).

Commands
--------

Both runs at commit aa166a1, 11 minutes each on 3 threads:

.. code-block:: text

   make view-accuracy VIEW_ACCURACY_OUT=build/views_cmp/final_before
   make view-accuracy VIEWS=build/views_cmp/views_aa166a1 VIEW_ACCURACY_OUT=build/views_cmp/final_after

The new views were written from the tile's ``eco/6_final`` database, copied
to ``build/views_cmp/work``, one corner a session (30 s each), by the ORFS
command of the Makefile's ``tile-abstract`` rule with
``WORK_HOME=build/views_cmp/work NUM_CORES=3
ABSTRACT_DIR=build/views_cmp/views_aa166a1``. With
``VIEW_CORRUPT=slow-at-fast`` the run fails at the fast corner, because the
slow view's operating point is not the cells' (``r13/tile_views_corrupt.txt``).

What this run did not settle
----------------------------

- The views that the top reads, ``build/tsm_tile/abstract``, were not
  rewritten. The next ``make tile-abstract`` will, since its inputs
  changed, and the top's stages from floorplan on then rerun, because the
  views are among their inputs. Neither the top's sign-off nor flat timing
  has run on the new views.
- Residual errors: ``scan_out`` of ``u_tile3`` reads setup 15 ps
  optimistic at SS, where one pole is rough for a 2.4 kohm wire. The
  ``rs_ready`` hold of ``u_tile3`` and ``u_tile4`` is 10 ps pessimistic at
  FF. The outputs read up to 4.5 ps pessimistic at SS, partly because an
  ideal ramp at the clock pin slows more on the tile's own clock wire than
  the tap buffer's does (1.5 ps of insertion).
- Only the functional mode and the SS and FF views were compared. Shift
  mode and the typical view were not.
- The clock slews in the views SDC are numbers from the current top. A top
  with other tap buffers needs them measured again.
- Found but not acted on: in a session of the top with the views, 92 tile
  input pins see more than the cells' 320 ps limit at SS (65 ``pr_data``,
  13 ``cfg_gate``, 8 ``scan_in`` up to 1.5 ns, 4 ``test_mode``, 2
  ``rst_n``) and 25 at FF. The views carry no ``max_transition`` on their
  input pins, so the top's electrical check cannot see these, and flat
  timing does not check slew.
