==========================
fernie-rtr design and plan
==========================

The design
==========

fernie-rtr is one segment of the bypass ring that joins the compute cores of one
mesh row of the wafer-scale inference processor. A segment holds eight identical
router tiles (``fernie_tile``, instances ``u_tile0`` to ``u_tile7``) in one row
under the top level ``fernie_rtr``. Each tile serves one core through its local
port and moves flits east and west on the ring. Express links reach the router
two positions away, so a router found dead at wafer test is skipped. Segments
abut at their east and west edges, and a row ring holds at most 64 routers. A
ring holds one to eight segments, and one segment can close on itself. The
wafer carries about 4,000 segments.

The kit is ASAP7 with no macros. Setup is closed at SS (0.63 V, 100 C), hold at
SS and FF, and TT is kept for reference. The core clock ``clk`` runs at
1.35 GHz (740.7 ps).

What is seen at every port and register is specified in the interface
specification (``interface.rst``). Notes for the chip team are in
``integration.rst``.

All sizes in this document are estimates until the first synthesis. Each table
of sizes has a column for the measured figure, which is filled from the run
records in ``runs/`` and names the run that made it.

Data flow
=========

A flit is a single-flit packet of 128 data bits and a 16-bit sideband (``dest``,
``src`` and four user bits). A core hands a flit to the local port of its tile.
The flit waits one cycle in the injection register, takes its route from the
distance table and is written into a virtual-channel buffer of the local input.
From there the switch allocator moves it through the crossbar into an output
register, and it goes out on a ring link to the neighbour tile or on an express
link to the tile two positions away. An express link passes through one
retiming stage in the south strip of the top, both ways. At every tile the flit
is written into an input buffer, looked up and switched again, until it reaches
the ejection queue of its destination tile and the core takes it.

Each output takes one flit per cycle, which is 172.8 Gb/s of data. Flow control
on every link is credit based, per virtual channel.

Configuration (fault map, segment base, ring size, injection enable) is written
over APB4 on ``pclk`` and moved to ``clk`` by a request and acknowledge
handshake. Flit counters live on ``clk`` and are read as snapshots that cross
the other way.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 8 20 52

   * - Level
     - Unit
     - Job
   * - tile
     - ``input_port`` (5)
     - Buffers of BUFFER_DEPTH entries per VC, each entry written through its
       own clock gate. Route lookup at write, owed credits and credit return,
       ``alive``.
   * - tile
     - ``route_unit``
     - 64-entry distance table in flops, advertisement send and receive, five
       lookup ports (four links and the injection head).
   * - tile
     - ``switch_allocator``
     - Separable round robin: one VC per input, then one input per output.
   * - tile
     - ``crossbar``
     - 5x5, 146 bits (valid, vc, data, side) into the output registers and
       the ejection queue.
   * - tile
     - ``output_port`` (4)
     - Output register, credit counter per VC, ``alive`` and dead-neighbour
       handling.
   * - tile
     - ``local_port``
     - Two-entry injection register with a registered ``ready``, two-entry
       ejection queue toward the core.
   * - tile
     - ``tile_control``
     - Registered straps and configuration, change detection, reset copies,
       quiet window, event pulses for the counters.
   * - top
     - ``apb_regs``
     - APB4 slave on ``pclk``: fault map, segment base, ring size, enable,
       status, counter window.
   * - top
     - ``config_sync``
     - Configuration from ``pclk`` to ``clk``, counter snapshots and status
       flags from ``clk`` to ``pclk``.
   * - top
     - ``counter_bank`` (8)
     - Six 32-bit counters per tile: one per output port and one for drops.
   * - top
     - ``express_stage`` (8)
     - The retiming stage of the two express links that pass over each tile,
       forward and reverse bundles.
   * - top
     - ``reset_control``
     - Reset synchronizers, per-tile reset pipeline, hold of dead tiles and
       of all tiles until a fault map is loaded, scan override.
   * - both
     - ``clock_gate``, ``clock_mux``, ``reset_sync``, ``sync_cell``
     - Wrappers, the only RTL that names kit cells.

Tile pipeline and credit loops
==============================

The pipeline is fixed because it sets the credit loops.

.. list-table::
   :header-rows: 1
   :widths: 8 72

   * - Cycle
     - What happens
   * - 1
     - The flit is on the link pins. The route unit looks up ``dest``, the
       output VC is chosen by the dateline rule, and the flit is written into
       its VC buffer with its output port and output VC.
   * - 2
     - Switch allocation and crossbar traversal into the output register. The
       buffer slot is freed and the credit register is set in the same cycle.
   * - 3
     - The flit is on the next link.

A flit crosses a tile from ring input to ring output in two cycles (the limit
is five). Outputs come straight from flops. Inputs may pass through logic
within their budget, so a credit that arrives on a reverse wire updates the
counter at the end of its cycle and is used by the next allocation. Registering
it raw first would add a cycle to every loop.

