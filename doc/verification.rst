=========
Test plan
=========

fernie-rtr is verified by two self-checking testbenches written from the
interface specification, a reference model inside the top bench, a bench of the
configuration crossing, assertions in the RTL, two model-checked protocol models
and a few scripts of the project's own. The sign-off command runs the two
benches on the RTL and the netlists and adds coverage and mutants.

Both benches pass every run in CI, and the stream run gives 1000 and 833 flits
per 1,000 cycles. In the whole sign-off runs of tile-r3 and top-r2 the mutant
check caught 29 of 30 on the tile (20 of 20 in control logic) and 26 of 30 on
the segment (17 of 20 in control logic), and coverage reached 99.5% of lines
and 99.2% of branches on the tile and 99.6% and 99.5% on the segment. On the
RTL with the relearn input the mutants reach 29 of 30 on the tile and 26 of 30
on the segment, 20 of 20 in control logic at both levels (runs
``tb-mutants-relearn``). The surviving mutants are listed below with the reason
why no run shows them. Results go into ``runs/`` and into the result column of
the design review.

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

The bench wires the ring by position when a run starts, so a run can also close
other rings. With RING_LAST_ID 7 segment A's east edge abuts its own west edge.
With RING_LAST_ID 23 a second behavioural segment C (routers 16 to 23) lies west
of A, with B east of it. With RING_LAST_ID 31 segments C and D (routers 16 to
31) follow B, and D lies west of A. With RING_LAST_ID 39 segments C, D and E
(routers 16 to 39) follow B, and E lies west of A. The behavioural routers
follow the freeze rule of the interface specification (section Advertisements):
each takes a relearn input and arms its links only once its table is frozen.
Their idle flag follows the tile's ``status_idle`` (section Ports of the tile),
so a link whose credit counts have stayed at zero since they were last held
counts as home. The bench drives relearn as the configuration procedure of the
integration notes (section Reset and power-up) writes every segment. A
FAULT_MAP, SEGMENT_BASE or RING_LAST_ID write in A sets it in every segment, and
the CONTROL write that follows the stable routes clears it. A router can also
hold its owed credits for a while, as a slow receiver.

Each behavioural segment also keeps the segment links wait of the interface
specification (section Segment links), modelled in ``tb/fernie_rtr_segment.sv``.
From its own reset and relearn state, its edge links and its routers' stable
routes it decides when it waits. While it waits it holds its routers'
``relearn`` at 1 and ``inject_enable`` at 0, and it sends and hears wait
distances with the register stages that the specification gives. A's wait ports
meet those of its two neighbours, and in a ring of 8 A's ``east_wait_out`` meets
its own ``west_wait_in``. A run can drive a value of its own on one of A's wait
inputs in place of the neighbour's.

The sign-off command takes at most twelve runs of a bench, so six entries of
the top bench's list run a second test in the same simulation (``+then=``). The
second test starts from ``rst_n`` and ``presetn`` asserted together, which the
specification takes back to the reset values on both sides, and from a fresh
bench state.

The tile bench (``tb/fernie_tile_tb.sv``, module ``fernie_tile_tb``) drives one
tile's pins directly, with neighbour models on the four links that keep a
4-cycle loop on ring links and a 6-cycle loop on express links. Every
configuration change sets ``relearn`` on the tile and on the neighbours, and
the bench clears it once the routes are stable, before any traffic that needs
newly armed links. The reference table freezes on ``status_routes_stable`` and
the tile's registered copy of ``relearn``.

Every run of either bench:

* ends with the line ``BENCH PASS`` or ``BENCH FAIL``
* has a watchdog, and a run stopped by it or by an assertion never prints
  ``BENCH PASS``
* uses no DPI, writes no file, reaches into no instance of the design and
  overrides no parameter
* runs at the package's BUFFER_DEPTH (5), and takes under the 40 s that the
  bench's entry in ``design.json`` gives it

The routes must be stable before traffic starts, so STABLE_CYCLES sets most of a
run's length. The stream run is the exception: its counter carry needs 65,536
flits through one output, which keeps it at about 76,000 cycles. The twelve
runs of the segment bench took 30 s one after another in the simulator, with the
build of run ``tb-bench``, and the eight of the tile bench 3.3 s together in run
``tb-tile-bench``. With the three chained entries the segment's twelve took 66 s
in the sign-off command's bench check of this plan's benches (``--only
design,bench``), which notes that over 40 s slows its gate-level and mutant
runs. The drain, pulse and crossing runs take 9 to 11 s each with the run
before them. With the tests for the relearn draw the command's bench check
(run ``tb-bench-relearn``) gives 78 s for the segment, against 71 s before
them on the same RTL. The reconfig run went from 5.0 to 9.8 s, random from
5.1 to 5.4 s, and the tile's routes run from 0.8 to 1.2 s, with the tile's
eight runs under 3 s together. With ``overlap_reset`` and the segment links
wait (row N1 of the design review), the command's bench check on the segment,
two runs at a time, adds up to 71 s, and the command notes the total as over
40 s.

