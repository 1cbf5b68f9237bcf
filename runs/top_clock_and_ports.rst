Top clock structure, port buffers and stale hold buffers
========================================================

The top's clk tree of run top-r2 was the stock builder with delay buffers at the
tile pins. Its registers sat at 396 to 423 ps at SS with 26 ps of skew, and the
balance step had left tiles 0, 2, 3 and 5 clocked 13 to 17 ps after the mean of
the top's registers. The ring and local ports ran straight to the tile pins,
because the margins held no rows, so 2,990 ports had no buffer and the local
inputs could not be padded for hold. Hold repair ran at the clock tree stage, and
the tree moved by up to 70 ps at the express stages before routing, so the paths
from ``west_express1_in_*`` kept 330 ps of hold buffers with +221 ps of hold left.
Runs top-c2 to top-c8 changed the clock distribution, the rows and the repair
stages, and added the ECO stage.

Clock distribution
------------------

clk leaves its mux at the middle of the south edge and runs along a mirrored trunk
of BUFx24 cells in the middle of the strip (y = 13.5 um). Each node stands midway
between the outermost taps that it serves, a hop over 120 um gets a repeater, and
the eight taps stand under the eight tile clock pins, so every tap sees the same
cells and wire lengths. The trunk cells and nets are kept from repair.

Each tap drives its tile's clock pin and the top's registers and clock gates
nearest to it. The tree builder grows a tree below each tap only, and it counts
the tile's insertion delay from the timing model at the tile pin, so the top's
registers of every slice are brought to the tile's depth below the tap. The tile
then lies within a few picoseconds of the top's mean at both corners, and the
balance step has little left to add.

The counter banks' clock gates drive their 33 registers directly. They are moved
among their registers after placement and take the strongest gate of the same
pins (ICGx5), so that the builder counts the time behind each gate. scan_clk
uses the same tree behind the mux. The pclk tree lands with it in shift mode
through a chain of buffers on the scan_clk side of the pclk mux, sized by the
clock tree stage against the mean of SS and FF.

scan_en is built the same way before the clock tree stage: a buffer at its pin,
a mirrored trunk of BUFx12f cells to one tap per tile, and one level of BUFx6f
leaves, each in the middle of up to 32 sinks of its slice.

Attempts
--------

Runs top-c2 to top-c5 were judged at the clock tree stage or at global route and
stopped there.

* top-c2 named every clock gate's own net to the builder beside the taps. The
  builder grew trees behind the gates without balancing them against the rest,
  and the gated registers came 100 ps after the others (632 against 532 ps mean
  at SS, skew 171 ps).
* top-c3 left the gates' nets out. Rows had been added in the north, east and
  west margins, and the placer had put 2,250 of the top's registers in them, far
  from their gates and taps. Registers saw clock slews up to 593 ps, and setup
  read -220 ps at the clock tree stage.
* top-c4 hid the margins from the placer under a soft blockage until the clock
  tree stage (a hard one failed legalization, because the margins' taps stand
  under it). The gates still stood at their enable logic, and the registers
  behind them saw slews up to 909 ps (skew 185 ps).
* top-c5 moved the gates among their registers. The tree was balanced (skew 41
  ps at SS, tiles +1.6 to +4.5 ps from the mean), but global routing overflowed
  at both ends::

      [WARNING GRT-1285] 652 nets must cross the edge of the area from (0.0, 30.2)
      to (2.9, 109.4) um, but at these settings the router counts 314 tracks across it
      congested gcells 3124: tiles x 0-50 um 1566, tiles x 850-900 um 1535

  With a buffer at each of the 326 ring ports of an end tile, every ring pin needs
  two nets in a margin of 2.7 um, where the straight wires of top-r2 needed one
  track each. Rows stay in the north margin only from here on, and the ring ports
  run straight as before.
* top-c6 went through the whole flow. Its first ECO round re-buffered 3,108 nets
  and re-added 2,137 hold buffers after taking out 3,432, because the merged nets
  had no parasitics, and the router left 51 faults that extraction refused. The
  ECO now leaves out design repair and drops a round that the router or
  extraction rejects, and the second round was kept. Sign-off (slack and
  electrical only) read 13 clock gate SE pins at 0.39 ns of slew against 0.32 ns,
  because the scan_en leaves had been placed before the gates moved.
* top-c7 moved the gates before the placement stage's repair, which then buffered
  their long enable wires for slew. Global route stopped itself at -77.9 ps on a
  gate enable behind three slew buffers.
* top-c8 moves the gates after that repair and before the scan_en tree, measures
  what each hold chain's removal saves from arrivals, wires included, and gives
  late link outputs a strong driver.

Port buffers and the edge links
-------------------------------

