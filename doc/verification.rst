=========
Test plan
=========

fernie-rtr is verified by two self-checking testbenches written from the
interface specification, a reference model inside the top bench, assertions in
the RTL, two model-checked protocol models and a few scripts of the project's
own. The sign-off command runs the benches on the RTL and the netlists and adds
coverage and mutants.

Both benches pass every run in CI, and the stream run gives 1000 and 833 flits
per 1,000 cycles. In the whole sign-off runs of tile-r3 and top-r2 the mutant
check caught 29 of 30 on the tile (20 of 20 in control logic) and 26 of 30 on
the segment (17 of 20 in control logic), and coverage reached 99.5% of lines
and 99.2% of branches on the tile and 99.6% and 99.5% on the segment. The
surviving mutants are listed below with the reason why no short run shows
them. Results go into ``runs/`` and into the result column of the design
review.

Benches
=======

The top bench (``tb/fernie_rtr_tb.sv``, module ``fernie_rtr_tb``) closes a ring
of 16 routers around the one design instance. The design is segment A with
SEGMENT_BASE 0, and routers 8 to 15 form segment B, a behavioural model
(``tb/fernie_rtr_node.sv``) that follows this specification's pipeline and link
protocol, so a hop across a segment edge has the 4-cycle credit loop and an
express hop the 6-cycle one. RING_LAST_ID is 15. A's east edge abuts B's west
edge and B's east edge abuts A's west edge, so the dateline lies on the B-to-A
edge and every kind of link crosses a segment edge. Segment B can be reset on
its own and can hold a defective router (``alive`` high, no credits, random
flits), and a core model sits on each of the 16 local ports.

The tile bench (``tb/fernie_tile_tb.sv``, module ``fernie_tile_tb``) drives one
tile's pins directly, with neighbour models on the four links that keep a
4-cycle loop on ring links and a 6-cycle loop on express links.

Every run of either bench:

* ends with the line ``BENCH PASS`` or ``BENCH FAIL``
* has a watchdog, and a run stopped by it or by an assertion never prints
  ``BENCH PASS``
* uses no DPI, writes no file, reaches into no instance of the design and
  overrides no parameter
* runs at the package's BUFFER_DEPTH (5), and all runs of one bench take under
  40 s in the simulator

The routes must be stable before traffic starts, so STABLE_CYCLES sets most of a
run's length.

Reference model
===============

The top bench holds a transaction-level model of the 16-router ring. From the
ids and fault maps it computes which destinations can be reached and the
minimal hop count between every pair. It then checks every flit that a core
model receives:

* it arrives at the local port of its ``dest``, exactly once
* ``data`` and ``side`` are unchanged
* flits of one source to one destination arrive in order
* a flit to an unreachable or dead destination never arrives and counts once
  in the drop counter of its source tile

After the ring is idle the bench reads every counter over APB. Drop counters
must match the model exactly. The link counters of both segments must add up to
the model's sum of minimal hop counts over the delivered flits, which a flit
that turns back or circles would exceed. In runs with resets, where counters
restart and flits are lost on the way, the sum must not exceed the minimal hop
counts of all injected flits. The model predicts neither cycle timing nor which of two
equal routes a table keeps.

In runs with resets, flits that the specification allows to be lost are removed
from the model's expectations. Every flit that remains must still arrive.

Runs
====

