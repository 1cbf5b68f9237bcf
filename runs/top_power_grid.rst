Top power grid
==============

Run top-g1 is the first top layout on the grid that is laid out tile by tile.
It was taken from the grid stage to GDS on the same synthesis, floorplan and
tile views as top-r2, and the sign-off command ran ``power`` and ``ir`` on it,
then its layout checks.
The hierarchical IR check read the power and ir run with the tile's run tile-r3.
The release layouts, tile-f3 and top-r3, keep this grid. Their figures close the
hot-spot table, and the check's run on them is given under "Release run".

The grid
--------

The top grid feeds each tile copy through its M6 pin straps, 22 a rail that run
the width of the tile at a 5.4 um pitch (2.7 um over the middle half). The
straps above them are placed from each tile's centre, which the script finds by
query, so every copy sees the same grid whatever its place on the bump grid:

* M7: a spine of eight straps of alternating nets on the tile's centre line,
  each 0.544 um wide and 0.544 um clear of the next, then a VDD and VSS pair
  every 5.4 um out to the tile's edges. Each channel and each of the east and
  west margins holds one pair. Every M7 strap runs the full height, so it also
  lands on the tile pins and on the rails of any row, the strip's and those of
  rows that the margins may get.
* M8: pairs of 2 um straps with 1 um between them (6 um pitch), the widest
  strap and the spacing for wide metal that the deck allows.
* M9: twelve 2 um straps in each 50 um bump period, 4.17 um apart. Four lie
  under each VDD bump and four under each VSS bump, and between the bumps two of
  each net carry current up and down the die.
* V6 and V8 keep their cut pitches (0.078 um and 0.114 um). The bump pins are
  the M9 straps inside each 16 um bump square, as before.

The rails still rise to M7 through via stacks in the strip, which keeps M4 and
M6 there free for the express wiring.

Cause
-----

The sign-off solver joins a tile copy's whole current at one node tied to the
middle of each of its M6 pin straps, so the current leaves the straps near the
tile's centre line. The old grid had M7 pairs every 10.8 um from the core's
edge. The tile pitch (112.464 um) is 4.464 um more than ten M7 pitches, so the
nearest M7 strap of each net fell between 0.27 and 5.3 um from a tile's centre,
and that stretch of 0.288 um M6 carried the tile's current. The M7 offset and
the distance to the nearest bump column together ordered the tiles. In the
top-r2 run:

.. list-table:: Top-r2, drop at the node joining each tile's pins, and the nearest M7 strap of that net to the tile's centre
   :header-rows: 1

   * - Tile
     - VDD (mV)
     - VDD strap (um)
     - VSS (mV)
     - VSS strap (um)
   * - 0
     - 8.98
     - -0.82
     - 2.36
     - +0.27
   * - 1
     - 10.68
     - -5.28
     - 12.25
     - -4.19
   * - 2
     - 5.91
     - +1.05
     - 10.42
     - +2.14
   * - 3
     - 12.21
     - -3.41
     - 8.22
     - -2.32
   * - 4
     - 11.79
     - +2.93
     - 9.98
     - +4.01
   * - 5
     - 7.12
     - -1.54
     - 7.58
     - -0.45
   * - 6
     - 10.66
     - +4.80
     - 12.50
     - -4.91
   * - 7
     - 8.03
     - +0.33
     - 6.21
     - +1.42

Under the tile's own via currents, the project's model of the same grid put the
worst pin node of every copy at 6.0 to 7.4 mV on VDD and 4.1 to 4.9 mV on VSS,
so about half of the sign-off figure at the worst tiles came from the way the
current was joined. The rest
was the path from the bumps. In the project's model, under the joined load of
tile 3, M9 alone reached 4.4 mV across the tile, because each bump column had
only four 1.6 um straps to carry the tile's current up and down the die from the
two VDD bump rows at y = 25 and 75 um.

Design steps
------------

Each step below was judged on top-r2's clock-tree database given the new grid,
with the sign-off's own solver and the powers of the top-r2 run. These are
estimates at the grid stage, and the scripts that made them are not kept in the
repository. Figures are the worst tile node of each rail.

