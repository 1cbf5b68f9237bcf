===============================================
Overlapping segment resets (top-t12 on tile-t6)
===============================================

Two neighbouring segments reset with overlapping windows could leave flits
circling for good (design review N1). A ring of 24 routers in three segments:
segment B (routers 8 to 15) is held in reset, and segment A (0 to 7) is reset
meanwhile. A relearns from its west neighbour C alone, whose frozen tables route
routers 8 to 15 east through A, and froze about 5,400 cycles after its reset
with tile 7 at 9 hops and tile 0 at 6 hops to router 8, both through C. Once B
was back, flits from A and C for routers 8 to 15 went round between A and C, one
of them 3,122 times in 30,000 cycles, and A never read IDLE again.

The mend is in the top alone, so the tile keeps tile-t6 and only the top was laid
out again. Top-t12 (commit ``d3cc9fe``) is the layout of the mended RTL.

The rule and its three versions
===============================

The top now keeps the segment waiting, with the tiles' ``relearn`` at 1 and
``inject_enable`` at 0, while every counted link across one of its edges is
down, and lets the tables freeze only once no counted link has come up for
STABLE_CYCLES (interface specification, Segment links). Two earlier versions
were written, tested and dropped:

.. list-table::
   :header-rows: 1

   * - Version
     - Rule
     - Found
   * - first
     - wait until every link of the segment is up
     - the tables froze about 14 cycles after B's links came up, before they
       had heard B, because they were still stable from before; and a link
       that stays down without a mask on this side (segment B masking tile 6,
       which A runs, in ``defective``; an unmarked router held in reset in
       ``reconfig``) held the segment for good, although the specification
       lets the fault maps of two segments disagree
   * - second
     - freeze with links down, record them, and thaw when one comes up
     - a review of the rule showed that flits injected while B is down circle
       between A and C and can fill both VC 1 buffers of the A-C edge before B
       returns, a deadlock that no later thaw frees, because a flit's output
       port is fixed at its lookup; a link that falls during a thaw starts a
       count to infinity under buffered flits; and a link that falls in the two
       cycles after the freeze decision is neither recorded nor frozen against.
       The bench also found that the thaw never ended once a recorded link was
       up
   * - third, taken
     - wait while every counted link across one edge is down, and freeze
       STABLE_CYCLES after the last link came up
     - the bench found that the wait ended in the cycle in which the last
       link came up, before the count of cycles had been cleared; the end now
       also needs no link to come up in that cycle, and the bench passes

While one link of an edge is up, the segment hears that neighbour, so its tables
cannot take routes to it from the other side, and a link that only the far side
masks no longer holds the segment. The wait starts again when an edge goes down
while a table is unsettled, which closes the window after the freeze decision.
Since nothing thaws a frozen table, no route changes under buffered flits.

What the rule costs: a segment whose map marks every router across one edge dead
but one that does not run waits for it, and in a ring of two segments a segment
that relearns while the other is absent waits for it at both edges. A review of
the taken rule found two more cases, entered in the design review: a segment two
away that is absent (N5, open), and a fault-map change that enabled a segment
while its neighbour still waited on an edge that fell during the relearn state
(N6), which the procedures now close by waiting for ROUTES_STABLE again before
INJECT_ENABLE is set. N7 (a far segment that cuts the only counted link of an
edge) is open too.

Test
====

``+test=overlap_reset`` (after ``clk_reset``) runs both orders of the failing
case, B reset first (seed 317) and C reset first (seed 842). From the bench
check of the command (``--only lock,design,bench``) on the RTL of ``5687921``:

.. code-block:: text

   overlap_reset seed 317: ROUTES_STABLE read 0 80 times from the fetch; after the neighbour's release its
     links were up at 11, segment A took flits from 5386, read ROUTES_STABLE from 5562, every flit delivered
     after 5616, idle after 5671
   overlap_reset seed 842: ... segment A took flits from 5463, read ROUTES_STABLE from 5562, every flit
     delivered after 5636, idle after 5683
   run clk_reset then overlap_reset: 56516 cycles, 4366 flits injected, 4366 delivered, 0 dropped, 0 lost, 0 errors