The local input is the exception to cycle 1. A plain two-entry injection
register sits at the north pins, and the lookup runs from its head in the next
cycle. A 64-to-1 table read (250 to 300 ps at SS) does not fit in the time that
the core leaves at the local pins, and this cycle lies outside every credit
loop.

A credit loop is counted from the allocation that spends a credit to the first
allocation that can use the same credit again:

* neighbour hop: send, arrive, leave, credit back, which is 4 cycles
* express hop: the same plus the retiming stage on the flit and on the credit,
  which is 6 cycles

No register may be added inside either loop. A long path in cycle 2 is fixed
inside the cycle, for example by registering allocation requests computed from
next-state values. The loops are the same across a segment edge, because every
ring output at the edge comes straight from a flop in tile 0 or tile 7 and every
express link keeps exactly one stage.

Throughput of one VC is ``min(1000, floor(1000 * BUFFER_DEPTH / loop))`` flits
per 1,000 cycles:

.. list-table::
   :header-rows: 1

   * - BUFFER_DEPTH
     - Neighbour hop (permille)
     - Bypass over a dead router (permille)
   * - 2
     - 500
     - 333
   * - 4 (planned)
     - 1000
     - 666
   * - 5
     - 1000
     - 833

The bench prints the figures at the package's depth as ``FIGURE hop_permille N``
and ``FIGURE bypass_permille N``. The goals are 1000 and 666.

Routing and virtual channels
============================

The route unit keeps one entry per router id (64 entries): a hop count of 6 bits,
where 63 means unreachable, and the output port. Every tile sends its table on
each link not marked dead, one entry every fourth cycle, and learns from what
its neighbours send. The table is cleared when the tile's view of the fault map,
the segment base or the ring size changes. Once the routes are stable the table
is frozen, except from an accepted configuration write until injection is
enabled again, because a flit's output port is fixed at its lookup and a table
that changed under buffered flits could close a cycle of buffers. The exact
rules are in the interface specification.

A full sweep of the table takes 64 x 4 = 256 cycles. News travels at least one
hop per sweep, and ``routes_stable`` needs 4,096 cycles (16 sweeps) without a
change. In a 64-router ring the farthest router is 32 positions away, which is
16 hops over express links, so we expect routes to be stable about 32 sweeps
(8,192 cycles, 6.1 us) after a fault-map write. Hop counts saturate at 63, so
counting to infinity after a router is marked dead ends within 63 sweeps, and
the worst case is then about 79 sweeps (20,224 cycles, 15 us). Software should
allow that long before it gives up.

Deadlock on the ring is avoided by a dateline between the highest id of the
ring (RING_LAST_ID) and id 0. A flit that must wrap travels on VC 0 up to the
dateline link and on VC 1 from that link on. A flit that never wraps travels on
VC ``src[0] ^ dest[0]``. No VC 0 flit enters a dateline link, so the
dependencies of each VC are acyclic, and both VCs carry traffic on every link.

Minimal routes on a ring with hops of one and two positions never turn back:
two neighbouring dead routers cut the ring for both link kinds, and otherwise a
forward path exists. A flit therefore never visits a router twice while the
tables are converged, which the tile asserts (see the test plan).

Clocks, resets and test
=======================

``clk`` enters at the south edge. A ``clock_mux`` at the root selects
``scan_clk`` when ``scan_mode`` is 1, and a second one does the same for
``pclk``. The top's tree is balanced to the tiles' internal registers, so each
tile's insertion delay counts at its clock pin. The tree builder takes it from a
copy of the tile's timing model whose longest clock tree path ends at the mean
of the tile's ordinary registers, because the model's own path ends at the
later-clocked lookup registers (below), 53 ps later at SS on tile-t17.
Every input buffer entry, output register and counter bank has a clock gate
with ``scan_en`` on its test enable. The ``clock_gate`` wrapper is forced open
while its domain's synchronous reset is asserted, so the reset reaches every
gated flop.

Resets are asynchronous only at the synchronizers and synchronous everywhere
else, because no ASAP7 scan flop has an asynchronous reset. The top
synchronizes ``rst_n`` and ``presetn`` and drives each tile's ``rst_n`` through
a two-register pipeline. A tile is held in reset while the ``clk`` side is in
reset, while its fault-map bit is set, and while no fault map has been written
since the ``clk`` side left reset. A reset of one domain never changes the
other domain's state.

Full scan, with 52 chains of at most 2,000 flops: six per tile and four in the
top (three on the ``clk`` tree, one on the ``pclk`` tree). Chains keep to one
clock tree, so no lock-up latches are needed. In shift mode ``scan_mode`` and
``scan_en`` are 1, the resets are held inactive and every tree runs on
``scan_clk``. Chains are stitched in layout.

Floorplan
=========

