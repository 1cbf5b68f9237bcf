=================
Integration notes
=================

A fernie-rtr segment is a hard block that serves the eight cores north of it and
abuts the next segments of its row ring at its east and west edges. The chip
places one row of segments per ring, feeds each with ``clk``, ``pclk`` and the
test clock, powers it from bumps on M9, configures it over APB and marks the
routers that wafer test found dead. What is seen at the ports and registers is
specified in the interface specification. The floorplan, budgets and sizes are
derived in the design and plan.

The segment is not signed off. Its current layouts, tile-t17 and top-t35, carry
the mended RTL of the relearn state, the short-pulse reset, the crossing's
single answer, the segment links wait, the wait ports and the home rule of a
link that its receiver never armed. Both levels pass their whole sign-off, and
flat timing misses on local outputs by up to 8.24 ps (run records "Drain,
short-pulse and crossing mends", "Segment wait across the edges", "Hold chains
on the top's register paths", "Ring hold budget and the end tiles' link
inputs" and "A clk reset in the fault-map change, and the layout of the mend").
The layouts described here are those of the run
of ``make signoff`` on a clean checkout of commit ``a80e0a6``, run tile-e9 for
the tile and run top-s8 for the top. The release 1.1 run, on a clean checkout
of commit ``85f811f``, rebuilt both layouts and gave the same figures in every
check, and its ``make views`` wrote the views described here. The tile passes the whole sign-off, and the
top passes every check but its port slack, which misses on the local pins (see
Local ports and Known limits). Top-s8 has the balanced clock trunk, a buffer of
its own at every port, the grid of run top-g1, ECO stages at both levels that
hold the link outputs to the abutting segment's budget, and edge pins that abut
(run records "Closure and release 1.0" and "Top closure, third round"). Flow
figures come from the final reports of tile-e9 and top-s8, and sign-off figures
from the whole sign-off of both levels in the same run. Release 1.2's run pair,
top-n16 on tile-k16, is given beside them for the local pins, the tiles' clock
offsets and the ``clk`` insertion. Every figure names its run, and a figure
that can only come from an earlier run says so.

Placement
=========

The segment is placed unmirrored (orientation N) with its lower left corner on
the chip's bump grid, so that its VSS bump at (0, 0) falls on a chip VSS bump.
The pins are not mirrored, so a flipped segment does not abut.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - outline
     - 900 x 114.21 um (102,789 um2)
     - top-s8
   * - tiles
     - ``u_tile0`` to ``u_tile7``, 107.19 x 80.19 um each, lower edge at
       y = 29.952 um, lower left corners at x = 5.760 + 111.6 k um
     - tile-e9, top-s8
   * - channel between tiles
     - 4.410 um, no rows
     - top-s8
   * - west and east margins
     - 5.760 and 5.850 um, rows for the ring ports' buffers
     - top-s8
   * - north margin
     - 4.068 um, rows from y = 110.442 um for the local ports' buffers
     - top-s8
   * - routing layers
     - signals up to M7, M8 and M9 supply only; the tiles route up to M6
     - tile-e9, top-s8

The whole area is blocked on every layer up to M9 in the abstract, apart from
the pins, so the chip routes nothing over the segment.

Tile layout
-----------

Each tile keeps a port's logic at that port's edge: the local port along the
north edge under the local pins, the express ports along the south edge, the
ring ports at the east and west edges, and the route table and allocator in the
middle. The pictures show the final database of tile-e9, each cell coloured by
its unit and by its port, with the legend below. They were drawn by ``make -f
flow/tile.mk tile-units UNITS_DEF=build/fernie_tile/final.def`` in the build of
the run of commit ``a80e0a6``. Logic takes the unit of the nearest registers
that it feeds, so the split of the logic between units is an estimate (run
record "Tile floorplan against the plan", section "Cells by unit").

.. image:: images/tile_units_e9.png
   :alt: tile-e9 final layout, cells by unit

.. image:: images/tile_ports_e9.png
   :alt: tile-e9 final layout, cells by port

Abutment
========

Two segments abut without a channel. The chip must leave no gap and place no
cell between them, because the edge pins of the two segments meet at the shared
edge. The channel between tile 7 of one segment and tile 0 of the next is then
5.850 + 5.760 = 11.610 um wide (top-s8), within the 12 um channel limit. It
holds the wires of that hop and, on each side of the edge, one band of rows with
the segment's own buffer at each ring port (run record "Ring port buffers"). The
channels inside the segment are 4.410 um and hold the straight ring wires only.

Edge pins
---------

The link ports sit on the east and west edges in two groups, the ring ports in
the tile span and the express ports in the south strip. Each ring port sits at
the height and on the layer of the tile pin that it meets. The ring signals
follow each other from the bottom in this order: ``valid``, ``vc``, ``side``,
``data``, ``adv``, ``alive``, ``credit``, ``receiver_alive``, each link on one
layer with its pins about 0.48 um apart.

The east express and wait ports take every second M4 track and every M6 track
of the strip from the bottom, first ``east_express6``, which runs to the express
stages, then ``east_wait``, then ``east_express7``, which is wired to tile 7.
Each west express or wait port takes the layer and height of the east port that
it meets, so two abutting segments join on straight wires.

.. list-table:: Edge pins (run top-t35)
   :header-rows: 1

   * - Edge
     - Port
     - Height (um)
     - Layers
   * - east
     - ``east_ring_out_*``
     - 31.068 to 108.252
     - M4
   * - east
     - ``east_ring_in_*``
     - 31.312 to 108.496
     - M6
   * - east
     - ``east_express6_in_*``, then ``east_express6_out_*``
     - 1.020 to 13.500
     - M4, M6
   * - east
     - ``east_wait_in``, then ``east_wait_out``
     - 13.520 to 13.712
     - M4, M6
   * - east
     - ``east_express7_in_*`` and ``east_express7_out_*``, interleaved
     - 13.776 to 26.256
     - M4, M6
   * - west
     - ``west_ring_in_*``
     - 31.068 to 108.252
     - M4
   * - west
     - ``west_ring_out_*``
     - 31.312 to 108.496
     - M6
   * - west
     - ``west_express0_out_*``, then ``west_express0_in_*``
     - 1.020 to 13.500
     - M4, M6
   * - west
     - ``west_wait_out``, then ``west_wait_in``
     - 13.520 to 13.712
     - M4, M6
   * - west
     - ``west_express1_out_*`` and ``west_express1_in_*``, interleaved
     - 13.776 to 26.256
     - M4, M6

``make views`` writes ``fernie_rtr.edges.csv``, which lists every east-edge
pin with its layer and height beside the west-edge pin of the next segment that
it meets, and fails if any pair differs. The pairs are those of the interface
specification: ``east_ring`` meets ``west_ring``, ``east_express6`` meets
``west_express0``, ``east_express7`` meets ``west_express1`` and ``east_wait``
meets ``west_wait``, each ``_out`` signal meeting the ``_in`` signal of the same
name.

.. list-table:: Abutment of two segments (run top-t35)
   :header-rows: 1

   * - Link at the east edge
     - Meets at the west edge
     - Pins that line up
   * - ``east_ring``
     - ``west_ring``
     - 326 of 326
   * - ``east_express6``
     - ``west_express0``
     - 326 of 326
   * - ``east_express7``
     - ``west_express1``
     - 326 of 326
   * - ``east_wait``
     - ``west_wait``
     - 6 of 6

All 984 east-edge pins of top-t35 meet their partner at the same height and on
the same layer (the edge pin check on top-t35's placed DEF, whose pins the
later stages keep).

Closing the ring
----------------

A ring holds one to eight segments, and one segment can close on itself. The
link that closes the ring, from the east edge of the last segment to the west
edge of the first, must meet the same 300 ps split and carry no register,
because a register would lengthen both credit loops. The wait ports close the
ring with it: ``east_wait_out`` of the last segment meets ``west_wait_in`` of the
first, and ``east_wait_in`` meets ``west_wait_out``. A closing link longer than
an abutment is outside what the segment supports.

Clocks
======

``clk``, ``pclk`` and ``scan_clk`` enter at the middle of the south edge on M7,
at x = 450.064, 449.808 and 450.320 um (top-s8). A clock mux at each tree root
selects ``scan_clk`` for both trees while ``scan_mode`` is 1. Behind its mux,
``clk`` runs along a balanced trunk in the south strip with one tap under each
tile's clock pin, and the tree below each tap brings the top's registers of that
slice to the tile's own insertion.

Every port budget of the segment counts from the mean clock arrival at its own
registers (sign-off's ``at_mean_arrival``), not from the ``clk`` pin. The chip's
tree must therefore deliver ``clk`` to the pin one insertion delay ahead of the
chip's own edge, so that the segment's registers, the registers of the
abutting segments and those of the cores are all clocked at that edge. The
chip should take the insertion from the segment's timing model of each corner,
midway between its shortest and longest clock tree path, as the top takes a
tile's.

.. list-table:: Insertion delay from the pin to the mean register arrival, top-s8 (ps)
   :header-rows: 1

   * - Clock, mode
     - Corner
     - Flow's final report
     - Sign-off
   * - ``clk``, func
     - SS
     - 419.7
     - 432.1
   * - ``clk``, func
     - TT
     - not reported
     - 343.1
   * - ``clk``, func
     - FF
     - 284.5
     - 295.9
   * - ``pclk``, func
     - SS
     - 102.4
     - 101.3
   * - ``pclk``, func
     - FF
     - 59.4
     - 58.9
   * - ``scan_clk``, shift
     - SS
     - 420.7
     - 432.7
   * - ``scan_clk``, shift
     - FF
     - 283.0
     - 294.0

Sign-off reads the ``clk`` insertion 12.4 ps later than the flow at SS and
11.4 ps later at FF, and ``pclk`` within 1.1 ps. Sign-off extracts the routed
top with its own via resistances, the flow with the kit's extraction rules, and
we have not separated the difference further.

The segment's timing models of top-s8 give the insertion that the chip uses,
midway between each model's shortest and longest clock tree path. It differs
from sign-off's mean arrival, and the models' arcs make up the difference (see
Timing model against sign-off).

.. list-table:: Insertion of the timing models of top-s8, midway between the clock tree paths (ps)
   :header-rows: 1

   * - Clock, mode
     - SS
     - TT
     - FF
   * - ``clk``, func
     - 429.9
     - 341.8
     - 296.2
   * - ``pclk``, func
     - 96.5
     - 70.9
     - 56.8
   * - ``scan_clk``, shift
     - 445.5
     - 341.2
     - 278.7

.. list-table:: Skew (ps)
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Bound
     - Run
   * - ``clk`` port registers, furthest from their mean (sign-off)
     - 19.2
     - 17.5
     - 37.0
     - top-s8
   * - ``clk`` registers of the top, spread (flow)
     - 40.8
     - 27.8
     -
     - top-s8
   * - tile registers against the top's mean (flow)
     - +1.6 to +9.9
     - +1.4 to +7.3
     -
     - top-s8, tile-e9
   * - tile registers against the top's mean (flow)
     - +10.4 to +14.3
     - +8.0 to +13.5
     -
     - top-n16, tile-k16
   * - ``scan_clk`` port registers, furthest from their mean (sign-off)
     - 53.3
     - 44.8
     - 500
     - top-s8

Every tile is clocked after the top's mean, ``u_tile7`` earliest and ``u_tile6``
latest at SS in top-s8. In top-n16 the tiles sit later, because the local
inputs' setup needs it and the outputs pay for it (run record "Local-port
boundary on an early branch"), and the ``clk`` insertion in the flow's final
report is 468.4 ps at SS and 321.0 ps at FF to the top's mean. The trunk taps are balanced after routing by their threshold
voltage (run record "Top clock and local-port closure, second round").

The chip must match two things:

* the insertion above at the ``clk`` pin of every segment, so that each
  segment's mean arrival falls on the chip's edge
* the skew between the edges seen by two abutting segments, and between a
  segment and its cores, which no budget covers. The 300 ps and 480 ps budgets
  below assume the same edge on both sides of a pin, so any such skew comes out
  of the chip's own margin.

``pclk`` and ``scan_clk`` are asynchronous to ``clk``. Configuration crosses by
request and acknowledge, so ``pclk`` has no phase requirement against ``clk``.
``scan_clk`` runs only in shift mode, where it drives both trees, and needs the
same insertion treatment against the chip's test clock, taken from the
shift-mode models.

Port budgets
============

Each budget is the part of the cycle outside the segment, counted from the mean
clock arrival. The minimum delays are 0 ps on every port.

.. list-table:: Budgets of the segment's constraints
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Outside, in and out
     - Left between pin and register
   * - east, west
     - ``east_*``, ``west_*`` (ring and express)
     - ``clk``
     - 300 ps
     - 418.7 ps
   * - north
     - ``local0_`` to ``local7_``
     - ``clk``
     - 480 ps
     - 238.7 ps
   * - south
     - ``apb_*``
     - ``pclk``
     - 4 ns
     - 5.98 ns
   * - south
     - ``scan_in[50:0]``, ``scan_out[50:0]`` in functional mode
     - ``clk``
     - 300 ps
     - 418.7 ps
   * - south
     - ``scan_in[51]``, ``scan_out[51]`` in functional mode
     - ``pclk``
     - 4 ns
     - 5.98 ns
   * - south
     - every port in shift mode
     - ``scan_clk``
     - 4 ns
     - 5.98 ns
   * - south
     - ``rst_n``, ``presetn``
     - none
     - at most 500 ps from the pin to the synchronizer
     -

Two abutting segments share one cycle across their edge: 300 ps on each side,
with the outputs held to 300 ps from the mean arrival to the pin. In top-s8 the
latest link output, ``west_express1_out_side[2]`` from the express stage of
slice 0, reaches its pin 291.3 ps after the mean arrival at SS, in the flow's
final report and in flat timing alike. Both ECO stages repair the link outputs
against this budget. The tile's holds its ring and express outputs to 450 ps
(tile-e9), and the top's sizes every cell on the latest path of an output still
later than 290 ps (top-s8). Sign-off does not check this figure, because it
checks only the segment's own side of the budget.

.. list-table:: Worst port slack, functional mode, sign-off of top-s8 (ps)
   :header-rows: 1

   * - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``east_ring`` in, out
     - 12.7, 164.8
     - 62.6, 164.5
     - 176.5, 279.5
     - 27.0, 74.5
   * - ``east_express6`` in, out
     - 81.6, 167.0
     - 84.5, 138.2
     - 249.9, 299.0
     - 22.6, 69.1
   * - ``east_express7`` in, out
     - 0.7, 166.6
     - 54.5, 149.4
     - 177.9, 284.6
     - 13.5, 72.9
   * - ``west_ring`` in, out
     - 10.2, 165.0
     - 69.1, 135.9
     - 173.7, 278.2
     - 19.8, 66.3
   * - ``west_express0`` in, out
     - -2.6, 161.2
     - 48.1, 150.5
     - 167.7, 284.2
     - 9.2, 75.6
   * - ``west_express1`` in, out
     - 86.2, 162.2
     - 100.1, 135.1
     - 257.1, 290.1
     - 21.2, 68.1
   * - ``local*`` in, out
     - -14.3, 43.3
     - 0.7, 117.3
     - 87.8, 135.0
     - -11.7, 60.8
   * - ``apb_*`` in, out
     - 4941.1, 5667.5
     - 199.3, 222.9
     - 5480.7, 5833.6
     - 89.3, 102.1
   * - ``scan_in``, ``scan_out`` in, out
     - 111.5, 151.7
     - 55.3, 176.9
     - 260.5, 282.5
     - 10.7, 78.6

An input figure is the worst endpoint whose own worst path starts at one of the
ports, as sign-off lists one path per endpoint. Of the 313 endpoints that miss
setup at func SS in top-s8, 312 are local inputs (see Local ports). The other is
``west_express0_in_side[0]`` into the route lookup of ``u_tile0``, by 2.6 ps.
The flow's final report of top-s8 finds no failing endpoint on the edge links,
so this miss shows at sign-off only.

Local ports
-----------

The local ports are the segment's main open timing item. In the sign-off of
top-s8 the worst setup at func SS is -14.3 ps (``local7_out_ready`` into
``u_tile7``). Hold misses by up to 11.7 ps at func FF and 12.3 ps at shift FF
(``local0_in_valid`` into ``u_tile0``), and by 4.2 and 4.3 ps at func and shift
TT (``local6_out_ready`` into ``u_tile6``). Hold at SS passes by 0.7 ps, and the
local outputs pass at every corner.

.. list-table:: Local input endpoints that miss, sign-off of top-s8
   :header-rows: 1

   * - Pins
     - Setup, func SS
     - Hold, func FF
     - Hold, shift FF
   * - ``local*_in_data``
     - 279
     - 54
     - 115
   * - ``local*_in_side``
     - 24
     - 5
     - 18
   * - ``local*_in_valid``
     - 1
     - 8
     - 8
   * - ``local*_out_ready``
     - 8
     - 8
     - 8

A local pin's window is the sum of its setup slack at SS and its hold slack at
FF. Setup and hold can only trade within it. In tile-e9's own timing the tile
leaves 29.5 ps of window on ``local_out_ready`` and 54.5 ps on
``local_in_data``. The top's budget counts from the mean arrival at its own
registers, with 5% derates on that reference clock path and on the tile's clock
path and no common path removed. Every picosecond of the top's insertion at SS
(432.1 ps in top-s8) therefore takes about 0.10 ps of setup and 0.07 ps of FF
hold from every local path, which with the port buffer and the top's wire
leaves less than the tile needs. The pin capacitance ranges of the cell
libraries add up to 0.05 ps of setup and 0.03 ps of hold for each ps, and a hold
pad costs about 2.4 ps of SS setup for each ps of FF hold that it buys. The run
record "Local-port window, top-s8 on tile-e9" takes the worst pin of each group
apart.

A fix in the tile's local port, a change of the frozen RTL, was tried in runs
tile-g1 to tile-g7 (run record "Tile local port and segment edge budgets") and
taken back:

* ``local_out_ready`` reached the ejection head only through its clock gate's
  enable. The gate is clocked about 45 ps before its registers and its enable
  needs 84 to 115 ps of setup at SS, so the pin missed by 3.1 to 41.1 ps.
* ``local_in_valid`` only selected between two values of each injection flag.
  Synthesis folded the select back into the count logic, and the pin's window
  in the tile fell from 48.5 to 32.6 ps (tile-g6).

The local port keeps its frozen RTL. The tile's ECO prunes the hold buffers on
every local input (from run tile-e6 on), which gives the side pins about 18 ps
more window. A two-slot ejection queue with a registered read pointer and a
clock tap for each tile were reviewed after release 1.0 and not taken (Design
review, rows L1 to L5 and K1 to K5). The local ports still miss their budget
(see Known limits).

What the segment achieves at the local pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification gives every local pin 480 ps outside the segment in each
direction and 0 ps of minimum delay, both counted from the mean clock arrival at
the segment's registers. That stays the target. The table sets beside it what
the sign-off of the run of commit ``a80e0a6`` (top-s8 on tile-e9) measured,
worst over all eight tiles, in sign-off's own terms with the derates and
uncertainties inside the segment's share.

For an input, the latest arrival is 480 ps plus the group's worst setup slack at
func SS, and the earliest change is 0 ps less its worst hold slack at func and
shift FF. For an output, the latest time at which it is valid is
740.7 - 480 = 260.7 ps less its worst setup slack at func SS, and the earliest
change is its worst hold slack at FF. All times are in ps after the mean clock
edge.

.. list-table:: Local pins, specification and sign-off of top-s8 on tile-e9 (ps after the mean edge)
   :header-rows: 1

   * - Pins
     - Direction
     - Latest, specified
     - Latest, top-s8
     - Earliest change, specified
     - Earliest change, top-s8
   * - ``local<k>_in_data``
     - in
     - 480.0
     - 468.4
     - 0.0
     - 8.7
   * - ``local<k>_in_side``
     - in
     - 480.0
     - 470.4
     - 0.0
     - 1.0
   * - ``local<k>_in_valid``
     - in
     - 480.0
     - 468.0
     - 0.0
     - 12.3
   * - ``local<k>_out_ready``
     - in
     - 480.0
     - 465.7
     - 0.0
     - 11.1
   * - ``local<k>_out_data``
     - out
     - 260.7
     - 217.4
     - 0.0
     - 60.8
   * - ``local<k>_out_side``
     - out
     - 260.7
     - 213.2
     - 0.0
     - 62.7
   * - ``local<k>_out_valid``
     - out
     - 260.7
     - 206.4
     - 0.0
     - 67.7
   * - ``local<k>_in_ready``
     - out
     - 260.7
     - 208.7
     - 0.0
     - 73.5

The outputs meet the specification with 43.3 ps or more to spare. The inputs do
not: a core must deliver them up to 14.3 ps earlier (``local7_out_ready``) and
hold them up to 12.3 ps after the edge (``local0_in_valid``, shift mode). The
cause is the window at these pins, which the run record "Local-port window,
top-s8 on tile-e9" takes apart. These figures describe top-s8 and are not a
relaxed budget.

Local pins with the early branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The local-port boundary of release 1.2 changes these figures. In the run pair
top-n16 on tile-k16 the tile's ordinary registers have a mean arrival of
174.4 ps at SS and 118.5 ps at FF from the tile's clock pin, and the top places
each tile by that mean; the tiles' registers sit 10.4 to 14.3 ps after the
top's mean at SS. The local port's 301 boundary registers are clocked apart
from it on an early branch: the flags and ready copies lead it by 70.9 ps at SS
and 49.8 ps at FF, the slot payloads by 69.5 and 45.7 ps (run record
"Local-port boundary on an early branch"). The flow's final report of top-n16
gives these times, in the terms of the table above:

.. list-table:: Local pins, flow's final report of top-n16 on tile-k16 (ps after the mean edge)
   :header-rows: 1

   * - Pins
     - Direction
     - Latest
     - Earliest change
   * - ``local<k>_in_data``
     - in
     - 483.1
     - -1.8
   * - ``local<k>_in_side``
     - in
     - 492.0
     - -4.6
   * - ``local<k>_in_valid``
     - in
     - 510.6
     - -7.3
   * - ``local<k>_out_ready``
     - in
     - 497.0
     - -4.6
   * - ``local<k>_out_data``
     - out
     - 260.1
     - 4.2
   * - ``local<k>_out_side``
     - out
     - 258.2
     - 4.6
   * - ``local<k>_out_valid``
     - out
     - 254.8
     - 6.8
   * - ``local<k>_in_ready``
     - out
     - 257.1
     - 15.9

Every local pin meets the specification in the flow, the inputs with 3.1 ps or
more of setup and 1.8 ps or more of hold, the outputs with 0.6 ps or more of
setup and 4.2 ps or more of hold. Flat timing of the same layouts meets them
too, with +0.02 ps of setup on ``local6_out_data[38]``, and sign-off's slack
check passes on the tile's models.

The current layouts (tile-t17 and top-t35) are not a release, and their local
outputs do not all meet the specification in flat timing: the worst,
``local3_out_data[68]``, misses setup at func SS by 8.24 ps, and
``local6_out_data[72]`` misses hold by 4.13 ps at func FF and 2.60 ps at shift
FF. The segment's sign-off reads them all met, because its timer takes the
reference register's clock on the launch's side for an output (late for setup,
early for hold). A chip timer that clocks the core's registers with their own
derates reads them as flat timing does. The run record "Hold chains on the
top's register paths (top-t20 to top-t23)", section "Local outputs at the
reference register", takes the difference apart on top-t23, and "A clk reset in
the fault-map change, and the layout of the mend" gives the figures of top-t35.

Timing model against sign-off
-----------------------------

Each level has a timing model for each mode and corner, and each model gives
its level's sign-off port slack when the chip clocks it as in Clocks: the
budgets counted from an ideal edge, the model's clock pin reached one insertion
delay ahead of it, midway between the model's shortest and longest clock tree
path, and no further derate on the model. ``make model-check`` times every model
so in a socket netlist and sets each port beside the level's whole sign-off run.
A port group that reads more than 3 ps more slack on the model than at sign-off
fails, and a model made 10 ps optimistic on one pin is seen to fail
(``make model-check-case``).

.. list-table:: Largest model less sign-off slack, every port group, both modes, SS, TT and FF (ps)
   :header-rows: 1

   * - Level
     - Models written until release 1.0 (functional mode only)
     - Models of release 1.1
   * - ``fernie_tile``
     - +34.0 (``ring_east_in_adv[9]``, hold at SS)
     - 0.0
   * - ``fernie_rtr``
     - +56.9 (``east_express6_out_receiver_alive``, hold at SS)
     - 0.0

Both figures are on tile-e9 and top-s8 against the sign-off of the run of
commit ``a80e0a6``, and the release 1.1 run gave 0.0 ps on every row
against its own sign-off. The earlier models hid both local-pin misses
(``local5_out_ready`` read +13.8 ps of setup against -14.2 ps at sign-off), and
had no arc on ``scan_clk``.

Sign-off counts each budget from one reference register near the mean arrival,
with its clock path derated 5% late or early, and an input-delay path gets no
common path removal. The pin capacitance ranges widen that spread further. The
router's model writer puts the level's own derates into the arcs but writes its
clock tree paths without derates and without the clock port's driver, so the
model's insertion lies ahead of sign-off's mean (122.4 against 142.9 ps on the
tile at SS). A model with one insertion per clock pin cannot hold the reference
register's derates, because inputs and outputs would need that insertion moved
in opposite directions. We carry the difference in the arcs. Each port's setup
and hold checks and its clock-to-output arcs are moved by its slack on the model
as written less its slack in the level's own timing, which the open timer
computes on the routed DEF with an extraction made as sign-off makes it. The
model's insertion is left as written, and it is the figure that the chip uses.
The run record "Timing models against sign-off" gives the causes and figures.

The chip keeps these margins and limits in mind:

* The arcs hold the 5% derates on the segment's own clock and data paths and on
  sign-off's reference register. A chip timer that also derates the model's arcs
  counts them twice, which is pessimistic by about 5% of each arc.
* The moved arcs equal sign-off at the SDC's drivers and loads (BUFx2 on the
  inputs, 10 to 25 fF on the outputs) and at an ideal clock pin. At other slews
  and loads the writer's tables set the change, with the same offset.
* Sign-off lists only the worst path of each endpoint, so ports whose worst path
  is hidden behind another port's are compared through the level's own timing
  alone, which equals sign-off wherever both list a path.
* The models hold the budgets' reference as sign-off has it, so they are as far
  from closing the local pins as sign-off is (see Local ports).

Reset and power-up
==================

``rst_n`` resets the ``clk`` side and ``presetn`` the ``pclk`` side. Both are
asserted asynchronously and released through the segment's own synchronizers,
so the chip needs no timing relation between either reset and its clock, beyond
the 500 ps from the pin to the synchronizer. ``scan_mode`` must be 0 in
functional operation, because it holds every reset inactive.

The tiles' internal reset starts within 4 ``clk`` cycles after ``rst_n`` falls
and ends within 6 cycles after it rises. Every tile then stays held in reset
until a fault map has been written, and a tile whose fault-map bit is set stays
held after that.

At power-up, with the clocks running, for the whole ring:

#. Release ``rst_n`` and ``presetn`` in any order, and wait until STATUS reads
   CLK_RESET 0 in every segment.
#. Write SEGMENT_BASE and RING_LAST_ID in every segment.
#. Write FAULT_MAP in every segment. This loads the fault map and releases the
   live tiles.
#. Wait until STATUS.ROUTES_STABLE reads 1 in every segment.
#. Write CONTROL with INJECT_ENABLE 0 in every segment. This ends the relearn
   state, and the tables freeze and the links arm once no edge of the segment
   is down (interface specification, Segment links).
#. Wait until STATUS.ROUTES_STABLE reads 1 in every segment again.
#. Set CONTROL.INJECT_ENABLE in every segment.

A configuration write that ends with PSLVERR has not been taken and must be
repeated, because a segment whose tables were not set to relearn keeps them
frozen.

The plan estimates stable routes about 8,200 ``clk`` cycles (6.1 us) after the
fault map is written in a 64-router ring, and at most about 20,200 cycles
(15 us) after a router is marked dead. These are estimates and were not
measured on a full ring. Software should wait that long before it reports a
fault.

.. list-table:: Fault-map load
   :header-rows: 1

   * - Register field
     - Value for the segment at ring position ``s``
   * - SEGMENT_BASE
     - ``8 s``
   * - RING_LAST_ID
     - one less than the number of routers of the ring (at most 63), the same
       in every segment, which puts the dateline on the closing link
   * - FAULT_MAP bits 0 to 7
     - the segment's own tiles, 1 for dead
   * - FAULT_MAP bits 8 and 9
     - routers base - 2 and base - 1, equal to bits 6 and 7 of the west
       neighbour
   * - FAULT_MAP bits 10 and 11
     - routers base + 8 and base + 9, equal to bits 0 and 1 of the east
       neighbour

A change of the fault map, for example after a new defect is found, needs the
whole ring drained. The tables stay frozen through the drain, so flits in flight
keep loop-free routes even when a segment resets meanwhile, and every segment's
tables relearn only after a write of its own configuration:

#. Clear CONTROL.INJECT_ENABLE in every segment.
#. Wait until STATUS reads IDLE 1 and INJECT_ENABLED 0 in every segment.
#. Write FAULT_MAP in every segment, with its old value where it does not change
   (and SEGMENT_BASE or RING_LAST_ID where they change).
#. Wait until STATUS.ROUTES_STABLE reads 1 in every segment.
#. Write CONTROL with INJECT_ENABLE 0 in every segment.
#. Wait until STATUS.ROUTES_STABLE reads 1 in every segment again.
#. Set CONTROL.INJECT_ENABLE in every segment.

A segment whose FAULT_MAP is not written keeps its tables frozen and can keep a
route to a router that has just been marked dead. Its stale advertisements then
reach every other segment, so flits for that router can circle for good. A
segment that is enabled while another still relearns can send flits into the
relearning tables over links that are still armed, which the freezing step
avoids.

A write of FAULT_MAP, SEGMENT_BASE or RING_LAST_ID while the segment is enabled
or busy ends with PSLVERR and changes nothing.

After a ``clk`` reset of one segment alone, the segment fetches its
configuration again, releases the tiles that are not marked dead, relearns its
routes from the neighbours' frozen tables, and arms its links and opens its
local ports once the routes are stable. Outside a reconfiguration no software
action is needed, and the other segments keep running. Their flits toward the
segment wait until its links are armed again. During a reconfiguration the
fetched relearn state keeps the links unarmed until the procedure's CONTROL
write.

When two neighbouring segments are reset with overlapping windows, the one that
comes back first waits, with its tables unfrozen, its links unarmed and its
local ports closed, while every link across its edge to the other is down
(interface specification, Segment links). Once the other's tiles are released,
both relearn, and the first freezes on routes that the returning segment has
advertised, once no table has changed for STABLE_CYCLES and at least
STABLE_CYCLES after the last of its links came up. This needs no software
action either. Where more segments relearn at once, the waiting segment passes
its wait on through the wait ports, so every segment that relearns and borders
a waiting segment waits too, until STABLE_CYCLES after the absent segment is
back. Every router beyond an edge that does not run must be
marked dead in the fault map, or a segment whose map marks the other routers
across that edge dead waits for it.

When both resets overlap, or one falls in the fetch after the other, the segment
can come back with the reset values (STATUS reads MAP_LOADED 0 and CLK_RESET 0),
and its tiles stay held. The other segments' flits toward it wait, so they do
not read IDLE 1. Software restores it alone: write SEGMENT_BASE, RING_LAST_ID
and FAULT_MAP in that segment, wait until its ROUTES_STABLE reads 1, write its
CONTROL with INJECT_ENABLE 0 and then set INJECT_ENABLE. Its links arm only
after the first of these CONTROL writes. A neighbour segment that relearned
while it was held waits until its tiles are released.

Cores
=====

* A core must take ejected flits without waiting on its own injection.
* A core must put its router's id in ``src``.
* ``local<k>_in_ready`` and ``local<k>_out_valid`` come from flops, and
  ``local<k>_in_valid`` and ``local<k>_out_ready`` go no further than the first
  flop, so the core's arbiter may be unregistered.
* A router marked dead is held in reset. Its core sees ``local<k>_in_ready`` at
  0 and no ejected flits, and must not rely on the ring.

Scan
====

The segment has 52 chains. Every chain keeps to one clock tree, so no lock-up
latch is needed, and the chain order is fixed in layout and delivered with the
netlist.

.. list-table:: Scan chains
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bits
     - Chains
     - Tree
     - Flops per chain
     - Run
   * - 6k to 6k+5 (k = 0 to 7)
     - tile k's six chains
     - ``clk``
     - 1,664
     - tile-e9
   * - 48 to 50
     - the top's chains
     - ``clk``
     - 1,429
     - top-s8
   * - 51
     - the top's chain
     - ``pclk``
     - 102
     - top-s8

For shift, set ``scan_mode`` and ``scan_en`` to 1 and run ``scan_clk`` at up to
100 MHz. ``scan_mode`` passes ``scan_clk`` to both trees and holds the resets
inactive. Every port has 4 ns on each side of the ``scan_clk`` edge. The
longest chain takes 1,664 shift cycles. The project's scan shift simulation
shifted every chain of the final netlists of tile-e9 and top-s8 in the run of
commit ``a80e0a6`` (6 tile chains, and 52 chains through the segment).

Capture runs with ``scan_mode`` 1 and ``scan_en`` 0 on ``scan_clk``. It uses the
functional trees at a slower clock and is not timed as a mode of its own.

Bumps
=====

VDD and VSS bumps lie on 50 um grids over the whole outline, the VSS grid offset
by 25 um in both axes. With the outline's lower left corner as the origin:

.. list-table:: Bump map (run top-s8)
   :header-rows: 1

   * - Net
     - Bump centres
     - Count
   * - VDD
     - x = 25 + 50 i (i = 0 to 17), y = 25 and 75
     - 36
   * - VSS
     - x = 50 i (i = 0 to 18), y = 0, 50 and 100
     - 57

Each bump is a supply pin on M9, a 16 um square clipped at the outline, over
four 2 um M9 straps at -6.25, -2.08, +2.08 and +6.25 um from its centre. Two
more straps of each net lie between the bumps, twelve in each 50 um period. The
VSS bumps at x = 0 and x = 900 um lie on the segment edges. Each segment holds
only the two straps of its own side (centred at x = 2.08 and 6.25 um, and
x = 893.75 and 897.92 um), so one chip bump on the shared edge feeds both
abutting segments, and the grids of a row continue across every abutment.

Power and IR shares
===================

The specification allows 3% static drop on each rail anywhere and 2% at every
clock buffer and clock gate, at 1.25 times the power-virus power. The plan
shares the limits at virus power between the levels:

.. list-table:: IR shares at virus power
   :header-rows: 1

   * - Limit at 1.25 x
     - At 1 x
     - Top share
     - Tile share
   * - 3% on each rail anywhere
     - 2.4%
     - 1.2% (7.6 mV)
     - 1.2% (7.6 mV)
   * - 2% at every clock buffer and clock gate
     - 1.6%
     - 1.2% (7.6 mV)
     - 0.4% (2.5 mV)

Both shares are measured from the M9 bumps, each taken as an ideal source in the
segment's sign-off run. The whole limit is spent inside the segment, so the
drop of the chip's own supply path above M9 (its grid over the bumps, the bumps
and the package) is not covered by these figures and must be held by the chip
on top of them.

