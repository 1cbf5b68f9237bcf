==================================
fernie-rtr interface specification
==================================

A segment (``fernie_rtr``) is seen through six link ports at its east and west
edges, eight local ports toward the cores, an APB4 slave and the test ports. A
router tile (``fernie_tile``) has four link ports, one local port, straps,
configuration and status. Both levels use the same link bundle and the same
local port. Names and constants are those of the package ``fernie_pkg``.

Every statement holds at the package's BUFFER_DEPTH, which is 5. Where it
depends on the depth, the depth is named as ``D``.

Constants and flit format
=========================

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - BUFFER_DEPTH
     - 5
     - buffer entries per VC at every input port
   * - QUIET_CYCLES
     - 8
     - cycles that ``alive`` stays low after a tile's internal reset ends
   * - ADV_PERIOD
     - 4
     - cycles between two advertisements on one link
   * - STABLE_CYCLES
     - 4096
     - cycles without a table change before the routes are stable
   * - INJECT_ENTRIES, EJECT_ENTRIES
     - 2, 2
     - entries of the injection register and the ejection queue
   * - hops 63
     -
     - the destination is unreachable

A flit is one packet: ``data[127:0]`` and ``side[15:0]``, carried unchanged from
the source core to the destination core. The sideband holds ``dest`` in
``side[5:0]``, ``src`` in ``side[11:6]`` and four user bits in ``side[15:12]``.

The router id of tile ``k`` is ``(SEGMENT_BASE + k) mod 64``. Software must keep
every id of the ring between 0 and RING_LAST_ID.

Ports of the segment (``fernie_rtr``)
=====================================

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 740.7 ps
   * - ``rst_n``
     - in
     - 1
     - reset of the ``clk`` side, active low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - reset of the ``pclk`` side, active low, asynchronous assertion
   * - ``scan_clk``
     - in
     - 1
     - shift clock, 10 ns
   * - ``scan_mode``
     - in
     - 1
     - 1 selects ``scan_clk`` for both trees and holds every reset inactive.
       What a reset asserted while ``scan_mode`` is 1 does when ``scan_mode``
       falls is free, so reset both domains after shift mode.
   * - ``scan_en``
     - in
     - 1
     - 1 shifts the chains
   * - ``scan_in``, ``scan_out``
     - in, out
     - 52
     - bits 6k to 6k+5 are tile k's chains, bits 48 to 50 the top's ``clk``
       chains, bit 51 the top's ``pclk`` chain

.. list-table:: APB4 (``pclk``)
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``apb_paddr``
     - in
     - 12
     - byte address of a 32-bit word, bits 1 and 0 must be 0
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB4 control
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - byte strobes of a write
   * - ``apb_pprot``
     - in
     - 3
     - ignored
   * - ``apb_prdata``
     - out
     - 32
     - read data, meaningful in the completing cycle of a read
   * - ``apb_pready``
     - out
     - 1
     - completes the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - error, meaningful in the completing cycle

Each link port ``<prefix>`` has these signals. ``<prefix>_out_*`` is the link
that the segment sends on and ``<prefix>_in_*`` the link that it receives on.

.. list-table:: Link bundle
   :header-rows: 1
   :widths: 30 10 10 10 40

   * - Signal
     - ``_out_``
     - ``_in_``
     - Width
     - Meaning
   * - ``valid``
     - out
     - in
     - 1
     - a flit is on the link this cycle
   * - ``vc``
     - out
     - in
     - 1
     - its virtual channel
   * - ``data``
     - out
     - in
     - 128
     - payload
   * - ``side``
     - out
     - in
     - 16
     - ``dest``, ``src``, user bits
   * - ``adv``
     - out
     - in
     - 13
     - advertisement ``{valid, index[5:0], hops[5:0]}``
   * - ``alive``
     - out
     - in
     - 1
     - the sender is out of reset and its quiet window
   * - ``credit``
     - in
     - out
     - 2
     - one credit for VC 0 (bit 0) or VC 1 (bit 1)
   * - ``receiver_alive``
     - in
     - out
     - 1
     - the receiver is out of reset and its quiet window

.. list-table:: Link ports of the segment
   :header-rows: 1
   :widths: 18 30 24 28

   * - Prefix
     - Link
     - Inside this segment
     - Abuts
   * - ``west_ring``
     - tile 0 and router base - 1
     - ``u_tile0`` ring west, no stage
     - west segment's ``east_ring``
   * - ``west_express0``
     - tile 0 and router base - 2
     - ``u_tile0`` express west, no stage (the stage is in the west segment)
     - west segment's ``east_express6``
   * - ``west_express1``
     - tile 1 and router base - 1
     - ``u_tile1`` express west through the stage over tile 0
     - west segment's ``east_express7``
   * - ``east_ring``
     - tile 7 and router base + 8
     - ``u_tile7`` ring east, no stage
     - east segment's ``west_ring``
   * - ``east_express6``
     - tile 6 and router base + 8
     - ``u_tile6`` express east through the stage over tile 7
     - east segment's ``west_express0``
   * - ``east_express7``
     - tile 7 and router base + 9
     - ``u_tile7`` express east, no stage (the stage is in the east segment)
     - east segment's ``west_express1``

