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

The segment is not signed off. In the release run the tile passes the whole
sign-off, and the top fails it on clock slew and port buffers, with port slack
open (see Known limits). The layouts described here are those of the release, run tile-f3
for the tile (run record "Tile floorplan against the plan") and run top-r3 for
the top. Top-r3 has the designed clock trunk, rows with port
buffers in the north margin, the ECO stage (run record "Top clock structure,
port buffers and stale hold buffers"), the grid of run top-g1 (run record "Top
power grid") and edge pins that abut. Flow figures come from the final reports
of tile-f3 and top-r3, and sign-off figures from the release run, which ran the
whole sign-off of both levels on the same layouts. Every figure names its run.
A figure that still comes from an earlier run says so.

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
     - top-r3
   * - tiles
     - ``u_tile0`` to ``u_tile7``, 107.244 x 80.19 um each, lower edge at
       y = 29.952 um, lower left corners at x = 5.760 + 111.6 k um
     - tile-e1, top-r4
   * - channel between tiles
     - 4.356 um, no rows
     - top-r4
   * - west and east margins
     - 5.760 and 5.796 um, rows for the ring ports' buffers
     - top-r4
   * - north margin
     - 4.068 um, rows from y = 110.442 um for the local ports' buffers
     - top-r3
   * - routing layers
     - signals up to M7, M8 and M9 supply only; the tiles route up to M6
     - top-r3

The whole area is blocked on every layer up to M9 in the abstract, apart from
the pins, so the chip routes nothing over the segment.

Abutment
========

Two segments abut without a channel. The chip must leave no gap and place no
cell between them, because the edge pins of the two segments meet at the shared
edge. The channel between tile 7 of one segment and tile 0 of the next is then
5.796 + 5.760 = 11.556 um wide, within the 12 um channel limit. It holds the
wires of that hop and, on each side of the edge, one band of rows with the
segment's own buffer at each ring port (runs top-b2 and top-r4). The channels inside the
segment are 4.356 um and hold the straight ring wires only.

Edge pins
---------

The link ports sit on the east and west edges in two groups, the ring ports in
the tile span and the express ports in the south strip. Each ring port sits at
the height and on the layer of the tile pin that it meets. The ring signals
follow each other from the bottom in this order: ``valid``, ``vc``, ``side``,
``data``, ``adv``, ``alive``, ``credit``, ``receiver_alive``, each link on one
layer with its pins about 0.48 um apart.

The east express ports take every second M4 track and every M6 track of the
strip from the bottom, first ``east_express6``, which runs to the express
stages, then ``east_express7``, which is wired to tile 7. Each west express port
takes the layer and height of the east port that it meets, so two abutting
segments join on straight wires.

.. list-table:: Edge pins (run top-r3)
   :header-rows: 1

   * - Edge
     - Port
     - Height (um)
     - Layers
   * - east
     - ``east_ring_out_*``
     - 31.068 to 108.780
     - M4
   * - east
     - ``east_ring_in_*``
     - 31.312 to 109.008
     - M6
   * - east
     - ``east_express6_in_*``, then ``east_express6_out_*``
     - 1.020 to 13.500
     - M4, M6
   * - east
     - ``east_express7_in_*`` and ``east_express7_out_*``, interleaved
     - 13.520 to 26.000
     - M4, M6
   * - west
     - ``west_ring_in_*``
     - 31.068 to 108.780
     - M4
   * - west
     - ``west_ring_out_*``
     - 31.312 to 109.008
     - M6
   * - west
     - ``west_express0_out_*``, then ``west_express0_in_*``
     - 1.020 to 13.500
     - M4, M6
   * - west
     - ``west_express1_out_*`` and ``west_express1_in_*``, interleaved
     - 13.520 to 26.000
     - M4, M6

``make views`` writes ``fernie_rtr.edges.csv``, which lists every east-edge
pin with its layer and height beside the west-edge pin of the next segment that
it meets, and fails if any pair differs. The pairs are those of the interface
specification: ``east_ring`` meets ``west_ring``, ``east_express6`` meets
``west_express0`` and ``east_express7`` meets ``west_express1``, each ``_out_``
signal meeting the ``_in_`` signal of the same name.

.. list-table:: Abutment of two segments (run top-r3)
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

All 978 east-edge pins of top-r3 meet their partner at the same height and on
the same layer.

Closing the ring
----------------

The link that closes the ring, from the east edge of the last segment to the
west edge of the first, must meet the same 300 ps split and carry no register,
because a register would lengthen both credit loops. A closing link longer than
an abutment is outside what the segment supports.

Clocks
======

``clk``, ``pclk`` and ``scan_clk`` enter at the middle of the south edge on M7,
at x = 450.064, 449.808 and 450.320 um (top-r3). A clock mux at each tree root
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

.. list-table:: Insertion delay from the pin to the mean register arrival (ps)
   :header-rows: 1

   * - Clock, mode
     - Corner
     - Model, top-r3 (chip uses)
     - Flow's final report, top-r3
     - Sign-off, release run
   * - ``clk``, func
     - SS
     - 457.0
     - 463.3
     - 474.1
   * - ``clk``, func
     - TT
     - 362.6
     - not reported
     - 376.3
   * - ``clk``, func
     - FF
     - 312.4
     - 314.0
     - 324.4
   * - ``pclk``, func
     - SS
     - 120.9
     - 125.5
     - 124.2
   * - ``pclk``, func
     - FF
     - 67.8
     - 69.6
     - 69.0
   * - ``scan_clk``, shift
     - SS
     - no model
     - 463.7
     - 474.2
   * - ``scan_clk``, shift
     - FF
     - no model
     - 312.1
     - 322.1

For ``clk``, sign-off reads 17.1, 13.7 and 12.0 ps more than the model at
SS, TT and FF, and for ``pclk`` 1.2 to 3.3 ps more. Sign-off extracts the
routed top with its own via resistances, the flow and the views with the kit's
extraction rules, and we have not separated the difference further.

.. list-table:: Skew (ps)
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Bound
     - Run
   * - ``clk`` port registers, furthest from their mean (sign-off)
     - 23.4
     - 20.8
     - 37.0
     - release run
   * - ``clk`` registers of the top, spread (flow)
     - 42.6
     - 39.2
     -
     - top-r3
   * - tile registers against the top's mean (flow)
     - -8.4 to +9.8
     - -4.9 to +11.8
     -
     - top-r3, tile-f3
   * - ``scan_clk`` port registers, furthest from their mean (sign-off)
     - 35.1
     - 63.0
     - 500
     - release run

Tiles 4 and 5 are clocked 8.6 to 11.8 ps after the top's mean, and the other
tiles up to 8.4 ps before it (top-r3). After the clock tree stage all eight lay
within 3.3 ps of the mean, and we have not traced where the spread comes in.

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
same insertion treatment against the chip's test clock. No shift-mode model is
written, so the chip takes the ``scan_clk`` insertion from the sign-off column.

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
with the outputs held to 300 ps from the mean arrival to the pin. The ring
outputs hold it, but the express ``adv`` outputs do not. The flow's final report
of top-r3 finds ``east_express7_out_adv[12]`` at 340.3 ps from the mean arrival
to the pin at SS, so the abutting segment's 418.7 ps would be short by 40.3 ps.
These outputs leave the tile's route unit registers late (264 ps after the mean
at the tile pin on tile-r3, not measured on tile-f3), and the ECO stage gave 44
late link outputs a BUFx6f driver. Sign-off does not see this, because it checks
only the segment's own side of the budget.