.. list-table:: Power and drop at virus power
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - power of the segment, each tile counting its own run's power
     - 265.6 mW (tiles 8 x 29.84 mW)
     - top-s8, tile-e9
   * - tile's own drop, anywhere (sign-off)
     - VDD 0.548% (3.45 mV), VSS 0.420% (2.65 mV)
     - tile-e9
   * - tile's own drop at clock cells (hierarchical check's solver)
     - VDD 0.323% (2.03 mV), VSS 0.327% (2.06 mV), both at
       ``clkbuf_leaf_0_clk``
     - tile-e9
   * - top grid drop (sign-off)
     - VDD 1.170% (7.37 mV, at ``u_tile4``), VSS 1.152% (7.26 mV, at
       ``u_tile6``)
     - top-s8
   * - summed drop of both levels (hierarchical check)
     - VDD 1.741%, VSS 1.614%; at clock cells 1.493% and 1.479%
     - tile-e9, top-s8

Each level meets its own share. The top grid has 0.19 mV to spare on VDD
(7.37 against 7.56 mV).

The project's hierarchical check adds the top's drop at every tile cell to the
tile's own, cell by cell, and passes on the tile-e9 and top-s8 layouts against
2.4% anywhere and 1.6% at clock buffers and gates. The VDD clock-cell sum
(9.41 mV at ``u_tile4.clkbuf_leaf_0_clk``) has 0.67 mV to spare. The summed and
clock-cell maps are ``doc/images/ir_sum_*_tile-e9_top-s8.png`` and
``ir_clock_*_tile-e9_top-s8.png``, and the hot spots are recorded in the run
record "Top power grid", sections "Hot spots" and "Final layouts".

