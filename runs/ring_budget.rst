=================================================================================
Ring hold budget and the end tiles' link inputs (tile-t10, top-t24 and top-t25)
=================================================================================

The whole sign-off of top-t23 on tile-t6 missed setup at 23 link input pins of
the end tiles, by up to 22.3 ps at ``east_ring_in_side[10]`` into tile 7.
Three earlier attempts had not closed them (a wider ring budget with later
lookup clocks in tile-t7 and tile-t8, hold pads at the top in top-e4, balanced
tap trees in top-t14). This record covers the fourth, which starts from the
cause below, and the top's two runs on it.

Diagnosis
=========

Flat timing of tile-t6 and top-t23 at func SS gives the worst path through the
pin. The tile pin sees it 320.2 ps after the reference register's late clock,
and five hold buffers sit on the lookup branch, three of them at the pin:

.. code-block:: text

   east_ring_in_side[10] -> u_tile7/g_link_input[0].u_input.head_link_vc[1]
     port_buffer15813   17.5   (top)
     hold64190          17.1   hold64183  15.4   hold97064  16.1   (at the tile pin)
     input622           17.5
     remap53335         18.0   hold99996  30.3   remap53337 10.7   hold101512 33.5
     remap6656 .. _35757_  (lookup and VC select)   156.8
     slack -21.94 ps (sign-off: -22.3 ps)

The hold buffers come from the tile's own constraints. They padded every ring
input for hold against an input that changes 40 ps before the mean, and with
340 ps of setup budget the tile's hold repair was free to put the pads on the
lookup branch, 112 ps of the path at SS. At the top the same pins kept far
more hold than that budget assumed. Sign-off of top-t23 read, worst over each
group at func and shift FF:

.. list-table:: Hold at the tiles' ring input pins, sign-off of top-t23 (ps)
   :header-rows: 1

   * - Pins
     - func FF
     - shift FF
   * - end tiles' ring inputs from the segment pins
     - +32.1
     - +30.5
   * - ring inputs from a neighbouring tile
     - +84.8
     - +84.8
   * - end tiles' express inputs from the segment pins (no pads below zero)
     - +4.2
     - +2.7

Fix
===

Tile-t10 changes only the tile's constraints. The ring inputs are padded for
hold against 15 ps below the mean instead of 40 ps, in both modes, which keeps
about 5 ps at the segment pins by the table above. The flit's control bits
(ring ``side``, ``vc``, ``valid``, ``alive``, express ``vc``, ``valid``,
``alive``) and the ring credits keep 375 ps outside, as the express side
inputs already did, so that the tile's repair keeps the end tiles' share on
them. The RTL and the other scripts are unchanged, and the route registers
behind the express side inputs are again clocked later where they lack setup.
Those registers now include ``head_link_vc``, the head's link VC field, which
the sign-off configuration lists with the others under ``[[timing.offset]]``;
without it the tile's clocks check failed on
``g_link_input[2].u_input.head_link_vc[2]`` at 41.9 ps from the mean.

.. list-table:: Tile-t6 and tile-t10 (flow's last report, ps)
   :header-rows: 1

   * - Item
     - tile-t6
     - tile-t10
   * - setup, func SS (worst, TNS)
     - -0.1, -0.1 (express side input, 375 ps)
     - -1.0, -2.5 (``ring_east_in_side[2]``, 375 ps)
   * - hold, FF
     - +4.0
     - +5.7
   * - cells, cell area
     - 34,155, 6,237.9 um2
     - 32,880, 6,162.7 um2
   * - whole sign-off of the tile
     - SIGNOFF PASS, setup +1.1, hold +5.3
     - SIGNOFF PASS, setup +0.06, hold +3.4

The 1,275 cells that tile-t10 does without are hold buffers. The worst ring
side path now holds no hold buffer: pin buffer, two inverters, the lookup and
the VC select, all SLVT (``eco.setup.rpt``).

The tile's whole sign-off on tile-t10 ran with ``--record`` in the trial's own
working copy, with the ``head_link_vc`` entries added, and passed 26 checks
(30.68 mW under the virus).

Top-t24 on tile-t10
===================

Synthesis takes the tile's constraints, so tile-t10 is a new netlist of the
same RTL, and its floorplan a new outline of the same area rule (107.73 x
79.65 um against 107.244 x 80.19 um). The top's flow ran again from its
floorplan on it. Its ECO stage first stopped on a placement check: the repair
round's routing left one short on M1 between ``port_buffer20293``, a port
buffer held in place, and ``rebuffer8903`` beside it, and the check found the
two cells overlapping. The round now moves the cells that may move beside
such a marker two sites clear, placed again, and routes their nets again
(``flow/top/eco_route.tcl``). In top-t24 that moved ``rebuffer8903`` by
0.7 um and the round routed without violations; in the prune round it cleared
the first marker and one short on M4 stayed, so that round was dropped by its
own judgement. A round that ends without markers is not changed by it.

The top's sign-off timing on top-t24 (``signoff run --only timing`` in its own
folder) meets every ring input of the end tiles, worst +0.8 ps at
``u_tile0/ring_west_in_alive`` and +2.3 ps on tile 7's ring side, where
top-t23 missed by up to 22.3 ps. Hold is met (+6.6 ps at func FF, +3.9 ps at
shift FF). But the top clocked its tiles earlier against its own registers
than in top-t23, and other inputs of the tiles now miss:

