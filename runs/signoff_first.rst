First whole sign-off runs
=========================

Both levels were run whole by the sign-off command on the routed databases of CI
commit c2c00cd (tile run tile-r2 and top run top-r1 rebuilt from a clean
checkout, with the top's GDS merged afterwards).

Tile
----

Every check passed or had nothing to judge except ``record``, which needs the
first ``runs/signoff.csv`` row. The verdict line was::

    SIGNOFF FAIL fernie_tile (not signed off): 26 passed; failed: record;
    not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup and hold slack
     - +5.0 ps and +2.5 ps (worst over func and shift at SS, TT and FF)
   * - clock
     - insertion 152 ps at SS, skew 18.7 ps, port skew 10.7 ps, clock slew 36.8 ps
   * - power at SS on the tile virus
     - 28.2 mW (clock 3.2, sequential 9.9, combinational 15.1, leakage 0.6)
   * - static IR drop
     - 0.69% (4.3 mV) against the tile's share of 1.2%
   * - mutants
     - 29 of 30 and 20 of 20; the survivor holds one entry's clock gate shut in reset
   * - cells
     - 23,880 synthesized against 68,000 planned, cell area 5,919 um2, die 8,617 um2
   * - DRC
     - clean on the 36 of 99 windows the deck ran; 26,805 markers in 11 rules that
       stock blocks also break are not judged

The IR figure is the tile's rail share alone. The limit at clock buffers and
clock gates (0.4% for the tile) is not judged by the command and waits for the
project's hierarchical IR script.

Top
---

Checks that passed: lock, size, design, rtl, equiv, placement, parasitics,
corners, bench, grid, macros, coverage, power, lvs, routing, ir, gatesim,
clocks, exceptions, constrained and sdc. Checks that failed:

* ``structure``: 25 APB inputs are unread (PPROT, the upper write strobes and
  data bits). They are now listed with their reason, and the check passed in a
  run of ``--only structure,crossings`` after the change.
* ``crossings``: the handshake, status and reset crossings had no entries. They
  are now listed, and the same run passed them (11 of 11).
* ``electrical``: ``port_buffers`` on the 2,990 ring and local ports that run
  straight to tile pins with no cell between, because the floorplan keeps rows
  out of the channels and the north margin.
* ``slack``: setup -14.6 ps at func SS (``local2_in_data[123]`` into tile 2),
  hold -17.6 ps at SS to -27.3 ps at shift FF (``east_ring_in_*`` into tile 7),
  the edge-link misses of top-r1.

The top's IR check passed, but it draws each tile's power spread over its pins
from the tile's Liberty, which is the averaged map that the plan warns of, so it
is an estimate until the hierarchical IR script runs.
