=============
Design review
=============

The plan was reviewed before design work by reading only the requirements and
the plan and working concrete cases through it. A second review of the fixed
plan found four more cases (S1 to S4). Each row gives the failing case, the fix
now in the specification and the test or run that covers it. Bench runs are
named by their plusarg on the top bench (``fernie_rtr_tb``) or the tile bench
(``fernie_tile_tb``). The result column gives what the runs showed, and names
the run or the CI commit.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 29 22 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - R1
     - On express link 1 to 3 of a 64-router ring, minimal routing never sent a
       VC 0 flit east, so the link carried at most 4 flits in 6 cycles and the
       virus could not load it.
     - high
     - Wrapping flits use VC 0 up to the dateline link and VC 1 from it on.
       Other flits use ``src[0] ^ dest[0]``.
     - top ``+test=virus`` (busy rate of every tile port), tile
       ``+test=dateline``
     - top virus passes at the rates its pattern is built for, tile dateline passes (CI at d835503)
   * - R2
     - ``local0_out_valid`` with the clock taken as ideal at the pin: insertion
       delay and clock-to-Q exceed the 238.7 ps left inside.
     - high
     - Port budgets count from the mean clock arrival at the port registers,
       and the core and abutting segments are clocked to that edge.
     - sign-off timing in ``func`` and ``shift``, flat timing script (port
       register skew)
     - tile sign-off timing passes, port registers 9.0 ps from their mean against 37.0 ps (tile-r3); top sign-off misses setup by 12.7 ps and hold by 41.7 ps on port wires (top-r2); flat timing gives 22.8 ps of port register skew
   * - R3
     - A local flit's decode and 64-to-1 table read, VC choice and clock-gate
       enable straight from the north pins do not fit in 238.7 ps.
     - high
     - Two-entry injection register at the pins with a registered ``ready``.
       The lookup runs from its head in the next cycle.
     - placed timing of the local input paths, top ``+test=stream``, tile
       ``+test=local``
     - local input paths meet at placement (tile-p7); top stream and tile local pass
   * - R4
     - A segment resets while its east neighbour runs. The neighbour never
       returns its credits, and the link stays dead. Staggered power-up drops a
       credit and the link runs at 3/4.
     - high
     - ``alive`` both ways. A sender's count is zero while the receiver's
       ``alive`` is low, and the receiver pays out owed credits one per cycle.
     - top ``+test=neighbour_reset`` and ``+test=staggered``, link-protocol
       model
     - top neighbour_reset and staggered pass; link model passes at 4 and 5
   * - R5
     - After a segment reset, stale routes in the neighbour make two tiles
       bounce flits for one destination until both buffers fill.
     - high
     - Entries using a port go to 63 when its ``alive`` falls. A tile leaving
       reset returns no credits and takes no local flits until its routes are
       stable. (S2 adds the freeze.)
     - top ``+test=neighbour_reset`` with the no-revisit assertion
     - top neighbour_reset passes with no flit visiting a router twice
   * - R6
     - A 1 ns ``rst_n`` pulse gives two cycles of reset. Flits in flight land
       in the cleared buffer, the receiver also returns a full set of credits,
       and the buffer overflows.
     - high
     - ``alive`` stays low for 8 cycles after the internal reset, and inputs
       drop arrivals while their own ``alive`` is low.
     - top ``+test=short_reset`` with the overflow assertion
     - top short_reset passes with the overflow checks on
   * - R7
     - ``presetn`` alone while enabled with tile 3 dead: APB reads zeros, and a
       fault-map write passes a guard that sees the reset enable.
     - high
     - The ``pclk`` side fetches the configuration back before it answers.
       The guard uses the ``clk`` side's flags.
     - top ``+test=apb_reset`` (read and fault-map write in the first cycle
       after)
     - top apb_reset passes
   * - R8
     - A counter behind a closed clock gate keeps its value through a ``clk``
       reset, and an unknown gate enable at power-on never clears its flops.
     - high
     - The ``clock_gate`` wrapper opens while its domain's reset is asserted.
     - four-state reset simulation, top ``+test=clk_reset`` (counter read in
       the first cycle after)
     - top clk_reset passes (counter reads 0 after the reset); four-state simulation passes at both levels (CI)
   * - R9
     - Top drop 1.4% at a tile pin and tile drop 0.5% at a clock gate there
       pass their shares but give 2.4% at 1.25 x, against 2%.
     - high
     - Shares are top 1.2% and tile 1.2% per rail, with the tile's clock cells
       held to 0.4%.
     - hierarchical IR script on the final routed design
     - misses on tile-r3 and top-r2: 2.67% VDD and 2.69% VSS summed, 2.49% and 2.52% at clock cells; the tile's clock cells read 0.55% against their 0.4% share
   * - R10
     - A credit from the next segment registered raw before use makes the
       neighbour loop five cycles (800 permille at depth 4).
     - high
     - Outputs come straight from flops. Inputs may pass through logic within
       their budget.
     - top ``+test=stream`` (neighbour figure across the segment edge), port
       timing
     - top stream gives 1000 per 1,000 cycles across the segment edge; placed port timing meets
   * - R11
     - An 880 um outline puts the next segment's first VDD column 30 um from
       this one's last.
     - medium
     - The width is a multiple of 50 um, with VDD columns half a pitch inside
       each edge.
     - floorplan and scan target check (width and bump positions)
     - floorplan check passes: 900 um outline, bumps on their grids (top-p1)
   * - R12
     - The top IR run spreads each tile's current evenly over its pins, which
       hides the peak over the crossbar.
     - medium
     - The hierarchical IR script uses each tile run's per-pin currents and
       adds the tile's own drop.
     - hierarchical IR script, IR maps and hot-spot records
     - runs on tile-r3 and top-r2 with maps of both rails at both levels; the top run joins each tile's current at one node on its pin straps, which reads 12.2 mV where the tile's own via currents give 6.0 mV, and the check takes the larger
   * - R13
     - At depth 5, the fifth initial credit and the first returned credit fall
       in one cycle on one credit bit, and one is lost.
     - medium
     - The owed count pays out every credit, one per cycle.
     - link-protocol model at BUFFER_DEPTH 4 and 5
     - link model passes at 4 and 5; BUFFER_DEPTH 5 is built and tile credits passes
   * - S1
     - A defective tile's outputs block the guard's idle flag, so the fault map
       that would mark it dead can never be written.
     - high
     - Every tile is held in reset until a fault map is loaded. Held tiles
       count as idle, so the first write is accepted.
     - top ``+test=defective``
     - top defective passes since the express stages with a held end left IDLE
   * - S2
     - A segment reset lets the neighbour's tables follow the reset segment's
       empty advertisements, and a routing loop deadlocks the neighbour.
     - high
     - Tables are frozen while injection is enabled and routes are stable.
       Flits wait for the link's ``alive`` and credits.
     - top ``+test=neighbour_reset``, tile ``+test=routes``
     - top neighbour_reset and tile routes pass
   * - S3
     - A sender-only reset sets the owed count again while old credits are
       still counted, and the sender ends with credits twice.
     - high
     - The receiver pays nothing while either side's ``alive`` is low, and
       arms the owed count when both are high.
     - tile ``+test=credits``, top ``+test=neighbour_reset``, link-protocol
       model
     - tile credits and the link model pass
   * - S4
     - Shortest-path routing cannot load all five ports of a tile at once from
       the top's pins, so the top virus understates the tile's power and IR.
     - high
     - The tile virus drives all five inputs at full rate and sets the tile's
       power. The top virus loads what routing allows.
     - tile ``+test=virus``, top ``+test=virus``, hierarchical IR script
     - tile virus keeps all five inputs and outputs busy 1000 per 1,000 cycles; the top's whole run counts each tile with this run's 28.84 mW (255.8 mW for the segment)