The tiles sit in one row above a south strip that carries the express wiring
and the top's logic. The outline is set from the estimated cell area below and
will be replaced after the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 26 24 40 10

   * - Region
     - Size
     - Holds
     - Measured
   * - tile
     - 102.6 x 76.14 um (1,900 sites, 282 rows)
     - one ``fernie_tile``
     - 107.2 x 80.2 um routed (tile-r3)
   * - channel between tiles
     - 10 um (limit 12)
     - ring wires only
     - 4.356 um (top-r4)
   * - east and west margins
     - 4.6 um each
     - ring wires to the edge pins, and a band of rows with a buffer for each
       ring port
     - 5.76 and 5.80 um (top-r4)
   * - south strip
     - 29.97 um (111 rows), full width
     - express wiring, ``express_stage``, ``counter_bank``, ``apb_regs`` and
       ``config_sync`` (middle), ``reset_control``, clock trunk
     - tiles at y = 29.95 um
   * - north margin
     - 4.05 um
     - local port wires, and one band of rows for the local ports' buffers and
       hold cells
     - 4.06 um, rows from y = 110.44 um (top-c9)
   * - outline
     - 900 x 110.16 um, ratio 8.2
     - one segment
     - 900 x 114.21 um, ratio 7.88 (top-r2)

The width is 8 x 102.6 + 7 x 10 + 2 x 4.6 = 900 um, a multiple of the 50 um bump
pitch. Tile 7 of one segment and tile 0 of the next are then 9.2 um apart, which
is a plain channel within the 12 um limit. Tile ``k`` has its lower left corner
at x = 4.6 + 112.6 k um, y = 29.97 um.

As built, the margins take what the channel limit leaves across an abutment:
each ring port needs its own buffer at its pin, and with it two nets in the
margin, which 2.7 um margins could not route (run top-c5). The tile pitch is
therefore the least one on the 0.144 um track step that keeps both margins
together within 12 um, so the inner channels are 4.356 um and the margins 5.76
and 5.80 um, 11.56 um across an abutment (record "Ring port buffers").

Inside the tile, each port's logic sits at its own edge: the ring inputs and
outputs at the east and west edges, the express ports at the south edge and the
local port at the north edge. The crossbar and allocator are in the middle with
the route table beside them. The local port's flops must be at the north edge
because its pins leave the least time of any port (see Budgets), while the
crossbar wants the middle.

The express pins of the south edge form two mirrored halves, express west under
the west half and express east under the east half. Each half begins at its outer
corner with ``valid``, ``vc`` and ``side``, which feed the route lookup of cycle 1,
so these wires are the shortest ones from an express stage or an edge port.

.. list-table:: Pin sides and layers
   :header-rows: 1

   * - Level
     - Edge
     - Pins
     - Layers
   * - tile
     - east, west
     - ring links (326 each)
     - M4, M6
   * - tile
     - south
     - express links, clock, reset, configuration, status, events, scan
     - M3, M5
   * - tile
     - north
     - local port
     - M3, M5
   * - top
     - east, west
     - ring link in the tile span, express links in the strip span
     - M4, M6
   * - top
     - north
     - ``local0_`` to ``local7_``, each above its tile's local pins
     - M3, M5
   * - top
     - south
     - clocks, resets, ``apb_``, ``scan_in``, ``scan_out``, ``scan_mode``,
       ``scan_en``
     - M5, M7

Tiles route M1 to M6. The top routes signals up to M7 and keeps M8 and M9 for
power. M7 is vertical, so the express wires run horizontally in the strip on M4
and M6, and M1 and M2 are left to the strip's cells.

The express wire count at each cut between tiles is four links (two eastbound
and two westbound each pass every cut) of 163 wires, which is 652 wires. The
strip offers 29.97 / 0.048 = 624 tracks on M4 and 29.97 / 0.064 = 468 tracks on
M6, 1,092 in all, so the express wiring takes 60% of them. The configuration
and counter read buses add about 100 wires near the middle, which leaves about
30% of the tracks for the via stacks of the power grid and for detours. At each
segment edge the same 652 express pins sit in the strip span on M4 and M6, one
pin per track where needed, so that the wires continue straight into the
abutting segment.

Bumps
-----

VDD and VSS bumps each lie on a 50 um grid over the whole outline, the VSS grid
offset by 25 um in both axes. Taking the outline's lower left corner as the
origin:

* VDD bumps at x = 25 + 50 i (i = 0 to 17), y = 25 and 75
* VSS bumps at x = 50 i (i = 0 to 18), y = 0, 50 and 100

The VDD columns are half a pitch from each edge. The VSS columns at x = 0 and
x = 900 lie on the segment edges and are shared with the abutting segments, so
that both grids continue across an abutment. In the segment's own IR run every
bump is a source on the M9 strap under it, and the edge VSS bumps are placed on
the M9 straps that run just inside each edge.

Power
=====