With the wait ports, the tiles' registered ``relearn`` and ``inject_enable``, the
ring of 40 routers and ``far_reset`` after ``staggered``, the command's bench
check in the top's whole sign-off on top-t23 passes all twelve entries, and its
runs add up to 125 s, which it notes as over 40 s. With the mend of
``output_port``, in which a link whose credit counts have stayed at zero counts
as home, and the last case of ``defective``, the command's bench check
(``--only lock,design,bench -j 4``) passes all twelve entries in 97 s of runs.
``defective`` is the longest of them, at 86,286 cycles and 13.6 s.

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

Wait outputs
------------

The top bench follows segment A's wait from the pins and the register writes,
and checks both ``_wait_out`` ports in every cycle of every run in which it
knows A's state:

* 0 while A is in reset, and 0 once its wait has ended, until the next reset or
  relearn state
* 1 at both edges while A waits with an edge down
* otherwise, while A waits, d + 1 at each edge for a d from 1 to 6 at the other
  edge's input, and 0 for 0 and 7

An output must follow the inputs and A's edge links sampled four cycles before.
The bench knows that A waits from 10 cycles after ``rst_n`` rises and through
the relearn state, and it goes on knowing it while an edge is down or for
STABLE_CYCLES less 16 cycles after a wait input last read 1 to 7 or a counted
edge link came up, because the wait cannot end then. It learns that the wait
has ended from STATUS.ROUTES_STABLE outside the relearn state, or from an output
of 0 where a waiting segment sends more. In between, and near a reset or a
configuration write, where the ``clk`` side's map and state are not known to the
cycle, it takes either outcome. Each run prints how many cycles of each kind it
checked. A STATUS read of ROUTES_STABLE while A must still wait fails as well.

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
       path. Two streams then go on until tile 2's local counter and tile 0's
       ring west counter have passed 65,536 flits, so the exact counter check
       after the drain sees the carry into their upper 16 bits.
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
   * - ``+test=change_reset``, after ``dead``
     - A ``clk`` reset in the middle of the fault-map change of the
       integration notes, on a ring of 32 routers (RING_LAST_ID 31) in four
       segments, with A between B (routers 8 to 15) to its east and D (24 to
       31) to its west. After power-up, traffic and a drain, each sequence
       runs the change with the old map: INJECT_ENABLE is cleared in every
       segment, every segment reads IDLE 1 and INJECT_ENABLED 0, and B, C and
       D take their FAULT_MAP writes (the bench checks that each is disabled
       and idle, as its guard would) and relearn. 50 to 500 cycles later,
       before A's own write, A's ``rst_n`` falls for 10 to 200 cycles. Once
       STATUS reads CLK_RESET 0, A's FAULT_MAP write with its old value is
       repeated every 500 cycles while it ends with PSLVERR, and it must be
       taken within QUIET_CYCLES + 8,200 cycles, because A holds no flit. The
       8,200 cycles are the integration notes' estimate of stable routes after
       a fault-map write, which covers A's own relearn and freeze after its
       reset. The procedure then ends (ROUTES_STABLE in every segment, CONTROL
       with INJECT_ENABLE 0, ROUTES_STABLE again, INJECT_ENABLE 1), and for
       1,000 cycles streams cross both edges of A (7 and 8, 0 and 31, both
       ways) and pass through it (30 and 9, both ways) beside random traffic.
       Every flit must arrive, with the minimal hop and visit checks on every
       link that the bench sees, and after the drain STATUS must read 1B and
       every router of B, C and D must be idle. The seeds are 258 (A's reset
       52 cycles after the others' writes, for 23 cycles) and 673 (492 cycles
       later, for 200), which the run prints, and ``+change_seed=N
       +change_count=K`` runs others.
     - passes, with the mend of ``output_port`` in which an output link whose
       receiver has paid no credit since the link came up counts as home. In
       the sign-off command's bench check A's write is taken 95 cycles after
       CLK_RESET reads 0 in both sequences, with no write refused and STATUS
       reading 09 at the fetch, the routes are stable 6,149 cycles after the
       fetch and the ring is enabled after 6,541, and 9,234 and 9,219 flits
       arrive. The entry takes 6.3 s, 4.6 s more than ``dead`` alone. Fails
       on the RTL of commit ``3ad6006`` in both sequences: ``change_reset seed
       258: segment A's FAULT_MAP write of 000 still ends with PSLVERR 8649
       cycles after CLK_RESET read 0, 18 writes refused (STATUS 0000000a,
       00000009 at the fetch)``. A has relearned and frozen, but the
       neighbours' inputs toward it stay unarmed in their relearn state and pay
       no credit, so its outputs' counts never reach BUFFER_DEPTH and it never
       reads IDLE. Seed 673 alone (``+change_seed=673``) fails after 8,648
       cycles, with 18 writes refused
   * - ``+test=reconfig``
     - The change sequence, and a FAULT_MAP, SEGMENT_BASE or RING_LAST_ID
       write while enabled or busy, which must end with PSLVERR and change
       nothing. On the island of ids 19 to 26 it ends with an entry that goes
       bad without a clear. Tile 3 (id 22) is released and then marked again,
       while tile 7 keeps its table because its dead mask does not change, and
       ring west is its only live link. Its entry for 22 first learns 3 hops on
       that port, and a lone flit from core 7 to 22 arrives. After the second
       write the entry counts up to 63 hops on the same port, and flits from
       core 7 to 22 must be dropped and counted at tile 7. Before that, an
       island write lifts the mark of router base - 2, which segment B holds
       in reset, and clears tile 0 alone. Tile 0's express west link is then
       the only counted link of the west edge, and it stays down. Once the
       CONTROL writes have ended the relearn state and set INJECT_ENABLE,
       segment A must keep waiting for STABLE_CYCLES + 1,000 cycles: STATUS
       reads INJECT_ENABLED without ROUTES_STABLE, no ``local<k>_in_ready``
       rises, and the flits that cores 0 and 7 offer are not taken. They are
       withdrawn, and the next write marks the router again, which clears
       tile 0 alone once more. The later island writes keep it marked.
     - passes. The last step adds about 28,000 cycles, most of them the count
       to 63 (routes stable 11,938 cycles after the write), and the wait about
       10,000. Without the wait step the run fails with the segment links wait
       (``STATUS 00000019 after enabling, expected INJECT_ENABLED and
       ROUTES_STABLE``). On the RTL of commit ``fee55c0``, before the wait,
       the wait step fails: ``segment A raises local_in_ready 0 cycles after
       enabling with the west edge down``
   * - ``+test=clk_reset``
     - ``rst_n`` of segment A alone in mid-traffic. APB accesses during the
       reset and in the first cycle after it, a counter read in the first
       cycle after, the refetched configuration, the held tiles and the
       recovery sequence.
     - passes (CI)
   * - ``+test=overlap_reset``, after ``clk_reset``
     - Row N1 of the design review on the ring of 24 routers of
       ``drain_reset``. After power-up and a drain, routers 8 to 15 are reset
       and stay down. Segment A gets ``rst_n`` 50 to 300 cycles later for 10
       to 200 cycles, fetches INJECT_ENABLE 1 without the relearn state and
       relearns. The neighbour is released STABLE_CYCLES + 2,100 to
       STABLE_CYCLES + 4,000 cycles after the fetch, later than a segment that
       froze without it would have frozen. Every core of A offers 4 flits to
       each of routers 8 to 15 from the fetch on, and routers 16 to 23 offer 2
       to each from the release. The second sequence resets routers 16 to 23
       first, and the flits go to them. Until STABLE_CYCLES after A's last
       edge link came up, STATUS must read ROUTES_STABLE 0 and no
       ``local<k>_in_ready`` may rise. Every flit must arrive within 12,000
       cycles of the release, with the minimal hop and visit checks on every
       link that the bench sees, and every segment must read IDLE within
       1,000 cycles of the last delivery. The seeds are 317 (east first) and
       842 (west first), which the run prints, and ``+overlap_seed=N`` or
       ``+overlap_order=east`` (or ``west``) runs others.
     - passes. After the neighbour's release segment A takes flits from
       5,383 and 5,465 cycles, reads ROUTES_STABLE from 5,562 and 5,563
       cycles, and every flit arrives by 5,616 and 5,617 cycles. A version
       of the wait that ended in the cycle in which the last edge link came up
       failed both sequences (``segment A raises local_in_ready 13 cycles
       after the release of routers 8 to 15``, then ``flit 14651 (0 to 8) took
       a hop 0 to 23 that is not on a minimal route (4 then 5 hops)``). Fails
       on the RTL of commit ``fee55c0`` in both sequences:
       ``local_in_ready`` rises 4,547 cycles and STATUS reads ROUTES_STABLE
       5,108 cycles after the fetch while routers 8 to 15 are in reset, then
       the same hops (4,560 cycles with routers 16 to 23)
   * - ``+test=apb_reset``
     - ``presetn`` of segment A alone in mid-traffic. Traffic and counters go
       on, and a read and a FAULT_MAP write in the first cycle after see the
       fetched configuration and the ``clk`` side's guard.
     - passes (CI)
   * - ``+test=short_reset``
     - A 1 ns ``rst_n`` pulse under streaming traffic, with the overflow
       assertion on and the watch on the edge ``alive`` outputs of
       ``pulse_reset``.
     - passes
   * - ``+test=staggered``
     - Power-up with the two segments' resets released at different times,
       two cycles apart among them. Every link then runs at full rate.
     - passes (CI)
   * - ``+test=far_reset``, after ``staggered``
     - Row N5 of the design review on a ring of 40 routers (RING_LAST_ID 39)
       in five segments, with segment A as R. After power-up, traffic and a
       drain, routers 24 to 31 (Y) are reset and stay down. Routers 32 to 39
       (X, west of A) are reset 50 to 300 cycles later, A 0 to 100 cycles
       after them for 10 to 200 cycles, and X leaves reset 0 to 100 cycles
       after A. A fetches INJECT_ENABLE 1 without the relearn state and
       relearns, and X waits for Y and sends a wait distance of 1. Y is
       released STABLE_CYCLES + 2,100 to 4,000 cycles after A's fetch. Every
       core of A offers 4 flits to each router of Y from the fetch on, routers
       8 to 15 (W) offer 2 to each from Y's release, and A's cores 2 more each
       once every segment reads ROUTES_STABLE 1. While Y is down, STATUS must
       read ROUTES_STABLE 0 and no ``local<k>_in_ready`` may rise, and A may
       take flits and read ROUTES_STABLE only STABLE_CYCLES or more after it
       last heard a wait distance. Meanwhile A's wait input from W reads 1 to
       7 for 12 cycles each, as a waiting W would send it. Every flit must
       arrive within 12,000 cycles of Y's release, with the minimal hop and
       visit checks on every link that the bench sees, and every segment must
       read IDLE within 1,000 cycles of the last delivery. A's input from W
       then reads 1 to 7 again while every segment is frozen, and A must keep
       both wait outputs at 0, ROUTES_STABLE at 1 and its local ports open.
       The second sequence is the mirror image (X routers 8 to 15, Y 16 to
       23, W 32 to 39). The run also fails unless A's wait outputs were
       checked in reset, after the wait, with an edge down and after each
       value from 1 to 7. The seeds are
       205 (X west) and 611 (X east), which the run prints, and
       ``+far_seed=N`` or ``+far_order=west`` (or ``east``) runs others.
     - passes (the top's whole sign-off on top-t23). After Y's release A last hears a wait
       distance 14 cycles later, takes flits from 6,334 and 6,141 cycles,
       reads ROUTES_STABLE from 6,441 and 6,292, and every flit arrives by
       6,581 and 6,392 cycles. Fails on the RTL before the mend, which never
       hears the wait input: ``local_in_ready`` rises 5,958 cycles after the
       fetch while routers 24 to 31 are in reset, STATUS reads 1A, A's east
       wait output falls to 0 where 2 is due, and A sends flits for Y east
       into W, which sends them back (``flit 4511 (6 to 27) took a hop 6 to 8
       that is not on a minimal route (10 then 10 hops)``, flits visit
       routers 6 and 8 twice); 177 flits are outstanding 5,990 cycles after
       Y's release. The mirrored sequence alone (``+far_order=east``) fails
       the same way: ``local_in_ready`` rises 5,636 cycles after the fetch
       with routers 16 to 23 in reset, and ``flit 18600 (0 to 16) took a hop
       0 to 39 that is not on a minimal route (8 then 9 hops)``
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
       far side's map cuts. Ends with C1 counted at every edge link: segment B
       clears its mark of tile 6 while segment A marks routers 9 and 15, which
       B runs, then A marks router 14 alone, then A clears its marks. After
       each step the edge ledger (below) must show no credit on a cut link and
       exactly one arming on each link that comes back, and A must freeze
       again. The express and ring links that came back carry streams at 666
       and 1000 permille. The last case cuts every link of B's east edge (see
       the note below the table). Segment B marks tile 6 again and clears the
       mark in the write in which A marks routers 9, 14 and 15. B must then
       wait and A with it, and 1,000 cycles after the CONTROL write STATUS
       must read 09 and every router of B must be idle, because no flit is in
       the ring and router 8's link into tile 6, which came up meanwhile, has
       armed at neither end. The FAULT_MAP write that clears A's marks must be
       taken, both segments must freeze again with exactly one arming on each
       of the five links that came back, and random traffic must then arrive
       with the ledger and the counters exact.
     - passes. Fails on the RTL of commit ``3ad6006`` in the last case:
       ``STATUS 00000008 with every link of B's east edge cut and no flit in
       segment A, expected 09 (IDLE, MAP_LOADED)``, then ``FAULT_MAP write of
       000 ended with PSLVERR (STATUS 00000008 before it), the segment cannot
       be configured``. With the bench routers' idle flag of commit
       ``3ad6006``, which counts a link home only at BUFFER_DEPTH credits, the
       last case fails as well: ``a router of segment B is busy with every
       link of its east edge cut and no flit in the ring``
   * - ``+test=random``
     - Random destinations (the own id and unreachable ones included), random
       core stalls on both local directions and random APB reads, checked by
       the reference model. Ends with case T3 of the model-checking notes: two
       fault-map changes with the links up and drained, each with a
       RING_LAST_ID write (31, then back to 15) that clears every table of the
       segment, so routes_stable falls and rises under every armed link. The
       edge ledger must show no credit paid meanwhile beyond the one arming of
       the link that router 9's mark cut, and buffers filled behind held cores
       must not overflow. Before that, core 0 is held while core 2 sends
       bursts of 11 flits over the express link to it, five times, so that the
       head of the full VC 0 buffer of tile 0's express east input sits in each
       of its five entries once.
     - passes
   * - ``+test=registers``
     - Register map: reset values, byte strobes, writes to RO registers,
       unmapped offsets, wait states, the guard and the counter window. While
       the tiles that a FAULT_MAP write has released learn their routes, no
       link has armed, so STATUS must read IDLE 1 and ROUTES_STABLE 0 and a
       further FAULT_MAP write must be taken. The guard is then tried on a busy segment: once
       the routes are stable and injection is enabled, core 3 holds its
       ejection while eight flits from core 1 wait in front of it, and with
       INJECT_ENABLE cleared STATUS must read 0A. A RING_LAST_ID, SEGMENT_BASE
       or FAULT_MAP write must end with PSLVERR and change nothing (the
       registers keep their values and STATUS still reads 0A), a CONTROL write
       is still taken, and the held flits must arrive once core 3 takes them.
     - passes (CI). Fails on the RTL of commit ``3ad6006``: ``STATUS 00000008
       while the released tiles learn their routes, expected IDLE 1,
       ROUTES_STABLE 0``, and the FAULT_MAP write ends with PSLVERR
   * - ``+test=drain_reset``, after ``neighbour_reset``
     - A ring of 24 routers. Each sequence fills segment A with flits, 85% of
       them for routers 8 to 15, while the routers beyond both edges (8, 9, 22
       and 23) hold their credits for 100 to 600 cycles. INJECT_ENABLE is then
       cleared in every segment, and 0 to 20 cycles later routers 8 to 15 are
       reset for 500 to 3,000 cycles. Every flit must arrive, be dropped as
       unreachable and counted once, or be lost in B, in its stages or on its
       way into B, and every segment must read IDLE within 12,000 cycles after
       B's reset ends. A's advertisements are compared with the reference
       through the whole drain, so a table that thaws with injection off fails
       at once. The four sequences come from seeds 588, 135, 120 and 403, which
       the run prints, and ``+drain_seed=N +drain_count=K`` runs others.
     - passes, each sequence idle 5,142 to 5,152 cycles after B's reset.
       Fails on release 1.2's RTL in every sequence: tile 7 advertises 63 hops
       to router 8 while B is in reset, flits for routers 8 to 15 go round
       through segment C and visit routers 23 and 0 twice, and 28 flits of
       reachable destinations are dropped on the way. The ring still drains
       there, see the note below the table
   * - ``+test=pulse_reset``, after ``short_reset``
     - Segment A closed on itself (RING_LAST_ID 7). Cores 0 to 6 stream into
       core 7 for 60 to 120 cycles and stop, and ``rst_n`` falls for 150, 190,
       260, 340, 430 and 520 ps at six phases of the ``clk`` period. Once
       STATUS reads CLK_RESET 0, all 48 counters must read 0. Every ``alive``
       and ``receiver_alive`` output of the six link ports may fall once after
       ``rst_n`` falls and rise once, never earlier than QUIET_CYCLES after
       ``rst_n`` rises. ``short_reset`` keeps the same watch on its 1 ns pulse.
     - passes. Fails on release 1.2's RTL: after every pulse one to five
       counters read 1 or 2 (COUNTER 7 4 reads 2 after the 150, 190, 260 and
       430 ps pulses), and both ``alive`` outputs of ``west_express1`` and
       ``east_express6`` rise 2 cycles after ``rst_n`` rises and fall again
   * - ``+test=crossing_reset``, after ``registers``
     - ``rst_n`` meets a CONTROL write (8 offsets, pulses of 16.6 and 17.5 ns),
       the fetch after ``presetn`` (10 offsets, both pulses) and a COUNTER read
       (4 offsets). The outcomes of the specification (section Where requests
       meet) are checked at the ports: a write ends with PSLVERR and the old
       value on both sides or OKAY and the new one, a read with PSLVERR or the
       count before the reset, and the fetch with the values in use or the
       reset values on both sides. The run ends with a FAULT_MAP write, stable
       routes, ``presetn`` alone and ``rst_n`` alone: the relearn state must
       survive both, so the edge links pay no credit until the CONTROL write
       and then exactly BUFFER_DEPTH per VC.
     - passes. Release 1.2's RTL passes the outcomes, because its second answer
       is legal at the ports in a simulation without delays, and the crossing
       bench below checks the rule that it breaks. It fails the last part
       (tile 0 pays 5 credits per VC on its ring west input before the CONTROL
       write)

