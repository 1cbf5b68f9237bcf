Model checking of the link protocol and the allocator
=====================================================

The credit protocol of the ring and express links and the cycle-2 allocator that
reads and writes its counters are checked with two Murphi models before their RTL.
Both are in ``model/`` and are run by the model checker rumur (Debian package
``rumur``, version 2025.02.02), whose C output is compiled with
``gcc -std=c11 -O2 -mcx16``. The rules they encode are those of the specification,
sections Link protocol, Routing and Hazards.

Link model
----------

``model/link.m`` is a message model of one link direction between a sender (an
output port) and a receiver (an input port) with two VCs. Each direction is an
ordered path that carries flits or credits and the changes of ``alive``. The VCs
may pass each other, but nothing passes a change of ``alive``, because the wires
and the express retiming stage move all signals of a bundle together. Every step
of either side, and every delivery, is a separate transition, so any delay on the
wires is covered.

The model contains:

- the sender count per VC, held at zero while its own ``alive`` is low, while it
  sees the receiver's ``alive`` low, or while it marks the far router dead
- the receiver buffer occupancy and owed-credit count per VC, armed in the first
  step where its own ``alive``, its ``routes_stable`` and the sender's ``alive`` are
  all high, cleared while either ``alive`` is low, one credit per step
- tile resets of either side at any time, of any length
- a reset of the segment that holds the express stage, on either side. The stage
  is cleared with that tile and shows ``alive`` low both ways
- fault-map marks on either side, set and cleared only with the link drained
- a step after which no more faults occur, used by the liveness property

The quiet window is not counted. It is replaced by what it guarantees: a side's
``alive`` rises only when every flit and credit that was in flight when it fell has
landed, and the other side has seen it fall. The RTL must make this true with
``QUIET_CYCLES`` against the longest loop (express, six cycles plus two flops), and
the testbench checks it (case T1 below).

A ring link is an express link without the segment reset of the stage, so one model
covers both kinds.

Three constants select the case under test:

.. list-table::
   :header-rows: 1

   * - constant
     - meaning
   * - ``EDGE_LINK``
     - false: both ends in one segment, so the far tile is held in reset while it
       is marked dead. True: the ends take their fault maps from two segments
       (routers at ``SEGMENT_BASE - 2``, ``-1``, ``+8``, ``+9``)
   * - ``ARM_FOLLOWS_STABLE``
     - true re-arms the owed-credit count at every rise of ``routes_stable``
   * - ``MASKED_ALIVE_LOW``
     - true drives the outgoing ``alive`` of a masked link low (the proposed fix of
       C1)

Properties of the link model:

.. list-table::
   :header-rows: 1

   * - property
     - form
   * - receiver buffer never overflows
     - assertion at each flit arrival
   * - sender count never exceeds free slots
     - invariant on a live link: count plus flits in flight plus occupancy at most
       ``BUFFER_DEPTH``
   * - credits conserved
     - invariant on a live link: count, flits in flight, occupancy, owed and credits
       in flight add up to ``BUFFER_DEPTH``
   * - no credit lost for good
     - liveness: once faults stop, every unmasked link returns to all credits home
   * - sender counts only toward a live receiver
     - invariant
   * - no flit buffered in a tile in reset or quiet
     - invariant, and arrivals there are dropped
   * - unexpected messages
     - error on a flit from a sender seen as not alive, a credit from a receiver
       seen as not alive, or an ``alive`` change that the far side already sees

Order within a VC holds by construction in this model, because both paths and the
buffers are first-in first-out and nothing is retried. A lost flit on a live link
would break the conservation invariant, so a gap in the order would be found there.

Allocator model
---------------

``model/allocator.m`` is a cycle-by-cycle model of cycle 2 at the smallest size
where requests collide: two inputs, one output, two VCs. One transition is one
clock cycle. Every flit keeps its VC from input to output in this model.

Each cycle:

1. Each input picks one VC among its registered requests, round robin from its VC
   pointer.
2. The output picks one input, round robin from its input pointer.
3. The granted VC is read and its slot freed. The output credit of that VC is
   decremented, and credits returned from downstream this cycle are added.