Tiles carry M1 and M2 rails and straps on M5 (vertical) and M6 (horizontal),
with their power pins on M6. The first grid doubled both layers over the middle
half of the core, where the crossbar was expected to draw the most. The IR run
of tile-r3 showed otherwise. A cell's drop is set by the rails and the
single-cut stacks up to M5, not by M6, the clock tree's leaf buffers stand
beside their registers all over the core, and the port buffers of the southern
rows draw two to three times the mean current density. M5 strap pairs now stand
every 2.7 um over the whole core, and the M6 pairs every 5.4 um with the
southern 11 um doubled (run tile-f3, ``runs/tile_floorplan.rst``).

In the top, M7 straps land on the tiles' M6 straps and drop through via stacks
to the strip's rails. They are placed from each tile's centre, found by query,
so that every tile sees the same grid: a spine of seven straps on the centre
line, where the sign-off run joins a tile's current, and pairs every 5.4 um to
each side. The spine's centre strap belongs to the tile's far net, the one whose
nearest bump column lies farther from the centre. M8 carries 2 um pairs every
6 um, and M9 twelve 2 um straps in each 50 um bump period (run top-g1,
``runs/top_power_grid.rst``). Over the tiles whose centre lies far from a VDD
column, every fourth VSS M8 strap is handed to VDD, because the far net carries
its current up to half a bump period sideways on M8 (run top-n11,
``runs/early_branch.rst``).

The static IR limits hold at 1.25 times the power-virus power. Drop is linear in
current, so we judge at the virus power itself with the limits divided by 1.25.
The drops of the two levels add at every tile cell, so each level gets a share,
and the shares together guarantee both limits. The clock-cell limit sets the
tile's share at clock buffers and gates.

.. list-table::
   :header-rows: 1

   * - Limit at 1.25 x
     - At 1 x
     - Top share
     - Tile share
     - Shares at 0.63 V
   * - 3% on each rail anywhere
     - 2.4%
     - 1.2%
     - 1.2%
     - 7.6 + 7.6 mV
   * - 2% at every clock buffer and clock gate
     - 1.6%
     - 1.2%
     - 0.4%
     - 7.6 + 2.5 mV

The top's own clock cells see only the top's drop, which is within 1.6%.

Power is taken at SS from the virus runs instance by instance, never as an
average over a region. "Fast Computation of Temperature Profiles of VLSI ICs
with High Spatial Resolution" (sections 3 and 4) shows that spreading the same
power over a coarser grid lowers its density and hides local peaks, and the same
holds for current drawn from a power grid. Two consequences follow:

* The tile's power comes from the tile bench's ``+test=virus``, which drives all
  five inputs at full rate with inverting payload and keeps all five outputs
  busy. Shortest-path routing cannot load every tile port at once from the
  top's pins, so the top's ``+test=virus`` loads what routing allows and sets
  the power of the top's own cells.
* In the top run the sign-off command spreads each tile's total power over its
  pins. The project's hierarchical IR script therefore takes each tile run's
  per-pin currents as that tile's sinks in the top grid, adds the tile's own
  drop instance by instance, and checks both limits, the clock-cell one at
  every clock buffer and gate.

Budgets
=======

Every path inside one level has 740.7 ps less 22 ps of setup uncertainty, which
is 718.7 ps, with 5% derates early and late on cells and nets. Hold uses 8 ps.

Port budgets count from the mean clock arrival at the port registers. The core
and the abutting segments are clocked to that same edge, and the port registers
must stay within the sign-off skew bound of their mean.

.. list-table:: Top port budgets
   :header-rows: 1

   * - Ports
     - Outside the pins
     - Left between pin and flop
   * - ``east_``, ``west_`` (ring and express)
     - 300 ps
     - 418.7 ps
   * - ``local0_`` to ``local7_``
     - 480 ps
     - 238.7 ps
   * - ``apb_`` (``pclk``), ``scan_in``, ``scan_out`` (``scan_clk``)
     - 4 ns
     - 5.98 ns

Two abutting segments share one cycle across their edge, and both sides are
constrained with 300 ps outside. The outputs come straight from flops, so we
hold every ``east_`` and ``west_`` output to at most 300 ps from the mean clock
arrival to the pin. The abutting input then has its full 418.7 ps, and the pair
fits in 718.7 ps. The flat timing script reports this clock-to-pin figure,
because the sign-off command only checks the 418.7 ps.

The tile's budgets are derived from the top's. The top's wiring between a tile
edge and the die edge or an express stage gets 40 ps on link ports and 20 ps on
local ports. The 5% derates on the top's tree (about 380 ps to its registers and
230 ps to a tile's clock pin at SS) cost about 30 ps on every path from a top
port into a tile (run top-r1), because the port budgets count from the mean
clock arrival at the top's registers and the timer removes no common clock path
between that reference and a tile register. The same derates cost hold, so ring
inputs are padded inside the tile against a minimum input delay of 15 ps below
zero. The tile pads only the branch of each input bit that needs it, while a
cell at the top would delay the route lookup too.

