=================================================
Segment wait across the edges (top-t15 to top-t19)
=================================================

The segment links wait held a segment's tables unfrozen only while an edge of
its own was down. With three segments reset in overlapping windows, a segment
whose neighbour waited for a segment beyond it saw both edges up, froze on
routes to the far segment's routers that led back through it, and flits for
them circled for good (design review row N5). The top now passes the wait on
through new wait ports at both edges (interface specification, Segment links),
and the bench's ``far_reset`` fails on the RTL before the change and passes
after it. The tile is unchanged and keeps tile-t6 and its sign-off.

The wait distance is 3 bits each way at each edge. Each stage spans at most
half the strip: a port register at the edge, a copy in the middle, the next
value in the middle beside ``links_wait``, and the output register at the other
edge. The layout runs below also moved three other groups of top signals
behind a register near their loads, because each missed by the same kind of
long wire once the placement changed:

* the tiles' configuration (``segment_base``, ``ring_last_id``, ``dead_mask``)
  and their ``relearn`` and ``inject_enable``, through one register under each
  tile; the broadcast had missed by 36.9 ps in top-t14's sign-off
* each counter's reset and event, through a register beside its clock gate;
  the gate enable from ``event_drop`` had missed by 9.4 ps in top-t14
* the wait ports' registers, held at their edges by a placement fence

Runs
====

Top-t15 stopped at global route, where the flow stops below a tenth of the
period. Its first wait logic computed each output from the edges' link flags
at both ends of the strip in one register, which the placer put near the east
edge, and the fault map reached the tiles' ``dead_mask`` pins straight from the
configuration registers:

.. code-block:: text

   u_config_sync.clk_config[7]$_DFFE_PP_ u_tile7                      -93.9
   g_slice[0].counted_flag[3]$_DFF_P_    east_wait_next[1]$_DFF_P_    -92.0

Top-t16, with the middle stages and ``dead_mask`` under each tile, stopped at
global route on the reset release from the middle of the strip into the
counter gates (-77.9 ps), the path of row ``fernie_rtr-placed-setup``.

Top-t17, with one reset copy under each counter bank, routed. Its quick
sign-off (slack, clocks, electrical and the checks that they need) failed 166
endpoints by 968 ps in all. The wait input registers sat halfway to the middle
(``east_wait_heard`` at x 510 um, -31.2 ps from its pin), ``relearn`` reached
tile 7 from the middle at -23.9 ps, the bank's reset copy drove its six gate
enables across the counter cluster at -20.8 ps, and global route's repair
added 19,274 buffers, so its cell area rose to 6,130.7 um2 against top-t14's
4,383.7.

Top-t18 fenced the wait port registers at their edges, registered ``relearn``
and ``inject_enable`` under each tile and gave every counter its own reset copy
beside its gate. A trial that also dropped the reset of the wait input
registers (top-t19) overflowed global route in the counter cluster at x 500 to
550 um and was not pursued. Top-t18's sources built again gave the same global
route database by content, so the flow kept top-t18's later stages.

.. list-table:: Quick sign-off of the routed runs (func SS setup)
   :header-rows: 1

   * - Figure
     - top-t14
     - top-t17
     - top-t18
   * - worst setup
     - -36.9 ps, broadcast into tile 7
     - -31.2 ps, wait input register
     - -23.0 ps, link input of tile 7
   * - endpoints that miss
     - 34 of 15,668
     - 166 of 16,088
     - 45 of 16,200
   * - sum of misses
     - 363.3 ps
     - 967.9 ps
     - 315.5 ps
   * - flow's final setup and hold
     - -45.8, -10.9 ps
     - -43.8, -2.7 ps
     - -44.9, +1.2 ps
   * - cell area
     - 4,383.7 um2
     - 6,130.7 um2
     - 4,897.7 um2

What stays open in top-t18 is the end tiles' link inputs (down to -23.0 ps),
the reset release from the middle into registers at the west end (the wait
input registers -9.8 ps, the express stage over tile 0 -7.5 ps) and the express
stage's west inputs (-4.2 ps).

Sign-off of top-t18
===================

The top's whole sign-off ran on top-t18 with ``--record`` (the tile's sources
are those of tile-t6, whose whole sign-off with ``--record`` stands). It says
SIGNOFF OPEN with only slack open, on the misses of the quick run above:

.. code-block:: text

   OPEN  slack        44 of 45 items passed
         fail setup/func/SS: -0.022989 ns (at least 0), east_ring_in_side[10] to u_tile7/ring_east_in_side[10];
         45 of 16200 endpoints miss, by 0.3155 ns in all
   PASS  bench        17 of 17 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN fernie_rtr (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Whole sign-off of the top and the project's own checks
   :header-rows: 1

   * - Check
     - top-t14
     - top-t18
   * - setup, func SS
     - -36.9 ps (34 endpoints)
     - -23.0 ps (45 endpoints)
   * - hold
     - +1.4 ps (shift FF)
     - +2.4 ps (shift FF)
   * - port skew, clock slew
     - 15.1 ps, 36.3 ps
     - 16.9 ps, 34.6 ps
   * - IR drop VDD, VSS
     - 0.90%, 1.04%
     - 0.90%, 1.04%
   * - power under the virus
     - 276.4 mW
     - 278.6 mW
   * - bench, mutants
     - pass, 90%
     - pass (``far_reset`` added), 90%, no survivor in the new logic
   * - flat timing
     - 3 of 56 fail
     - 4 of 56 fail: setup -34.96 ps, hold -8.06 and -7.83 ps on local
       outputs, clock-to-pin 301.58 ps on ``east_express7_out_data[93]``
   * - hierarchical IR
     - PASS, 1.528%/1.500%, clock cells 1.460%/1.453%
     - PASS, 1.528%/1.500%, clock cells 1.461%/1.453%
   * - scan shift, model check, edge pins
     - pass
     - pass (52 chains; no group over 3.0 ps optimistic; 984 of 984 pins)

The clock-to-pin miss is new: tile 7's registers sit 8 ps after the mean in
top-t18, and the flow's ECO round, which drives link outputs later than 290 ps
with BUFx6f cells, left ``east_express7_out_data[93]`` at 302.1 ps in the
flow's final report. No ECO was run for it, nor for the reset release into the
west end, because a new routed database would have needed the whole sign-off
again. The layout of the clean checkout was not built apart from CI's flow.

Top-t23 (``register_hold.rst``) takes the same layout through a changed last
ECO round, which mends both.