.. list-table:: Grid-stage estimates (mV)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - top-r2's grid
     - 12.21
     - 12.50
   * - M7 from each tile's centre: two straps at +-0.544 um, pairs every 10.8 um
     - 8.48
     - 7.85
   * - and twelve 2 um M9 straps in each bump period
     - 7.75
     - 7.25
   * - and M7 pairs every 5.4 um
     - 7.27
     - 6.93
   * - and the spine of eight straps
     - 6.73
     - 6.32
   * - and 2 um M8 straps (top-g1)
     - 6.41
     - 6.34

Two other layouts were tried and set aside:

* M8 on a 5.4 um pitch, aligned so that each VDD M8 strap lies over a VDD pin
  strap of the tiles, read 6.81 and 6.68 mV, no better than the 6 um pitch,
  because the short M7 hop it saves was not where the drop was.
* M7 straps of the two nets 0.136 um apart, and M9 straps closer than about
  2 um, lost some straps to the grid generator, which drops a strap that comes
  that close to another. The spine keeps 0.544 um and M9 2.17 um between straps.

The tiles now fall in two groups of four. Tiles 1, 2, 5 and 6 lie within 6.3 um
of a VDD bump column and tiles 0, 3, 4 and 7 within 6.3 um of a VSS column, and
each group reads about 3 mV on the rail whose bumps are near and 6.2 to 6.4 mV
on the other. That remainder is the joined current crossing 12 to 19 um of M8
to the far rail's bump columns. M8 is covered as far as the deck allows, and
M7 and M9 run the other way, so the top grid alone gives no more there.

Results
-------

Routing of top-g1 ended with no router violations. Global route left one track
short on one gcell edge (top-r2 two), beside the via stacks of an M7 pair in the
strip under tile 3, and detailed routing cleared it. Timing on the
same floorplan and constraints came out at -7.5 ps setup at func SS (top-r2
-15.7 ps) and -29.7 ps hold at shift SS (top-r2 -45.6 ps), with 30,078 top cells.