The end tiles take their link inputs from the segment pins 300 ps after the
mean, behind the top's port buffer and the derates of its whole tree. The tile
therefore holds the inputs that reach the route lookup and the credit counters
to more than the 340 ps: the ring side, ``vc``, ``valid`` and ``alive`` inputs,
the ring credits and the express side inputs to 375 ps, and the express ``vc``,
``valid``, ``alive`` and adv inputs to 400 ps, where the tile's repair takes
out hold pads that the top does not need. The route registers behind the side
inputs that still lack setup are clocked later, by one buffer on their leaf,
and stand under the tile's sign-off offsets.

Up to release 1.1 the local inputs kept a minimum input delay of 0 ps. At 25 ps below zero the hold
pads on ``local_in_data`` took 103 ps at SS, and those on the ejection
registers' inputs, which ``local_out_ready`` reaches in one gate, slowed the
crossbar paths into them by 30 ps, so the tile missed setup by 35 to 44 ps at
global route (runs tile-m25 and tile-m25b). A 60 ps local share for the top
fared no better. The top's tree now clocks every tile within 3 ps of the mean
of the top's registers, and the north margin holds rows for the local ports'
buffers and hold cells (run top-c9). The local paths still miss, because the
tile's hold arcs on ``local_in_valid`` and ``local_out_ready`` ask more than the
top's 20 ps share leaves for setup once the derates are counted (see Local ports
after release 1.0). Release 1.2 takes the logic off those pins, and the tile's
local budgets now carry the top's whole share (see Tile budgets of the local
port).

.. list-table:: Tile port budgets (``fernie_tile``)
   :header-rows: 1

   * - Ports
     - Input and output delay
     - Left inside the tile
   * - ring and express links
     - 340 ps (375 ps and 400 ps on the inputs named above)
     - 378.7 ps (343.7 ps and 318.7 ps)
   * - local port
     - 500 ps (545 ps and -27 ps for inputs, 520 ps for outputs, with the early branch)
     - 218.7 ps
   * - configuration and strap inputs, ``rst_n``
     - 300 ps
     - 418.7 ps
   * - status and event outputs
     - 300 ps
     - 418.7 ps
   * - ``scan_in``, ``scan_out``, ``scan_en`` (shift mode, ``scan_clk``)
     - 4.2 ns
     - 5.78 ns

Cycle 1 of a link input is the tightest port path: pins, 64-to-1 table read,
dateline choice and the buffer entry's D pins in 343.7 ps less derates on
the side inputs. The
dateline comparison is made from far-end ids that ``tile_control`` computes
ahead from the configuration, so only a 4-to-1 choice by output port follows the
table read.

SLVT cells may be at most 25% of the cells of each level. Cells start as RVT,
and timing repair moves to LVT before SLVT. The cones of cycle 1 (five lookups)
and cycle 2 (buffer read, allocation, crossbar) hold about 10,500 of the tile's
34,000 instances, or 31%, so they cannot all go to SLVT. The project's own
script reports the share per level.

Local ports after release 1.0
=============================

After release 1.0 the top stays open on the local pins. In run top-s8 on
tile-e9, setup misses by 14.3 ps at func SS and hold by 12.3 ps at shift FF,
and one express side input of tile 0 misses setup by 2.6 ps. Port budgets count
from the mean arrival, with 5% derates on the reference and capture clock paths
and no common path removed. Each ps of segment insertion at SS therefore costs
about 0.10 ps of setup and 0.07 ps of FF hold on every port path, on about
432 ps of insertion at SS. The core shares none of the segment's clock path, so
that loss is physical.

Two further structures were reviewed and not taken (Design review, L1 to L5 and
K1 to K5). Cutting stages of the one trunk gives about 6 ps of window. A clock
tap for each tile would give about 40 ps, but only with the taps at the north
edge beside the cores. Sign-off charges the whole tap-to-tap skew to every port
path, so at a skew that the chip can hold (about 10 ps) the taps net a few ps at
best, and they cost the hand-off models and the top's scan chains. Nor can the
RTL widen the window of a local pin that goes straight to a flop, because hold
pads there cost about 2.4 ps of SS setup for each ps of FF hold (run record
"Local-port window, top-s8 on tile-e9"). The miss stays
listed with its figures, and the integration notes state what the segment
achieves at each local pin group.

Local-port boundary on an early branch (release 1.2)
=====================================================

Every local pin must get its FF hold from somewhere. In release 1.1 it comes
from logic depth and hold pads, which cost about 3.4 and 2.4 ps of SS setup for
each ps of FF hold. A capture register clocked D ps earlier than the tile's
other registers costs about 1.27 ps of setup for each ps of hold (0.93 D of
setup against 0.73 D of hold, the tree's FF delay being about 0.685 of its SS
delay). The branch alone narrows the window by about 0.2 ps for each ps of D,
so the window is won by taking the logic and pads off the pins, and the branch
then buys the hold back cheaply.

