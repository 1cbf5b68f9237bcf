Top placement
=============

Run top-p1 placed the top's own logic around the eight tiles, read as placed
abstracts with ideal clocks. Slack is at SS with 5% OCV on placement parasitics.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - synthesis
     - 12,792 cells with the eight tiles as black boxes, 4,345 registers, SLVT 3.4%
   * - placed
     - 25,024 cells (3,510 um2) and 2,076 taps, 12,197 of the cells repair buffers on express wires
   * - outline
     - 900 x 113.94 um, ratio 7.90, channels 5.598 um
   * - clk, func
     - WNS +12.7 ps, TNS 0
   * - pclk, func
     - WNS +5,152 ps
   * - clk and pclk crossings, reset bounds
     - +48.6 ps, recovery +474 ps
   * - scan_clk, shift
     - WNS +4,550 ps
   * - global route trial
     - no overflow, M4 36%, M6 36%, M2 30%, M7 1%

The express stages are fenced under their tiles during global placement only.
Without the fence the placer spread each stage over three tiles, and keeping the
fence through repair pushed repair buffers up to 362 um away and lost 1,197 ps.

The worst paths were the direct express input ``east_express7_in_*`` into tile 7
(+12.7 ps, where the top's wire and one buffer take 43.8 ps against the 40 ps
that the tile budget leaves for top wiring), the 32-bit counter increment built
as a ripple chain (+25.6 ps), and the AND of the tiles' status flags across the
strip. The fullest routing spot is the band under the tiles' south pins, at 117%
of what the detailed router can fill in 4.3% of the die, which the routing stage
must watch.

Hold, the FF corner and IR drop were not checked at this stage.
