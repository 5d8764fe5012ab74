Runs
====

One row per run that decided something. Slack is at SS for setup and at FF
for hold, from OpenSTA in the flow with estimated parasitics and ideal clocks
before the clock tree. Overflow is from global route, DRC from the router.
A dash means the run did not reach that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - Counts of LANES 6 to 10
     - tile
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 4,613 at LANES 6
     - r01_lanes_counts.rst
   * - Tile placement, RTL 8759b09
     - tile
     - placement
     - +49.6
     - 0
     - -0.3
     - \-
     - \-
     - 5,057 cells in 8,861 core
     - r03_placement.rst
   * - Top placement 1, RTL 7a16951
     - top
     - placement
     - -584.4
     - -894,012
     - -67.2
     - \-
     - \-
     - 3,952 cells
     - r03_placement.rst
   * - Top placement 3, RTL b17b9e6
     - top
     - placement
     - -22.8
     - -22.8
     - -32.6
     - \-
     - \-
     - 3,921 cells
     - r03_placement.rst
   * - Top placement 4, RTL b17b9e6
     - top
     - placement
     - -108.4
     - -475.9
     - -39.9
     - \-
     - \-
     - 3,924 cells
     - r03_placement.rst
   * - Top global route, placement 3
     - top
     - global route
     - \-
     - \-
     - \-
     - 17,379
     - \-
     - \-
     - r02_top_tracks_congestion.rst