Release 1.2 therefore changes ``local_port`` so that every local input pin
reaches its register through the tile's port buffer and at most one cell, and
clocks those registers early on a short branch of the tile's tree. The ports
stay the same cycle for cycle.

* Injection. ``local_in_data`` and ``local_in_side`` go straight to the two
  slot registers, whose clock gates open on registered state. ``local_in_valid``
  reaches ``slot_valid[1:0]`` and ``local_in_ready`` through one kit cell each,
  kept through synthesis by the ``pin_select`` wrapper. The kit has no
  multiplexer, so each select is monotonic in the pin: an AO21 for a flag that
  an accept can only set, an AOI21 for ``local_in_ready``, which an accept can
  only clear. The write slot is no longer a register. It is the read slot
  crossed with the parity of the two valid flags.
* Ejection. ``local_out_ready`` goes straight into ``ready_seen`` and its
  copies, which hold the pin's value of the previous cycle. The two entries and
  every flag that captures the allocator's grant stay on the ordinary tree,
  because the grant arrives late in cycle 2. The flags describe the queue
  before the previous cycle's read, and ``ready_seen`` applies that read. The
  outputs leave through a two-way select driven by the copies (at most 18
  selects a copy), and ``eject_room`` is an OR of two registers and a copy, so
  it takes no path from the pin in its cycle.
* Branch. The boundary registers (the injection flags, the slot gates with the
  payloads behind them, and the ``ready_seen`` copies) are found by a query
  from the pins and hang on a buffered branch of their own from the tile's
  clock root, which the tree builder does not balance.

Injection flags and ``ready_seen`` copies can be clocked about 60 ps early at
SS. The 288 payload registers sit behind slot gates at the north edge, 80 um
from the clock pin. Behind one gate a slot, with a level of leaf buffers below
it, they led by 38.6 ps at SS and 28.5 ps at FF (tile-k3), where the -27 ps hold
budget asks about 48 ps at FF, so each slot has a gate for every 18 payloads,
which drives its flops without leaves.

Consequences elsewhere:

* The branch registers sit 40 to 70 ps from the tile's mean, beyond sign-off's
  port-register bound of 37 ps, so the tile's sign-off configuration lists them
  as offsets with their reason, and the flat timing script holds them to the
  same list.
* The top's tile balance and the insertion that the top adds at each tile
  clock pin use the mean of the tile's ordinary registers at each corner, which
  the tile run records. The model's shortest clock path moves to the branch, and
  a balance that read it would clock every tile about 32 ps late at SS.
* Registers on the branch launch D early into the tile's own logic, so those
  paths gain setup and need about 0.685 D more FF hold, which ordinary hold
  repair gives them. The scan chains keep the branch registers in a segment of
  their own, with hold repair at each crossing.

Tile budgets of the local port
------------------------------

The tile's local budgets carry the top's share of the window, so that the
tile's own sign-off passes only where the segment's local pins can. Every term
is a clock or data arrival in ps, derates and pin-load ranges included, as
sign-off times them, read from the release 1.1 layouts (top-s8 on tile-e9):

* ``T_ref``, the top's reference register for the local budgets, at its late
  and early arrival
* ``T_pin``, a tile's clock pin in the top (``u_tile7`` for setup, ``u_tile0``
  for hold, the worst of the eight)
* ``M``, the tile's own reference register in its sign-off, counted from the
  ``clk`` port, and ``C``, the delay of the driving cell on ``clk`` that the
  tile's constraints set
* ``P``, the top's port buffer and wire between the segment pin and the tile
  pin

For an input, the tile's data must reach the same point against its capture
register as at the top, so the input delay is
480 + P + (T_ref late - T_pin early) - (M late - C early) for setup, and
P + (T_ref early - T_pin late) - (M early - C late) for hold. For an output the
reference register is the capture register, which the budget helper times late
in a setup check and early in a hold check, so the output delay is
480 + P + (T_pin late - T_ref late) + (M late - C late) for setup and
(M early - C early) - (T_ref early - T_pin early) + P for hold.

.. list-table:: Local budgets of the tile (ps)
   :header-rows: 1

   * - Budget
     - Corner
     - P
     - Top clock terms
     - Tile clock terms
     - Result
     - Set
   * - input, latest arrival
     - SS
     - 20.5 (SLVT BUFx6f)
     - 464.1 - 286.3
     - 156.6 - 22.3
     - 544.0
     - 545
   * - input, latest arrival
     - FF
     - 10.1
     - 316.9 - 197.5
     - 98.1 - 10.2
     - 522.2
     - (545)
   * - input, earliest change
     - FF
     - 9.6
     - 274.9 - 230.9
     - 82.5 - 17.5
     - -11.4
     - -27
   * - input, earliest change
     - SS
     - 15.8
     - 400.1 - 330.4
     - 129.1 - 25.1
     - -18.6
     - (-27)
   * - output, latest valid
     - SS
     - 41.7 (RVT BUFx4)
     - 330.4 - 464.1
     - 156.6 - 25.1
     - 519.5
     - 520
   * - output, earliest change
     - FF
     - 18.4
     - 274.9 - 197.5
     - 82.5 - 10.2
     - +13.3
     - 0