.. list-table:: Worst port slack, functional mode, sign-off (ps)
   :header-rows: 1

   * - Ports
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Run
   * - ``east_ring`` in, out
     - 16.0, 181.7
     - 52.9, 109.0
     - 173.8, 288.9
     - 22.3, 45.0
     - release run
   * - ``east_express6`` in, out
     - 106.9, 150.9
     - 45.1, 134.9
     - 269.9, 286.5
     - 6.6, 69.2
     - release run
   * - ``east_express7`` in, out
     - -13.2, 118.1
     - 31.3, 133.9
     - 157.8, 259.6
     - 4.6, 63.9
     - release run
   * - ``west_ring`` in, out
     - 19.4, 180.4
     - 57.2, 110.3
     - 183.3, 294.9
     - 21.6, 46.4
     - release run
   * - ``west_express0`` in, out
     - -13.7, 120.7
     - 26.1, 138.4
     - 165.1, 269.5
     - 5.3, 67.9
     - release run
   * - ``west_express1`` in, out
     - 123.2, 154.5
     - 40.9, 129.0
     - 273.3, 293.3
     - 4.4, 62.4
     - release run
   * - ``local*`` in, out
     - -30.8, 48.7
     - -7.6, 101.1
     - 84.7, 129.3
     - -20.6, 51.3
     - release run
   * - ``apb_*`` in, out
     - 5025.5, 5666.4
     - 109.2, 205.1
     - 5525.1, 5834.5
     - 45.1, 91.8
     - release run
   * - ``scan_in``, ``scan_out`` in, out
     - 109.9, 151.5
     - 50.8, 151.1
     - 266.1, 263.5
     - 10.2, 68.9
     - release run

