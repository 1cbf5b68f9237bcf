Runs
====

``signoff.csv`` holds the main figures that the sign-off command wrote with
``--record`` for the tile (run tile-f3) and the top (run top-r2); it is generated
by that command and compared by its ``record`` check.

One row per run that reached a stage worth keeping. Slack is at SS with 5% OCV
and the specification's uncertainty, on placement parasitics and ideal clocks
until the clock tree is built. Hold before the clock tree is not repaired and is
shown only for reference. Overflow and DRC count are empty until a run routes.
Area is the placed cell area without taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - tile-p1
     - tile, depth 4
     - placement
     - -357.4
     - -161,761
     - -4.8
     -
     -
     -
     - ``tile_placement.rst``
   * - tile-p3
     - tile, depth 4
     - placement
     - -16.6
     - -443
     - -6.8
     -
     -
     -
     - ``tile_placement.rst``
   * - tile-p6
     - tile, depth 4
     - placement
     - +18.9
     - 0
     - -2.4
     -
     -
     - 4,887
     - ``tile_placement.rst``
   * - tile-p7
     - tile, depth 5
     - placement
     - +4.0
     - 0
     - 0.0
     -
     -
     - 5,510
     - ``first_synthesis.rst``
   * - top-p1
     - top
     - placement
     - +12.7 (clk)
     - 0
     - not repaired
     -
     -
     - 3,510
     - ``top_placement.rst``
   * - tile-r2
     - tile, depth 5
     - detailed route
     - +5.0
     - 0
     - +2.5 (FF)
     - 0
     - 0
     - 5,919
     - ``tile_routing.rst``
   * - top-r1
     - top
     - detailed route
     - -17.6 (func SS)
     - -197
     - -27.4 (shift FF)
     - 0
     - 0
     - 3,775
     - ``top_routing.rst``
   * - top-c1
     - top
     - detailed route
     - -34.8 (func SS)
     - not recorded
     - -33.0 (shift SS)
     - 0
     - 0
     - 4,019
     - ``top_closure_1.rst``
   * - tile-m25
     - tile, depth 5
     - global route (stopped)
     - -35.0
     - -4,760
     - +6.0 (FF)
     - 0
     -
     -
     - ``first_full_pass.rst``
   * - tile-m25b
     - tile, depth 5
     - global route (stopped)
     - -43.8
     - -2,564
     -
     - 0
     -
     -
     - ``first_full_pass.rst``
   * - tile-r3
     - tile, depth 5
     - detailed route, whole sign-off
     - +10.0
     - 0
     - +2.2 (FF)
     - 0
     - 0
     - 6,056
     - ``first_full_pass.rst``
   * - top-r2
     - top
     - detailed route, whole sign-off
     - -15.7 (func SS)
     - -253
     - -45.6 (shift SS)
     - 0
     - 0
     - 4,125
     - ``first_full_pass.rst``
   * - top-g1
     - top
     - detailed route; sign-off power, ir, grid, routing, drc, lvs
     - -7.5 (func SS)
     - -35
     - -29.7 (shift SS)
     - 0
     - 0
     - 4,139
     - ``top_power_grid.rst``
   * - top-c2
     - top
     - clock tree (stopped)
     - not recorded
     - not recorded
     - not recorded
     - -
     - -
     - -
     - ``top_clock_and_ports.rst``
   * - top-c3
     - top
     - clock tree (stopped)
     - -220.3 (func SS)
     - -30,341
     - -142.5 (func SS)
     - -
     - -
     - -
     - ``top_clock_and_ports.rst``
   * - top-c4
     - top
     - clock tree (stopped)
     - -92.0 (func SS)
     - -18,248
     - not recorded
     - -
     - -
     - -
     - ``top_clock_and_ports.rst``
   * - top-c5
     - top
     - global route (overflow)
     - -17.0 (func SS, tree)
     - -1,258
     - not repaired
     - 3,124 gcells
     - -
     - -
     - ``top_clock_and_ports.rst``
   * - top-c6
     - top
     - detailed route, ECO, sign-off slack and electrical
     - -18.0 (func SS)
     - -2,176
     - -10.8 (func FF)
     - 0
     - 0
     - 4,058
     - ``top_clock_and_ports.rst``
   * - top-c7
     - top
     - global route (stopped)
     - -77.9 (func SS)
     - -2,645
     - +0.9 (shift FF)
     - 0
     - -
     - -
     - ``top_clock_and_ports.rst``
   * - top-c8
     - top
     - detailed route, ECO, sign-off slack and electrical
     - -22.8 (func SS)
     - -1,562
     - -7.9 (shift FF)
     - 0
     - 0
     - 4,051
     - ``top_clock_and_ports.rst``
   * - top-c9
     - top
     - detailed route, two-round ECO, sign-off slack and electrical
     - -20.2 (func SS)
     - -1,549
     - -8.8 (func FF)
     - 0
     - 0
     - 4,021
     - ``top_clock_and_ports.rst``
   * - top-c10
     - top
     - detailed route; ECO stopped
     - -52.9 (func SS)
     - -3,305
     - +0.1 (shift FF)
     - 0
     - 0
     - -
     - ``top_clock_and_ports.rst``
   * - top-c11
     - top
     - detailed route, two-round ECO
     - -27.8 (func SS)
     - -5,068
     - -7.1 (shift FF)
     - 0
     - 0
     - 4,053
     - ``top_clock_and_ports.rst``
   * - tile-f1a
     - tile, depth 5
     - global placement (stopped, GPL-0301)
     -
     -
     -
     -
     -
     -
     - ``tile_floorplan.rst``
   * - tile-f1b
     - tile, depth 5
     - placement (stopped, DPL-0033)
     -
     -
     -
     -
     -
     -
     - ``tile_floorplan.rst``
   * - tile-f1c
     - tile, depth 5
     - placement (stopped)
     - -20.7
     - -624
     - -6.1
     -
     -
     - 5,563
     - ``tile_floorplan.rst``
   * - tile-f1
     - tile, depth 5
     - detailed route, whole sign-off
     - +9.2
     - 0
     - +3.8 (FF)
     - 0
     - 0
     - 6,092
     - ``tile_floorplan.rst``
   * - tile-f2
     - tile, depth 5
     - detailed route, whole sign-off
     - +3.6
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 6,129
     - ``tile_floorplan.rst``
   * - tile-f3a
     - tile, depth 5
     - placement (stopped)
     - +8.7
     - 0
     - +0.5
     -
     -
     -
     - ``tile_floorplan.rst``
   * - tile-f3
     - tile, depth 5
     - detailed route, whole sign-off
     - +17.4
     - 0
     - +5.9 (FF)
     - 0
     - 0
     - 6,116
     - ``tile_floorplan.rst``