.. list-table:: Top-t23 and top-t24 at sign-off, func SS (ps)
   :header-rows: 1

   * - Item
     - top-t23 on tile-t6
     - top-t24 on tile-t10
   * - tile registers against the top's mean (flow, SS)
     - +0.4 to +12.9
     - -12.2 to -0.1 (tiles 0 and 1 at -9.8 and -12.2)
   * - end tiles' ring inputs, worst
     - -22.3 (``east_ring_in_side[10]``)
     - +0.8
   * - end tiles' express inputs, worst
     - -5.9 (``west_express0_in_valid``)
     - -17.5 (``west_express0_in_side[2]``), adv -17.2, credit -9.7
   * - local inputs, worst
     - met
     - -4.5 (``local1_in_data[65]``, 66 pins of tiles 0 and 1)
   * - endpoints short of setup, total
     - 23, 249.7
     - 81, 254.7
   * - flat timing, setup and hold (local outputs)
     - -35.90, -9.85
     - -22.94, -10.78
   * - flat timing, clock to pin of the link outputs
     - 294.18
     - 298.07 (``west_express0_out_data[26]`` from tile 0)
   * - flow's final report: setup, hold
     - -45.3, +1.4
     - -28.2, -12.5 (local outputs)

The tiles' clock pins came about 7 ps earlier from the trunk, and tile-t10's
ordinary registers sit 4.5 ps earlier behind the pin (mean 184.0 against
188.5 ps at SS). The tile balance, which adds whole buffers of about 14 ps
at SS, then put three on every tile pin and left each tile 3 to 6 ps early,
where top-t23 had four on tiles 2 to 7 and left them 3 to 5 ps late; routing
and the ECO rounds took the early side to 12 ps. A later tile mends its
express and local inputs. The clock-to-pin of tile 0's express west output,
298.07 ps of the 300 ps that the abutting segment assumes, looked like the
limit of that, but in top-t25 below, with every tile late, the link outputs
reach their pins by 291.38 ps. The top's ECO round made the drivers of 52
late link outputs BUFx6f there, against 37 in top-t24; which change brought
tile 0's express output earlier was not traced.

Top-t24 was not taken.

Top-t25: the tiles late
=======================

The tile balance added buffers at a tile's pin only while the tile was more
than 8 ps early, and took back a buffer that left the tile later than it had
been early, so top-t24's tiles stayed 3 to 6 ps early after three buffers.
Top-t25 adds them while the tile is early at all and keeps the last one unless
it leaves the tile more than 10 ps late (``flow/top/tile_balance.tcl``). Every
tile got four buffers and sat 7.0 to 9.7 ps late at the tree stage, and 8.0 to
11.7 ps late at SS after routing and the ECO rounds (top-t23: 0.4 to 12.9 ps).


