First placements of both levels
===============================

Both levels were taken through synthesis, floorplan, scan insertion and
global and detailed placement with the flow under make. Slack is from the
flow's OpenSTA at the end of placement, with estimated parasitics and ideal
clocks, so hold is not yet meaningful.

Tile
----

The tile (RTL of commit 8759b09, ``LANES`` = 6) synthesized to 33,900 cells.
The outline, 62.046 by 149.040 um, comes from the cell area with scan flops
(5,137.5 um2) at 58% utilization, with the height set by the top's 5:1 strip.
Keeping the six lanes as their own modules and flattening the rest placed
best of three arrangements we tried (every module kept: 40,265 cells; lanes
kept: 33,965 cells; adopted).

.. code-block:: text

   slack slow: setup WNS 49.6 ps, TNS 0.0 ps, hold WNS 11.9 ps
   slack fast: setup WNS 170.7 ps, TNS 0.0 ps, hold WNS -0.3 ps
   outline 62.046 x 149.040 um, core 8860.7 um2, macros 0 (0.0 um2)
   cells 32047, 5057.2 um2, utilization 57.1% of the core free of macros
   flops 6087, scan flops 6087, taps 1646
   threshold mix: LVT 9420, RVT 14263, SLVT 8364 (26.1% SLVT)
   chain scan_in[0]: 3043 flops and 0 block chains, ends at scan_out[0]
   chain scan_in[1]: 3044 flops and 0 block chains, ends at scan_out[1]

The run took 16.8 minutes from a clean build on 8 threads. The floorplan and
scan check (``scripts/check_floorplan.tcl``) passes, and failed as it should on
a copy with one pin moved to the north edge and one scan input opened.
``signoff run --early`` on the placed tile gave PARTIAL with lock, taps,
exceptions, constrained and sdc passing.

.. image:: pictures/tsm_tile_place.png
   :width: 120

Top
---

The top is 745.200 by 149.040 um (aspect 5.000). Placement 3 met the
issue's bound of -44 ps, and placement 4, from the committed flow, does not. The tiles stand at x = 0,
72.090, 144.180 and 216.270 um (R0) and 466.884, 538.974, 611.064 and
683.154 um (MY), with channels of 10.044 um. The SRAM row lies between
y = 32.4 and 116.4 um.

.. list-table::
   :header-rows: 1

   * - Placement
     - Change before it
     - WNS at SS (ps)
     - TNS (ps)
   * - 1 (RTL 7a16951)
     - \-
     - -584.4
     - -894,012
   * - 2 (RTL 7a16951)
     - flow SDC holds ``test_mode`` low
     - -541.8
     - -788,703
   * - 3 (RTL b17b9e6)
     - flow SDC is the functional SDC, local reset copies in the RTL
     - -22.8
     - -22.8
   * - 4 (RTL b17b9e6)
     - top rows cut 0.54 um from the die edges, so the outer VSS rails connect
     - -108.4
     - -475.9

In the first placement every failing path ran from ``rst_n`` or ``test_mode``
through the reset synchronizer's test bypass into the reset-gated outputs
``mt_valid``, ``sa_ready`` and ``sb_ready`` and the tiles' ``rst_n``. Those
paths exist only in test mode, so the flow's SDC now holds ``test_mode`` low.
The gated outputs were also a real functional path: the synchronizer's output
crossed up to 700 um to an AND gate at the port, against a 311 ps budget at
the ready outputs. The RTL now gives each gated output and each half of the
tile row its own registered copy of the reset, loaded from the synchronizer's
second flop.

In the second placement every failing endpoint was a scan-enable pin: with
``scan_en`` free at the core clock, its tree to 6,253 flops and the clock
gates across 745 um took about 1.1 ns. ``scan_en`` is static in functional
mode and sign-off holds it in each mode, so the flow now uses the functional
SDC as it is. The SI pins' setup and hold checks stay timed with ``scan_en``
held low, so the shift paths still get hold repair.

.. code-block:: text

   slack slow: setup WNS -22.8 ps, TNS -22.8 ps, hold WNS 13.1 ps
   slack fast: setup WNS 158.3 ps, TNS 0.0 ps, hold WNS -32.6 ps
   outline 745.200 x 149.040 um, core 111064.6 um2, macros 17 (83985.6 um2)
   cells 24948, 3921.2 um2, utilization 14.5% of the core free of macros
   flops 6265, scan flops 6260, taps 11874
   threshold mix: LVT 10228, RVT 11391, SLVT 3329 (13.3% SLVT)

Chains 0 to 15 each hold 383 or 384 top-level flops followed by one tile
chain, and chain 16 holds the 126 ring-clock flops. The check of the placement
found two faults in the third placement: the VSS followpins at the die edge
were unconnected, and placement buffers had floating supplies until
``global_connect`` ran after detailed placement. The fourth placement cuts
the rows within 0.54 um of the die edges, which joins the rails, and its
placement check passes.

The fourth placement misses by more than the third, and it is the one the
committed flow gives:

.. code-block:: text

   slack slow: setup WNS -108.4 ps, TNS -475.9 ps, hold WNS 13.1 ps
   slack fast: setup WNS 141.3 ps, TNS 0.0 ps, hold WNS -39.9 ps
   cells 24927, 3923.8 um2, utilization 14.5% of the core free of macros
   threshold mix: LVT 10206, RVT 11390, SLVT 3331 (13.4% SLVT)

Its worst path runs from the egress output register to ``mt_data`` on the
east edge: a 444 ps budget over about 300 um of tiles 4 to 7, with repeaters
only in the channels. The next are the D pins of that register (-60 ps) and
the collector's result register (-34 ps). The register should move to the
east end of the strip, in a channel by the east edge, with the output buses
of the egress pipelined once in the centre. That change is the next RTL and
floorplan step. The floorplan check fails on one item here: pdngen leaves
0.032 um M6 supply-pin stubs where the M6 straps meet the west and east die
edges, while the supply pins must be on M7 only.

.. image:: pictures/yabby_tsm_place.png

Not yet checked
---------------

Clock trees, hold repair, routing, parasitic extraction and every sign-off
check of the layout. The tile abstract used by the top comes from the placed
tile, so its timing is an estimate.