4. The input owed count adds the departure and pays one credit in the same cycle.
   In the arming cycle the count is set to the free slots including this cycle's
   departure.
5. Arrivals are written into the buffers.
6. Requests for the next cycle are registered from the next-state occupancy and
   credit counts.
7. The VC pointer of the winning input and the output pointer move past the winner.

The upstream sender of input 0 can reset and return at any clock edge. Input 1
comes up once after power-up. The downstream returns at most one credit per VC per
cycle, at any time after the flit has arrived. No other stall or bypass is modelled.

Properties of the allocator model:

.. list-table::
   :header-rows: 1

   * - property
     - form
   * - no grant without a credit
     - assertion at each grant
   * - no double grant of an output
     - assertion on the grant count
   * - credits conserved
     - invariants for the output (count, output register, downstream) and each
       armed input (upstream count, occupancy, owed)
   * - no buffer overflow
     - assertion at each write
   * - no starvation
     - a VC with a flit and a registered request loses at most ``WAIT_LIMIT`` (4)
       cycles in a row, a loss being a cycle with its request set and no grant

Runs and results
----------------

The runs are made by ``make model`` (fragment ``model/model.mk``), with four
threads each, a limit of 300 s per run, and results in ``build/model/``. A run
passes only when the checker reports no error. An error, a time-out or a run that
reports nothing is a failure, and ``make model`` then fails. Before the project
Makefile includes the fragment, the same target is run from the repository root
with ``make -f model/model.mk model``, which is the command that gave the results
below (one run, on a machine with 15 cores and 47 GB).

.. list-table::
   :header-rows: 1

   * - run
     - model, depth, settings
     - states
     - time
     - result
   * - ``link_d4``
     - link, 4
     - 80,564
     - 1 s
     - pass
   * - ``link_d5``
     - link, 5
     - 233,688
     - 3 s
     - pass
   * - ``link_edge_d4``
     - link, 4, ``EDGE_LINK``
     - 82,112
     - 1 s
     - pass with the C1 fix (fails with ``MASKED_ALIVE_LOW`` false, 57,722 states)
   * - ``link_edge_d5``
     - link, 5, ``EDGE_LINK``
     - 235,896
     - 5 s
     - pass with the C1 fix (fails with ``MASKED_ALIVE_LOW`` false, 4,160 states)
   * - ``allocator_d4``
     - allocator, 4, no starvation check
     - 835,721
     - 62 s
     - pass
   * - ``allocator_d5``
     - allocator, 5, no starvation check, no upstream reset
     - 844,258
     - 88 s
     - pass
   * - ``allocator_starvation_d4``
     - allocator, 4
     - 1,151,211
     - 47 s
     - fails, C4
   * - ``allocator_starvation_d5``
     - allocator, 5
     - 2,965,412
     - 154 s
     - fails, C4
   * - ``allocator_class_pointers_d4``
     - allocator, 4, ``CLASS_POINTERS``, ``FREE_UPSTREAM``, ``WATCH_FIRST``
     - 793,870
     - 67 s
     - pass
   * - ``allocator_class_pointers_d5``
     - allocator, 5, ``CLASS_POINTERS``, ``FREE_UPSTREAM``, ``WATCH_FIRST``
     - 2,221,627
     - 207 s
     - pass

The whole target first took 397 s and ended with an error on C1 and C4. The
specification has since taken the C1 fix (a masked link drives both its ``alive``
outputs low), which is now the model's default, and the two edge runs pass with
it. The two starvation runs keep the plan's single output pointer and still fail,
which shows that the check can fail. The specification has taken a fix for C4:
each output keeps three round-robin pointers, chosen by which of its VCs hold a
credit (VC 0 only, VC 1 only, both), and only the pointer in use moves. The runs
``allocator_class_pointers_d4`` and ``_d5`` check it. They fit in five minutes
only with two simplifications. ``FREE_UPSTREAM`` lets the upstream send whenever
the buffer has room, which covers every sending pattern that the credit loop
allows, so a pass holds for the real loop too. It also makes the two inputs and
the two VCs interchangeable, so ``WATCH_FIRST`` starts from every pointer setting
and watches the wait of input 0 VC 0 alone. With the real credit loop, depth 4
without upstream resets passed by hand at 3,789,696 states in 453 s, over the
limit, and the runs with upstream resets at depths 4 and 5 were stopped at about
4.8 million states with no error found. In the two-input model a wait limit of 3
fails and 4 passes. The failing runs stay in as listed misses of the old rule. A failing run stops at its
first error, so the states counted there vary from run to run.