.. list-table:: Wait ports of the segment
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``east_wait_out``
     - out
     - 3
     - wait distance sent to the east segment, which meets its ``west_wait_in``
   * - ``east_wait_in``
     - in
     - 3
     - wait distance from the east segment's ``west_wait_out``
   * - ``west_wait_out``
     - out
     - 3
     - wait distance sent to the west segment, which meets its ``east_wait_in``
   * - ``west_wait_in``
     - in
     - 3
     - wait distance from the west segment's ``east_wait_out``

Every ``_out_`` signal of the forward bundle and every ``_in_credit`` and
``_in_receiver_alive`` comes straight from a flop, in a tile or in a stage.
Both ``_wait_out`` ports come straight from a flop of the top, and both
``_wait_in`` ports go straight into one.

.. list-table:: Local port ``local<k>_`` (k = 0 to 7, tile k)
   :header-rows: 1
   :widths: 30 8 8 54

   * - Signal
     - Dir
     - Width
     - Meaning
   * - ``local<k>_in_valid``
     - in
     - 1
     - the core offers a flit
   * - ``local<k>_in_ready``
     - out
     - 1
     - the tile takes it, registered
   * - ``local<k>_in_data``, ``local<k>_in_side``
     - in
     - 128, 16
     - the offered flit
   * - ``local<k>_out_valid``
     - out
     - 1
     - the ejection queue holds a flit, registered
   * - ``local<k>_out_ready``
     - in
     - 1
     - the core takes it
   * - ``local<k>_out_data``, ``local<k>_out_side``
     - out
     - 128, 16
     - the head of the ejection queue, from flops

Ports of the tile (``fernie_tile``)
===================================

The tile has link ports ``ring_east``, ``ring_west``, ``express_east`` and
``express_west`` with the bundle above (port numbers 0 to 3), and the local port
as ``local_in_*`` and ``local_out_*`` (port number 4).

.. list-table:: Clock, straps, configuration and status
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - ``clk``, or ``scan_clk`` in shift mode
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's reset pipeline, active low
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 6, 6
     - scan
   * - ``tile_index``
     - in
     - 3
     - strap, ``k`` for ``u_tile<k>``
   * - ``segment_base``, ``ring_last_id``
     - in
     - 6, 6
     - from SEGMENT_BASE and RING_LAST_ID
   * - ``dead_mask``
     - in
     - 4
     - bit p: the router at the far end of link port p is marked dead
   * - ``inject_enable``
     - in
     - 1
     - CONTROL.INJECT_ENABLE, held at 0 while the segment waits (see Segment
       links)
   * - ``relearn``
     - in
     - 1
     - 1 in the segment's relearn state and while the segment waits. The
       table follows advertisements while it is 1
   * - ``status_idle``
     - out
     - 1
     - the tile is idle (see below)
   * - ``status_routes_stable``
     - out
     - 1
     - the routes are stable
   * - ``event_flit``
     - out
     - 5
     - bit p pulses once for each flit that leaves through output port p
   * - ``event_drop``
     - out
     - 1
     - pulses once for each flit dropped as unreachable

The top drives ``dead_mask`` from FAULT_MAP:

.. list-table::
   :header-rows: 1

   * - Bit
     - Link port
     - Far router
     - FAULT_MAP bit
   * - 0
     - ring east
     - tile k+1
     - k+1, or 10 for k = 7
   * - 1
     - ring west
     - tile k-1
     - k-1, or 9 for k = 0
   * - 2
     - express east
     - tile k+2
     - k+2, or 10 for k = 6 and 11 for k = 7
   * - 3
     - express west
     - tile k-2
     - k-2, or 9 for k = 1 and 8 for k = 0

``status_idle`` is 1 while the tile is in reset or in its quiet window.
Otherwise it is 1 when every input buffer, the injection register, the ejection
queue and every output register is empty, and every link's credit count is at
``D``. A link whose ``receiver_alive`` is low or that is masked dead counts as
home, and so does a link whose credit counts have stayed at zero since they were
last held at zero (see Sender). Its receiver has not armed, so no flit of the
tile is on that link. A receiver held unarmed by its relearn state thus leaves
the tile idle. ``status_idle`` comes from a flop and shows the state at the end
of the cycle before.