Release 1.2's RTL did not deadlock in ``drain_reset``. A search of 500 seeds
found no sequence that leaves the ring busy, and neither did 200 with
behavioural routers whose tables thaw with injection off, as release 1.2's
tiles do, nor 200 with half of the flits for routers 13 to 15. The run fails
there on every sequence all the same, because the thaw shows in the
advertisements and in the flits that go round.

The wait holds a segment for as long as every counted link across one of its
edges stays down. In ``reconfig`` this happens on purpose, when the map leaves
unmarked a router beyond the west edge that stays in reset and marks the other
router there dead. A neighbour segment that never comes back after a reset
holds A in the same way until software marks it dead. A single link that the
neighbour's map cuts, as in ``defective``, no longer holds it.

The wait distance carries this further. A segment whose map marks every router
beyond a neighbour's edge while the neighbour runs them cuts every link of that
edge, so the neighbour waits for good and sends 1, and every segment that hears
it waits too, the marking segment included. None of them arms a link that comes
up meanwhile. Such a link counts as home at both ends (interface specification,
section Ports of the tile), so a segment that holds no flit reads IDLE and takes
the FAULT_MAP write that mends the maps. The last case of ``defective`` shows
this, and the ring freezes and carries traffic again after the write. A segment
whose flits wait toward a waiting segment still reads IDLE 0, as in row N7 of
the design review, which this case extends. The fault maps must agree at an
edge (integration notes, fault-map table).