APB registers
=============

The register map, access rules, errors and the reads during resets are given in
the interface specification, section "APB4 registers". The slave runs on
``pclk`` with 4 ns budgets each way at the south edge.

Views
=====

``make views`` writes every view from the routed databases of both levels into
``build/views/fernie_tile`` and ``build/views/fernie_rtr``. The flow runs first
where those databases are missing. None of the views is kept in the repository.
For release 1.1 they were written from tile-e9 and top-s8 in the release run,
where ``make views`` took 214 s after ``make signoff``, at four threads a
session and four sessions at a time. ``make model-check`` then holds every
model to its level's sign-off (see Timing model against sign-off).

.. list-table:: Views of each level (``LEVEL`` is ``fernie_tile`` or ``fernie_rtr``)
   :header-rows: 1

   * - File
     - Contents
     - Used for
   * - ``LEVEL.gds``
     - routed layout, the segment with the tile's layout merged in
     - the chip's GDS merge, DRC and LVS
   * - ``LEVEL.lef``
     - abstract: size, signal pins with layers, VDD and VSS pins (tile on M6,
       segment on M9), every routing layer blocked elsewhere
     - the chip's floorplan and routing
   * - ``LEVEL.MODE.CORNER.lib`` (``MODE`` ``func`` or ``shift``, ``CORNER``
       ``ss``, ``tt`` or ``ff``)
     - timing model of one mode and corner, with clock tree paths for the
       insertion delay and arcs that give the level's sign-off port slack
     - the chip's timing in each mode at each corner
   * - ``LEVEL.v``
     - routed netlist, with the scan chains stitched and the physical cells left
       out
     - gate-level simulation, equivalence, chain order
   * - ``LEVEL.ss.spef``, ``.tt.spef``, ``.ff.spef``
     - parasitics of the routed level, extracted as sign-off extracts them
     - flat timing with the netlist
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the level's constraints in each mode
     - budgets and modes at the boundary
   * - ``fernie_rtr.edges.csv``
     - each east-edge pin beside the west-edge pin that it meets on abutment
     - checking the abutment