An input figure is the worst endpoint whose own worst path starts at one of the
ports, as sign-off lists one path per endpoint. Of the 912 endpoints that miss
setup at func SS in the release run, 900 are local inputs and two are internal
to the top. The other ten start at the express side inputs of the end tiles
(``west_express0_in_side``, ``east_express7_in_side``), which feed the tile's
route lookups, its own worst paths.

Local ports
-----------

The local ports are the segment's main open timing item. In the release run,
setup at func SS misses by up to 30.8 ps (``local3_in_data[53]`` into
``u_tile3``), and hold misses at every corner of both modes on
``local4_out_ready`` into ``u_tile4``, by 7.6, 15.1 and 20.6 ps at func SS, TT
and FF and by 8.7, 16.4 and 23.2 ps in shift mode (2 to 505 endpoints). The
local inputs of every tile miss setup, by 28.3 to 30.8 ps into tiles 0 to 3 and
by 12.4 to 12.9 ps into tiles 4 and 5, which are clocked after the top's mean
(see Clocks). For the same reason hold misses most at tiles 4 and 5, by 20.6 and
19.5 ps at func FF on 146 endpoints each.

The top has no window on ``local*_in_valid`` and ``local*_out_ready``. The
tile's model of tile-f3 asks for 27 to 49 ps of setup and 63 to 95 ps of hold at
these pins at SS, for input slews up to 40 ps, against the top's share of 20 ps
in the 480 ps budget. The 5% derates on the reference and the tile's clock pin
took about 40 ps more at SS in run top-c9. A port buffer alone then misses setup, and any hold pad
misses it further. The data pins have more setup room inside the tile, but
their worst bits end up short behind a hold pad and a port buffer.

A fix in the tile's local port, a change of the frozen RTL, was tried in runs
tile-g1 to tile-g7 (run record "Tile local port and segment edge budgets") and
taken back:

* ``local_out_ready`` reached the ejection head only through its clock gate's
  enable. The gate is clocked about 45 ps before its registers and its enable
  needs 84 to 115 ps of setup at SS, so the pin missed by 3.1 to 41.1 ps.
* ``local_in_valid`` only selected between two values of each injection flag.
  Synthesis folded the select back into the count logic, and the pin's window
  in the tile fell from 48.5 to 32.6 ps.

The local port keeps its frozen RTL. The tile's ECO now prunes the hold buffers
on every local input (run tile-e6), which gives the side pins about 18 ps more
window. The local ports still miss their budget (see Known limits).

Timing model against sign-off
-----------------------------

``make model-check`` reads the top's SS and FF models, each in a session of its
own, in a socket netlist that holds the model alone. The top's functional SDC
gives the port budgets, with ideal clocks, and the model's clock pins are
reached one insertion delay ahead of the edge. Each model is timed twice: with
its own insertion (the figure that the chip uses, see Clocks) and with
sign-off's mean clock arrival in its place. The worst slack of each port group
is then set beside the sign-off figure above. The first pass is what the chip's
timer will see at the segment's pins. The check ran on the models of top-r3
against the release run.