.. list-table:: Top bench (``fernie_rtr_tb``)
   :header-rows: 1
   :widths: 20 60 20

   * - Run
     - Checks
     - Result
   * - ``+test=stream``
     - One VC streams from router 7 to router 8 across the A-to-B edge, and
       from router 7 to router 9 over router 8 marked dead. Prints the two
       figures. A full-rate stream into a local port checks the injection
       path.
     - passes (CI)
   * - ``+test=virus``
     - Every core injects back-to-back flits with inverting payload toward
       destinations that load every link as far as routing allows. Reports the
       busy rate of every tile input and output and fails below the rate the
       pattern is built for. Gives the activity for the top's power.
     - passes (CI)
   * - ``+test=dead``
     - Routers marked dead inside a segment and at the A-to-B edge. Traffic
       takes the express links, flits to dead routers are dropped and counted,
       and the dead tiles' local ports stay idle.
     - passes (CI)
   * - ``+test=reconfig``
     - The change sequence, and a FAULT_MAP, SEGMENT_BASE or RING_LAST_ID
       write while enabled or busy, which must end with PSLVERR and change
       nothing.
     - passes (CI)
   * - ``+test=clk_reset``
     - ``rst_n`` of segment A alone in mid-traffic. APB accesses during the
       reset and in the first cycle after it, a counter read in the first
       cycle after, the refetched configuration, the held tiles and the
       recovery sequence.
     - passes (CI)
   * - ``+test=apb_reset``
     - ``presetn`` of segment A alone in mid-traffic. Traffic and counters go
       on, and a read and a FAULT_MAP write in the first cycle after see the
       fetched configuration and the ``clk`` side's guard.
     - passes (CI)
   * - ``+test=short_reset``
     - A 1 ns ``rst_n`` pulse under streaming traffic, with the overflow
       assertion on.
     - passes (CI)
   * - ``+test=staggered``
     - Power-up with the two segments' resets released at different times,
       two cycles apart among them. Every link then runs at full rate.
     - passes (CI)
   * - ``+test=neighbour_reset``
     - Segment B reset while A injects toward and through it. No deadlock, no
       flit visits a router twice, the waiting flits arrive after recovery and
       no credit is counted twice.
     - passes (CI)
   * - ``+test=defective``
     - Power-up with no fault map: all tiles held, IDLE 1, the first FAULT_MAP
       write accepted. The bench then drives random values with ``alive`` 1 on
       link inputs from a router marked dead, and the segment must ignore them.
       Then case T2 of the model-checking notes (segment A masks router 8 while
       segment B runs it, then clears the mask and streams across the edge), and
       segment B masking tile 6, which A runs, with bursts both ways between
       router 8 and tile 6. No tile may send or pay credits on a link that the
       far side's map cuts.
     - passes (CI)
   * - ``+test=random``
     - Random destinations (the own id and unreachable ones included), random
       core stalls on both local directions and random APB reads, checked by
       the reference model. Ends with case T3 of the model-checking notes: two
       fault-map changes with the links up and drained, after which every
       credit count stays at BUFFER_DEPTH.
     - passes (CI)
   * - ``+test=registers``
     - Register map: reset values, byte strobes, writes to RO registers,
       unmapped offsets, wait states, the guard and the counter window.
     - passes (CI)

.. list-table:: Tile bench (``fernie_tile_tb``)
   :header-rows: 1
   :widths: 20 60 20

   * - Run
     - Checks
     - Result
   * - ``+test=virus``
     - All five inputs at full rate with inverting payload and all five
       outputs busy. Gives the activity for the tile's power.
     - passes (CI)
   * - ``+test=credits``
     - The quiet window, arming of the owed count, credit timing, the 4- and
       6-cycle loops at full rate, a sender-only reset and a receiver-only
       reset, and a masked link.
     - passes (CI)
   * - ``+test=routes``
     - Advertisement format and cadence, the update rule, the clear on each
       configuration change, link down, the freeze and ``routes_stable``.
     - passes (CI)
   * - ``+test=dateline``
     - The output VC on every link port for wrapping and other flits, for
       several values of RING_LAST_ID and SEGMENT_BASE.
     - passes (CI)
   * - ``+test=local``
     - The injection register, when ``local_in_ready`` is low, the ejection
       queue under stalls, zero-load latency, flits to the own id and drops at
       injection.
     - passes (CI)
   * - ``+test=reset``
     - Reset in mid-traffic and a short reset, known control outputs, the event
       pulses, and transfers offered in the first cycle after the reset.
     - passes (CI)

Throughput figures
==================

``+test=stream`` measures one VC on each path after the routes are stable. A
core model injects as fast as ``local_in_ready`` allows, the destination core
keeps ``local_out_ready`` at 1, and the bench counts the flits delivered at the
destination over a window of 6,000 cycles that starts after the first 100
deliveries. It prints ``floor(1000 * flits / 6000)`` as ``FIGURE hop_permille
N`` for the neighbour hop and ``FIGURE bypass_permille N`` for the bypass, and
fails below 1000 and 666. A window that is a multiple of both loops keeps the
count error at one loop's worth of credits, which cannot move either figure
below its goal.