The other settings were run once by hand with the same tools, by editing the
constant in a copy of the model. Their results are these:

.. list-table::
   :header-rows: 1

   * - model, depth, setting
     - result
   * - link, 4 and 5, ``ARM_FOLLOWS_STABLE`` true
     - fails, C2
   * - link, 4 and 5, ``EDGE_LINK`` and ``MASKED_ALIVE_LOW`` true
     - pass (82,112 and 235,896 states)
   * - allocator, 4, ``ARM_COUNTS_DEPARTURE`` false
     - fails, C3
   * - allocator, 2, output pointer over input and VC pairs, ``WAIT_LIMIT`` 8
     - fails, same starvation as C4
   * - link, 4, owed count armed to ``BUFFER_DEPTH`` whatever the occupancy
     - fails (credits conserved), which shows that the checks can fail

Decisions the specification must state
--------------------------------------

The models needed these choices, which the specification does not yet make:

- The owed-credit count is armed once per session. A fall of ``routes_stable``
  after arming does not disarm it, and only a fall of either ``alive`` (or a mark of
  the link) does. The other reading double-counts (C2).
- In the arming cycle the free slots are counted after that cycle's departure
  (``BUFFER_DEPTH`` minus the next-state occupancy). Counting from the occupancy
  register loses one credit (C3).
- The credit of a freed slot is paid in the cycle that frees it, from the owed
  count plus that departure, so the credit register is set in cycle 2 and the loop
  stays at four cycles.
- A masked input treats the sender's ``alive`` as low, so its owed count is cleared
  and nothing is paid. It drops arrivals.
- A credit that arrives while the sender is not counting is dropped.
- STATUS idle, used before a fault-map write, must also wait for every owed count
  to be zero. Otherwise a receiver can still be paying initial credits when the
  link is marked.
- The order of the flits of one VC holds because every path is in order and
  nothing passes an ``alive`` change. The RTL must keep ``alive`` in the same
  register stages as the data and the credits (express stage included).
- Requests are registered from next-state values: occupancy after this cycle's
  departure and arrival, and credit count after this cycle's grant and arrivals.
  Allocation does not check the credit count again.
- The pointers move past the winner only when a grant is made: the VC pointer of
  the granted input and the input pointer of the output.

Counterexamples
---------------

C1, credits lost on an edge link (real fault). A tile marks its far router dead
while that router is not held in reset, which happens at a segment edge because
the other segment's fault map may not mark it. The short trace at depth 4:

1. Sender marks the receiver dead, both leave reset, and both ``alive`` rise.
2. The receiver sees the sender's ``alive`` (it follows the tile's own), arms with
   4 owed credits per VC, and pays all eight.
3. The masked sender drops all eight credits.
4. The mark is cleared. The sender count is 0 and the owed count is 0 on a live
   link, for good.

The same happens at depth 5. With ``MASKED_ALIVE_LOW`` (a masked link drives its
outgoing ``alive`` low, and raises it after a quiet window when the mark is cleared)
both depths pass.

C2, double credits when ``routes_stable`` re-arms. With the link up and 4 credits
per VC paid, ``routes_stable`` falls (a table clear after a fault-map or base write)
and rises again. A re-arm sets owed to 4 again, so the sender ends up with 8.

C3, credit lost in the arming cycle. The upstream of input 0 resets while one VC 0
flit is buffered. In the first cycle after it returns, the input arms and the
allocator grants that flit. Owed is set from the occupancy register (3), the slot
is freed, and the departure is not counted, so the sum is 3 of 4.