Notes on the views:

* ASAP7 has one set of extraction rules, so the three SPEF files of a level hold
  the same extraction.
* The models are written without any driving cell on the ports, because a model
  counts the clock port's driver into every arc. They leave out the SDC's path
  exceptions that use ``-through`` or ``-to`` (the clock-crossing bounds), so
  they may be tighter than sign-off there.
* The mode SDCs source the sign-off command's SDC helper for
  ``at_mean_arrival``, which returns the clock and a reference register near the
  mean arrival. A chip timer without it must provide that procedure.
* The top's flow and sign-off read the tile's own flow models
  (``build/fernie_tile/views``), which hold the tile's paths with their derates
  and none of the tile's budget reference. The tile's hand-off models differ from
  them by that reference, so they serve a chip that times the tile on its own
  budgets, not inside this segment.

Known limits
============

* The segment is not signed off. In the release 1.1 run, as in the run of
  commit ``a80e0a6``, the tile (tile-e9) passes the whole sign-off and the top
  (top-s8) passes every check but its port slack. Every port has a buffer of its own, the ring ports in rows
  of the end margins, and the open items stand in the project's pending list
  with their figures.
* The local ports miss setup by up to 14.3 ps and hold by up to 12.3 ps at
  sign-off (top-s8). The tile's setup and hold arcs on a local pin need a wider
  window than the top's 480 ps budget leaves once the derates on 432 ps of
  insertion are taken. The change of the local port's RTL that was tried did
  not widen it, and the two structures reviewed after release 1.0 were not
  taken.
* ``west_express0_in_side[0]`` misses setup at func SS by 2.6 ps at sign-off
  (top-s8), while the flow's final report passes it.
* The link outputs reach the segment edge 291.3 ps after the mean arrival at SS
  (flat timing), within the 300 ps that the abutting segment assumes. The
  sign-off command checks only the segment's own 300 ps output budget, so the
  flat timing script is the check of this figure.
* The timing models agree with sign-off at the SDC's drivers and loads and are
  pessimistic in a chip timer that derates them again (see Timing model against
  sign-off).
* Only BUFFER_DEPTH 5 is built. Depths 2 to 4 are accepted by the RTL but change
  the outline and the throughput.
* Flits buffered in a segment that is reset, or in a tile marked dead, are lost,
  and so are flits that reach a tile in reset or in its quiet window.
* A fault-map change needs the whole ring drained.
* Where two ports offer a route of the same length, which one a table keeps is
  not specified, so the path of a flit can differ between runs.
* Counters are exact only while the segment is idle.
* Capture mode is not timed as a mode of its own.