Marking routers 14 and 15 in one write just after the step that marks 9 and 15
does not reach that state. The write unmasks router 9, which is still frozen
and arms its link into tile 7 before the bench sets segment B's relearn state
as the write completes. Tile 7's count on that link then returns to
BUFFER_DEPTH, and a run of that variant, which the bench does not keep, read
STATUS 09 and recovered on the RTL of commit ``3ad6006`` as well. The last case
therefore lets segment B's own mark bring a link up.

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
       reset, and a masked link. After the receiver-only reset the ring east
       and express east receivers reset again and come back alive, and their
       relearn state keeps them unarmed. With the tile (router 3) empty,
       ``status_idle`` must read 1 in each of 100 cycles. They then arm. A
       credit is counted at the end of its cycle and ``status_idle`` is
       registered, so with the first credit on the tile's pins in cycle F and
       every count at BUFFER_DEPTH at the end of cycle L (F + 5, because the
       express credits come one cycle later), ``status_idle`` must read 1 up
       to cycle F + 1, 0 from F + 2 to L + 1 and 1 from L + 2. Held flits
       must then keep it at 0 in every cycle while the two receivers reset,
       stay unarmed and arm again: a flit for router 3 in the held ejection
       queue, and a flit for router 4 that waits alone in the ring west buffer
       for 40 cycles, because ring east has no credit.
     - passes (CI). Fails on the RTL of commit ``3ad6006``:
       ``ring_east and express_east unarmed, the tile empty: status_idle read
       0 in 100 of 100 cycles``, and in the arming ``status_idle read 0 in 3
       of 40 cycles`` before cycle F + 2
   * - ``+test=routes``
     - Advertisement format and cadence, the update rule, the clear on each
       configuration change, link down, the freeze and ``routes_stable``.
       The table must stay frozen when ``inject_enable`` falls alone and thaw
       only with ``relearn``. While every id routes through one link, each
       pair of input VC and output VC fills its input buffer behind the stalled
       link in two bursts of 11 flits, so that every entry is read behind a
       blocked head with each output VC. Router 3's flits from 5 to 4 arrive on
       express west VC 1 and leave on express east VC 0, because the far end is
       past their destination.
     - passes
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
   * - ``+test=edge_mask``
     - C1 of the model-checking notes at the pins. Every link is masked from
       reset while the far routers come up and stay up, the mask is cleared,
       set again with the links armed and cleared again. While masked, and
       after each clear until ``relearn`` falls, no credit is paid either way.
       After the freeze, exactly BUFFER_DEPTH credits per VC are paid each way,
       and both VCs of every link run at the loop rate in both directions.
     - passes
   * - ``+test=table_clear``
     - C2 of the model-checking notes at the pins. Two table clears with every
       link up (RING_LAST_ID 15, 31, 15), each followed by stable routes, and
       the freeze after them. No credit may be paid, and every input filled
       behind stalled receivers must take exactly BUFFER_DEPTH flits per VC.
     - passes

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
credit rules. The segment bench also keeps a ledger of the six edge links. It
counts the flits and credits that cross each link, both ways and per VC, and
a run can check at idle that each end has paid exactly one credit per flit that
it took since a chosen cycle, plus BUFFER_DEPTH per VC on a link that armed in
between. This catches a credit that is lost or paid twice where a stream
would not show it. An express stream on one VC with four of its five credits
still meets the bench's bound of 666 permille, and a ring stream with four
still runs at 1000.