On the RTL before the mend (``fee55c0``) both orders fail: ``local_in_ready``
4,547 cycles after the fetch while routers 8 to 15 are in reset, ROUTES_STABLE
after 5,108 cycles, then ``flit 15023 (0 to 8) took a hop 0 to 23 that is not on
a minimal route``. ``reconfig`` gained a step for the wait, and every other entry
passes unchanged. The mutant check on the same RTL caught 27 of 30 and 20 of 20
in control logic; the one mutant in the wait's logic was caught.

Layout
======

The top was laid out four times on tile-t6. The run table (``README.rst`` in
this folder) holds their figures.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Detailed route
     - ECO rounds
   * - top-e5
     - the taken rule before the bench's fix, a trial kept outside the
       repository
     - 14 iterations, 186 s
     - three rounds of 77 to 133 s, kept; setup -27.1 ps, hold -7.2 ps at FF
   * - top-t10
     - ``06e4a62``
     - 74 iterations, 43 minutes
     - the prune round took 33 minutes and was dropped; stopped in the repair
       round
   * - top-t11
     - ``9612954``, the south pin clusters kept free
     - 33 iterations, 12 minutes
     - prune round kept (345 s); the repair round's routing kept 14 to 30
       violations through 64 iterations and into a second call; stopped
   * - top-t12
     - ``d3cc9fe``, an ECO call held to 20 iterations
     - as top-t11
     - prune round kept; the repair round dropped with 26 router violations
       after 20 iterations, the extracted round with 1 after two calls

Top-t10 routed slowly because of its placement. At the twelfth iteration
every violation that the router still held lay within x 375 to 400 um and 10 um
of the south edge, under the twelve scan pins of tile 3's chains at x 391 to
393 um, where 233 cells stood in the 3 um above the edge (104 in top-t6): the
counter banks of slices 0 to 4 had packed there. The top's global placement now
keeps 4 um under each cluster of south pins free with a soft blockage, which
took top-t11's detailed routing to 33 iterations. Its ECO rounds then re-route
thousands of nets beside the M7 strap at x 462 um, and the repair round's
routing did not settle, at about a minute an iteration. Each ECO call is now
held to 20 iterations, with a second only for ten violations or fewer, and a
round that ends with violations is dropped by its existing judgement.

From top-t12's final report (the timing of the prune round, since the two later
rounds were dropped):

.. code-block:: text

   func_ss  setup clk      WNS  -37.8 ps  TNS -6200.2 ps  failing 474
   func_ff  hold  clk      WNS   -6.5 ps  TNS   -18.9 ps  failing   6
   shift_ff hold  scan_clk WNS  -15.7 ps  TNS  -149.6 ps  failing  28
   port registers 662  furthest from the mean 44.7 ps  bound 37.0 ps   (func SS)
   link_clock_to_pin_ps 315.5
   top_cells 30188, top_cell_area_um2 4402.5, slvt_pct 12.0

The layout is worse than top-t6 on every figure that the dropped rounds repair:
setup at the local outputs, hold of the configuration crossing's ``clk_config``
in shift mode (the path that the extracted round padded on top-t6), the link
outputs' clock-to-pin and the port registers' spread.

Sign-off
========

The tile keeps tile-t6, and its whole sign-off ran again on it: SIGNOFF OPEN,
26 checks pass (setup +1.1 ps, hold +5.3 ps, clocks with the offset list, IR,
DRC, LVS), and only the record stays open, as on the first run.

The top's sign-off on top-t12 ran every layout check but DRC (``--only``), and
the command says SIGNOFF FAIL: goals, with slack, clocks, levels and record
open. The segment draws 276.38 mW under the power virus at SS. The bench, coverage and mutant checks of the same RTL
passed in the CI run of ``d3cc9fe``, and the router reports no violation. DRC
was left out for time: at the top it took 70 minutes on top-t6.

