Closure and release 1.0
=======================

The first full pass (tile-r3, top-r2) left the tile signed off and the top
failing ``slack``, ``port_buffers`` and ``ir``, with flat timing and the
hierarchical IR check failing beside it. The closure work took each class at its
cause in runs of its own, recorded in ``top_clock_and_ports.rst``,
``top_power_grid.rst`` and ``tile_floorplan.rst``. The release run then rebuilt
both levels from a clean checkout with every change together: the tile as in
run tile-f3 and the top as run top-r3.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
``6f24b5e``, started on an empty build folder. It builds both levels to GDS,
ECO included, runs the whole sign-off of the tile and then of the top, both with
``--record``, the scan shift on the final netlists, flat timing and the
hierarchical IR check. ``runs/signoff.csv`` holds the figures that it recorded.

.. list-table:: Release run against the first full pass
   :header-rows: 1

   * - Figure
     - tile-r3 / top-r2
     - tile-f3 / top-r3 (release run)
   * - tile verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - tile setup / hold
     - +10.0 / +2.2 ps
     - +17.4 / +5.9 ps
   * - tile IR, VDD / VSS
     - 0.631% / 0.692%
     - 0.554% / 0.390%
   * - tile power at the virus run
     - 28.84 mW
     - 30.27 mW
   * - top verdict
     - SIGNOFF FAIL (ir; slack and port_buffers open)
     - SIGNOFF FAIL (clocks, and electrical on a stale pending row; slack
       and port_buffers open)
   * - top setup at func SS
     - -12.7 ps
     - -30.8 ps
   * - top hold, worst
     - -41.7 ps (shift SS)
     - -23.2 ps (shift FF)
   * - ports with no buffer
     - 2,990
     - 654
   * - top IR (1.2% share)
     - 1.94% VDD, 1.98% VSS
     - 1.184% (worst rail)
   * - segment power
     - 255.8 mW
     - 268.3 mW
   * - clock slew at TT
     - within 60 ps
     - 108.3 ps at 132 counter registers
   * - flat timing
     - setup -17.2, hold -44.3, clock-to-pin 400.3 ps
     - setup -30.8, hold -22.2, clock-to-pin 339.9 ps
   * - edge pins that abut
     - 326 of 978
     - 978 of 978
   * - hierarchical IR
     - FAIL, 2.67% / 2.69%
     - no verdict (agreement bound on VSS)
   * - top mutants, control
     - 26/30, 17/20
     - 26/30, 19/20

The scan shift passed through all 6 tile chains and all 52 chains of the
segment on the final netlists. Routing has no violation at either level, LVS
passes at both, and DRC passes at both, at the top on the 216 of its 1,080
windows that the command samples.

The top's ``electrical`` check failed on the pending row for signal slew, under
which nothing failed any more, and its ``clocks`` check on clock slew at the
counter banks, which no earlier run had judged (top-c9 ran only ``slack`` and
``electrical``). Both rows are corrected in ``signoff/pending`` after the run.
The hierarchical IR check first stopped on overlapping M1 rails of the new
north-margin rows. The check now joins them, and then stops on its own
agreement bound. Run with that bound set aside in a scratch copy, it read
1.77% and 1.53% anywhere and 1.55% and 1.49% at clock cells, against 2.4% and
1.6%. Those figures are not a pass, because the check's guard on its own model
did not hold.

Classes
-------

Top clock structure
~~~~~~~~~~~~~~~~~~~

clk now runs from its mux at the middle of the south edge along a mirrored trunk
of BUFx24 cells to one tap under each tile's clock pin, and the builder grows a
tree below each tap only, counting the tile's insertion from its timing model.
scan_en is a designed tree of 163 buffers in 7 levels (311 in 20 before). The
tiles of top-c9 sat within 2.4 ps of the top's mean at SS and 3.1 ps at FF,
against up to 16.7 ps in top-r2. The insertion itself rose, from 407.5 to
455.6 ps at SS in top-c9, because the router gave the trunk's nets default width
and spacing despite their double-width rule, so the derates on port paths did not
shrink. In top-r3, on the new tile and the abutting pins, tiles 4 and 5 come
9.8 and 8.6 ps after the mean at SS (11.8 and 10.8 ps at FF), the rest 2.8 to
8.4 ps before it. The cause of that spread was not traced before the release.
Status: offsets met in top-c9, not in top-r3; insertion not reduced.