Crossing bench
==============

The configuration crossing has a bench of its own (``tb/config_sync_tb.sv``,
module ``config_sync_tb``), because its rule is on words inside
``config_sync`` that the segment's ports show only through a pclk edge. It holds
``config_sync`` and ``reset_control``, with their synchronizers, at 1.35 GHz and
100 MHz, a model of the register file's job interface and its copy of the
configuration, and counters that read one value before a cut and another after
it. The bench checks, just after every edge of either clock, that ``response``
and ``response_refused`` do not change from the ``clk`` side's answer to a
request until that request falls on the ``pclk`` side, through any ``clk``
reset in between.

It cuts a COUNTER read, a CONTROL write, a SEGMENT_BASE write and the fetch
after ``presetn`` with ``rst_n``, from 0.2 to 12 ns after the ``clk`` side's
answer and for 0.4 to 21 ns, which moves the ``clk`` side's release, and with it
any second answer, across the ``pclk`` edges that sample the response. Each cut
must also end with an outcome of the specification (section Where requests
meet), with both copies of the configuration equal afterwards.

The check reads ``config_sync`` by its signal names, so it runs on the RTL
alone. The sign-off command's netlist runs take only the benches of
``design.json``, which reach into no instance, so it is not part of them.
``make -f tb/config_sync.mk config-sync config-sync-case`` runs the bench and
its failing case, in which the ``clk`` side answers a request that is still high
after its reset again (``tb/config_sync_retake.patch``). CI runs both beside the
top bench.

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
design is never changed to remove one.