Rows now fill the north margin, from 0.3 um above the tiles to the core's edge.
The placer sees them blocked until the clock tree stage, which puts a BUFx4 at
every switching port's pin, so each local port has its own buffer and hold pads
stand beside it. The ring ports on the east and west edges still run straight to
the tile pins, and their nets are kept from repair as before, so 652 ring ports
remain without a buffer.

Hold is now repaired only at global route, on the final tree with propagated
clocks, and in the ECO stage on extracted parasitics.

The local inputs ``local*_in_valid`` and ``local*_out_ready`` have no window at
the top. The tile's model asks for 31 to 39 ps of setup and 80 to 100 ps of hold
at these pins at SS (67 ps of hold at FF), against the top's share of 20 ps in
the 480 ps budget. The 5% derates on the reference and the tile's clock pin take
about 40 ps at SS and 25 ps at FF, so the port buffer alone misses setup by 18 ps
and any pad misses it further, while hold misses by 8 to 11 ps without pads.
``local_out_ready`` selects the ejection head register's 146 D pins through the
same mux that the crossbar's data passes, and ``local_in_valid`` reaches the
injection count and ``local_in_ready`` through an adder, so the tile cannot pad
them without slowing its own paths (runs tile-m25 and tile-m25b).

ECO stage
---------

The detailed route stage now writes ``routed.odb`` and its own extraction, and
the ECO stage makes ``final.odb`` and ``final.def`` from them, which the GDS and
sign-off read. The stage, at the flow's four threads:

* reads the routed design's parasitics and times every scene;
* walks the chains of hold buffers and takes off each chain's end while the
  arrival it saves stays within its worst hold slack less 10 ps, scene by scene;
* gives the driver of every east and west output that its data reaches later
  than 290 ps after the mean a BUFx6f;
* repairs setup and then hold with the routed parasitics, legalizes with every
  standing cell locked, and routes again the nets of every cell that changed;
* extracts the result and keeps it only if the total negative slack over all
  scenes did not grow and the router left no new faults, otherwise it passes the
  routed design on.

Results
-------

Clock figures from the flow's final reports (``final.clock.txt``), latency as
min / mean / max of the top's registers, offsets of the tiles' registers from
that mean.

.. list-table:: clk, before and after
   :header-rows: 1

   * - Figure
     - top-r2
     - top-c6
     - top-c8
   * - insertion at SS (ps)
     - 396.3 / 407.5 / 422.6
     - 422.4 / 443.2 / 466.2
     - 434.9 / 456.0 / 476.9
   * - skew at SS (ps)
     - 26.3
     - 43.8
     - 42.0
   * - tile offsets at SS (ps)
     - -2.7 to +16.7
     - -1.3 to +4.6
     - -0.1 to +2.5
   * - insertion at FF (ps)
     - 265.8 / 273.1 / 291.1
     - 282.8 / 298.2 / 317.7
     - 290.8 / 308.8 / 326.8
   * - skew at FF (ps)
     - 25.3
     - 34.8
     - 36.0
   * - tile offsets at FF (ps)
     - -6.2 to +3.6
     - -3.4 to +2.0
     - -3.0 to -0.6
   * - port registers from their mean, SS (bound 37 ps)
     - 15.1
     - 22.9
     - 20.9
   * - scan_clk in shift at SS (ps)
     - 403.2 / 415.0 / 439.2, skew 36.0
     - 423.7 / 446.5 / 521.9, skew 98.3
     - 435.8 / 459.3 / 546.2, skew 110.4
   * - scan_clk in shift at FF (ps)
     - 269.1 / 276.6 / 294.5, skew 25.3
     - 263.8 / 297.6 / 318.0, skew 54.1
     - 276.4 / 308.2 / 327.0, skew 50.6
   * - scan_en tree
     - 311 buffers, 20 levels
     - 161 buffers, 7 levels
     - 163 buffers, 7 levels

.. list-table:: Tile registers against the mean of the top's registers (ps)
   :header-rows: 1

   * - Tile
     - SS top-r2
     - SS top-c8
     - FF top-r2
     - FF top-c8
   * - u_tile0
     - +13.4
     - +2.2
     - +3.6
     - -0.6
   * - u_tile1
     - +8.6
     - 0.0
     - -0.7
     - -2.5
   * - u_tile2
     - +12.7
     - -0.1
     - +1.9
     - -3.0
   * - u_tile3
     - +16.7
     - +1.1
     - -0.3
     - -2.0
   * - u_tile4
     - -0.9
     - +1.6
     - -5.0
     - -1.9
   * - u_tile5
     - +13.1
     - +2.4
     - +0.3
     - -1.2
   * - u_tile6
     - +0.6
     - 0.0
     - -6.2
     - -3.0
   * - u_tile7
     - -2.7
     - +2.5
     - -3.4
     - -0.8


