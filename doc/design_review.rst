=============
Design review
=============

The plan was reviewed before design work by reading only the requirements and
the plan and working concrete cases through it. A second review of the fixed
plan found four more cases (S1 to S4). Each row gives the failing case, the fix
now in the specification and the test or run that covers it.

After release 1.0 two proposals for the local pins were reviewed the same way.
L1 to L5 are the cases of a proposal to close the top's local pins (a two-slot
ejection queue, the injection flags, the clock insertion at the top, local
registers at their pins, timing models), worked from the requirements, the
plan, the local port's RTL, the closure records and the constraints. K1 to K5
are those of a clock tap for each tile (``clk[7:0]`` on the south edge, the
shift clock on the same taps, no ``clk`` mux), worked from the plan with that
section added, the earlier findings and the project. The two-slot ejection
queue with a registered read pointer and the tap for each tile were not taken,
and their rows give the reason in place of a fix. After release 1.1 the
early-branch boundary of the local port was reviewed the same way from the plan
with its release 1.2 section, the release 1.1 window table, the local port's
RTL, the benches' latency checks and the earlier findings (E1 to E6). Its
ejection side was then built with copies of ``local_out_ready`` that hold the
pin's previous value, in place of a read pointer behind a kept select, because
the kit has no multiplexer cell. F1 to F3 are faults found in simulation after
release 1.2, and the change of the table rule that mends F1 was reviewed the same
way from the requirements, the plan and the specification's new rules (N1 to
N4), and so was each version of the segment links wait that mends N1 (N5 to
N7). Bench runs are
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
     - Tables are frozen once routes are stable, outside the relearn state
       that a configuration write opens (F1). Flits wait for the link's
       ``alive`` and credits.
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
   * - L1
     - ``local_out_data[k]`` at func SS with the launch register at the mean
       arrival, behind a two-slot ejection queue. 740.7 - 480 - 22 = 238.7 ps,
       less 43.4 ps of derates on 433.9 ps of insertion and 33 to 45 ps of the
       top's port buffer, leaves 141 to 153 ps from the tile register's clock
       pin to the tile pin. A flop, one read pointer fanning out to 144 AO22
       selects (three buffer levels, about 55 ps), the AO22 and the port buffer
       take about 170 ps in SLVT. The tile's 500 ps output delay lets 205 ps
       pass, so the tile run does not see the miss.
     - high
     - Not taken. The queue would need a copy of the read pointer for every
       few bits (about 18) in SLVT, which brings the path to about 123 ps, the
       tile's local output delay set to the top's share (about 550 ps), and an
       exception to the rule that outputs come straight from flops, for one
       select on the local outputs only.
     - top output setup on ``local*_out_data`` at func SS
     - not built; on the frozen RTL the local outputs pass by 43.3 ps at func SS (top-s8)
   * - L2
     - ``local_in_valid`` already reaches only the injection flags. The frozen
       RTL forms ``accept`` from it into ``slot_valid``, ``write_slot`` and
       ``local_in_ready`` only, and the slot gates open on registered state.
       The flag-select form (tile-g3 to tile-g6) cut the pin's window from
       48.5 ps to 18.6 to 34.8 ps. The pin fails hold at the top, and a
       shallower path lowers its FF delay further.
     - high
     - The injection-flag item is dropped. The pin's hold is bought from its
       tile setup slack (35.9 ps) with pads, or from lower insertion. The
       review took 1.6 ps of SS setup for each ps of FF hold from the clock
       tree's SS to FF ratio. The window record measures about 2.4 ps for the
       pads on these paths (2.0 ps in SLVT), so a pad narrows the window.
     - ``local_in_valid`` rows of the window table (run record "Local-port
       window, top-s8 on tile-e9")
     - open: hold -11.7 ps at func FF and -12.3 ps at shift FF on ``local0_in_valid`` (top-s8)
   * - L3
     - The proposed levers do not add up to the misses. The ``local_in_data``
       pins already drive only flops and still miss at the top (-11.0 ps in
       top-s8's flow). Each ps of top insertion cut at SS gives about 0.10 ps
       of setup and 0.07 ps of FF hold, so the -14.3 ps setup miss alone needs
       143 ps of cut, against about 36 ps in sight (SLVT mux, port buffers).
       Moving a register's clock by d changes the window by about 0.23 d.
     - high
     - The window table of every local pin group is built from one run pair
       before any RTL change, with these rates, and a lever is taken only where
       the table shows that it closes a group. Where none can, the miss stays
       listed with its best figure and the table.
     - window table before and after a change (run record "Local-port window,
       top-s8 on tile-e9")
     - misses stay listed at -14.3 ps setup and -12.3 ps hold (top-s8)
   * - L4
     - The proposal's clock stage delays come from mixed runs. Those of top-r4
       sum to 341.2 ps to tile 7's tap, which with the tile's 140 ps gives
       481 ps, above top-r4's maximum of 471.5 ps and far from top-s2's mean of
       433.9 ps.
     - low
     - Every figure of the table is taken from top-s8 on tile-e9.
     - the table names its run
     - window table of top-s8 on tile-e9
   * - L5
     - The worst hold miss, -12.3 ps, is at shift FF, where the tiles are
       clocked from ``scan_clk`` through its own port buffer and the mux's
       other input, so a cut at the ``clk`` port buffer does not reach it.
     - low
     - Any insertion cut is made on the ``scan_clk`` side too, and shift FF is
       a row of the window table.
     - sign-off hold at shift FF
     - open: -12.3 ps at shift FF (top-s8)
   * - K1
     - South-edge taps leave the core and tile clocks split far up the chip's
       tree. The cores lie north of a 7.2 mm row of abutted segments whose
       abstracts block M1 to M9, so a net beside south tap ``i`` reaches core
       ``i`` only around the row's end or from another branch of the chip's
       tree. The derate on a local path still runs from that split, and the
       45 ps gain would show in the segment's sign-off but not on silicon.
     - high
     - Not taken. The taps would have to stand at the north edge beside the
       local pins, each dropped over its tile on M7 to the clock pin, with
       about 40 ps more insertion.
     - none, the structure was not taken
     - not built
   * - K2
     - Sign-off charges the whole tap skew S to every port path.
       ``at_mean_arrival`` picks one reference register on one tap, and an
       input-delay path gets no common-path removal. After the insertion gain,
       ``local7_out_ready`` setup is +12.4 - S ps and ``local0_in_valid`` hold
       at shift FF +5.8 - S ps. The segment's own balanced trunk spread its
       tiles over 9.6 to 16.7 ps, so at a realistic S hold misses again.
     - high
     - None within the specification's limits. The 480 ps and 0 ps bounds
       leave no way to give S back, so the miss stays listed.
     - local-port window table (run record "Local-port window, top-s8 on
       tile-e9")
     - not built
   * - K3
     - The timing model writer gives every port identical arcs from each of the
       eight tap pins and one tree delay over all of them, so the chip would
       time core 7's data against tap 0.
     - high
     - Not taken. It would need views written from an SDC with one clock for
       each tap.
     - none, the structure was not taken
     - not built
   * - K4
     - The scan stitch groups the top's flops by clock tree. Eight taps and the
       ``pclk`` tree need nine chains against four top scan port pairs, or
       lock-up latches at every tap crossing, so the top's chains no longer
       keep to one clock tree.
     - high
     - Not taken. It would need more chains or lock-up latches.
     - none, the structure was not taken
     - not built
   * - K5
     - Paths between taps pay derates and skew, not one in place of the other.
       Tile 6 to tile 7 paid 0.10 x (43.7 + 140) = 18.4 ps of derate at SS in
       release 1.0 and would pay 16.5 ps plus S, and neighbouring pairs get
       worse once S passes about 2 ps.
     - low
     - Not taken. The proposal's statement is corrected.
     - none, the structure was not taken
     - not built
   * - E1
     - The one-cell select from ``local_in_valid`` does not survive synthesis.
       Tile-g3 built the same RTL form and synthesis folded it back into the
       count logic (BUFx2 RVT 40.4 ps, AO33x2 65.6 ps, an inverter and an
       AND4), and the tile-level window fell from 48.5 ps to 18.6 to 34.8 ps.
     - high
     - The select is a kit cell in a wrapper that synthesis keeps (AO21 for a
       flag that an accept sets, AOI21 for ``local_in_ready``), and a netlist
       check holds every local input pin to its port buffer and at most one
       cell.
     - local pin check; tile run with each pin path at 40 ps or less at SS
     - synthesis keeps the three cells; the check passes tile-k9's routed
       netlist and fails release 1.1 and a planted buffer as it must (CI);
       tile-k9: 36.8 ps at most from a pin at SS, 41.8 ps for
       ``local_in_valid`` from its driving cell
   * - E2
     - The top's tile balance takes the midpoint of the model's shortest and
       longest clock tree paths. With the branch the shortest falls by about
       D, the tile offsets move to about -24 to -17 ps, and the balance clocks
       every tile about 32 ps late, so ``local_out_data`` is valid about
       276 ps after the mean against 260.7 ps.
     - high
     - The balance and the top's insertion use the mean of the tile's ordinary
       registers at each corner, which the tile run records.
     - the top's clock report (tile offsets), sign-off's output checks on the
       local pins
     - top-n2 on tile-k6: tiles +2.3 to +5.1 ps from the mean, no buffer on
       a tile pin, no hold pad on a local input; top-n6: sign-off's slack
       check passes (make signoff of ``2c76680``), flat timing misses
       ``local4_out_data`` by 4.02 ps; top-n16 on tile-k16: tiles +10.4 to
       +14.3 ps from the mean at SS, sign-off's slack check passes and flat
       timing passes, with +0.02 ps of setup on ``local6_out_data[38]``
   * - E3
     - Registers moved D early sit 58 to 77 ps from the tile's mean at SS,
       beyond sign-off's 37.0 ps port-register bound, so the ``clocks`` check
       and flat timing's own bound fail on them.
     - high
     - The branch registers are listed as offsets in the tile's sign-off
       configuration with their reason, and flat timing holds them to the same
       list.
     - the tile's ``clocks`` check; flat timing
     - tile-k6: ``clocks`` passes with the 301 listed registers; flat timing
       of top-n4 on tile-k9 reports 2,408 of them (eight copies) 38.2 to
       52.8 ps before the mean and holds them to the list
   * - E4
     - The payloads sit behind two gates at the north edge, 80 um from the
       clock pin, so they reach only about 36 ps of D against about 60 ps for
       the flags, and the data pins need 17 to 20 ps of pads each.
     - low
     - The plan budgets both values of D. Tile-k3 gave the payloads 38.6 ps
       at SS and 28.5 ps at FF, and they missed hold by 19.5 ps with no pad
       allowed on the pins, so each slot now has a gate for every 18 payloads.
     - window table before and after
     - tile-k9: payloads lead by 81.1 ps at SS and 49.0 ps at FF, more than
       the flags; local data and side pins meet hold by 12.7 ps in the tile
       and by 5.8 ps at the top (top-n4) with no pad; tile-k16: payloads lead
       by 69.5 ps at SS and 45.7 ps at FF, flags and copies by 70.9 and
       49.8 ps
   * - E5
     - Slips in the budget table: the ``local_out_ready`` hold intercept is
       -47.9 ps, a copy built as a scan flop lowers the setup intercept from
       112 to 97 ps, and the branch trades 1.27 ps of setup for a ps of hold.
     - low
     - The table is corrected.
     - window table
     - corrected in the plan
   * - E6
     - The flags that capture the allocator's grant would lose 0.95 D (57 to
       76 ps) on a cycle-2 path if they moved to the branch.
     - open
     - Every flag that captures the grant stays on the ordinary tree. The
       queue's flags hold its state before the previous cycle's read, and the
       copies of ``local_out_ready`` apply that read, so ``eject_room`` takes
       no path from the pin in its cycle.
     - grant path timed on tile-e9, then the tile's sign-off
     - tile-e9: 46.2 ps of setup from ``eject_room`` at SS sign-off; tile-k3:
       grants reach the ejection flags with 175.1 ps or more at SS; tile-k9:
       sign-off's slack check passes (make signoff of ``2c76680``)
   * - F1
     - A neighbour segment's ``rst_n`` during a drain: clearing INJECT_ENABLE
       thawed the tables, they counted to infinity under buffered flits whose
       output ports were fixed at lookup, and 31 flits for routers 13 to 15
       filled a cycle of buffers in tiles 3 to 5 for good (STATUS 0x0A).
     - high
     - Tables stay frozen once routes are stable, except in the relearn state
       from an accepted FAULT_MAP, SEGMENT_BASE or RING_LAST_ID write to the
       next CONTROL write. A link arms only once its table is frozen. A change
       of the fault map writes every segment and freezes every segment before
       it enables any.
     - top ``+test=drain_reset``, ``+test=crossing_reset`` (relearn through
       resets), tile ``+test=routes``
     - drain_reset passes; on release 1.2's RTL it fails in every sequence
       (the tables thaw, flits visit routers 23 and 0 twice), though none of
       900 sequences deadlocked there
   * - F2
     - A ``rst_n`` pulse shorter than two cycles: the counters and express
       stages left reset before the tiles entered theirs, so counters read 1
       or 2 after it and two express stages passed a tile's old ``alive``.
     - medium
     - The top's ``clk`` side leaves reset four cycles after the synchronizer.
     - top ``+test=pulse_reset``, ``+test=short_reset``
     - passes; release 1.2's RTL fails (COUNTER 7 4 reads 2 after 150 ps)
   * - F3
     - A ``clk`` reset between the ``pclk`` side's first sight of acknowledge
       and its finish: the ``clk`` side answered the same request again and
       rewrote the response words while they could be sampled.
     - high
     - After its reset the ``clk`` side takes nothing but a refresh until it
       has seen the request low. The outcomes of a cut read, write or fetch
       are one of two, which one free, and both copies always agree.
     - ``make config-sync`` (crossing unit bench and its failing case), top
       ``+test=crossing_reset``
     - passes; release 1.2's RTL rewrites the response 375 times in 480 cuts
   * - N1
     - Two segments reset with overlapping windows: R relearns while its
       neighbour X is still down and freezes on routes to X that lead back
       through R's other, frozen neighbour, so flits for X circle for good.
     - high
     - The top keeps the segment's tables unfrozen, its links unarmed and its
       local ports closed while every counted link across one edge is down,
       and freezes only STABLE_CYCLES after the last link came up (interface
       specification, Segment links).
     - top ``+test=overlap_reset``, both orders
     - passes; the RTL before the mend fails both orders (flits take
       non-minimal hops through the frozen neighbour). Still open: a segment
       two away that is absent (row N5)
   * - N2
     - During the last step of a fault-map change one segment is enabled while
       another still relearns, over links still armed, and a reset elsewhere
       then starts a count to infinity under the transit flits.
     - high
     - The procedures write CONTROL with INJECT_ENABLE 0 in every segment
       before they enable any, and any CONTROL write closes the relearn state.
     - integration notes, Reset and power-up; top ``+test=drain_reset``
       follows the procedure
     - procedure documented; the window with software that skips the
       freezing step is not simulated
   * - N3
     - Overlapping resets can leave a segment with the reset values and its
       tiles held, and no procedure brought it back.
     - medium
     - The integration notes give the restore procedure for that segment
       alone. Its links arm only after its first CONTROL write.
     - integration notes, Reset and power-up
     - documented, not simulated
   * - N4
     - A FAULT_MAP write in one segment that ends with PSLVERR, is abandoned
       or is left out keeps that segment frozen, and its stale routes reach
       every other segment.
     - medium
     - The procedures say that such a write is repeated. No register shows
       the relearn state, so software cannot check it.
     - integration notes, Reset and power-up
     - documented; a status bit for the relearn state was not added
   * - N5
     - Five segments W, R, X, Y, Z in a ring. X and R are reset with
       overlapping windows while Y is in reset. X waits on its east edge, but
       R hears W and X at its two edges and freezes. It has learned its routes
       to Y's routers from W's frozen table, which lead back through R. Flits for
       Y circle between W and R and can fill both VC buffers of that edge.
     - high
     - A segment that waits with an edge down sends a wait distance of 1 to
       both neighbours through new wait ports, every waiting segment passes
       what it hears on with one added, and a segment that hears a distance
       keeps waiting until STABLE_CYCLES after it stops (interface
       specification, Segment links). R then waits while X waits for Y. A
       distance is dropped at 7 and frozen segments neither heed nor pass it,
       so no two waiting segments hold each other.
     - top ``+test=far_reset``, both orientations, in a ring of 40 routers
     - passes in the top's whole sign-off on top-t23. The RTL before the mend
       fails both orientations: ``local_in_ready`` rises 5,958 cycles after the
       fetch while routers 24 to 31 are in reset, and flits for Y circle
       (``flit 4511 (6 to 27) took a hop 6 to 8 that is not on a minimal
       route``)
   * - N6
     - The fault-map change procedure enabled a segment while a neighbour
       still waited on an edge that went down during the relearn state, over
       links armed before the drain, so its flits met tables that were still
       learning.
     - high
     - The procedures wait until ROUTES_STABLE reads 1 in every segment after
       the CONTROL writes that end the relearn state and before any segment is
       enabled.
     - integration notes, Reset and power-up
     - documented, not simulated
   * - N7
     - A router beyond an edge marked dead in both maps, and the far segment's
       map also marking this segment's router at the other link of that
       edge: the edge's only counted link is cut by the far side, so the
       segment waits after every reset, and the far segment, whose flits
       toward it wait, never reads IDLE for a repair write. Through the wait
       distance every segment that relearns meanwhile waits with it, the far
       segment too when it relearns.
     - low
     - None. The fault maps must agree about the routers at an edge
       (integration notes, fault-map table). A ``clk`` reset of the far
       segment empties it, so that its corrected FAULT_MAP can be written.
     - top ``defective``, last case: with no flit in the ring, both segments
       wait, read IDLE, take the FAULT_MAP write that mends the maps and
       recover, because a link that its receiver never armed counts as home
       (interface specification, Ports of the tile). The recovery with flits
       held toward the waiting segment is not simulated
     - open while flits are held