``event_flit[p]`` is high for one cycle in the cycle in which the flit is on
link p, or for the local port in the cycle after it is written into the ejection
queue. ``event_drop`` is high for one cycle per dropped flit. When several flits
are dropped in one cycle, their pulses follow in later cycles, and up to 15
drops can wait. Drops beyond that backlog are not counted, which can only happen
under sustained drops on several ports at once (a misconfigured ring).

Link protocol
=============

A flit is transferred in every cycle in which ``valid`` is 1. There is no
handshake on the forward bundle. When ``valid`` is 0, ``vc``, ``data`` and
``side`` carry no meaning and may be unknown in simulation. Likewise
``adv[11:0]`` carries no meaning while ``adv[12]`` is 0.

A sender may put a flit on VC ``v`` only when its credit count for ``v`` is
above zero, and every flit uses one credit. A receiver returns one credit per
freed slot, at most one per VC per cycle. An arrival at a full buffer is a
protocol error. The assertions catch it, and its outcome is not specified.

``alive`` in both directions
----------------------------

Each tile drives every ``alive`` it owns (the forward ``alive`` of its four
outputs and the ``receiver_alive`` of its four inputs) low during its internal
reset and for QUIET_CYCLES cycles after the reset ends, and high after that. A
tile held in reset as dead keeps them low. Both ``alive`` outputs of a link port
are also low while ``dead_mask`` marks that port, and rise QUIET_CYCLES cycles
after the mark clears (see Dead neighbours). An express stage passes ``alive`` and
the credit bits with one cycle of delay, like the flit, and resets them to 0.

An input port drops every arrival while the ``receiver_alive`` that it drives is
low. The drop is not counted.

Sender
------

The sender keeps one credit count per VC and output link. The count is zero, and
held at zero, while any of these holds:

* the ``alive`` that it drives on that link is low
* ``receiver_alive`` on that link is low
* the link is masked dead

Otherwise the count adds the credit bits and subtracts the flits sent. A credit
that arrives in a cycle is counted at the end of that cycle and can be used by
the allocation of the next cycle. A credit and a flit in the same cycle are both
counted. The count never exceeds ``D``.

Receiver and owed credits
-------------------------

The receiver keeps an owed count per VC and input link.

* While the ``receiver_alive`` that it drives on that link or the sender's
  ``alive`` (the ``_in_alive`` input) is low, it pays nothing and the owed count
  is 0.
* In the first cycle in which the ``receiver_alive`` that it drives on that
  link and the sender's ``alive`` are 1 and its table is frozen (see
  Advertisements), the owed count is set to the free slots of that VC, which is
  ``D`` minus the occupancy at the end of that cycle, so a flit that leaves in
  the arming cycle is counted as free. This arms the link. Only arming needs the
  frozen table. The link stays armed until the ``receiver_alive`` that it drives
  or the sender's ``alive`` falls or the port is masked dead. A later thaw or
  table clear after a configuration write does not arm it again, because the
  sender's count already holds those credits.
* After that, each flit that leaves the buffer (or is dropped as unreachable)
  adds one to the owed count.
* At the end of every cycle in which the owed count, with that cycle's
  departure added, is above zero, the credit register of that VC is set and the
  owed count goes down by one. The credit bit is on the wire in the next cycle.

A departure in cycle 2 thus shows as a credit in cycle 3, and the neighbour loop
stays four cycles. Initial and returned credits never meet on one wire at any
depth, and a sender that resets alone gets exactly the free slots and never a
credit twice.

No flit is sent into a tile whose ``alive`` is low, and a count never survives a
reset on either side.

Dead neighbours
---------------

When ``dead_mask[p]`` is 1, the tile sends nothing on link p (``valid`` 0,
``adv`` valid 0), returns no credits on it and ignores all its inputs
(``valid``, ``adv``, credits and ``alive``). Both its ``alive`` outputs on that
port are low. They fall at the first ``clk`` edge after ``dead_mask[p]`` rises
and rise at the QUIET_CYCLES-th edge after it falls. The far router sees this as
its link going down, so its table entries through that link go to 63 unless its
table is frozen. Traffic then takes the other link kind, because the far router
never offers a route.

The fault maps of two abutting segments can disagree about a router beyond the
edge. A live router that the other side marks dead then sees that side's
``alive`` low and pays it no credits, so no credit is lost when the mark is
cleared. With ``alive`` following the tile alone, the live router would arm and
pay credits that the masked side drops, and the link would stay without credits
for good (found by the link model, see the model-check notes).

Advertisements
--------------