Port buffers and hold on the edge links
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The north margin now holds a band of rows, so every local port gets its own
buffer at its pin and its hold cells stand beside it. Rows beside the end tiles
for the 652 ring ports overflowed global route (top-c5: 652 nets against 314
tracks in each 2.7 um margin), so the ring ports still run straight to the tile
pins, and ``port_buffers`` lists 654 ports (2,990 in top-r2). Hold on the local
inputs fell from -41.7 ps (top-r2, sign-off) to -8.8 ps in top-c9. With the tile
of tile-f3, whose local registers now sit at the north edge, the tile's hold arc
on ``local_out_ready`` reads 73.8 ps at FF, and the top's hold is -20.1 ps at
func FF and setup -31.6 ps at func SS (top-r3, flow). The fix lies inside the
tile: ``local_out_ready`` reaches the ejection head register through the 146
data multiplexers that the crossbar's data also passes, and ``local_in_valid``
through the slot flags. Driving the head register's enable alone from
``local_out_ready`` and choosing between precomputed values of ``local_in_ready``
would let the tile take hold cells on those pins without a setup cost. That is an
RTL change after freeze, with its reason from run tile-m25b and top-c9, and it
was not made in this round. Status: open.

Stale hold buffers and the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold is now repaired only after global route, on propagated clocks, and the ECO
stage runs on every routed top in ``make gds``. Its first round removes the hold
buffers that the final clocks do not need, one chain at a time, and its second
repairs setup and hold on the pruned design's own extraction. In top-c9 it
removed 2,720 of 4,812 hold buffers and drove 125 late link outputs with BUFx6f.
The west express inputs that failed setup by 12.7 ps in top-r2 now pass, and the
link outputs reach their pins 340.3 ps after the mean in top-r3 (400.3 ps in
top-r2, 318.4 ps in top-c9), against 300 ps. The remaining 40 ps is the
``express_*_out_adv`` outputs, which leave the tile's route unit registers
264 ps after the mean. In top-r3 the repair round was dropped, because it left
more negative slack than it found. The tile's ECO stage was not needed, since
the tile meets timing. Status: prune done; clock-to-pin open.

Top power grid
~~~~~~~~~~~~~~

The top grid is laid out from each tile's centre: an eight-strap M7 spine on the
centre line, M7 pairs every 5.4 um, 2 um M8 pairs and twelve 2 um M9 straps in
each bump period (top-g1). The sign-off run on top-g1 read 1.02% on VDD and
1.01% on VSS against the top's 1.2% share (1.94% and 1.98% on top-r2), and the
hierarchical check 1.75% and 1.71% anywhere and 1.57% and 1.55% at clock cells
against 2.4% and 1.6%. The hot-spot record is in ``top_power_grid.rst``.
Status: met on top-g1; the release figures are in the table above.

Tile floorplan against the plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pictures by unit showed that tile-r3 followed the plan only for the local and
express ports. Run tile-f3 fences each port's registers at its own edge, the
local port at the north edge and the route table and allocator in the middle
during global placement only, holds the southern rows to half density, and
moves the dense straps to where the virus current is: M5 pairs every 2.7 um over
the whole core and M6 doubled along the south edge. The tile's sign-off setup
rose from +10.0 to +17.4 ps, its drop fell from 0.631% to 0.554% (VDD) and from
0.692% to 0.390% (VSS), and its worst clock cell from 0.547% to 0.368%, within
the tile's 0.4% share. The tile's virus power rose from 28.84 to 30.27 mW, and
its wire by 10%. Status: met.

Second closure round
--------------------

