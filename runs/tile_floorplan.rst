Tile floorplan against the plan
===============================

The plan puts each port's logic at its own edge, the crossbar and allocator in
the middle with the route table beside them, and the local port's flops at the
north edge. Up to run tile-r3 the tile was placed by its pins and timing alone,
and its grid doubled the M5 and M6 straps over the middle half of the core.
Runs tile-f1 to tile-f3 guide placement by the data flow and move the dense
straps to where the power virus draws its current. All three were taken through
the whole sign-off, and all three say SIGNOFF PASS. Run tile-f3 is the
candidate.

Cells by unit
-------------

Synthesis flattens the tile, so only registers and clock gates keep their
module's name. ``make -f flow/tile.mk tile-units`` writes a table of every cell's
unit (``flow/common/units.tcl``) and draws the placed tile from it
(``flow/common/unit_picture.py``), once by unit and once by port. Each register
takes its unit from its name. Logic takes the unit of the nearest registers that
it feeds. Logic that brings data of two or more input ports into an output
register or the ejection queue counts as crossbar, and logic of one input port
there as that port's buffer read. Logic that reads the route table counts as the
route unit, and logic that feeds no register (an output pin's buffer) takes its
driver's unit. The split by cone is an estimate, strongest for the registers,
which make up 65% of the cell area.

Unit colours: input ports blue, route unit orange, allocator red, crossbar
magenta, output ports green, local port yellow, clock gates and clock buffers
black, tile control grey. Port colours: ring east blue, ring west green, express
east red, express west orange, local magenta, cells of no port grey.

.. image:: ../doc/images/tile_units_r3.png
   :alt: tile-r3 placed, by unit

.. image:: ../doc/images/tile_ports_r3.png
   :alt: tile-r3 placed, by port

Run tile-r3 as placed, by unit and by port. The local port lies along the north
edge as planned, and the express ports lie along the south edge, but the rest
does not follow the plan:

* the route table fills the north-west quarter instead of the middle;
* the allocator sits 20 um from the west edge;
* the ring west input port is split, with a third of it in the middle of the
  tile;
* the express west input port runs along the whole south edge and into the
  middle, and the express east one into the south-west;
* the output registers of the ring ports sit 20 to 40 um from their edges.

Placement guidance
------------------

``flow/tile/global_place.tcl`` now fences the registers of each link port (input
buffers, credits and output port) along its own edge, the local port's registers
along the north edge, and the route table and allocator in a box in the middle.
Each band is as deep as its registers need at 75% density, and the middle box
is sized at 50%. A fence is closed to every cell outside its group, so the
fences keep a 3 um channel along the edges for the port buffers and leave the
middle to the buffer reads, the crossbar and the local input buffer. The
registers that hold the result of the route lookup (the head's route and VC and
each entry's stored route) stay free, so that they can sit between the table and
their buffers.

In run tile-f1 the fences stayed through every stage. The clock tree could then
not put its buffers among the registers that they drive, and it piled its leaf
buffers along the fence edges and in the 3 um channels: five clock buffers stood
abutted in one row at (21, 21) um, on the edge of the express west fence, and
drew the tile's worst drop at a clock cell. Run tile-f2 removes the fences after
global placement, so they shape the placement and leave the tree and repair
free. The flow's routed skew at SS fell from 22.4 to 11.1 ps (the sign-off runs read 21.4
and 18.7 ps).

The port buffers of the express and control pins still filled the first two
rows, where the tile's worst cells lay. Run tile-f3 holds the first eight rows to
half density during global placement with partial blockages, cut around the
fixed tap and edge cells of each row. Legalization takes a partial blockage as a
full one (the rows came out empty in run tile-f3a), so the blockages are removed with
the fences before legalization, and the cells keep the spread that global
placement gave them. Rows 1 to 7 went from 32% to 90% full (tile-f2) to 11% to
47% (tile-f3) at placement. Setup after routing rose from +0.6 to +17.4 ps in the
flow. We did not trace how much of that gain comes from the room in the south
rows and how much from a different draw of global placement.

.. image:: ../doc/images/tile_units_f3.png
   :alt: tile-f3 placed, by unit

.. image:: ../doc/images/tile_ports_f3.png
   :alt: tile-f3 placed, by port

Run tile-f3 as placed. The centre of each unit's cell area, in um from the die's
lower left corner (die 107.2 x 80.2 um):

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - tile-r3
     - tile-f3
   * - ring east input and output
     - east edge
     - (78, 38), (67, 36)
     - (94, 48), (96, 41)
   * - ring west input and output
     - west edge
     - (39, 40), (45, 38)
     - (12, 48), (12, 41)
   * - express east input and output
     - south edge, east half
     - (70, 21), (73, 13)
     - (79, 14), (79, 8)
   * - express west input and output
     - south edge, west half
     - (48, 20), (32, 10)
     - (29, 14), (32, 8)
   * - local port (injection and ejection)
     - north edge
     - (55, 64)
     - (54, 75)
   * - crossbar
     - middle
     - (53, 39)
     - (55, 44)
   * - allocator
     - middle
     - (21, 46)
     - (59, 41)
   * - route table and lookup
     - beside the crossbar and allocator
     - (38, 65)
     - (50, 46)

All 584 registers of the local port now lie within 10 um of the north edge (54%
in tile-r3). The local input buffer fills the north of the middle, between the
ring bands and under the local port. The route table is in the middle rather
than beside it, with the crossbar split in two lobes east and west of it, each
next to the outputs that it feeds. We kept the table in the middle because its
five lookups come from all four edges, and the worst paths of the tile are those
lookups (from ``ring_east_in_side`` and ``express_east_in_side`` to
``head_route``).

The guided floorplan costs wire: the flits now cross from the edge buffers to
the middle and back out. Routed wire grew from 269,873 um (tile-r3) to 297,381
um (tile-f3) and the virus power from 28.84 to 30.27 mW, so every tile copy
brings 1.4 mW more to the top grid.

Power grid
----------

The tile's sign-off run of tile-r3 reads 0.631% on VDD and 0.692% on VSS, within
the 1.2% share, but its clock cells read 2.73 mV (0.433%) on VDD and 3.35 mV
(0.531%) on VSS, over their 0.4% share, and the project's hierarchical IR check
reads 0.547% there. The per-instance power of that run shows where the current
is:

* The clock buffers draw 2.9 mW in all, and each leaf buffer (BUFx12f to
  BUFx24) 17 to 40 uW at one spot. The tree puts them beside their registers,
  which fill the whole core.
* The southern 8 um, 10% of the core, draw 18% of the power: the port buffers of
  the express and control pins drive 25 fF loads every cycle.
* Elsewhere the density is even, 2 to 5 uW/um2, except the route table's corner
  (0.5 uW/um2). The crossbar draws no more per area than the input buffers.

Every clock cell with more than 1.8 mV of drop in tile-r3 lay outside the
middle half, where the M5 straps were 5.4 um apart. The M6 straps are the tile's
pins and so the sources of its own run. The drop lies in the rails and in the
stacks that join them to M5. A stack at an M5 crossing has three V2, two V3 and
two V4 cuts (about 20 ohm in the sign-off's values), and the M1 and M2 rails in
parallel have about 28 ohm/um, so a cell halfway between two crossings 5.4 um
apart sees about 50 ohm, and about 30 ohm at 2.7 um.

``flow/tile/pdn.tcl`` now places the M5 strap pairs 2.7 um apart over the whole
core (39 pairs, 29 before), keeps the M6 pitch of 5.4 um, drops the extra M6
straps of the middle half and doubles M6 over the southern 11 um instead (two
more straps). The M5 straps now block about 13% of the M5 tracks.

.. image:: ../doc/images/ir_tile_f3_vdd.png
   :alt: VDD drop of tile-f3

.. image:: ../doc/images/ir_tile_f3_vss.png
   :alt: VSS drop of tile-f3

The maps are drawn by the hierarchical IR check with ``--tile-only`` from the
sign-off run of tile-f3, each cell at the larger of the run's drop and the
check's own, on a scale to 1.2%. The worst VDD cells still lie in the first row,
under the output buffers of the express pins (0.554%, 3.49 mV at ``output1039``,
against 0.631% in tile-r3). On VSS the southern row no longer stands out, and
the worst cell reads 0.390% (0.692% in tile-r3).

Results
-------

.. list-table:: Tile, whole sign-off runs (tile-r3 is the run of the first full pass)
   :header-rows: 1

   * - Figure
     - tile-r3
     - tile-f1
     - tile-f2
     - tile-f3
   * - verdict
     - PASS
     - PASS
     - PASS
     - PASS
   * - setup, worst mode and corner (ps)
     - +9.96
     - +9.23
     - +3.64
     - +17.43
   * - hold, worst mode and corner (ps)
     - +2.22
     - +3.80
     - +6.73
     - +5.92
   * - IR drop VDD, anywhere
     - 0.631% (3.97 mV)
     - 0.674% (4.25 mV)
     - 0.605% (3.81 mV)
     - 0.554% (3.49 mV)
   * - IR drop VSS, anywhere
     - 0.692% (4.36 mV)
     - 0.595% (3.75 mV)
     - 0.543% (3.42 mV)
     - 0.390% (2.46 mV)
   * - worst clock cell, VDD (run's voltages)
     - 0.433% (2.73 mV)
     - 0.353% (2.23 mV)
     - 0.271% (1.71 mV)
     - 0.322% (2.03 mV)
   * - worst clock cell, VSS (run's voltages)
     - 0.531% (3.35 mV)
     - 0.434% (2.73 mV)
     - 0.333% (2.10 mV)
     - 0.368% (2.32 mV)
   * - worst clock cell, hierarchical IR check's tile reading
     - 0.547% (VDD)
     - 0.473% (VSS)
     - 0.333% (VSS)
     - 0.368% (VSS)
   * - clock skew at SS (ps)
     - 17.1
     - 21.4
     - 18.7
     - 20.8
   * - virus power (mW)
     - 28.84
     - 30.54
     - 30.74
     - 30.27
   * - routed wire (um)
     - 269,873
     - 321,898
     - 302,979
     - 297,381
   * - cells (sign-off count)
     - 31,551
     - 32,364
     - 32,578
     - 32,475
   * - cell area (um2)
     - 6,056
     - 6,092
     - 6,129
     - 6,116
   * - SLVT share of cells
     - 18.9%
     - 18.6%
     - 21.7%
     - 19.4%
   * - die (um)
     - 107.244 x 80.19
     - 107.244 x 80.19
     - 107.244 x 80.19
     - 107.244 x 80.19

The sign-off runs are ``build/signoff/tilefp-1`` to ``tilefp-3`` (tile-f1 to
tile-f3), each a whole run with ``--record``, so ``runs/signoff.csv`` now holds
the figures of tile-f3. The clock-cell drops are read from the runs'
``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` at every clock gate and clock
buffer, and the check's reading comes from its own tile solver, which it counts
wherever that is the larger. In tile-f3 the worst clock cell on both rails is
the root buffer ``clkbuf_0_clk`` (BUFx24, 58 uW) in the middle of the tile, and
the check reads 0.365% on VDD at a leaf buffer. The SLVT share is counted on the
routed DEF as ``checks/slvt_share.py`` counts it. Lines of the tile-f3 run::

    PASS  slack        30 of 30 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        1 of 1 items passed
    figures: die_area_um2=8599.9 cell_area_um2=6116.1 wire_length_um=2.9738e+05 power_mw=30.265
      setup_slack_ns=0.017432 hold_slack_ns=0.005917
    SIGNOFF PASS fernie_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The flow's own figures for tile-f3 were +1.9 ps at placement with ideal clocks
(-6.7 ps in tile-r3, +5.4 ps in tile-f2), +0.4 ps after the tree and its repair,
+10.8 ps at global route and +17.4 ps routed, with hold +6.5 ps at FF, no
overflow left and no router violation. The early sign-off run on the placed DEF
of tile-f3 passed its lock, placement, exceptions, constrained and sdc checks.

The tile's abstract keeps its size and its signal pins. Its supply pins, the M6
straps, changed: 17 straps of each net (22 before), at 5.4 um pitch with two more
in the southern 11 um, where tile-r3 had seven more across the middle half.

What failed or went unchecked
-----------------------------

* The guided floorplan costs 10% more wire and 4.9% more virus power than
  tile-r3. The top grid carries that extra current too.
* The route table sits in the middle with the crossbar in two lobes beside it,
  not beside the crossbar as the plan draws it. The route lookups from the side
  pins remain the tile's worst setup paths.
* The worst VDD cells still sit in the first row, under the output buffers at the
  express pins (0.554%).
* The hierarchical IR check with the top was not run on the new tile, because
  the top has not been rebuilt on its new supply pins and power. Only its tile
  part (``--tile-only``) was read. The top's flat timing was not run on the new
  tile views either.
* The flow's ``clock_gates_middle_pct`` figure still counts the clock gates under
  the former dense middle. It reads 0% now that the gates sit with their
  registers at the edges, and no longer measures anything about the grid.

Runs tile-f1a to tile-f1c and tile-f3a were stopped in global placement or
placement:

* tile-f1a: inclusive regions over the whole core stopped global placement
  (GPL-0301), because a region is closed to every cell outside its group, so the
  logic had no room.
* tile-f1b: fences that also held the lookup results, with a partial blockage
  over the south rows held through legalization, stopped legalization
  (DPL-0033, fixed cells under the blockage).
* tile-f1c: fences holding the lookup results too reached -20.7 ps at placement
  (TNS -624 ps), on the lookups from the ring east pins into ``head_route`` in
  the east fence. Freeing those registers gave -0.0 ps (tile-f1).
* tile-f3a: the partial blockages of tile-f3 held through legalization emptied
  the first eight rows and packed the next four to 91% to 98%, at +8.7 ps at
  placement.