``adv`` is ``{valid, index, hops}`` in bits 12, 11 to 6 and 5 to 0. On each link
output not masked dead, a tile sends one valid advertisement every ADV_PERIOD
cycles, and ``adv`` valid is 0 in the other cycles. The index is shared by the
tile's links and steps every ADV_PERIOD cycles, masked or not. It counts modulo
64 from 0 after reset, and ``hops`` is the table's value for that index at the
time (0 for the tile's own id). Which cycle of the period carries it is free.
``adv`` valid is 0 during the tile's internal reset and on masked links. Between ``rst_n`` falling and that reset the masks are already
clear, and an advertisement then comes with ``alive`` low. A tile advertises
whatever the link's ``alive`` shows, its quiet window included.

The table holds one entry per id: ``hops`` (63 is unreachable) and the output
port. The tile's own entry is always 0 hops to the local port. An advertisement
of ``h`` hops received on link port ``p`` offers ``min(h + 1, 63)`` through
``p``. The entry takes the offer if it is smaller than the entry's hops, or if
the entry's port is already ``p``, so a route can also get worse. An
advertisement is ignored when the link is masked dead or the sender's ``alive``
is low.

* Clear: in reset, and whenever the tile's ``dead_mask``, ``segment_base`` or
  ``ring_last_id`` changes, every entry except the own one goes to 63.
* Link down: when the sender's ``alive`` on link port ``p`` falls, every entry
  that uses ``p`` goes to 63 at once.
* Freeze: while ``status_routes_stable`` is 1 and the tile's registered copy of
  ``relearn`` is 0, the table is frozen and neither advertisements nor a falling
  ``alive`` change it. Flits then wait for the link's ``alive`` and credits. A
  flit's output port is fixed at its lookup, so a table that changed under
  buffered flits could route them around a cycle of buffers while a count to
  infinity runs, for example when a segment resets during a drain.
* Routes stable: ``status_routes_stable`` rises when the table has not changed
  for STABLE_CYCLES cycles. A change, a clear or a reset clears it. While the
  table is frozen it stays 1.

A tile that leaves reset relearns its table from its neighbours' frozen tables,
and it takes no local flits until its own routes are stable and arms its links
only once its table is frozen.

Segment links
-------------

The top drives ``relearn`` and ``inject_enable`` of all eight tiles alike.
While the segment waits, ``relearn`` is 1 and ``inject_enable`` is 0, and
otherwise they follow the relearn state and INJECT_ENABLE.

* A link counts unless its port is masked dead or its tile is marked dead, and
  it is up when the ``alive`` at the tile's input is 1. These flags pass a
  register under each tile.
* The east edge holds ring east of tile 7 and express east of tiles 6 and 7,
  the west edge ring west of tile 0 and express west of tiles 0 and 1. An edge
  is down when it has a counted link and every counted link across it is down.
* A segment that waits while one of its edges is down sends a wait distance of
  1 at both edges. One that waits with no edge down sends d + 1 at its east
  edge while its west input reads d from 1 to 6, and d + 1 at its west edge
  while its east input reads d from 1 to 6. Otherwise, and always while it does
  not wait or is in reset, it sends 0. An output follows the inputs four
  cycles later, and the segment's own wait and edges three cycles later.
* The wait is heard two cycles after either wait input reads 1 to 7.
* The wait starts with the ``clk`` reset, holds through the relearn state, and
  starts again in any cycle in which an edge is down or the wait is heard while
  a tile not marked dead has ``status_routes_stable`` 0.
* Outside the relearn state it ends in the first cycle in which no edge is
  down, the wait is not heard, for STABLE_CYCLES cycles no counted link has come
  up and the wait has not been heard, and every tile not marked dead has stable
  routes. The tables then freeze and the links arm.

While an edge is down, the neighbour segment beyond it is absent. A table that
settled then would take its routes to that segment's routers from the other
neighbour's frozen table, and those routes lead back through this segment, so
flits for those routers would circle for good. The wait lets the tables hear the
returning segment for STABLE_CYCLES before they freeze. A link that stays down
while another link of its edge is up, such as one that the far segment masks
dead, does not hold the segment, because the tables still hear that neighbour.
Once the tables have frozen, a falling link changes nothing, so a neighbour's
reset alone leaves a running segment as it is.

A neighbour that waits for a segment beyond it does not yet advertise that
segment's routers, so a table that settled meanwhile would again take its routes
to them from the other neighbour's frozen table. The wait distance carries the
wait from segment to segment along every segment that waits, so no segment of
the ring freezes while any segment is absent that a waiting segment borders. A
frozen segment neither heeds nor passes it on, because its routes were learned
before the absence and stay valid. Each segment adds 1 and drops 7, so once
the segment that sent 1 has both edges up again, every distance that it started
dies out within seven segments, which covers a ring of eight, and two waiting
segments cannot hold each other.

While the segment waits, no local flit is taken, no link arms, and outside the
relearn state STATUS.ROUTES_STABLE reads 0. A neighbour segment in reset, or
held at its reset values after overlapping resets, thus keeps a segment that
relearns meanwhile waiting until the neighbour's tiles are released. So does a
router beyond an edge that does not run while the map marks it live and marks
every other router across that edge dead. In a ring of two segments, a segment
that relearns while the other is absent waits for it at both edges.

Local port
==========

A transfer takes place on a rising edge of ``clk`` at which ``valid`` and
``ready`` are both 1, in either direction. ``valid`` may rise and fall in any
cycle, and only a cycle with both high transfers.

Injection
---------

An accepted flit goes into the two-entry injection register. In the next cycle
its route is looked up and it is written into the local input's VC buffer, and
from then on it is switched like any other flit. ``local_in_ready`` is a flop. It
is 1 in a cycle when, at the end of the previous cycle, all of these held:

* the tile is out of reset and out of its quiet window
* ``status_routes_stable`` is 1
* the tile's registered copy of ``inject_enable`` is 1, which is the value of
  ``inject_enable`` one cycle earlier, because the tile registers its
  configuration inputs
* the injection register would hold fewer than 2 entries in the next cycle

``local_in_ready`` thus follows ``inject_enable`` two cycles later, on the rise
and on the fall. A flit already in the injection register, or accepted in those
two cycles, still proceeds when ``inject_enable`` falls. ``local_in_ready`` does not depend on ``local_in_valid`` in the same
cycle, and no combinational path runs from ``local_in_valid`` beyond the first
flop. The core must set ``src`` to its router id. The router does not check or
rewrite it, and a wrong ``src`` voids the deadlock rule below. Flits enter the
local input's VC buffers in the order accepted, so a flit whose buffer is full
holds back the next, on either VC.

Ejection
--------

``local_out_valid``, ``local_out_data`` and ``local_out_side`` come from the
head of the two-entry ejection queue. The allocator grants the local output only
when the queue had room at the start of the cycle. No combinational path runs
from ``local_out_ready`` beyond the first flop. The core must take ejected flits
without waiting on its own injection.

Latency
-------

With no contention and every ``ready`` high, a flit accepted at the local pins
at edge ``t`` shows ``local_out_valid`` at its destination in the cycle after
edge ``t + n``:

.. list-table::
   :header-rows: 1

   * - Path
     - n
   * - same tile (``dest`` is the own id)
     - 2
   * - one ring hop
     - 4
   * - one express hop
     - 5
   * - each further ring hop
     - + 2
   * - each further express hop
     - + 3

Routing, virtual channels and drops
===================================

A flit leaves through the output port that the table names for ``dest`` at its
lookup. The crossbar connects every input to every output, the own local port
included.

The output VC on a link follows the dateline rule. Let ``N`` be RING_LAST_ID + 1,
``self`` the router id and ``hop`` 1 for a ring link and 2 for an express link.

.. list-table::
   :header-rows: 1

   * - Output
     - Far end
     - The flit wraps when
     - VC of a wrapping flit
   * - ring east, express east
     - ``far = (self + hop) mod N``
     - ``dest < src``
     - 1 if ``far <= dest``, else 0
   * - ring west, express west
     - ``far = (self - hop) mod N``
     - ``dest > src``
     - 1 if ``far >= dest``, else 0

A flit that does not wrap travels on VC ``src[0] ^ dest[0]``. The local output
has no VC.

A flit whose table entry shows 63 hops at its lookup is dropped at that router,
on a link input or at injection. It never leaves the tile, it counts once in
that tile's drop counter. It is written into its VC buffer like any flit and
discarded when it reaches the head of that VC, where its slot is freed and, on a
link, its credit is owed as for a flit that leaves. A dropped flit behind a
blocked head therefore waits with it.

Flits of one source to one destination take one path and one VC sequence while
the tables are frozen, so they arrive in order. Two flits from different inputs
for one output, or from both VCs of one input, leave in an order that is free.
The separable allocator uses round robin at both stages. Each input picks one of
its requesting VCs with its own pointer. Each output picks one input with one of
three pointers, chosen by which of its VCs hold a credit at the start of the
cycle: VC 0 only, VC 1 only, or both (the local output uses the last while the
ejection queue has room). A pointer moves past the winner only on a grant, and
only the pointer in use moves. A VC's request is set in a cycle when its head
flit has a route and the output VC of that route has a credit. A request that
its input picks in every cycle in which it is set is granted within nine of
those cycles, so an input that keeps requesting an output is granted within that
output's next nine grants. When both VCs of an input request at once, every
request is granted within 54 of the cycles in which it is set. Both bounds hold
for any pattern of downstream credits. A single pointer per output would not
bound the wait of one VC when the two VCs' credits alternate (found by the
allocator model). The bounds of nine and 54 are derived by hand for five
inputs; the model checks the rule at two inputs and one output.