The wait distance changed the segment's draw again. The command's mutant check
on the RTL with the wait ports and this bench, in the top's whole sign-off on
top-t23, caught 27 of 30 (90%) and 20 of 20 in control logic.
The survivors are mutants 11, 18 and 28, the same three changes as in the draw
below. Four mutants fell in the new logic, and all were caught: the condition
that clears ``settle_count`` on ``link_rise`` or ``wait_heard`` inverted
(``dead``), and in ``counter_bank`` a counter's reset stuck at 0 (``dead``),
the carry flag stuck at 0 (``stream``) and an event of tile 7's express east
output lost (``apb_reset``). None fell in the wait distance registers, so
six changes were made by hand in a copy of the RTL and run on ``staggered`` then
``far_reset``:

.. list-table:: Hand-made changes in the wait distance
   :header-rows: 1
   :widths: 40 60

   * - Change
     - First failure
   * - ``wait_down`` stuck at 0
     - ``segment A sends wait east 0 west 0 while it waits, with an edge down
       ... expected east 1 west 1``
   * - east output passed on from the east input
     - ``segment A sends wait east 0 west 0 while it waits, with its edges up
       and inputs east 0 west 1 four cycles before, expected east 2 west 0``
   * - only the east input heard
     - ``segment A raises local_in_ready 5959 cycles after the fetch while
       routers 24 to 31 are in reset``
   * - the east input's middle register skipped
     - ``segment A sends wait east 2 west 2 while it waits, ... expected east
       2 west 0``
   * - distances passed on while the segment does not wait
     - ``segment A sends wait east 0 west 2 after its wait has ended``
   * - ``wait_copy`` stuck at 1
     - the same

