Top power grid
==============

Run top-g1 is the first top layout on the grid that is laid out tile by tile.
It was taken from the grid stage to GDS on the same synthesis, floorplan and
tile views as top-r2, and the sign-off command ran ``power`` and ``ir`` on it,
then its layout checks.
The hierarchical IR check read the power and ir run with the tile's run tile-r3.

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

Each map is cropped from the hierarchical check's map of that rail (``make
ir-hierarchy``), each cell at its summed drop on a scale to 2.4%, with the worst
cell of the window marked. The "before" maps come from tile-r3 and top-r2, the
"after" maps from tile-r3 and top-g1.

.. list-table:: Hot spots at virus power, summed drop unless noted
   :header-rows: 1

   * - Where
     - Before (top-r2)
     - Cause
     - Fix
     - After (top-g1)
   * - tile 3, VDD (its worst cell u_tile3.output910 at 426.37, 31.84 um)
     - 16.79 mV; sign-off 12.21 mV at the tile's node
     - nearest VDD M7 strap 3.4 um from the tile's centre, nearest VDD bump
       strap 12.75 um away
     - spine of M7 straps on the centre line, pairs every 5.4 um, more M9 and
       wider M8
     - 10.83 mV; sign-off 6.25 mV
   * - tile 6, VSS (u_tile6.input84 at 762.92, 32.11 um)
     - 16.94 mV; sign-off 12.50 mV
     - nearest VSS M7 strap 4.9 um from the centre
     - as for tile 3
     - 10.54 mV; sign-off 6.10 mV
   * - the tile's south-edge cells (u_tile3.output910, 1.89 um above the tile's
       edge)
     - top 12.21 + tile 4.58 mV
     - the top's part as above; the tile's part is the tile's own grid along its
       south edge
     - the top's part only
     - top 6.25 + tile 4.58 mV
   * - the strip's clock buffers, VDD (east end)
     - sign-off 6.36 mV at clkbuf_6_4_0__09018_ (849.47, 27.54 um); project's
       model 7.85 mV at the west end
     - rails of 0.018 um M1 and M2 up to 5.4 um from a via stack, under M7
       pairs every 10.8 um
     - M7 pairs every 5.4 um put a via stack within 2.7 um of most points of a
       rail, and within 3.8 um next to the channels
     - sign-off 3.97 mV at clkbuf_leaf_73__09018_; project's model 5.30 mV
   * - the strip's clock buffers, VSS (west end)
     - sign-off 6.94 mV at clkbuf_leaf_16__09018_; project's model 8.66 mV
     - as above
     - as above
     - sign-off 3.70 mV; project's model 4.54 mV
   * - tiles 0, 3, 4, 7 on VDD and 1, 2, 5, 6 on VSS (found on the way)
     - within the rows above
     - the joined current crosses 12 to 19 um of M8 to the far rail's bump
       columns
     - none in the top grid; see below
     - sign-off 6.10 to 6.42 mV

In the release run (tile-f3 and top-r3), the top's sign-off run reads 7.28 mV at
tile 3's VDD node and 6.83 mV at tile 6's VSS node, and 7.22 to 7.46 mV on VDD at
tiles 0, 3, 4 and 7 and 6.81 to 7.09 mV on VSS at tiles 1, 2, 5 and 6, with its
worst 7.46 mV (1.184%) within the 1.2% share. These figures are about 1 mV above
top-g1's, because each tile of tile-f3 draws 30.27 mW (28.84 mW in tile-r3). The
tile's own worst drop fell from 4.58 mV (tile-r3, south edge) to 3.49 mV on VDD
and 2.46 mV on VSS (tile-f3). The summed figures and maps of the release
layouts are missing, because the hierarchical check stopped on its agreement
bound (``closure.rst``).

.. list-table:: Maps
   :header-rows: 1

   * - Hot spot
     - top-r2
     - top-g1
   * - tile 3, VDD
     - .. image:: ../doc/images/ir_tile3_vdd_top-r2.png
     - .. image:: ../doc/images/ir_tile3_vdd_top-g1.png
   * - tile 6, VSS
     - .. image:: ../doc/images/ir_tile6_vss_top-r2.png
     - .. image:: ../doc/images/ir_tile6_vss_top-g1.png
   * - south edge of tile 3, VDD
     - .. image:: ../doc/images/ir_tile3_south_vdd_top-r2.png
     - .. image:: ../doc/images/ir_tile3_south_vdd_top-g1.png
   * - east end of the strip, VDD
     - .. image:: ../doc/images/ir_strip_east_vdd_top-r2.png
     - .. image:: ../doc/images/ir_strip_east_vdd_top-g1.png
   * - west end of the strip, VSS
     - .. image:: ../doc/images/ir_strip_west_vss_top-r2.png
     - .. image:: ../doc/images/ir_strip_west_vss_top-g1.png

The whole segment on top-g1, on the same scale, is in
``doc/images/ir_top_vdd_top-g1.png`` and ``ir_top_vss_top-g1.png``.

Agreement of the project's model
--------------------------------

On top-g1 the hierarchical check first stopped itself: its own grid under the
joined load read 22.5% above the run in the median, outside its -5% to +15%
bound. The sign-off solver keeps one node in each window of ten track pitches
along a wire, 0.64 um on M6, so the middle of a pin strap falls together with a
V6 array of the spine 0.544 um away, and the run sees no M6 between them. The
check's joined load is now tied to such vias as well, which brought the median
to +1.8% (VDD) and -3.0% (VSS) on top-g1, and +4.0% and +6.3% on top-r2. Under
the physical load, with 0.544 um of M6 between the middle of each strap and the
spine, the check's own grid reads 7.3 mV at tiles 0, 3, 4 and 7 on VDD. That
load is no closer to the silicon than the run's, since the tile's current
enters its pins at 638 via points per rail, which give 3.5 to 3.7 mV.

What stays open or unchecked
----------------------------

* The VDD clock-cell sum passes with 0.22 mV to spare (9.86 mV against
  10.08 mV). The tile's clock cells read 3.45 mV (0.547%) against the plan's
  0.4% share for them, and the joined current puts 6.42 mV on the top's part.
  Either a tile grid that holds its share or the change to the tile's pins
  below would give the margin back.
* The joined current alone keeps four tiles a rail at 6.1 to 6.4 mV. If the
  tile's abstract gave each M6 pin strap as four abutting rectangles of
  26.271 um, the metal unchanged, the sign-off solver would join the current at
  88 points a rail across the tile instead of 22 on its centre line. With the
  sign-off's solver on the top-g1 layout and such a copy of the abstract, every
  tile's node read 1.82 to 1.94 mV on both rails (an estimate, not a run of the
  command).
* Current density is checked neither by the command nor by the project.
* The margins have no rows in top-g1. In a scratch copy of its clock-tree
  database with 13 rows added across the north margin and 296 in each of the
  east and west margins, the grid gave every margin rail a via stack to an M7
  strap of each net, and both nets passed the grid's connection check. That
  copy was made by hand and its script is not kept. No layout with such rows
  was routed or signed off here.
* The M7 straps take about a fifth of M7 over the tiles and the strip. The top
  routed without violations here, but the clock tree and port buffers still to
  come will route through the same strip.
* The other sign-off checks on top-g1 were run only for the layout: ``grid``,
  ``routing``, ``drc`` and ``lvs`` passed (``--out build/signoff/grid-1-layout``).
  DRC ran on the 216 of 1,080 windows that the command samples, and whether
  they include a spine was not looked at. Timing, electrical and the rest were
  not run by the command on this layout.