APB4 registers
==============

The slave follows APB4 on ``pclk``, 32 bits wide. An access is a setup cycle
and one or more access cycles, and it completes in the access cycle with
``apb_pready`` 1. ``apb_pslverr`` is valid only in that cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 18 8 14 42

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x46520001
     -
   * - 0x004
     - CONTROL
     - RW
     - 0
     - [0] INJECT_ENABLE
   * - 0x008
     - FAULT_MAP
     - RW
     - 0
     - [7:0] tiles 0 to 7, [8] router base - 2, [9] base - 1, [10] base + 8,
       [11] base + 9
   * - 0x00C
     - SEGMENT_BASE
     - RW
     - 0
     - [5:0]
   * - 0x010
     - RING_LAST_ID
     - RW
     - 63
     - [5:0], highest id of the row ring
   * - 0x014
     - STATUS
     - RO
     - 0x05 in reset
     - [0] IDLE, [1] ROUTES_STABLE, [2] CLK_RESET, [3] MAP_LOADED,
       [4] INJECT_ENABLED
   * - 0x100 + 4 (6t + n)
     - COUNTER t n
     - RO
     - 0
     - tile t (0 to 7), n = 0 to 4 output port, 5 drops

Every other offset from 0x018 to 0x0FC and from 0x1C0 to 0xFFC is unmapped.
Bits outside a field read 0 and ignore writes.