C4, starvation of one VC (plan's round robin). Input 0 holds a flit on VC 0 and
keeps receiving VC 1 flits. Input 1 sends on VC 0. Downstream returns one credit
at a time, alternating VC 0 and VC 1. Each time a VC 0 credit is available, input 1
wins, because input 0 won the cycle before with its VC 1 flit and the output
pointer moved away from it. Input 0 VC 0 loses every contest. An output pointer
over input and VC pairs starves in the same way. The specification must choose a
rule with a bound (for example, an input VC that lost a contest for an output VC
keeps priority for it until granted) or state that none is given. It now takes
three pointers per output, see the results above and the interface's allocator
paragraph.

Testbench cases
---------------

Each counterexample and each abstraction is a case for the tile or top testbench.

.. list-table::
   :header-rows: 1

   * - case
     - source
     - stimulus
     - expected
   * - T1
     - quiet window
     - Top bench, express link streaming on both VCs. Pulse ``rst_n`` of the
       receiving segment for one cycle, then again for three cycles.
     - No flit written while the receiver's ``alive`` is low, no flit sent before
       the pulse is written after it, and no buffer overflow.
   * - T2
     - C1
     - Two-segment bench. Segment A marks router ``SEGMENT_BASE + 8`` dead, segment
       B does not. Release B's tiles, wait for routes stable, then clear A's mark
       and stream across the edge.
     - Both VCs stream and all credits are home at idle. Failed on the first
       rules, in which a masked link's ``alive`` followed the tile.
   * - T3
     - C2
     - Links up and drained, injection disabled. Write the fault map with a change
       and wait for STATUS routes stable, twice. Then stream on both VCs.
     - Every credit count stays at ``BUFFER_DEPTH``, and no overflow.
   * - T4
     - C3
     - Tile bench. Hold one VC 0 flit in ring west input behind a blocked output.
       Drop the sender ``alive`` for the quiet window, raise it, and free the
       output so that the flit leaves in the first cycle after.
     - The sender receives exactly four credits for VC 0 in total.
   * - T5
     - C4
     - Tile bench. Ring west input sends VC 0 then VC 1 flits to ring east, express
       west input sends VC 0 flits to ring east. Drive ``credit[1:0]`` of ring east
       one credit at a time, alternating VC 0 and VC 1.
     - The VC 0 flit of ring west leaves within the bound that the specification
       states.
   * - T6
     - sender-only reset
     - Reset the sending segment alone in mid-traffic with the receiver buffer
       full.
     - The receiver pays exactly its free slots after the sender's ``alive`` rises.
   * - T7
     - depth 5
     - Tile bench at ``BUFFER_DEPTH`` 5, the first departure in the cycle of the
       fifth initial credit.
     - All five initial credits and the returned credit arrive.

Case T2 (C1) runs in the segment bench's ``+test=defective``, first at router 8
and then at every edge link with each credit counted, and at the pins of the tile
bench's ``+test=edge_mask``. Case T3 (C2) ends the segment bench's
``+test=random``, where a RING_LAST_ID write with each fault-map change clears
every table of the segment, and runs at the pins of the tile bench's
``+test=table_clear``. All four pass on the RTL, and each fails on an RTL copy
that keeps the counterexample's rule (a masked link's ``alive`` following the
tile for C1, arming at every rise of ``routes_stable`` for C2).

What the models leave out
-------------------------

- The quiet window length, and the exact cycle at which each side sees an
  ``alive`` change. The link model assumes the window covers the loop (T1 checks
  it).
- Routes and advertisements. ``routes_stable`` is a free input to the receiver.
- More than one link. Credits of the two directions of a tile pair are separate and
  are not checked together.
- In the allocator model, a change of VC between input and output (the dateline),
  the local port, and more than one output. A head flit whose output VC differs
  from the next one is not covered and must be covered by the testbench.
- Upstream resets on input 1 after power-up, and downstream resets, to keep the
  allocator runs under five minutes. The link model covers the downstream side.
- At depth 5 the allocator run has no upstream reset at all. With it the run took
  more than 300 s (about 3.3 million states). The arming cycle is therefore
  checked by the allocator model at depth 4 only, and by the link model, without
  cycle timing, at depths 4 and 5.
- Allocator credits to the upstream are seen in the same cycle they are paid,
  which lets the upstream send one cycle early. This only adds behaviour.
- The liveness of the allocator. Its starvation check is a bounded wait.