.. list-table:: Timing, flow's final report (ps, failing endpoints)
   :header-rows: 1

   * - Scene
     - Setup top-r2
     - Setup top-c8
     - Hold top-r2
     - Hold top-c8
   * - func SS
     - -15.7 (27)
     - -22.8 (250)
     - -42.0 (541)
     - -3.5 (8)
   * - func FF
     - +93.4
     - +80.9
     - -24.6 (1,127)
     - -4.7 (16)
   * - shift SS
     - +868.9
     - +907.2
     - -45.6 (673)
     - -4.3 (8)
   * - shift FF
     - +737.0
     - +742.8
     - -27.3 (1,162)
     - -7.9 (43)

The balance step put no buffer on any tile pin in top-c8: the builder had brought
every tile within 3.4 ps of the mean at the clock tree stage. The pclk tree took
17 buffers on its scan_clk side there, and after routing it lands 87 ps after the
clk tree's mean in shift mode at SS (31.6 ps at FF), within the 500 ps that the
10 ns shift clock allows, but it sets the scan_clk skew of 110 ps.

Insertion rose by 49 ps at SS instead of falling. The trunk spends 31 to 41 ps at
FF on each 112 um hop: its non-default rule of double width and spacing was not
taken by the router, which drew every segment at the default width (``TAPER`` in
the DEF) on M6 with jogs on M7, and the slice trees must then reach the tile's own
insertion of 140 ps at SS below each tap. The derate loss on the port paths is
therefore about 5 ps larger than in top-r2.

Figures of top-c8 from the flow and the checks:

.. code-block:: text

   eco: the round was kept
        hold buffers 4812 in 2424 chains, 2948 taken out
        link outputs later than 290 ps after the mean: 126, their drivers made BUFx6f
        nets routed again 10691, router violations 0
   ports given a buffer: 2887; ring links kept as plain wires: 652
   link_clock_to_pin_ps 319.7 (400.6 on top-r2, by the same script)
   top_cells 29185, top_cell_area_um2 4051.0, slvt_pct 5.8

The express paths of top-r2's setup misses now pass, ``west_express1_in_data[90]``
into slice 0 at +86.3 ps of setup with +44.4 ps of hold at FF, though it still
carries five hold buffers that the ECO's hold repair put back. The five buffers
behind ``east_express7_out_data[12]`` are gone, and that output reaches its pin
288 ps after the mean.

Sign-off, slack and electrical only (``build/signoff/toptime-2``) on top-c8::

    fail setup/func/SS: -0.023378 ns, local3_in_data[59] to u_tile3/local_in_data[59]; 253 of 15420 endpoints miss
    fail hold/func/SS: -0.005908 ns, local4_out_ready to u_tile4/local_out_ready; 8 of 15412 endpoints miss
    fail hold/func/FF: -0.008642 ns, local7_out_ready to u_tile7/local_out_ready; 127 of 15412 endpoints miss
    fail hold/shift/FF: -0.010093 ns, local7_out_ready to u_tile7/local_out_ready; 316 of 19849 endpoints miss
    fail slew/func/SS: 3 pins over; worst rebuffer16745/A 0.3286 ns (at most 0.32)
    fail port_buffers: 654 ports meet logic with no buffer or pad between

Flat timing on tile-r3 and top-c8 failed 6 of 56 checks:
setup -21.5 ps at func SS, hold -3.6, -7.7, -4.3 and -8.7 ps at func SS, func FF,
shift SS and shift FF, all on the local ports, and clock-to-pin 319.3 ps on
``east_express7_out_adv[10]``. Port register skew passed (20.95 ps at func SS
against 37.04).

What failed or stays open
-------------------------

* Setup and hold on ``local*_in_data``, ``local*_in_valid`` and
  ``local*_out_ready`` into the tiles, as above. The top has no window on the
  last two, so the fix lies in the tile's local port: ``local_out_ready`` should
  reach the ejection head register through its clock gate's enable and the three
  control flops only, not through the 146 data muxes that the crossbar's data
  also passes, and ``local_in_valid`` should only select between two values of
  ``local_in_ready`` and the slot flags formed without it, so that both pins can
  take hold pads inside the tile. This is a change of the frozen RTL and was not
  made here.
* Clock-to-pin of the express ``adv`` outputs (319.3 ps flat, 300 ps allowed):
  they come from the tile's route unit registers, 264 ps after the mean at the
  tile pin. The top's part is 55 ps with the ECO's BUFx6f.
* The 652 ring ports have no buffer, for lack of routing room in the end margins.
* Insertion is 456 ps at SS against 407.5 ps in top-r2, because the trunk's wide
  wires were not drawn.
* Three pins of one net miss the slew limit by 8.6 ps after the ECO's setup
  repair, which has no design repair behind it.
* The ECO's hold repair puts back some of the hold buffers that it took out,
  because the merged nets are timed without parasitics until they are routed.
* The top's power grid was not changed here, and ``ir`` was not run. The whole
  sign-off, the GDS merge and the checks other than flat timing and the
  floorplan check were not run on top-c8.