.. list-table:: Model slack less sign-off slack, functional mode (ps, top-r3 models against the release run)
   :header-rows: 1

   * - Ports
     - SS, model's insertion
     - SS, sign-off's arrival
     - FF, model's insertion
     - FF, sign-off's arrival
   * - edge and local inputs, setup
     - +26.0 to +33.7
     - +8.9 to +16.5
     - +13.9 to +21.7
     - +2.0 to +9.8
   * - edge and local inputs, hold
     - +32.2 to +49.6
     - +49.3 to +66.7
     - +22.7 to +27.7
     - +34.7 to +39.7
   * - edge and local outputs, setup
     - -3.5 to +3.5
     - +13.6 to +20.6
     - -0.1 to +3.7
     - +11.9 to +15.7
   * - edge and local outputs, hold
     - -3.8 to +0.5
     - -20.9 to -16.7
     - -5.2 to -2.9
     - -17.2 to -14.8
   * - APB, in and out
     - -33.9 to +13.5
     - -37.2 to +16.8
     - -14.5 to +7.1
     - -15.7 to +8.3
   * - scan ports, in and out
     - +0.6 to +35.3
     - -15.5 to +51.2
     - -1.8 to +24.0
     - -13.7 to +35.9

With the model's own insertion the outputs agree with sign-off within 6 ps, but
the inputs read up to 33.7 ps more setup slack and up to 49.6 ps more hold slack
than sign-off. The model hides both local-port misses: the worst input setup,
``local3_in_data[53]``, reads +2.9 ps on the model and -30.8 ps in sign-off,
and the worst input hold, ``local4_out_ready``, reads +24.6 ps on the model and
-7.6 ps in sign-off.

With sign-off's mean arrival, which is 17.1 ps later at SS and 12.0 ps at FF,
input setup comes within 17 ps, but the outputs then move the same distance
away. No single insertion reproduces sign-off. Sign-off takes its input and
output budgets from one reference register of the top, with the 5% derates on
its clock path and no common path removed against the register at the other
end, which a model with one insertion per clock pin cannot hold. Input hold
differs most and grows with the later arrival. On top-r2 about a third of that
difference came from the reference register's early arrival, and the rest lies
in the model's hold arc, for a reason that we have not found. It stays an open
item of the views.

Until it is settled, the chip should use the model's insertion and keep a margin
on the model's input slacks that covers the differences measured here: 35 ps in
setup and 50 ps in hold at SS, 25 and 30 ps at FF. TT and shift mode were not
compared.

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
#. Set CONTROL.INJECT_ENABLE in every segment.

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
whole ring drained, because the other segments' tables are frozen on the old
map:

#. Clear CONTROL.INJECT_ENABLE in every segment.
#. Wait until STATUS reads IDLE 1 and INJECT_ENABLED 0 in every segment.
#. Write FAULT_MAP (and SEGMENT_BASE or RING_LAST_ID if they change).
#. Wait until STATUS.ROUTES_STABLE reads 1 in every segment.
#. Set CONTROL.INJECT_ENABLE in every segment.

A write of FAULT_MAP, SEGMENT_BASE or RING_LAST_ID while the segment is enabled
or busy ends with PSLVERR and changes nothing.

After a ``clk`` reset of one segment alone, the segment fetches its
configuration again, releases the tiles that are not marked dead, relearns its
routes from the neighbours' frozen tables and opens its local ports once the
routes are stable. No software action is needed, and the other segments keep
running. Their flits toward the segment wait until its links are armed again.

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
     - tile-f3
   * - 48 to 50
     - the top's chains
     - ``clk``
     - 1,429
     - top-r3
   * - 51
     - the top's chain
     - ``pclk``
     - 102
     - top-r3

For shift, set ``scan_mode`` and ``scan_en`` to 1 and run ``scan_clk`` at up to
100 MHz. ``scan_mode`` passes ``scan_clk`` to both trees and holds the resets
inactive. Every port has 4 ns on each side of the ``scan_clk`` edge. The
longest chain takes 1,664 shift cycles. The project's scan shift simulation
shifted every chain of the final netlists of tile-f3 and top-r3 in the release
run (6 tile chains, and 52 chains through the segment).

Capture runs with ``scan_mode`` 1 and ``scan_en`` 0 on ``scan_clk``. It uses the
functional trees at a slower clock and is not timed as a mode of its own.

Bumps
=====

VDD and VSS bumps lie on 50 um grids over the whole outline, the VSS grid offset
by 25 um in both axes. With the outline's lower left corner as the origin:

