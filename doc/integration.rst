=================
Integration notes
=================

A fernie-rtr segment is a hard block of 900 x 110.16 um that serves the eight
cores north of it and abuts the next segments of its row ring at its east and
west edges. The chip places one row of segments per ring, configures each over
APB and marks the routers that wafer test found dead. The port behaviour is in
the interface specification, and the floorplan, budgets and sizes are in the
plan.

The segment is not signed off yet. Every figure in the plan is an estimate until
the run records in ``runs/`` replace it.

Clocking
========

``clk`` enters at the south edge. Every port budget of the segment counts from
the mean clock arrival at its port registers, not from the ``clk`` pin. The
segment's Liberty model gives the latency from the ``clk`` pin to that mean
arrival. The chip's clock tree must treat the ``clk`` pin as a sink with that
latency, so that the port registers of the segment, of the abutting segments and
of the cores' local ports are all clocked at the same edge.

* Abutting segments split their shared cycle as 300 ps outside each side, and
  the outputs of each segment reach their pins within 300 ps. A difference
  between the mean arrivals of two abutting segments is not covered by these
  budgets and must come out of the chip's own skew margin.
* The cores see the local outputs 480 ps before the next edge and must present
  the local inputs 480 ps after it, both from the same mean arrival.
* ``pclk`` and ``scan_clk`` are asynchronous to ``clk``. ``scan_clk`` is used
  only in shift mode. Neither has a phase requirement at the boundary.

Abutment
========

Two segments abut without a channel. The link pins of the east edge of one
segment sit at the same heights and on the same layers as the matching pins of
the west edge of the next, so the wires continue straight across.

.. list-table::
   :header-rows: 1

   * - East edge of segment S
     - West edge of segment S+1
     - Retiming stage
   * - ``east_ring``
     - ``west_ring``
     - none (ring link)
   * - ``east_express6``
     - ``west_express0``
     - in S, over its tile 7
   * - ``east_express7``
     - ``west_express1``
     - in S+1, over its tile 0

An express link that passes over a router outside the segment has its stage in
the neighbouring segment, so ``west_express0`` and ``east_express7`` go straight
between a tile and the pins. Every express link therefore keeps exactly one
stage, and every ring link none, across any abutment.

The bump grid continues across an abutment because the outline width is a
multiple of the 50 um pitch. The VDD columns lie 25 um inside each edge, and the
VSS columns at x = 0 and x = 900 um are shared with the neighbour. The chip must
place the segment's lower left corner on its bump grid with the VSS bumps at
(0, 0) relative to it.

The link that closes the ring, from the east edge of the last segment to the
west edge of the first, must meet the same 300 ps split and carry no register,
because a register would lengthen both credit loops. A longer closing link is
outside what this segment supports.

Identifiers and fault maps
==========================

* SEGMENT_BASE of the segment at position ``s`` in the ring is ``8 s``.
* RING_LAST_ID is the same in every segment of the ring, one less than the
  number of routers (at most 63). The dateline then lies on the closing link.
* FAULT_MAP bits 0 to 7 mark the segment's own tiles. Bits 8 to 11 mark the two
  routers beyond each edge and must agree with the neighbours' own bits 6, 7
  (west) and 0, 1 (east).
* A router marked dead is held in reset. Its core sees ``local<k>_in_ready`` at
  0 and no ejected flits, and must not rely on the ring.

Software sequences
==================

At power-up, after ``rst_n`` and ``presetn`` have been released in any order,
every tile is held until a fault map is written. For the whole ring:

#. Write SEGMENT_BASE and RING_LAST_ID in every segment.
#. Write FAULT_MAP in every segment. This releases the live tiles.
#. Wait until STATUS.ROUTES_STABLE reads 1 in every segment.
#. Set CONTROL.INJECT_ENABLE in every segment.

A change of the fault map, for example after a new defect is found, must be made
with the whole ring drained, because the other segments' tables are frozen on
the old map:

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
The plan estimates the time to stable routes, which software should allow
before it reports a fault.

Cores
=====

* A core must take ejected flits without waiting on its own injection.
* A core must put its router's id in ``src``.
* ``local<k>_in_ready`` and ``local<k>_out_valid`` come from flops, and
  ``local<k>_in_valid`` and ``local<k>_out_ready`` go no further than the first
  flop, so the core's arbiter may be unregistered.

Scan
====

The segment has 52 chains (the plan gives their lengths). Bits 6k to 6k+5 of
``scan_in`` and ``scan_out`` are tile k's chains, bits 48 to 50 the top's
``clk`` chains and bit 51 its ``pclk`` chain. For shift, set ``scan_mode`` and
``scan_en`` to 1 and run ``scan_clk`` at up to 100 MHz. The resets are held
inactive while ``scan_mode`` is 1. ``scan_in`` and ``scan_out`` have 4 ns each
side of ``scan_clk``. The chain order is fixed in layout and delivered with the
netlist.

Capture runs with ``scan_mode`` 1 and ``scan_en`` 0 on ``scan_clk``. It is not a
separately timed mode. It uses the same trees as functional mode at a slower
clock, but its hold is not analysed on its own.

Deliverables
============

``make handoff`` builds every view from a clean checkout into
``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the segment with the eight tiles merged in
   * - LEF
     - abstracts of ``fernie_tile`` and ``fernie_rtr``
   * - Liberty
     - timing models of both levels at SS, FF and TT
   * - netlist
     - Verilog of both levels after routing, with scan stitched
   * - SPEF
     - parasitics of both levels at each corner
   * - SDC
     - constraints of both levels in modes ``func`` and ``shift``
   * - IR maps
     - power-virus IR maps of both levels and the record of each hot spot
       cleared

Known limits
============

* The segment is not signed off. The open items stand in ``signoff/pending``
  with their figures.
* Only BUFFER_DEPTH 5 is built, the depth that the first synthesis chose.
  Depths 2 to 4 are accepted by the RTL but change the outline and the
  throughput (see the plan).
* Flits buffered in a segment that is reset, or in a tile marked dead, are lost,
  and so are flits that reach a tile in reset or in its quiet window.
* A fault-map change needs the whole ring drained.
* Where two ports offer a route of the same length, which one a table keeps is
  not specified, so the path of a flit can differ between runs.
* Drops wait for the drop counter when several happen in one cycle, and more
  than 255 waiting drops are not counted.
* Counters are exact only while the segment is idle.
* Capture mode is not timed on its own (see Scan).
