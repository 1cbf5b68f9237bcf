First synthesis and the buffer depth
====================================

The first full-size synthesis ran at BUFFER_DEPTH 4, the planned value, with the
clock at 740.7 ps from the start. We then placed the tile at depths 4 and 5 with
the same flow and settings and counted the instances, because the sizing rule
asks for the depth in 2 to 5 that comes nearest the planned 34,000 instances a
tile. The top's own count does not depend on the depth.

.. list-table::
   :header-rows: 1

   * - Level and depth
     - Synthesized cells
     - Registers
     - Placed instances (taps included)
     - Placed WNS (ps)
   * - tile, depth 4 (run tile-p6)
     - 22,063
     - 8,371
     - 26,229
     - +18.9
   * - tile, depth 5 (run tile-p7)
     - 23,581
     - 9,921
     - 28,298
     - +4.0
   * - top, tile as a black box (run top-p1)
     - 12,792
     - 4,345
     - 27,100 (25,024 cells and 2,076 taps)
     - +12.7

Depth 5 comes nearest 34,000, so the package now sets BUFFER_DEPTH to 5. The
throughput targets need 4 or more, and at 5 one VC streams at 1000 per 1,000
cycles over a neighbour hop and 833 over a bypass. The clock tree, hold repair
and routing add cells, so the final count will be higher than the placed figure
above. The segment then holds about 8 x 28,300 + 27,100 = 253,500 placed
instances before the clock trees, against the planned 290,000.

The model checks run at depths 4 and 5, and the owed-credit count keeps initial
and returned credits apart at 5 (review finding R13).

What was not run: the testbenches had not yet passed on either depth when the
depth was chosen, so the throughput figures above are from the credit-loop
arithmetic, not a measurement.