.. list-table:: Top-t23, top-t24 and top-t25 (ps)
   :header-rows: 1

   * - Item
     - top-t23 on tile-t6
     - top-t24 on tile-t10
     - top-t25 on tile-t10
   * - tile registers against the top's mean, SS
     - +0.4 to +12.9
     - -12.2 to -0.1
     - +8.0 to +11.7
   * - sign-off setup, func SS, worst
     - -22.3 (ring side, tile 7)
     - -17.5 (express side, tile 0)
     - -11.5 (``west_express0_in_adv[12]``, tile 0)
   * - endpoints short of setup, total
     - 23, 249.7
     - 81, 254.7
     - 4, 21.7
   * - end tiles' ring inputs, worst
     - -22.3
     - +0.8
     - met
   * - sign-off hold, func FF and shift FF
     - +2.4 (shift FF)
     - +6.6, +3.9
     - +3.2, +2.1
   * - flat timing: setup, hold (local outputs)
     - -35.90, -9.85
     - -22.94, -10.78
     - -41.97, -1.74 (-4.85 at shift FF)
   * - local outputs short in flat timing: setup, hold, both
     - 640, 268, 198
     - -
     - 558, 2, 0
   * - flat timing, clock to pin of the link outputs
     - 294.18
     - 298.07
     - 291.38
   * - flow's final report: setup, hold
     - -45.3, +1.4
     - -28.2, -12.5
     - -34.1, -3.9 (shift FF)
   * - top cells, cell area
     - 34,128, 4,843.5 um2
     - 34,499, 4,925.7 um2
     - 36,521, 5,307.8 um2

The four endpoints that top-t25 leaves short are two inputs of the end tiles
that the tile holds only to 340 ps, the express adv input of tile 0 (-11.5 ps)
and an express credit of tile 7 (-2.8 ps), and two register paths of the top,
the clock reset release into ``east_wait_next[0]`` (-5.1 ps) and
``g_slice[5].counted_flag[3]`` into ``settle_count[1]`` (-2.2 ps). The local
outputs keep a window at every pin in flat timing, with the tiles late: no
output misses both setup and hold, and 558 miss setup alone.

Sign-off of tile-t10 and top-t25
================================

Both whole sign-offs ran with ``--record`` in a working copy outside the
project's folder, so their lock checks had nothing to compare; ``signoff
lock`` in the project's folder says LOCK PASS on the same limits files.
The tile's ran before the top's, on the same tile sources. CI on a clean clone
of ``74880a5`` with an empty home folder passed in 49 minutes, beside the top's
sign-off, and on a clean clone of ``9b8767b``, alone, in 42 minutes 28
seconds; both built final DEFs of both levels equal, by content, to those
signed off.

.. code-block:: text

   SIGNOFF PASS fernie_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   OPEN  slack        44 of 45 items passed
         fail setup/func/SS: -0.011534 ns (at least 0), west_express0_in_adv[12] to u_tile0/express_west_in_adv[12];
         4 of 16200 endpoints miss, by 0.02165 ns in all
   PASS  clocks       13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF OPEN fernie_rtr (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table:: Whole sign-off and the project's own checks, top-t23 and top-t25
   :header-rows: 1

   * - Check
     - tile-t6, top-t23
     - tile-t10, top-t25
   * - tile, whole sign-off
     - SIGNOFF PASS, setup +1.1 ps, hold +5.3 ps, 30.91 mW
     - SIGNOFF PASS, setup +0.06 ps, hold +3.4 ps, 30.68 mW
   * - top, setup at func SS
     - -22.3 ps, 23 endpoints
     - -11.5 ps, 4 endpoints
   * - top, hold
     - +2.4 ps (shift FF)
     - +2.1 ps (shift FF), +3.2 ps (func FF)
   * - top, clocks
     - port skew 16.4 ps, clock slew 34.7 ps (TT)
     - port skew 10.9 ps, clock slew 50.6 ps (TT, limit 60 ps)
   * - top, IR drop
     - 0.90% VDD, 1.04% VSS
     - 0.90% VDD, 1.02% VSS
   * - top, power under the virus at SS
     - 278.5 mW
     - 279.5 mW
   * - top, mutants
     - 90% (27 of 30)
     - 90% (27 of 30, the same three survivors)
   * - flat timing
     - 3 of 56 fail (local outputs)
     - 3 of 56 fail (local outputs)
   * - scan shift
     - pass (6 and 52 chains)
     - pass (6 and 52 chains)
   * - hierarchical IR
     - PASS, 1.528%/1.500%, clock cells 1.461%/1.453%
     - PASS, 1.504%/1.586%, clock cells 1.498%/1.486%
   * - models against sign-off (``make model-check``)
     - pass
     - pass, no port group more than 3.0 ps optimistic

Tile-t10 and top-t25 are taken. The top's slack stays open with the four
endpoints above, and the local outputs with flat timing's rows.