The sign-off run on top-g1::

    PASS  power        5 of 5 items passed, 174 s
    pass drop/VDD: 1.0184 % (at most 1.2), 6.42 mV at u_tile4 (506.214, 70.588)
    pass drop/VSS: 1.007 % (at most 1.2), 6.34 mV at u_tile1 (168.822, 70.204)
    fail pending/*: nothing fails under the pending row fernie_rtr:ir: remove the row
    figures: power_mw=255.38

The hierarchical IR check on tile-r3 and top-g1 (``make -f checks/ir_hierarchy.mk
ir-hierarchy IR_TOP_SIGNOFF=build/signoff/grid-1``)::

    PASS drop/VDD/any   10.99 mV (1.745%, 2.181% at 1.25 times) at u_tile4.output910, top 6.42 mV + tile 4.58 mV
    PASS drop/VDD/clock  9.86 mV (1.565%, 1.957% at 1.25 times) at u_tile4.clkbuf_leaf_7_clk, top 6.42 mV + tile 3.45 mV
    PASS drop/VSS/any   10.78 mV (1.712%, 2.139% at 1.25 times) at u_tile1.input84, top 6.34 mV + tile 4.44 mV
    PASS drop/VSS/clock  9.73 mV (1.545%, 1.931% at 1.25 times) at u_tile1.clkbuf_leaf_4__10041_, top 6.34 mV + tile 3.39 mV
    IR HIERARCHY PASS

.. list-table:: Before and after, per rail at virus power
   :header-rows: 1

   * - Figure
     - top-r2
     - top-g1
     - Limit
   * - sign-off ``ir``, VDD
     - 1.94% (12.2 mV, tile 3)
     - 1.02% (6.42 mV, tile 4)
     - 1.2%
   * - sign-off ``ir``, VSS
     - 1.98% (12.5 mV, tile 6)
     - 1.01% (6.34 mV, tile 1)
     - 1.2%
   * - hierarchical, VDD anywhere
     - 2.67% (16.79 mV)
     - 1.75% (10.99 mV)
     - 2.4%
   * - hierarchical, VDD at clock cells
     - 2.49% (15.66 mV)
     - 1.57% (9.86 mV)
     - 1.6%
   * - hierarchical, VSS anywhere
     - 2.69% (16.94 mV)
     - 1.71% (10.78 mV)
     - 2.4%
   * - hierarchical, VSS at clock cells
     - 2.52% (15.89 mV)
     - 1.55% (9.73 mV)
     - 1.6%
   * - top grid under the tile's via currents, worst pin node
     - 6.0 to 7.4 mV (VDD), 4.1 to 4.9 mV (VSS)
     - 3.5 to 3.7 mV (VDD), 2.2 to 2.7 mV (VSS)
     -

The sign-off node of each tile on top-g1 reads 6.39, 2.92, 2.91, 6.25, 6.42,
2.91, 2.87 and 6.18 mV on VDD, and 3.12, 6.34, 6.10, 3.14, 3.12, 6.31, 6.10 and
3.18 mV on VSS, for tiles 0 to 7.

Hot spots
---------

Each map is cropped from the hierarchical check's map of that rail, each cell at
its summed drop on a scale to 2.4%, with the worst cell of the window marked.
The "before" maps come from tile-r3 and top-r2, the "after" maps from tile-r3
and top-g1, and the release maps from tile-f3 and top-r3. The release figures
come from the check's run of the release layouts (see below), which gives a
verdict again.

.. list-table:: Hot spots at virus power, summed drop unless noted
   :header-rows: 1

   * - Where
     - Before (top-r2)
     - Cause
     - Fix
     - After (top-g1)
     - Release (tile-f3, top-r3)
   * - tile 3, VDD (its worst cell u_tile3.output910 at 426.37, 31.84 um in
       top-r2, u_tile3.output1057 at 350.96, 31.30 um in the release)
     - 16.79 mV; sign-off 12.21 mV at the tile's node
     - nearest VDD M7 strap 3.4 um from the tile's centre, nearest VDD bump
       strap 12.75 um away
     - spine of M7 straps on the centre line, pairs every 5.4 um, more M9 and
       wider M8
     - 10.83 mV; sign-off 6.25 mV
     - 10.97 mV (top 7.28 + tile 3.69 mV); sign-off 7.28 mV
   * - tile 6, VSS (u_tile6.input84 at 762.92, 32.11 um; u_tile6.output1121 at
       704.39, 31.57 um in the release)
     - 16.94 mV; sign-off 12.50 mV
     - nearest VSS M7 strap 4.9 um from the centre
     - as for tile 3
     - 10.54 mV; sign-off 6.10 mV
     - 9.36 mV (top 6.83 + tile 2.53 mV); sign-off 6.83 mV
   * - the tile's south-edge cells (u_tile3.output910, 1.89 um above the tile's
       edge; output1057, 1.35 um above it, in tile-f3)
     - top 12.21 + tile 4.58 mV
     - the top's part as above; the tile's part is the tile's own grid along its
       south edge
     - the top's part only; in tile-f3, M5 pairs every 2.7 um and M6 doubled
       over the southern 11 um
     - top 6.25 + tile 4.58 mV
     - top 7.28 + tile 3.69 mV
   * - the strip's clock buffers, VDD (east end)
     - sign-off 6.36 mV at clkbuf_6_4_0__09018_ (849.47, 27.54 um); project's
       model 7.85 mV at the west end
     - rails of 0.018 um M1 and M2 up to 5.4 um from a via stack, under M7
       pairs every 10.8 um
     - M7 pairs every 5.4 um put a via stack within 2.7 um of most points of a
       rail, and within 3.8 um next to the channels
     - sign-off 3.97 mV at clkbuf_leaf_73__09018_; project's model 5.30 mV
     - sign-off 3.86 mV at clkbuf_1_0_0_clock_trunk_net_17; project's model
       3.50 mV at clkbuf_leaf_9_clock_trunk_net_17
   * - the strip's clock buffers, VSS (west end)
     - sign-off 6.94 mV at clkbuf_leaf_16__09018_; project's model 8.66 mV
     - as above
     - as above
     - sign-off 3.70 mV; project's model 4.54 mV
     - sign-off 2.77 mV at clkbuf_5_2__f_clock_trunk_net_5; project's model
       3.52 mV
   * - tiles 0, 3, 4, 7 on VDD and 1, 2, 5, 6 on VSS (found on the way)
     - within the rows above
     - the joined current crosses 12 to 19 um of M8 to the far rail's bump
       columns
     - none in the top grid; see below
     - sign-off 6.10 to 6.42 mV
     - sign-off 7.22 to 7.46 mV (VDD), 6.81 to 7.09 mV (VSS); summed 11.16 mV
       at u_tile4.output1057 and 9.62 mV at u_tile1.output1121

The release figures are about 1 mV above top-g1's at the tiles, because each
tile of tile-f3 draws 30.27 mW (28.84 mW in tile-r3). The tile's own worst drop
fell from 4.58 mV (tile-r3, south edge) to 3.69 mV on VDD and 2.53 mV on VSS in
the check's own solver (3.49 and 2.46 mV in the tile's sign-off run). The
summed VDD figure therefore rose only from 10.99 to 11.16 mV, and the VSS one
fell from 10.78 to 9.62 mV.

.. list-table:: Maps
   :header-rows: 1

   * - Hot spot
     - top-r2
     - top-g1
     - tile-f3, top-r3
   * - tile 3, VDD
     - .. image:: ../doc/images/ir_tile3_vdd_top-r2.png
     - .. image:: ../doc/images/ir_tile3_vdd_top-g1.png
     - .. image:: ../doc/images/ir_tile3_vdd_tile-f3_top-r3.png
   * - tile 6, VSS
     - .. image:: ../doc/images/ir_tile6_vss_top-r2.png
     - .. image:: ../doc/images/ir_tile6_vss_top-g1.png
     - .. image:: ../doc/images/ir_tile6_vss_tile-f3_top-r3.png
   * - south edge of tile 3, VDD
     - .. image:: ../doc/images/ir_tile3_south_vdd_top-r2.png
     - .. image:: ../doc/images/ir_tile3_south_vdd_top-g1.png
     - .. image:: ../doc/images/ir_tile3_south_vdd_tile-f3_top-r3.png
   * - east end of the strip, VDD
     - .. image:: ../doc/images/ir_strip_east_vdd_top-r2.png
     - .. image:: ../doc/images/ir_strip_east_vdd_top-g1.png
     - .. image:: ../doc/images/ir_strip_east_vdd_tile-f3_top-r3.png
   * - west end of the strip, VSS
     - .. image:: ../doc/images/ir_strip_west_vss_top-r2.png
     - .. image:: ../doc/images/ir_strip_west_vss_top-g1.png
     - .. image:: ../doc/images/ir_strip_west_vss_tile-f3_top-r3.png

The whole segment on top-g1, on the same scale, is in
``doc/images/ir_top_vdd_top-g1.png`` and ``ir_top_vss_top-g1.png``.

Release run
-----------

The hierarchical check on tile-f3 and top-r3 (``make ir-hierarchy``, which also
runs the overload case)::

    VDD: median difference of the lumped own grid to the run +5.0%
    VSS: median difference of the lumped own grid to the run +0.3%
    PASS drop/VDD/any 11.16 mV (1.771%, 2.214% at 1.25 times) at u_tile4.output1057, top 7.46 mV + tile 3.69 mV
    PASS drop/VDD/clock 9.76 mV (1.549%, 1.936% at 1.25 times) at u_tile4.clkbuf_leaf_16_clk, top 7.46 mV + tile 2.30 mV
    PASS drop/VSS/any 9.62 mV (1.527%, 1.909% at 1.25 times) at u_tile1.output1121, top 7.09 mV + tile 2.53 mV
    PASS drop/VSS/clock 9.41 mV (1.493%, 1.867% at 1.25 times) at u_tile1.clkbuf_0_clk, top 7.09 mV + tile 2.32 mV
    IR HIERARCHY PASS
    the hierarchical IR check failed on the overloaded grid and passed on the light one, as it must
    IR HIERARCHY ERROR: tests/cases/ir_hierarchy_no_pitch.lef gives no pitch for M1

The overload case runs the check at four times and a quarter of the virus power
and must fail and pass. The last line is the check stopping, as it must, on a
technology LEF that gives no track pitch, which it now needs to spread the via
arrays.

.. list-table:: Summed drop at virus power, tile-f3 and top-r3
   :header-rows: 1

   * - Item
     - VDD
     - VSS
     - Limit
   * - anywhere
     - 1.771% (11.16 mV)
     - 1.527% (9.62 mV)
     - 2.4%
   * - at clock buffers and gates
     - 1.549% (9.76 mV)
     - 1.493% (9.41 mV)
     - 1.6%
   * - top's part (share, judged by the top's sign-off run)
     - 1.184% (7.46 mV)
     - 1.126% (7.09 mV)
     - 1.2%
   * - tile's part at clock cells (share)
     - 0.365% (2.30 mV)
     - 0.368% (2.32 mV)
     - 0.4%

At every one of the 259,800 tile cells on both rails, the top run's figure for
the copy is larger than the check's own top grid under the tile's via currents,
so the summed figures are the top run's figure plus the tile's own drop. Under
the tile's via currents the check's grid reads 3.58 to 3.76 mV (VDD) and 2.65 to
3.34 mV (VSS) at the worst pin node of each copy.

The maps of the release layouts are drawn by ``make -f checks/ir_hierarchy.mk
ir-maps`` and named after the runs (``IR_TILE_RUN`` and ``IR_TOP_RUN`` set
them):

* ``doc/images/ir_sum_vdd_tile-f3_top-r3.png`` and ``ir_sum_vss_...``, the
  summed drop of the segment on a scale to 2.4%;
* ``doc/images/ir_clock_vdd_tile-f3_top-r3.png`` and ``ir_clock_vss_...``, the
  clock buffers and gates of both levels on a scale to 1.6%;
* ``doc/images/ir_top_vdd_top-r3.png`` and ``ir_top_vss_top-r3.png``, the top's
  own sign-off run on a scale to 1.2%, each tile copy flat at the node that
  joins its pins;
* ``doc/images/ir_tile_f3_vdd.png`` and ``ir_tile_f3_vss.png``, the tile's own
  drop on a scale to 1.2% (unchanged);
* the crops in the table above.

They must be drawn again from any later release run.

.. image:: ../doc/images/ir_sum_vdd_tile-f3_top-r3.png
   :alt: summed VDD drop of the segment, tile-f3 and top-r3

.. image:: ../doc/images/ir_sum_vss_tile-f3_top-r3.png
   :alt: summed VSS drop of the segment, tile-f3 and top-r3

.. image:: ../doc/images/ir_clock_vdd_tile-f3_top-r3.png
   :alt: summed VDD drop at the clock buffers and gates, tile-f3 and top-r3

.. image:: ../doc/images/ir_clock_vss_tile-f3_top-r3.png
   :alt: summed VSS drop at the clock buffers and gates, tile-f3 and top-r3

Final layouts
-------------

The run of commit ``d6c96fd`` rebuilt the segment as tile-e1 and top-r4, with
narrower channels (4.356 um) and wider end margins (5.8 um) holding the ring
ports' buffers, on the same grid script. Its hierarchical check stopped on a
technology-LEF via in the new DEF, which the check now reads from the LEF. Run
again on that run's layouts and sign-off outputs::

    VDD: median difference of the lumped own grid to the run +5.3%
    VSS: median difference of the lumped own grid to the run +1.1%
    PASS drop/VDD/any 10.95 mV (1.739%, 2.173% at 1.25 times) at u_tile4.output946, top 7.36 mV + tile 3.59 mV
    PASS drop/VDD/clock 9.40 mV (1.491%, 1.864% at 1.25 times) at u_tile4.clkbuf_leaf_0_clk, top 7.36 mV + tile 2.03 mV
    PASS drop/VSS/any 10.16 mV (1.612%, 2.015% at 1.25 times) at u_tile6.output1380, top 7.25 mV + tile 2.91 mV
    PASS drop/VSS/clock 9.31 mV (1.477%, 1.846% at 1.25 times) at u_tile6.clkbuf_leaf_0_clk, top 7.25 mV + tile 2.06 mV
    IR HIERARCHY PASS

.. list-table:: Summed drop at virus power, tile-e1 and top-r4
   :header-rows: 1

   * - Item
     - VDD
     - VSS
     - Limit
   * - anywhere
     - 1.739% (10.95 mV)
     - 1.612% (10.16 mV)
     - 2.4%
   * - at clock buffers and gates
     - 1.491% (9.40 mV)
     - 1.477% (9.31 mV)
     - 1.6%
   * - top's part (share, judged by the top's sign-off run)
     - 1.169% (7.36 mV)
     - 1.150% (7.25 mV)
     - 1.2%
   * - tile's part at clock cells (share)
     - 0.323% (2.03 mV)
     - 0.327% (2.06 mV)
     - 0.4%

The VDD clock-cell margin grew from 0.32 to 0.68 mV, because the tile of
tile-e1 puts 0.27 mV less on its worst clock buffer. The maps of these layouts,
drawn by ``make -f checks/ir_hierarchy.mk ir-maps IR_TILE_RUN=tile-e1
IR_TOP_RUN=top-r4``, are the hand-off maps: ``ir_sum_*_tile-e1_top-r4.png``,
``ir_clock_*_tile-e1_top-r4.png``, ``ir_top_*_top-r4.png``,
``ir_tile_e1_*.png`` and the hot-spot crops ``ir_*_tile-e1_top-r4.png`` in
``doc/images``. The overload case was run on them too.

.. image:: ../doc/images/ir_sum_vdd_tile-e1_top-r4.png
   :alt: summed VDD drop of the segment, tile-e1 and top-r4

.. image:: ../doc/images/ir_sum_vss_tile-e1_top-r4.png
   :alt: summed VSS drop of the segment, tile-e1 and top-r4

.. image:: ../doc/images/ir_clock_vdd_tile-e1_top-r4.png
   :alt: summed VDD drop at the clock buffers and gates, tile-e1 and top-r4

.. image:: ../doc/images/ir_clock_vss_tile-e1_top-r4.png
   :alt: summed VSS drop at the clock buffers and gates, tile-e1 and top-r4

The run of commit ``a80e0a6`` rebuilt the segment as tile-e9 and top-s8. The
grid script now takes out the north margin's row pieces in the channels, which
lay under no strap (``top_closure_3.rst``), and the grid is otherwise the same.
The hierarchical check in that run::

    PASS drop/VDD/any 10.97 mV (1.741%, 2.176% at 1.25 times) at u_tile4.output946, top 7.37 mV + tile 3.60 mV
    PASS drop/VDD/clock 9.41 mV (1.493%, 1.866% at 1.25 times) at u_tile4.clkbuf_leaf_0_clk, top 7.37 mV + tile 2.03 mV
    PASS drop/VSS/any 10.17 mV (1.614%, 2.017% at 1.25 times) at u_tile6.output1380, top 7.26 mV + tile 2.91 mV
    PASS drop/VSS/clock 9.32 mV (1.479%, 1.849% at 1.25 times) at u_tile6.clkbuf_leaf_0_clk, top 7.26 mV + tile 2.06 mV
    IR HIERARCHY PASS

The top's sign-off run reads 1.170% on VDD against its 1.2% share, and the
tile's clock cells 0.323% against 0.4%. These are now the hand-off maps, drawn
by ``make -f checks/ir_hierarchy.mk ir-maps IR_TILE_RUN=tile-e9
IR_TOP_RUN=top-s8``: ``ir_sum_*_tile-e9_top-s8.png``,
``ir_clock_*_tile-e9_top-s8.png``, ``ir_top_*_top-s8.png``,
``ir_tile_e9_*.png`` and the hot-spot crops ``ir_*_tile-e9_top-s8.png`` in
``doc/images``. The maps of tile-e1 and top-r4 above stay as the record of
that run.

.. image:: ../doc/images/ir_sum_vdd_tile-e9_top-s8.png
   :alt: summed VDD drop of the segment, tile-e9 and top-s8

.. image:: ../doc/images/ir_clock_vdd_tile-e9_top-s8.png
   :alt: summed VDD drop at the clock buffers and gates, tile-e9 and top-s8

Agreement of the project's model
--------------------------------

The check compares its own top grid with the top's sign-off run on the run's
own load, each tile copy's whole current at one node tied to the middle of
every pin strap, and stops when the median of the eight copies lies outside
-5% to +15%.

On top-g1 it first read 22.5% above the run. We then tied the joined load to
every via within a node window (0.64 um on M6) of a strap's middle as well,
taking the run to see no M6 between the middle and the spine's V6 arrays
0.544 um away. That brought the median to +1.8% (VDD) and -3.0% (VSS) on top-g1,
but on top-r3 the check stopped on VSS at -7.5%, with tiles 0, 3, 4 and 7 reading
12 to 18% low. Those are the tiles whose centres lie 6.25 um from a VSS bump
column.

To find the cause we had the sign-off solver write out the network that it
builds (``write_pg_spice``, in a scratch copy of the run's own VSS script on the
same database), and solved that network with the run's instance powers. Fed at
every M9 node inside each pad, it reproduces all 794,171 VSS terminal voltages
of ``ir/VSS.voltage.csv`` within 0.004 mV (3.681 mV at tile 3's node, 3.685 mV in
the run). Fed at one node a pad, as the netlist writes its sources, tile 3 would
read 5.51 mV. The run therefore feeds each pad over its footprint, as the check
does, and the bump model is not the cause. The network showed two faults in the
check's own model instead, on both rails:

* Every pin strap of every copy keeps 0.718 ohm of M6 (0.544 um of 0.288 um
  strap) between the node that joins the tile's current and the spine's V6
  array. The tie that the check added on top-g1 shorted it.
* The solver spreads each via array over its cuts: a V8 array is 42 to 63
  resistors over its 2 x 2 um crossing and a V7 array spreads along the 2 um of
  its M7 strap, with the same total conductance as the check's cut count
  (48.57 S for the 306 cuts of every one of the 1,944 VDD and 2,052 VSS V8
  arrays). The check had put each array at one
  point, so current crossed up to 1 um of M7, M8 and M9 that the cuts bridge.

The two errors cancelled on VDD and partly on VSS. Near a VSS bump column the
path from a tile's node to the bumps is short, so the shorted M6 weighed more
than the extra strap metal. The check now spreads the cuts of an array along
each wire, one node in each window of ten track pitches of that wire's layer
(0.64 um on M6 and M7, 0.8 um on M8 and M9, as the solver keeps its nodes), and
ties the joined load only to the middle of each strap. At the tile level no via
spans a window, so the tile's figures are unchanged.

.. list-table:: Drop along the VSS path of tile 3 under the joined load, top-r3 (mV)
   :header-rows: 1

   * - Node
     - Sign-off network
     - Check, before
     - Check, now
   * - tile's node on the M6 pins (393.75, 63.95 um)
     - 3.681
     - 3.059
     - 3.684
   * - M6 at the spine's V6 (394.29, 63.95 um)
     - 2.206
     - 3.059
     - 2.240
   * - M7 spine strap (394.29, 63.95 um)
     - 1.705
     - 2.388
     - 1.753
   * - M8 strap at 63.77 um, over the spine
     - 1.499
     - 1.975
     - 1.530
   * - M8 strap at 51.77 um, under the bump at y = 50 um
     - 0.088
     - 0.334
     - 0.135
   * - M9 strap at 393.75 um, at y = 63.77 um
     - 1.482
     - 1.797
     - 1.487

.. list-table:: The check's lumped grid against the top run, top-r3
   :header-rows: 1

   * - Tile
     - VDD before
     - VDD now
     - VSS before
     - VSS now
   * - 0
     - +2.1%
     - +2.7%
     - -12.6%
     - -1.0%
   * - 1
     - -3.2%
     - +4.5%
     - -2.3%
     - +0.6%
   * - 2
     - -4.4%
     - +7.1%
     - -1.0%
     - +3.8%
   * - 3
     - +3.0%
     - +5.1%
     - -17.0%
     - -0.0%
   * - 4
     - +2.3%
     - +2.8%
     - -14.2%
     - -0.8%
   * - 5
     - -1.5%
     - +4.8%
     - -2.3%
     - +0.6%
   * - 6
     - -3.3%
     - +7.4%
     - -0.5%
     - +4.2%
   * - 7
     - +3.3%
     - +5.5%
     - -18.4%
     - -0.6%
   * - median
     - +0.3%
     - +5.0%
     - -7.5%
     - +0.3%

The bound was left at -5% to +15%. The scripts that wrote and solved the
solver's network were scratch work and are not kept in the repository. The
check was not run again on top-g1 or top-r2, whose sign-off folders are not in
the current build.

What stays open or unchecked
----------------------------

* The VDD clock-cell sum passes with 0.68 mV to spare (9.40 mV against
  10.08 mV on tile-e1 and top-r4; 0.32 mV on tile-f3 and top-r3). The top's
  part is 7.36 mV of it, set by the joined current.
* The joined current alone keeps four tiles a rail at 6.8 to 7.5 mV in the
  release run. If the tile's abstract gave each M6 pin strap as four abutting
  rectangles of 26.271 um, the metal unchanged, the sign-off solver would join
  the current at four points a strap instead of one on the centre line. With
  the sign-off's solver on the top-g1 layout and such a copy of the abstract,
  every tile's node read 1.82 to 1.94 mV on both rails (an estimate, not a run
  of the command).
* The VDD agreement sits at +2.7% to +7.4% on every tile, about 5 points above
  VSS. At tile 3 the check reads 7.646 mV at the tile's node against 7.272 mV in
  the solver's network, and 0.27 mV of the 0.37 mV difference is already there
  on the M8 strap over the spine (4.718 against 4.446 mV). At tile 1 the M8
  strap under the bump at y = 75 um reads 0.171 against 0.074 mV. The offset
  therefore lies between M8 and the bumps, where the solver keeps a finer mesh
  under the pads than the check. It was not traced further.
* The strip's cells are judged on the check's own grid under the tile's via
  currents. Under the joined load the top run reads up to 4.51 mV (VDD,
  clkbuf_1_0_0_clock_trunk_net_5 at 56.75, 27.00 um) and 4.71 mV (VSS,
  clkbuf_5_0_0_clock_trunk_net_14 at 618.25, 26.73 um) at strip clock buffers
  just below a tile's south edge, where the check reads 2.39 and 2.54 mV. Both
  are within the 7.56 mV share and the 10.08 mV clock-cell limit.
* Current density is checked neither by the command nor by the project.
* The margins have no rows in top-g1. In a scratch copy of its clock-tree
  database with 13 rows added across the north margin and 296 in each of the
  east and west margins, the grid gave every margin rail a via stack to an M7
  strap of each net, and both nets passed the grid's connection check. That
  copy was made by hand and its script is not kept.
* The M7 straps take about a fifth of M7 over the tiles and the strip.
* The other sign-off checks on top-g1 were run only for the layout: ``grid``,
  ``routing``, ``drc`` and ``lvs`` passed (``--out build/signoff/grid-1-layout``).
  DRC ran on the 216 of 1,080 windows that the command samples, and whether
  they include a spine was not looked at. Timing, electrical and the rest were
  not run by the command on this layout.