.. list-table:: Bump map (run top-r3)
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
     - 268.3 mW (tiles 8 x 30.27 mW)
     - release run
   * - tile's own drop, anywhere (sign-off)
     - VDD 0.554% (3.49 mV), VSS 0.390% (2.46 mV)
     - release run
   * - tile's own drop at clock cells (sign-off)
     - VDD 0.322%, VSS 0.368%, both at ``clkbuf_0_clk``
     - release run
   * - top grid drop (sign-off)
     - VDD 1.184% (7.46 mV, at ``u_tile4``), VSS 1.126% (7.09 mV, at
       ``u_tile1``)
     - release run
   * - summed drop of both levels (hierarchical check)
     - VDD 1.771%, VSS 1.527%; at clock cells 1.549% and 1.493%
     - release run

Each level meets its own share. The top grid has 0.1 mV to spare on VDD
(1.02% on top-g1 with the tiles of tile-r3, which drew 28.84 mW each and had 22
M6 pin straps a net against 17 now).

The project's hierarchical check adds the top's drop at every tile cell to the
tile's own, cell by cell, and passes on the release layouts against 2.4% anywhere
and 1.6% at clock buffers and gates. The VDD clock-cell sum (9.76 mV at
``u_tile4.clkbuf_leaf_16_clk``) has 0.32 mV to spare. The summed and clock-cell
maps are ``doc/images/ir_sum_*_tile-f3_top-r3.png`` and
``ir_clock_*_tile-f3_top-r3.png``, and the hot spots are recorded in the run
record "Top power grid", section "Hot spots".

APB registers
=============

The register map, access rules, errors and the reads during resets are given in
the interface specification, section "APB4 registers". The slave runs on
``pclk`` with 4 ns budgets each way at the south edge.

Views
=====

``make views`` writes every view from the routed databases of both levels into
``build/views/fernie_tile`` and ``build/views/fernie_rtr``. The flow runs first
where those databases are missing. From the existing databases of tile-f3 and
top-r3, the eight place-and-route sessions of the views took 75 s in all at
four threads, most of it in the top's three timing models (14 to 19 s each).
None of the views is kept in the repository.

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
   * - ``LEVEL.ss.lib``, ``.tt.lib``, ``.ff.lib``
     - timing model of the functional mode, one corner a session, with clock
       tree paths for the insertion delay
     - the chip's timing at each corner
   * - ``LEVEL.v``
     - routed netlist, with the scan chains stitched and the physical cells left
       out
     - gate-level simulation, equivalence, chain order
   * - ``LEVEL.ss.spef``, ``.tt.spef``, ``.ff.spef``
     - parasitics of the routed level
     - flat timing with the netlist
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the level's constraints in each mode
     - budgets and modes at the boundary
   * - ``LEVEL.model.sdc``
     - the functional constraints without driving cells, from which the models
       were written
     - a record of how the models were made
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
* No model is written for shift mode.
* The mode SDCs source the sign-off command's SDC helper for
  ``at_mean_arrival``, which returns the clock and a reference register near the
  mean arrival. A chip timer without it must provide that procedure.
* The tile's models and abstract equal those that the top's flow and its
  sign-off read (tile-f3).

Known limits
============

* The segment is not signed off. The figures of this section come from the run
  of commit ``a80e0a6`` (tile-e9, top-s8), which is later than the views and
  figures of the sections above (tile-f3, top-r3). There the tile passes the
  whole sign-off and the top passes every check but its port slack. Every port
  has a buffer of its own, the ring ports in rows of the end margins, and the
  open items stand in the project's pending list with their figures.
* The local ports miss setup by up to 14.3 ps and hold by up to 12.3 ps at
  sign-off. The tile's setup and hold arcs on a local pin need a wider window
  than the top's 480 ps budget leaves once the derates on about 430 ps of
  insertion are taken. The change of the local port's RTL that was tried did
  not widen it.
* The link outputs reach the segment edge 291.3 ps after the mean arrival at SS
  (flat timing), within the 300 ps that the abutting segment assumes. The
  sign-off command checks only the segment's own 300 ps output budget, so the
  flat timing script is the check of this figure.
* The timing models read input slack 26 to 50 ps better than sign-off at SS, and
  the cause of the hold difference is not known (see Timing model against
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
