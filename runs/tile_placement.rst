Tile placement
==============

The tile flow (synthesis, floorplan, scan swap, global placement, chain
stitching, placement with repair, reports) was brought up at depth 4 while the
RTL still changed, so the first runs mix RTL and flow changes. Slack is at SS
with 5% OCV and 22 ps of setup uncertainty on placement parasitics and ideal
clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Registers
     - Change
     - WNS (ps)
     - TNS (ps)
     - Cells
     - SLVT
     - Utilization
   * - tile-p1
     - 8,114
     - first flow, layout barred all SLVT, no setup repair
     - -357.4
     - -161,761
     - 26,508
     - 1.6%
     - 67.9%
   * - tile-p2
     - 8,242
     - layout may use SLVT, except flops and clock gates
     - -251.8
     - -97,729
     - 25,673
     - 9.9%
     - 67.6%
   * - tile-p3
     - 8,242
     - setup repair at placement
     - -16.6
     - -443
     - 25,853
     - 12.8%
     - 68.2%
   * - tile-p5
     - 8,371
     - region holding the route table in the middle
     - +4.1
     - 0
     - 25,206
     - 12.4%
     - 68.5%
   * - tile-p6
     - 8,371
     - no region, clock gates moved to their registers
     - +18.9
     - 0
     - 25,278
     - 11.7%
     - 68.0%

Run tile-p1 failed by 357 ps on ``*_in_alive`` into the table clear and the
stability counter of the route unit. The RTL then registered the advertisements
and the alive-fall invalidation, and that path has 103 ps of slack since.

The route-table region did not pay over three seeds (+4.1, +1.6 and +13.3 ps
with it, +15.4, +12.1 and +8.8 ps without), and the placer puts the table beside
the crossbar without it, so it was dropped. Moving each clock gate next to its
registers cost about 8 ps but shortens the gated branches and puts 56% to 77% of
the gates under the denser middle straps, against 19% to 33% before, so it was
kept.

The worst paths of tile-p6 were:

* ``ring_east_in_side[2]`` through the 64-to-1 table read into the stored route,
  +18.9 ps. After the 340 ps outside budget about 355 ps are left and the read
  takes about 320 ps in ten levels, almost all SLVT. This is logic depth.
* ``local_out_ready`` into the 146-bit ejection register select, +20.8 ps.
* The cycle-2 allocation and crossbar path, +22.4 ps.

Hold was not repaired at placement. The worst hold path was ``scan_in`` into the
first flop of a chain, which the clock tree stage must repair in shift mode.
