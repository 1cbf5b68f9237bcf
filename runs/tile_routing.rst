Tile clock tree and routing
===========================

Run tile-r2 took the tile (BUFFER_DEPTH 5, RTL of commit 7be917e) from placement
through the clock tree, global and detailed routing, the GDS merge and the
routed views. The figures below are the sign-off command's, read with
``--only slack,electrical,clocks`` and ``--only placement,routing,antenna,grid,drc,lvs``
on that run's DEF and GDS. The whole sign-off was not run.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - +5.0
     - +17.1
   * - func TT
     - +72.1
     - +11.4
   * - func FF
     - +101.3
     - +2.5
   * - shift SS, TT, FF
     - +5,392, +5,503, +5,550
     - +17.1, +11.4, +2.5

* Clock tree: insertion delay 152 ps at SS, 117 at TT, 99 at FF, skew 18.7 ps,
  port registers at most 10.7 ps from their mean (bound 30 ps), clock-pin slew
  36.8 ps at TT (limit 60). About 400 clock buffers, and about 1,800 hold buffers
  from repair.
* Routing: global route without overflow, 0 router markers, 0 DRC errors in the
  sampled windows, nothing above M6, 255 mm of wire.
* Size: die 107.5 x 80.2 um, 30,810 placed cells, cell area 5,919 um2,
  utilization 72.5% with taps.

The first routed run (tile-r1) failed sign-off setup by 1.6 ps, because the flow
repaired setup to zero on its own extraction, which reads 2 to 3 ps worse than
sign-off's in some places and better in others. Repairing to a 10 ps margin
fixed it.

At global route ``local_out_ready`` missed by 23.8 ps. Its pin sat at the
north-west corner and drove about 145 multiplexer selects across the whole tile.
The four local handshake pins moved to the middle of the north edge, and the
path now meets.

The worst paths of tile-r2 are the local inputs (+5.0 ps, where hold padding
for the 0 ps minimum input delay eats setup) and the cycle-1 route lookup of the
link inputs (+7 ps: the 64-to-1 table read, the unreachable test and the one-hot
route behind 340 ps of outside delay). A route table that keeps a decoded
one-hot route per entry would turn the lookup into a bare multiplexer. That
change is not made yet.

Not checked: the function, logic, power and IR groups, and the sdc and
constrained checks on the routed design. DRC ran on the windows that sign-off
samples at this size.