The release run left the top failing ``clocks`` and ``electrical`` and its
slack open. A second round took each miss at its cause in runs of its own:
the tile's ECO stage and express budgets (``tile_eco.rst``), the top's counter
clocks, local inputs and trunk balance (``top_closure_2.rst``), and the ring
port buffers (``top_ring_ports.rst``). The hierarchical IR check's VSS
disagreement was traced to two faults in its own grid model (the lumped tile
load tied across a pin strap's M6, and via arrays taken as one point), which
are fixed (``top_power_grid.rst``). ``make signoff SIGNOFF_FLAGS=--record`` on a
clean checkout of commit ``d6c96fd`` then rebuilt both levels: the tile as
tile-e1, the top as top-r4.

.. list-table:: Release run against the run of commit d6c96fd
   :header-rows: 1

   * - Figure
     - tile-f3 / top-r3 (release 1.0)
     - tile-e1 / top-r4
   * - tile verdict, setup / hold
     - SIGNOFF PASS, +17.4 / +5.9 ps
     - SIGNOFF PASS, +4.9 / +6.2 ps
   * - top verdict
     - FAIL (clocks, electrical); slack open
     - FAIL (drc, electrical); slack open
   * - top setup at func SS
     - -30.8 ps
     - -23.9 ps
   * - top hold, worst
     - -23.2 ps (shift FF)
     - -13.9 ps (shift FF)
   * - ports with no buffer of their own
     - 654
     - 0
   * - clock slew at TT
     - 108.3 ps at 132 counter registers
     - 34.2 ps
   * - signal slew at SS
     - within limits
     - 323.8 ps against 320 ps at one strip net
   * - DRC markers judged
     - 0
     - 1 (V7.M7.EN.1)
   * - tiles against the top's mean at SS
     - -8.4 to +9.8 ps
     - -0.1 to +9.2 ps
   * - clk insertion at SS (mean of the top's registers)
     - 463.3 ps
     - 450.9 ps
   * - flat timing
     - setup -30.8, hold -22.2, clock-to-pin 339.9 ps
     - setup -21.6, hold -12.9, clock-to-pin 336.7 ps
   * - hierarchical IR, anywhere / clock cells
     - no verdict
     - PASS, 1.739% / 1.491% (VDD), 1.612% / 1.477% (VSS)
   * - segment power at the virus run
     - 268.3 mW
     - 264.6 mW

The hierarchical IR figures come from the check as fixed after the run, on the
run's layouts and sign-off outputs: the check stopped in the run itself on a
technology-LEF via (``VIA45``) that the top's new DEF names without defining,
which it now reads from the LEF. A copy of that DEF with the vias renamed must
stop the check, and does. The scan shift passed on all chains of both final netlists.

Per class:

1. Top clock structure. The trunk taps are balanced after routing by their
   threshold voltage, which took the tiles from up to 9.8 ps after the mean to
   within 9.2 ps in top-r4 (within 5.4 ps in top-k9). The insertion was not
   reduced (450.9 ps at SS), so the derates still take about 45 ps from every
   port path's window. Attempts and figures are in ``top_closure_2.rst``.
   Status: offsets improved; insertion open.
2. Port buffers and hold on the edge links. Every port now has its own
   buffer: the end margins were widened to 5.8 um within the 12 um abutment
   channel and given rows (third attempt, after rows in 2.7 um margins and
   straight ring wires). The local pins stay open: the sum of the tile model's
   setup arc at SS and hold arc at FF on a local pin (79 to 112 ps in
   tile-e1) exceeds the 70 to 80 ps that the top's window leaves, so setup and
   hold can only be traded. Three tile attempts (hold-buffer prune, LVT input
   registers, 540 ps budgets) and the top's pads narrowed the misses from
   -30.8/-23.2 to -23.9/-13.9 ps. The RTL change to the local port (ready to
   the ejection head register's enable alone) remains the next step.
   Status: port buffers fixed; local-pin slack open.
3. Stale hold buffers. The prune now runs at both levels from one set of
   procedures. Clock-to-pin is set by the ring ``adv`` outputs of u_tile7
   (336.7 ps against 300 ps) since the express ``adv`` budget was tightened in
   the tile. Status: open on the ring ``adv`` outputs.
4. Top grid. Met in the sign-off run (1.169% against the 1.2% share) and in the
   hierarchical check. The narrower channels left one V7 enclosure marker at
   the north end of the channel between tiles 5 and 6: the grid put a
   one-column array of 24 V7 cuts from an M8 strap onto a minimum-width M7
   shape there, with no M7 enclosure. Status: IR met; one DRC marker open.
5. Tile floorplan. Unchanged since tile-f3; the local registers track the
   tile's mean within 5 ps at both corners in tile-e1. Status: met.
6. Sign-off. The run above; its figures are in ``runs/signoff.csv``.

Third closure round
-------------------

The run of ``d6c96fd`` left the top failing ``drc`` and ``electrical`` with its
slack open. The third round fixed the grid in the channels, the scan_mode slew
and the end tiles' ring inputs at the top (``top_closure_3.rst``), tried the
local port's RTL change in the tile and took it back (``tile_local_port.rst``),
and held the link outputs to the abutting segment's budget in both ECO stages.
``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
``a80e0a6`` rebuilt the tile as tile-e9 and the top as top-s8.

.. list-table:: Run of commit d6c96fd against the run of commit a80e0a6
   :header-rows: 1

   * - Figure
     - tile-e1 / top-r4
     - tile-e9 / top-s8
   * - tile verdict, setup / hold
     - SIGNOFF PASS, +4.9 / +6.2 ps
     - SIGNOFF PASS, +4.5 / +4.4 ps
   * - top verdict
     - FAIL (drc, electrical); slack open
     - OPEN (slack only, on the pending list)
   * - top setup at func SS
     - -23.9 ps (598 endpoints)
     - -14.3 ps (313 endpoints)
   * - top hold, worst
     - -13.9 ps (shift FF)
     - -12.3 ps (shift FF)
   * - DRC markers judged
     - 1 (V7.M7.EN.1)
     - 0
   * - worst signal slew at SS
     - 323.8 ps against 320 ps
     - within limits
   * - clk mean arrival at SS / FF, sign-off
     - 460.0 / 313.6 ps
     - 432.1 / 295.9 ps
   * - flat timing
     - setup -21.6, hold -12.9, clock-to-pin 336.7 ps (4 of 56 fail)
     - setup -12.2, hold -11.1, clock-to-pin 291.3 ps (3 of 56 fail)
   * - hierarchical IR, anywhere / clock cells
     - PASS, 1.739% / 1.491% (VDD), 1.612% / 1.477% (VSS)
     - PASS, 1.741% / 1.493% (VDD), 1.614% / 1.479% (VSS)
   * - top's IR share
     - 1.169%
     - 1.170%
   * - SLVT share, segment
     - 16.6% (tile-e1 with top-s2)
     - 17.0%
   * - segment power at the virus run
     - 264.6 mW
     - 265.6 mW

The scan shift passed on all 6 tile chains and all 52 chains of the segment on
the final netlists, and the flat timing case failed as it must. The hierarchical
IR check's via case did not: the new grid leaves no technology-LEF via in the
top's special nets, so its renaming changed only signal vias, and the check
stopped on its layout guard. The case now renames every via of the special
nets and was seen to stop on the undefined via, on that run's layouts, after
the run.

Per class:

1. Top clock structure. The trunk's wire rule keeps double width at single
   spacing, so the trunk no longer steps between M6 and M7 around the strip's
   via stacks, and the clock ports take SLVT buffers. The mean arrival at
   sign-off fell from 460.0 to 432.1 ps at SS. Status: improved, but the
   insertion still costs the port windows about 0.1 times its value.
2. Port buffers and hold on the edge links. The ring inputs of the end tiles now
   meet their budget with SLVT port buffers. The local pins stay open. The RTL
   change to the local port was made and taken back, because the gate-enable
   head missed by up to 41.1 ps and the flag select lost 16 ps of window to
   synthesis. The prune on every local input stays. Attempts so far: the
   hold-buffer prune, LVT input registers and 540 ps budgets in the tile; SLVT
   port buffers and pads at the top; the RTL change; the cut in insertion.
   Status: open, at -14.3 ps of setup and -12.3 ps of hold at sign-off.
3. Stale hold buffers and link outputs. Both ECO stages now hold the link
   outputs to the abutting segment's 300 ps. Flat timing's clock-to-pin passes
   at 291.3 ps. Status: fixed.
4. Top grid. IR met and the DRC marker gone. Status: fixed.
5. Tile floorplan. Status: met, unchanged.
6. Sign-off. The run above; its figures are in ``runs/signoff.csv``.

What stays open
---------------

* Setup and hold on the local pins at the top, -14.3 ps and -12.3 ps at
  sign-off (top-s8), for the window reason above.
* The top's clk insertion of about 430 ps at SS, whose derates take that window.
* Current density, which neither the command nor the project checks.

Release 1.1
-----------

The release 1.1 run rebuilt tile-e9 and top-s8 from a clean checkout of commit
``85f811f`` with the same figures in every check, and wrote the views whose
timing models agree with each level's sign-off (``release_1_1.rst``). The
items above stay open.