.. list-table:: Sign-off of top-t12 on tile-t6
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - open: setup -31.8 ps at func SS from ``u_config_sync.clk_config[13]``
       into ``u_tile0/segment_base[0]`` (36 of 15,668 endpoints), hold
       -15.8 ps at shift FF from ``request_config[5]`` into ``clk_config[5]``
       (14 of 20,217 endpoints)
   * - clocks
     - open: port skew 44.65 ps at func SS (327 of 662 port registers,
       ``g_slice[7].u_express_stage.east_out_data[74]``) and 38.36 ps at TT,
       against 37.0 ps; clock slew 62.01 ps at TT on 17 of 4,529 clock pins,
       the link flags ``counted_flag`` under slice 2 among them, against 60 ps
   * - ir
     - pass: static drop 0.90% on VDD and 1.04% on VSS
   * - size, equiv, rtl, structure, crossings, placement, parasitics,
       electrical, corners, grid, macros, power, lvs, sdc
     - pass
   * - routing
     - pass
   * - constrained, exceptions
     - pass
   * - levels, record
     - open: the tile's OPEN verdict, and release 1.2's record (cell area
       4,403.8 against 4,304.6 um2, excepted endpoints 276 against 270)
   * - goals
     - error, because the throughput figures come from the bench, which this
       run left out; the CI's bench measured 1000 and 833 per mille
   * - drc, design, bench, coverage, mutants, gatesim
     - not run in this sign-off run

Flat timing on tile-t6 and top-t12 fails 5 of its 56 checks: setup -38.28 ps
at func SS (``local3_out_data[96]``), port skew 44.67 ps, clock-to-pin
313.71 ps at ``east_express7_out_data[127]``, and hold -5.60 ps at func FF
(``local0_out_data[1]``) and -15.71 ps at shift FF (``clk_config[5]``). The
scan shift on the final netlists passes on every chain (6 in the tile, 52 at the
top). The hierarchical IR check passes: 1.525% on VDD and 1.498% on VSS
anywhere, 1.458% and 1.451% at clock cells, against 2.4% and 1.6% (1.907% and
1.822% on VDD at 1.25 times the virus power); the tile's own clock-cell drop is
over its 0.4% share (0.561% and 0.414%), as on top-t6.

What stays open
===============

* The design review's N5 (an absent segment two away) and N7 (a far segment
  that cuts the only counted link of an edge) have no fix; N6's procedure step
  is documented and not simulated.
* Both ECO rounds after routing on top-t12 that were dropped leave its repairs
  undone; the routing beside the M7 strap at x 462 um did not settle, and no
  cause beyond the density there was traced.
* The top's setup at the end tiles' link inputs, traced further on top-t6's
  sign-off report: ``east_ring_in_side[10]`` counts from the late arrival of
  the reference register ``g_slice[4].u_counter_bank.g_counter[1].low[13]``
  (561.4 ps, 38.2 ps after the mean of 523.2 ps), and tile 7 captures at its
  clock pin's early arrival (306.3 ps, about 10 ps before its middle) with the
  model's setup arc of 172.4 ps. The top's clock derates thus take about 48 ps,
  and the port buffer 17.4 ps, against the 40 ps that the tile's link budget
  (340 ps) leaves the top. No CRPR credit applies to a path from an input port.
* Clock slew at TT reaches 62.01 ps on 17 clock pins of top-t12, the link flags
  of the segment links wait under slice 2 among them; the tree stage left them
  over the 60 ps limit, and no cause was traced.
* DRC of top-t12 was not run.
* The global route stage reads its congested cells from a report that the
  router did not write again on top-t11, so that summary listed top-t10's
  cells.
* The local port's proof in CI now has 1,200 s; it had no answer within 600 s
  in the CI of ``d3cc9fe``, run beside this record's layout runs.
* The sign-off runs of this record found no lock beside their checkout, so
  their lock check compared nothing; the limits in ``signoff/`` are unchanged.
