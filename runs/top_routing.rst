Top clock tree and routing
==========================

Run top-r1 took the top from placement through the clock trees, global and
detailed routing, the final reports, the GDS merge and one ECO round, on the
routed tile views. Figures are the flow's final report with sign-off's own
reading of the same DEF in brackets (``--only slack,clocks,electrical``).

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Failing hold endpoints
   * - func SS
     - -17.6 (-14.6)
     - -20.2 (-17.6)
     - 103, all on edge links
   * - func FF
     - +91.0 (+83.5)
     - -25.5 (-26.2)
     - 973, all on edge links
   * - func TT
     - (+52.1)
     - (-22.4)
     -
   * - shift SS
     - +833.6
     - -19.6 (-19.5)
     - 92, all on edge links
   * - shift FF
     - +719.4
     - -27.4 (-27.3)
     - 1,112 of 1,113 on edge links

"Edge links" are the nets that run straight between the top's ring and local
ports and the tile pins, through the channels and the north margin, with no
rows for cells. pclk and scan_clk setup is +4.5 to +5.0 ns and their hold is
met.

.. list-table:: Clock trees after extraction
   :header-rows: 1

   * - Tree
     - Insertion at SS (min, mean, max)
     - Skew SS
     - Skew FF
   * - clk
     - 367, 376, 389 ps
     - 22.0 ps
     - 23.2 ps
   * - pclk
     - 120 ps
     - 1.6 ps
     - 1.8 ps
   * - scan_clk (shift)
     - 382 ps
     - 44.7 ps
     - 23.2 ps

The clk port registers lie at most 12.3 ps from their mean by sign-off's
reading (bound 37 ps), and the clocks check passes. The end tiles come out late
against the mean (u_tile0 +12.8 ps, u_tile7 +15.9 ps at SS). scan_en has a
buffer tree of 326 buffers.

Global routing had no overflow. The 117% band under the tiles' south pins seen at
placement did not overflow. Detailed routing ended with 0 router violations, and
again after the ECO round, which found nothing to gain and left the database
unchanged. The top holds 28,049 cells (3,775 um2), 7.4% SLVT. The flow's own
static IR analysis, with default activity and not the virus, read 0.55% on VDD
and 0.53% on VSS.

Cause of the misses. Every port budget counts from the mean clock arrival of
the top's port registers, about 376 ps at SS. The timer gives no credit for the
shared part of the tree against that reference, so the 5% derates cost 20 to
25 ps more than the tile's own check sees. The tile budgets leave 20 to 40 ps
for top wiring and no hold margin, and the edge links have nowhere at the top for
hold buffers. ``east_express7_in`` into tile 7 runs about 100 um of strip wire,
more than the 40 ps of wiring the tile budget allows.

Fix for the next run. Give the tile's ring and local inputs a minimum input
delay about 25 ps below zero so the tile pads their hold itself, and widen the
maximum budgets of the express inputs of the end tiles, or register the
configuration broadcast and the counter event pulses at the slices as the paths
suggest. These stay open in the pending list.

Not checked: the power virus, the IR limits at clock cells, and the whole
sign-off run. The sign-off electrical check fails ``port_buffers`` on the 2,990
ring and local ports that have no cell at their pin, because the floorplan keeps
rows out of the channels and the north margin.