Assertions
==========

The RTL carries no assertions yet, so these rules are checked by the benches at
the pins they see:

* buffer overflow: no flit arrives at a port whose sender holds no credit for it
* credits: a sender's count never exceeds BUFFER_DEPTH and a flit is never sent
  without a credit
* no flit visits a router twice: the segment bench follows each flit's route
  through the ring and fails on a router seen twice. A tile can still send a flit
  back out on its own side, because the crossbar connects every input to every
  output, and the tile bench uses that to reach every grant.

Both benches also monitor every link that they see at the pins with the same
credit rules.

Protocol models
===============

The link protocol (credits, ``alive``, owed credits, dead-neighbour switch) and
the allocator pipeline that reads and writes the credit counters are model
checked before their RTL, at BUFFER_DEPTH 4 and 5. The model-checking notes in
``doc/`` say what each model leaves out, and each counterexample becomes a
bench case.

Mutants and coverage
====================

The sign-off command runs mutants from the first landing whose benches pass,
and coverage from RTL freeze on. A mutant that survives gets a better test. The
design is never changed to remove one. These survived the segment's run and
stay open:

* The idle terms of the internal express stages 5 and 6. While a flit or a
  credit is in such a stage, the tile that sent the flit or is owed the credit
  has a count below BUFFER_DEPTH and is not idle over the same cycles.
* The second-stage set of the STATUS.IDLE synchronizer. The first stage sets it
  at the next ``pclk`` edge, and the APB registers leave reset at that edge, so
  no read sees the difference.
* A grant from tile 3's ring east input to its express east output. With
  settled tables this needs a cut link between two live tiles inside the
  segment. Only a flit passing during a table change could take the path, and
  no short directed run puts one there.
* Among the control mutants, tile 7's ejection tail flag without its reset
  (it clears within two reset cycles, and every tile reset lasts longer) and the
  upper halves of two counters, which need 65,536 events on one counter, beyond
  the 40 s budget of the runs.

The tile's one survivor holds one entry's clock gate shut in reset. Coverage
misses one line and its branch on both levels: the drop backlog overflowing
past 15 in ``tile_control``.

The project's own scripts
=========================

These cover what the sign-off command does not measure. Each one is shown to
fail once on a bad input kept in ``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Script
     - Checks
     - Result
   * - scan shift simulation
     - shifts a pattern through each of the 52 chains of the netlist and
       compares it at ``scan_out``
     - passes on the placed netlists (CI) and the routed ones of tile-r3 and top-r2: tile chains of 1,664 flops, top chains of 1,429 and 102, every scan flop on one chain; fails on a cut chain
   * - four-state reset simulation
     - no control output is unknown after reset at either level
     - passes at both levels; fails on a removed reset
   * - flat timing
     - the routed tiles and top timed together in both modes, port register
       skew, and the clock-to-pin time of every ``east_`` and ``west_`` output
       against 300 ps
     - fails on tile-r3 and top-r2: setup -17.2 ps, hold -44.3 ps, clock-to-pin
       400.3 ps; port register skew 22.8 ps against 37.0 ps; fails on u_tile5
       left without parasitics
   * - hierarchical IR
     - tile per-pin currents as sinks in the top grid plus each tile's own
       drop, both limits, the clock-cell one at every clock buffer and gate
     - fails on tile-r3 and top-r2: VDD 2.67% anywhere and 2.49% at clock
       cells, VSS 2.69% and 2.52%, against 2.4% and 1.6%; fails at four times
       the virus power and passes at a quarter of it
   * - floorplan and scan targets
     - utilization, channels, outline width and bump positions, pin sides and
       layers, routing layers, chain count and length
     - passes, 22 of 22 items (top-r2); fails on a tile moved 8 um east
   * - SLVT share
     - SLVT cells over all cells at each level and over the segment
     - tile 18.9%, top's own cells 6.7%, segment 17.6% (tile-r3, top-r2); fails
       on a case with half its cells in SLVT
   * - flow slack and router gate
     - negative slack and router violations of each flow stage, against the
       pending list
     - passes with the rows that the pending list holds (CI); fails on an
       unlisted negative slack