STATUS shows the ``clk`` side through synchronizers:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - 1 when
   * - 0
     - IDLE
     - every tile's ``status_idle`` is 1 (a held tile is idle)
   * - 1
     - ROUTES_STABLE
     - MAP_LOADED is 1, every tile not held in reset has stable routes, and
       the segment does not wait, which is not required in the relearn state
       (see Segment links)
   * - 2
     - CLK_RESET
     - the ``clk`` side is in reset
   * - 3
     - MAP_LOADED
     - a FAULT_MAP write has been accepted since power-up (kept through a reset
       of either domain alone, see Resets)
   * - 4
     - INJECT_ENABLED
     - the ``clk`` side's copy of INJECT_ENABLE is 1

STATUS never shows a state older than a completed write. After an accepted
write of CONTROL, INJECT_ENABLED shows the written value. After an accepted
write of FAULT_MAP, SEGMENT_BASE or RING_LAST_ID that changes a value,
ROUTES_STABLE reads 0 until the routes are stable again. IDLE and ROUTES_STABLE
pass a register under each tile and one on the ``clk`` side of the
synchronizer. ROUTES_STABLE falls there five ``clk`` cycles after the ``clk``
side takes a changing write, and the next STATUS read samples it at least three
``pclk`` cycles after that take, so the rule holds while five ``clk`` periods
are shorter than three ``pclk`` periods. An express stage with either end held
in reset or marked dead is left out of IDLE, because its flits are dropped on
arrival.

Reads and writes
----------------

* ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` come from flops, so every
  access has at least one wait state. ID, STATUS and RW registers are read with
  exactly one. An RW register reads the ``pclk`` copy, which equals the value in use on the ``clk`` side once a
  write has completed.
* A write to an RW register is moved to the ``clk`` side and completes when the
  ``clk`` side acknowledges it. Byte lanes whose ``apb_pstrb`` bit is 0 keep
  their value. A write with every strobe at 0 is still a write: it is checked,
  handshaked and acknowledged, and it changes nothing.
* A COUNTER read completes when the snapshot has crossed to ``pclk``.
* A write to ID, STATUS or a COUNTER is ignored and completes after one wait
  state with no error.
* With ``clk`` at its nominal frequency, the ``clk`` side out of reset and no
  fetch running (see Resets), every access completes by its 16th access cycle.

A FAULT_MAP write that is accepted sets MAP_LOADED, whatever its strobes and
value. MAP_LOADED releases every tile whose FAULT_MAP bit is 0 from reset. A
tile whose bit is set stays held.

An accepted write of FAULT_MAP, SEGMENT_BASE or RING_LAST_ID also sets the
segment's relearn state, whether or not it changes a value, and the next
accepted CONTROL write that writes byte lane 0 clears it. While it is set the tiles' tables follow
advertisements (tile port ``relearn``). It is kept with the configuration in
both copies, like MAP_LOADED, and no register shows it. Every segment's tables
must follow a change of the fault map, so software writes FAULT_MAP in every
segment of the ring, and freezes every segment before it enables any
(integration notes, Reset and power-up).

.. list-table:: Errors (``apb_pslverr`` 1, nothing changes)
   :header-rows: 1
   :widths: 55 45

   * - Case
     - Wait states
   * - unmapped offset, or address bits [1:0] not 0, read or write
     - one
   * - write of FAULT_MAP, SEGMENT_BASE or RING_LAST_ID that reaches the ``clk``
       side while its INJECT_ENABLE is 1 or its registered idle flag is 0
     - the handshake
   * - write of an RW register or read of a COUNTER while the ``clk`` side is in
       reset or has not yet fetched its configuration after a reset, as seen
       through the synchronizer
     - one
   * - write of an RW register or read of a COUNTER whose handshake is cut by a
       ``clk`` reset before the ``clk`` side has answered it
     - as far as the cut

The guard is judged on the ``clk`` side when the write arrives there, against
the ``clk`` side's own INJECT_ENABLE and idle flag, so a FAULT_MAP write that
follows a completed write clearing INJECT_ENABLE is judged on the new value.
While every tile is held in reset, idle is 1, so the first FAULT_MAP write after
power-up is accepted while INJECT_ENABLE is 0. The idle flag that the guard
reads is three ``clk`` cycles behind the tiles. This never lets a write through while a flit of the segment is
in flight, because injection has stopped long before a guarded write can arrive
and a flit keeps its sender's credits away from home until it has left the next
buffer. Flits and credits from a neighbouring segment are seen only once they
arrive. STATUS.CLK_RESET reads 1 from the start of a ``clk``
reset until the configuration has been fetched again after it. ROUTES_STABLE
leaves out tiles marked dead, which stay in reset.

Counters
--------

Each tile has six 32-bit counters on ``clk``. Counter ``n`` (0 to 4) counts the
flits that leave through output port ``n`` of tile ``t``: loads of a link's
output register, or writes into the ejection queue. Counter 5 counts the flits
dropped as unreachable. Counters wrap at 2^32, are cleared only by the ``clk``
side's reset and keep counting while ``pclk`` is in reset. A flit counts within
3 ``clk`` cycles of its ``event_flit`` pulse.

A COUNTER read takes a snapshot of one counter on ``clk``. It returns the
counter's value at the end of the ``clk`` cycle before the snapshot, so an
increment in the snapshot cycle shows in the next read. Counters are exact once
the segment is idle.

Resets
======

A reset of one domain never changes the state of the other domain.

Reset of ``clk`` alone (``rst_n``)
----------------------------------

* Every tile, express stage, counter and the ``clk`` copy of the configuration
  (MAP_LOADED included) is reset, so every tile is held.
* The top's ``clk`` side (express stages, counters, status flags and the
  ``clk`` side of the crossing) leaves reset four ``clk`` cycles after the
  synchronizer, when every tile has entered its own reset. A pulse of any
  length thus leaves every counter at 0, and no link's ``alive`` rises again
  before the tiles' quiet window has ended.
* After its reset the ``clk`` side takes no request but a refresh until it has
  seen the request low, so a request that it answered before the reset is not
  answered again, and the response stays stable while the ``pclk`` side may
  still sample it. Such a request ends with the answer given before the reset.
* The tiles' internal reset starts within 4 ``clk`` cycles after ``rst_n`` falls
  and ends within 6 ``clk`` cycles after it rises. A transfer completed in
  between is taken and then lost.
* While STATUS shows CLK_RESET, an access that needs the ``clk`` side ends with
  PSLVERR. Other accesses complete normally.
* After the reset the ``clk`` side fetches the configuration from the ``pclk``
  copy. An access that needs the ``clk`` side ends with PSLVERR while STATUS
  shows CLK_RESET 1. One that starts in the few cycles in which CLK_RESET has
  not yet fallen at the synchronizer's output but the fetch is still running
  waits (``apb_pready`` 0) until the fetch is done. No bound on the fetch time is
  given beyond the handshake: two ``clk`` and two ``pclk`` synchronizer stages
  each way.
* Every tile stays held until the fetch is done. The fetched MAP_LOADED and
  FAULT_MAP then release every tile that is not marked dead, the tables relearn
  from the neighbours' frozen tables, and each tile raises ``local<k>_in_ready``
  once the tables have frozen (see Segment links) and the fetched
  INJECT_ENABLE is 1. No software action is needed. Before the first FAULT_MAP write since power-up, MAP_LOADED
  is 0 in the ``pclk`` copy too, and the tiles stay held.

Reset of ``pclk`` alone (``presetn``)
-------------------------------------

* The APB registers, the ``pclk`` side of the synchronizers and the guard are
  reset. Traffic, tables and counters on ``clk`` go on unchanged.
* While ``presetn`` is low and until the synchronizer releases it,
  ``apb_pready`` is 0 and no transfer is taken.
* After it, the ``pclk`` side fetches the configuration back from the ``clk``
  side before it completes any access, holding ``apb_pready`` low meanwhile. The
  registers then read the values in use. If the ``clk`` side is in reset when
  ``presetn`` ends, no fetch runs and accesses complete as in the column ``clk``
  in reset.

Reads during resets
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Register
     - ``clk`` in reset
     - ``presetn`` active
     - fetch after ``presetn``
   * - ID
     - 0x46520001
     - no transfer
     - wait states
   * - RW registers
     - the ``pclk`` copy
     - no transfer
     - wait states, then the values in use
   * - STATUS
     - IDLE 1, CLK_RESET 1, the other bits 0
     - no transfer
     - wait states
   * - COUNTER
     - PSLVERR
     - no transfer
     - wait states

STATUS thus reads 0x05 from the start of a ``clk`` reset until the fetch that
follows it is done, because CLK_RESET stays 1 until then. After the fetch it shows the
fetched MAP_LOADED and INJECT_ENABLE, and ROUTES_STABLE rises once the released
tiles have relearned their routes. Before the first FAULT_MAP write since
power-up it reads 0x01, or 0x11 when INJECT_ENABLE has been set.

Overlapping resets
------------------

When the two resets overlap, or one starts before the fetch that follows the
other has finished, both sides end with one configuration: the reset values, or
the values in use if the fetch was answered before the second reset began. Which
one is free, and the two sides never disagree.

What is lost
------------

A ``clk`` reset of a segment, or the hold of a tile that the fault map marks
dead, loses every flit buffered in the tiles concerned: input buffers, injection
register, ejection queue and output registers. A segment reset also loses the
flits in its express stages. Flits in flight toward a tile in reset, or that
arrive in its quiet window, are dropped without being counted. A neighbour keeps
the flits that wait for the link's ``alive`` and credits, and sends them once the
link is armed again. A flit that the core offers while ``local_in_ready`` is 0 is
not taken and not lost.

No port takes a transfer while the logic behind it is in reset:
``local<k>_in_ready`` is 0, ``local<k>_out_valid`` is 0, link inputs drop
arrivals and pay no credits, and the APB slave does not complete while
``presetn`` is active.

The control outputs of both levels (every output except ``*_vc``, ``*_data``,
``*_side``, ``*_adv[11:0]`` and ``scan_out``) are 0 or known from the first cycle
of reset. The excepted payload bits carry no meaning while their valid bit is 0
and may be unknown then. In
shift mode the functional ports carry no meaning.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - two inputs request one output in one cycle
     - one is granted by round robin. The order between inputs is free, and
       each input VC keeps its own order.
   * - both VCs of one input are ready
     - one is chosen by round robin. The order between VCs is free.
   * - a credit arrives and a flit leaves on one VC in one cycle
     - both are counted.
   * - a departure and an owed payment in one cycle
     - both are counted, as given by the owed rule.
   * - arming and a departure in one cycle
     - owed is set to the free slots after the departure, which is not added
       again.
   * - concurrent advertisements for one table entry on several ports
     - they are applied in a free order. The entry can differ for one sweep,
       but it settles at the same hop count. Among ports with equal offers,
       the one kept is free.
   * - an advertisement and a falling ``alive`` on one port
     - the falling ``alive`` wins and the advertisement is ignored.
   * - an advertisement and a clear
     - the clear wins.
   * - a flit is accepted in the cycle in which ``inject_enable`` falls or in
       the next one
     - the flit is delivered.
   * - a COUNTER read and an increment of that counter
     - the read returns the value before the snapshot cycle's increment.
   * - a COUNTER snapshot and a ``clk`` reset
     - PSLVERR, or OKAY with the snapshot if the ``clk`` side took it before the
       reset. Which one is free. The counter reads 0 after the reset.
   * - a FAULT_MAP, SEGMENT_BASE or RING_LAST_ID write and traffic or an
       enabled segment
     - PSLVERR, nothing changes.
   * - a configuration write and a ``clk`` reset
     - PSLVERR and both sides keep the old value, or, if the ``clk`` side took
       the write before the reset, OKAY and both sides hold the new value. Which
       one is free.
   * - a configuration write and a ``presetn`` reset
     - the transfer is abandoned. The ``clk`` side has either applied the value
       or not, and after the fetch back both sides hold the value in use.
   * - an APB access in the first cycle after ``presetn`` rises
     - wait states until the slave is out of reset and the fetch is done, then
       the normal outcome.
   * - an APB access in the first cycle after ``rst_n`` rises
     - while STATUS shows CLK_RESET, PSLVERR for an access that needs the
       ``clk`` side, then wait states during the fetch, then the normal
       outcome. Other accesses complete normally throughout.
   * - both resets at once, or one during the fetch after the other
     - both sides end with one configuration: the reset values, or the values
       in use if the fetch was answered before the second reset began. Which one
       is free.