The setup budgets bind at SS and the hold budgets at FF, and one value serves
every corner, so the other corner is held to a tighter budget than it needs.
The earliest output change may not go below the specification's 0 ps.

The input hold budget has one more term. The top reads the tile's timing model,
and at the top's port buffer that model's hold arcs on the local inputs are up
to 15.2 ps more pessimistic than the tile's own timing at the BUFx2 driving cell
that the specification sets on the tile's inputs (``local0_out_ready`` misses
hold by 10.5 ps at the top and passes by 4.7 ps in the tile at the -11.4 ps of
the table). Its setup arcs are up to 14 ps less pessimistic, which the tile's
545 ps already covers. The hold budget is therefore -11.4 less 15.2, set at
-27 ps, and the shift mode keeps the same hold budget, because the segment
holds its local pins to 0 ps in that mode too.

These budgets went into the tile's constraints with the early branch. Without
it, hold repair padded ``local_out_ready`` to meet -27 ps and the tile stopped
at global route with setup -30.7 ps.

The early branch changes the terms. The tile's clock pin now drives one clock
input buffer, its ordinary registers' mean rose from 146.0 to 185.2 ps at SS,
and the top places each tile by that mean. The budgets were therefore taken
again from the first run pair with the branch, top-n3 on tile-k6, from the slack
that each level leaves on the worst pin of every local group. A tile budget
moved by the difference makes the tile's slack equal the top's, and that
difference holds the top's port buffer, wire, clock terms and the model's
residual together.

.. list-table:: Local input budgets from the run pair top-n3 on tile-k6 (ps)
   :header-rows: 1

   * - Group
     - Tile setup at 545, SS
     - Top setup, SS
     - Latest arrival
     - Tile hold at -27, FF
     - Top hold, FF
     - Earliest change
   * - ``local_in_data``
     - +6.9
     - +7.9
     - 544.0
     - -3.8
     - +15.0
     - -8.2
   * - ``local_in_side``
     - +8.4
     - +13.2
     - 540.2
     - -3.8
     - +15.0
     - -8.2
   * - ``local_in_valid``
     - +16.5
     - +15.8
     - 545.7
     - +1.8
     - +20.6
     - -8.2
   * - ``local_out_ready``
     - +9.9
     - +9.4
     - 545.5
     - +0.5
     - +19.5
     - -8.0

The inputs' earliest change goes to -9 ps. The 15.2 ps by which the model of
release 1.1 read hold more pessimistically than the tile does not appear in
this pair. The latest arrival stays at 545 ps: the pair gives 540.2 to 545.7 ps,
and ``local_in_valid``, the one group above 545, keeps 16.5 ps of setup in the
tile. Synthesis reads the latest arrival and not the earliest, so this keeps
the netlist of tile-k6; with 546 ps the new netlist stopped at global route on
the route table's own paths (tile-k8, -39.8 ps). The top figures are the
flow's final report with the tile's model, the tile figures its own final
timing, both on extracted wires.

The output budgets stay at 520 ps and 0 ps. Taken the same way the outputs
would need 542 ps and an earliest change 27 ps after the mean
(``set_output_delay -min -27``), but the top's flow and sign-off disagree there
by more than 13 ps of FF hold (the flow reads -8.5 ps on ``local_out_side``,
sign-off meets hold at func FF), and with those budgets hold repair padded the
ready copies' output paths until the tile stopped at global route with setup
-43.6 ps (tile-k7). The outputs are judged at the top.

With these budgets tile-e9 shows the top's misses at its own level (timing
alone, on the release 1.1 layout): setup -28.3 ps at func SS on
``local_out_ready`` (146 endpoints), and hold -19.9 ps at func and shift FF
(377 endpoints) and -9.5 ps at TT, with every local input group below zero
(run record "Local-port boundary on an early branch").

Sizes and margins
=================

Every figure below is an estimate until the first synthesis. The measured
column is filled from ``runs/`` with the run's name.

Flops per tile
--------------