The last two passed the run until the step that drives 1 to 7 on a frozen
segment's input was added to ``far_reset``. The term that drops 7 in the step
of the RTL changes nothing, because 7 + 1 is 0 in three bits, so a change there
would be equivalent.

The segment links wait and ``overlap_reset`` changed the segment's draw again.
The command's mutant check on the RTL of commit ``5687921`` with its bench
(``--only mutants -j 4``, 931 s) caught 27 of 30 (90%) and 20 of 20 in control
logic. One mutant fell in the logic of the wait (``link_rise`` inverted as the
condition that clears ``settle_count``), and ``dead`` caught it. The survivors
are mutant 11, the change that mutant 10 below makes, and mutants 18 and 28
below.

The relearn input changed the RTL, and with it the draw. With the benches as
they stood, the segment caught 25 of 30 (83.3%, under the command's 85%) and 19
of 20 in control logic, and the tile 28 of 30 with one more proved equivalent
and one set aside. Three of the new survivors now have tests, and the runs
``tb-mutants-relearn`` (``--only mutants``, segment -j 6 in 818 s, tile -j 3 in
248 s) caught 26 of 30 (86.7%) and 20 of 20 on the segment, and 29 of 30
(96.7%) and 20 of 20 on the tile.

.. list-table:: Survivors of the relearn draw that new tests catch
   :header-rows: 1
   :widths: 14 36 50

   * - Mutant
     - Change
     - Test and failure
   * - segment 1
     - tile 7's lookup of id 22 returns ring west while the entry shows 63
       hops on that port
     - ``reconfig``, last island step. The run already dropped a flit from
       core 7 to 22 at tile 7, but tile 7 had cleared its table at that write,
       and a cleared entry names the local port, which this mutant leaves
       alone. Now the flits go on to tile 6 and are dropped there:
       COUNTER 6 5 reads 337 against 324, COUNTER 7 5 reads 498 against 511,
       and the link counters are 13 hops over.
   * - segment 103 (control)
     - entry 4 of VC 0 of tile 0's express east input takes the link's wires
       in every cycle in which the write pointer is there
     - ``random``, bursts from 2 to 0. Only a full buffer with its head in
       entry 4 shows it. Core 0 receives a flit whose payload is all zeros.
   * - tile 2
     - entry 1 of VC 1 of the express west input keeps VC 1 for express east
     - ``routes``, bursts behind each link. In the old queue the one flow of
       that pair reached entry 1 only as the first flit, which is loaded into
       the head registers on arrival and never read from its entry. Now the
       flit from 5 to 4 leaves express east on VC 1.

Four survive on the segment, and the reasons why no run of the segment bench
shows them follow. Mutants 10, 13 and 18 keep the numbers of the release 1.2
draw, and mutant 28 is the one numbered 24 and then 26 in earlier draws.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Why no run of the segment bench shows it
   * - 10
     - the idle term of express stage 5 ignores its eastbound flit
     - Redundant with the tiles' own idle, in every state that the segment can
       reach. A flit in the stage in cycle t was in the sending tile's output
       register in cycle t-1, and a credit in the stage was still missing from
       the count of the tile that it is owed to. That tile's registered
       ``status_idle`` is therefore 0 in cycle t, and its slice flag is 0 in
       the same cycle as the stage's. The sender counts the link as home with
       something in the stage only once the far tile is held, and a held tile
       takes the stage out of IDLE anyway. By the end of the quiet window that
       follows its release, the stage has long been empty. No STATUS read or
       write guard can differ. The command's proof cuts the tiles out,
       so it cannot see this.
   * - 13
     - slice 6 treats router 5 as held, so express stage 6 never counts
     - The same redundancy as mutant 10, for both directions of stage 6.
   * - 18
     - the first stage of the STATUS.IDLE synchronizer is not set by the
       ``pclk`` reset
     - The ``pclk`` reset synchronizer keeps the APB slave in reset for two
       more ``pclk`` edges after ``presetn`` rises, and by then both stages
       hold the synchronized value of the ``clk`` side, so no access can see
       the difference. This is reasoned, not shown by a run.
   * - 28
     - tile 3 never grants its ring east input to its express east output
     - Bit 10 of the grant is output 2 (express east) and input 0 (ring east),
       so the flit came from router 4 and would turn back past it to router 5.
       Minimal routes never turn back. For tile 4 to send a flit west to tile 3
       and tile 3 to send it on to tile 5, router 4 would be two hops further
       from the destination than router 5, while its ring link to router 5 makes
       it at most one further. That link is out of use only when router 5 is
       marked dead, which masks the express link from tile 3 to tile 5 as well,
       because both masks come from FAULT_MAP bit 5. Tile 5 lowers the
       ``alive`` of one of the two links alone only when tile 4 or tile 3 is
       marked dead, and a held tile routes nothing. This holds for any
       advertisements from the neighbour segments, because it compares only
       tables inside the segment once they have converged, and a wrong ``src``
       moves a flit's VC, never its route. The grant is thus reachable only
       while tables change with flits in flight, which the reconfiguration
       procedure excludes, or when tables freeze on stale routes after
       overlapping resets (row N1 of the design review), where flits circle
       and the run fails anyway. The tile bench reaches it by sending flits
       back on their own side, but the segment's mutants are judged by the
       segment's benches alone.

The tile's one survivor, mutant 3, holds one entry's clock gate shut in reset,
as in release 1.2. The entry registers have no reset and an entry is always
written before it is read, so what the entry takes in reset never reaches an
output. The command's proof did not replace it, and this is reasoned, not
shown by a run.

Earlier draws left two more that are gone from this one. Mutant 17 of the
first draw kept the second stage of the STATUS.IDLE synchronizer out of the
``pclk`` reset. Its data input is the first stage, which the reset holds at
"not idle", so it takes the reset value at the first ``pclk`` edge of the reset,
and the APB slave stays in reset two edges longer. Mutant 100 took the reset
from tile 7's ejection tail flag. In reset ``local_out_valid`` is cleared at
the first edge and the crossbar offers nothing, so the flag clears at the
second edge anyway, and the top's reset pipeline holds a tile in reset for at
least two ``clk`` edges, because the synchronizer stretches a shorter ``rst_n``
pulse to two. The flag went with release 1.2's local port.

In the first draw, run ``tb-mutants`` (648 s) caught 26 of 30 and 19 of 20 on
the segment, against 26 and 17 in the whole run on top-r2, and the stream run's
counter carry caught the two counter mutants. In the release 1.2 draw the runs
``tb-mutants-1.2`` (tile -j 3 in 121 s, segment -j 4 in 723 s) caught 29 of 30
on the tile and 26 of 30 on the segment, 20 of 20 in control logic at both
levels, and the tile stayed at 29 of 30 with its two later runs
(``tb-tile-mutants``). Coverage with the release 1.2 benches
(``tb-coverage-1.2``) reached 394 of 396 lines and 110 of 111 branches on the
tile and 565 of 567 and 190 of 191 on the segment, missing only the drop
backlog's overflow.

Coverage misses one line and its branch on both levels: the drop backlog
overflowing past 15 in ``tile_control``. The segment's coverage, run again with
this plan's benches in ``tb-coverage``, is unchanged at 562 of 564 lines and 201
of 202 branches.

The benches with the relearn state (rings of 8 and 24, the three chained runs,
the tile bench's ``relearn`` pin) have been run by the sign-off command's bench
check and mutants, but not yet by its coverage and gate-level runs. The stream
run is between four and five times as long at gate level as well.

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
   * - local port against release 1.1
     - the local port's outputs equal release 1.1's in every cycle after reset,
       for every input sequence (unbounded proof by the open model checker),
       data compared while its valid is 1; the allocator's room and wanted
       rules that the proof assumes are proved on the tile
     - passes (152 s); fails on ``eject_room`` one cycle late
   * - local pins
     - every local input pin of the routed tile reaches its registers through
       its port buffer and at most one cell
     - fails on release 1.1 (113 of 128 data pins, 13 of 16 side pins,
       ``local_in_valid`` three cells deep, ``local_out_ready`` seven); fails on
       a planted extra buffer
   * - configuration crossing (crossing bench)
     - 480 cuts of a handshake by ``rst_n``: the response words stay stable
       until the request falls, and each outcome is one that the
       specification allows
     - passes (COUNTER reads 45 OKAY with the count before the reset and 75
       PSLVERR, writes 90 and 150, fetches 45 with the values in use and 75
       with the reset values); fails on release 1.2's RTL (375 changes of the
       response, such as 00C400CB to 00020009 with refused 0 to 1, 3.7 ns after
       the answer) and on its case, which is kept beside the bench in ``tb/``
   * - flow slack and router gate
     - negative slack and router violations of each flow stage, against the
       pending list
     - passes with the rows that the pending list holds (CI); fails on an
       unlisted negative slack