A buffer entry holds 150 bits: 128 data, 16 sideband, the output port one-hot
(5) and the output VC (1). Pointers are ``ceil(log2 D)`` bits and counts
``ceil(log2 (D+1))`` bits for BUFFER_DEPTH ``D``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 8 8 8 10

   * - Unit
     - Contents
     - D = 2
     - D = 4
     - D = 5
     - Measured
   * - ``input_port`` buffers
     - 5 ports x 2 VCs x D x 150
     - 3,000
     - 6,000
     - 7,500
     -
   * - ``input_port`` control
     - pointers and occupancy per VC, owed counts, credit registers,
       ``alive``
     - 68
     - 106
     - 126
     -
   * - ``route_unit``
     - table 64 x 9, send index, four advertisement registers, stability
       counter
     - 649
     - 649
     - 649
     -
   * - ``output_port``
     - 4 x (146 register, 13 advertisement, credit counters, ``alive``)
     - 656
     - 664
     - 664
     -
   * - ``local_port``
     - 2 x 144 injection, 2 x 144 ejection, counts, ``ready``
     - 581
     - 581
     - 581
     -
   * - ``switch_allocator``
     - round-robin pointers, registered requests
     - 45
     - 45
     - 45
     -
   * - ``tile_control``
     - configuration and copies, reset copies, quiet counter, events,
       far-end ids
     - 89
     - 89
     - 89
     -
   * - total
     -
     - 5,088
     - 8,134
     - 9,654
     - 9,982 at D = 5 (tile-r2)
   * - per scan chain (6)
     - limit 2,000
     - 848
     - 1,356
     - 1,609
     - 1,662 to 1,664

Flops in the top
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 12 18

   * - Unit
     - Contents
     - Flops
     - Measured
   * - ``express_stage`` (8)
     - 2 links x 163 bits each
     - 2,608
     - 2,608
   * - ``counter_bank`` (8)
     - 6 x 32 bits each
     - 1,536
     -
   * - APB, synchronizers, reset control
     - registers on both sides, snapshot, handshakes, reset pipeline
     - about 200
     -
   * - per ``clk`` chain (3)
     - limit 2,000
     - about 1,420
     - 1,429

The top holds the same flops at every BUFFER_DEPTH. Its ``pclk`` chain has about
100 flops.

Pins
----

A link direction carries 160 forward and 3 reverse wires (163), and a tile port
holds one link each way (326 pins).

.. list-table::
   :header-rows: 1

   * - Level
     - Pins
     - Count
     - Measured
   * - tile
     - ring 2 x 326, express 2 x 326, local 292, control and scan 43
     - 1,639
     - 1,641 (placed DEF)
   * - top
     - six link ports 6 x 326, eight local ports 8 x 292, APB 88, scan 104,
       clocks, resets and test modes 7
     - 4,491
     - 4,491 (placed DEF)

Instances, area and outline
---------------------------

We take the instance counts of the plan and derive the cell area from a scan
flop (SDFHx1, 0.365 um2) and an average of 0.078 um2 for the other cells.

.. list-table::
   :header-rows: 1

   * - Item
     - D = 2
     - D = 4
     - D = 5
     - Measured
   * - instances per tile
     - 22,000
     - 34,000
     - 40,000
     - 31,551 cells at D = 5, routed (tile-r3)
   * - tile cell area
     - 3,180 um2
     - 5,000 um2
     - 5,890 um2
     - 6,056 um2 (tile-r3)
   * - tile outline at 64%
     - 4,970 um2
     - 7,812 um2
     - 9,200 um2
     - 8,600 um2 die, 74.3% routed (tile-r3)
   * - segment width (tile height kept)
     - 650 um
     - 900 um
     - 1,050 um
     - 900 um
   * - instances per segment (top 18,000)
     - 194,000
     - 290,000
     - 338,000
     - 282,379 (tile-r3, top-r2)

At depth 4 the tile outline of 102.6 x 76.14 um gives 64.0% utilization. The
top's 18,000 instances take about 2,660 um2, which is 10% of the strip, so the
strip is sized by its wires, not its cells. The 8:1 ratio holds only at depth 4
by this estimate.

The first synthesis came out smaller than this estimate. A placed tile held
26,229 instances at depth 4 and 28,298 at depth 5 (runs tile-p6 and tile-p7), so
depth 5 comes nearest the planned 34,000 and the package sets BUFFER_DEPTH to 5.
The placed tile at depth 5 is 106.9 x 79.9 um, and the segment is 900 x 113.94
um with channels of 5.6 um, a ratio of 7.90 (run top-p1).
At RTL freeze the routed segment is 900 x 114.21 um (102,789 um2), with tiles
of 107.2 x 80.2 um (8,600 um2) whose rows are 64% filled at the floorplan (runs
tile-r3 and top-r2). Both levels stay well below the 110,000 cells that sign-off
can take in one level.

Quiet window
------------

An input port drops arrivals while its own ``alive`` is low, and a sender stops
as soon as it sees the receiver's ``alive`` low. A flit or credit launched
before the far side saw ``alive`` fall has left its loop within one loop time,
at most the 6 cycles of an express loop. We add two cycles for a registered copy
of ``alive`` at each end, which gives QUIET_CYCLES = 8. The window counts from
the end of the internal reset, so ``alive`` is low for at least 9 cycles even
after a one-cycle reset, and the far side always sees it low. ``alive`` and the
credit bits cross every stage together, so no credit launched before the reset
arrives after the sender has seen ``alive`` low.
