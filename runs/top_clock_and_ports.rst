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
Runs top-c2 to top-c9 changed the clock distribution, the rows and the repair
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

Runs top-c2 to top-c5 and top-c7 were judged at the clock tree stage or at global
route and stopped there.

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
  at both ends. The router found 652 nets to cross the edge of the west margin
  (0 to 2.9 um, 30.2 to 109.4 um high) against 314 tracks, and the stage's
  congestion report counted 3,124 congested gcells, 1,566 of them at x 0 to 50 um
  and 1,535 at x 850 to 900 um. With a buffer at each of the 326 ring ports of an end tile, every ring pin needs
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
* top-c8 moved the gates after that repair and before the scan_en tree, measured
  what each hold chain's removal saves from arrivals, wires included, and gave
  late link outputs a strong driver, in one ECO round (setup -22.8 ps, hold -7.9
  ps, link clock-to-pin 319.7 ps).
* top-c9 is top-c8's layout through detailed route with the ECO in two rounds.
  A first try of the prune round alone broke shift-mode hold on the APB inputs
  by 75 ps and was dropped by its own check: the path from ``apb_pwdata[3]`` to
  ``u_config_sync.request_config[22]`` ran through two chains in series, and each
  had been given the path's whole slack. Chains now come out one at a time, each
  timed after the one before.
* top-c10 kept the port buffers from repair, because setup repair had sized the
  buffers of the worst local data pins down to BUFx2. Global route read -52.9 ps,
  since repair could then no longer size the ``local*_in_valid`` buffers up to
  BUFx6f in SLVT (42.1 ps into the tile pin, against 17.4 ps), and the ECO stopped
  when it tried to resize a held port buffer. The change was taken back, and
  top-c9 stays the best top. Rebuilt from the committed flow after top-c10, it
  gave the same final summary to the last digit.
* top-c11 kept only the buffers of ``rst_n`` and ``presetn`` from repair, which
  had taken them out. The repairs then went otherwise on the local ports: hold
  came to -7.1 ps at worst, but setup to -27.8 ps with 481 failing endpoints (TNS
  -5,068 ps, against -1,549 ps in top-c9), and link clock-to-pin to 322.5 ps. The
  change was taken back, for two ports of 654, and top-c9 was rebuilt.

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
about 40 ps at SS and 25 ps at FF, so with the port buffer alone these pins
missed setup by 26 ps at global route in top-c6, and any pad misses it further,
while hold misses by 8 to 11 ps without pads. The data pins have more setup room
inside the tile, so they take pads at the top, but their worst bits
(``local*_in_data[59]``) end up short of setup behind a pad and a port buffer
that setup repair sized down.
``local_out_ready`` selects the ejection head register's 146 D pins through the
same mux that the crossbar's data passes, and ``local_in_valid`` reaches the
injection count and ``local_in_ready`` through an adder, so the tile cannot pad
them without slowing its own paths (runs tile-m25 and tile-m25b).

ECO stage
---------

The detailed route stage now writes ``routed.odb`` and its own extraction, and
the ECO stage makes ``final.odb`` and ``final.def`` from them, which the GDS and
sign-off read. The stage, at the flow's four threads:

* in a prune round on the routed design's parasitics, walks the chains of hold
  buffers and takes off each chain's end while the arrival it saves stays within
  its worst hold slack less 10 ps, scene by scene, one chain at a time;
* in the same round, gives the driver of every east and west output that its
  data reaches later than 290 ps after the mean, and that no hold chain feeds, a
  BUFx6f;
* in a repair round on the prune round's own extraction, repairs setup and then
  hold;
* in each round, legalizes with every standing cell locked, routes again the nets
  of every cell that changed, extracts the result and keeps it only if the total
  negative slack over all scenes did not grow and the router left no new faults,
  otherwise it passes its input on.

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
     - top-c9
   * - insertion at SS (ps)
     - 396.3 / 407.5 / 422.6
     - 422.4 / 443.2 / 466.2
     - 434.6 / 455.6 / 477.3
   * - skew at SS (ps)
     - 26.3
     - 43.8
     - 42.7
   * - tile offsets at SS (ps)
     - -2.7 to +16.7
     - -1.3 to +4.6
     - -0.3 to +2.4
   * - insertion at FF (ps)
     - 265.8 / 273.1 / 291.1
     - 282.8 / 298.2 / 317.7
     - 290.8 / 308.8 / 327.3
   * - skew at FF (ps)
     - 25.3
     - 34.8
     - 36.5
   * - tile offsets at FF (ps)
     - -6.2 to +3.6
     - -3.4 to +2.0
     - -3.1 to -0.9
   * - port registers from their mean, SS (bound 37 ps)
     - 15.1
     - 22.9
     - 21.7
   * - scan_clk in shift at SS (ps)
     - 403.2 / 415.0 / 439.2, skew 36.0
     - 423.7 / 446.5 / 521.9, skew 98.3
     - 435.4 / 458.8 / 546.6, skew 111.3
   * - scan_clk in shift at FF (ps)
     - 269.1 / 276.6 / 294.5, skew 25.3
     - 263.8 / 297.6 / 318.0, skew 54.1
     - 276.5 / 308.1 / 327.5, skew 51.0
   * - scan_en tree
     - 311 buffers, 20 levels
     - 161 buffers, 7 levels
     - 163 buffers, 7 levels

.. list-table:: Tile registers against the mean of the top's registers (ps)
   :header-rows: 1

   * - Tile
     - SS top-r2
     - SS top-c9
     - FF top-r2
     - FF top-c9
   * - u_tile0
     - +13.4
     - +1.7
     - +3.6
     - -1.0
   * - u_tile1
     - +8.6
     - -0.1
     - -0.7
     - -2.6
   * - u_tile2
     - +12.7
     - -0.3
     - +1.9
     - -3.1
   * - u_tile3
     - +16.7
     - +0.8
     - -0.3
     - -2.1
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
     - +0.1
     - -6.2
     - -2.9
   * - u_tile7
     - -2.7
     - +2.4
     - -3.4
     - -0.9

The balance step put no buffer on any tile pin in top-c8 and top-c9: the
builder had brought every tile within 3.4 ps of the mean at the clock tree stage. The pclk tree took
17 buffers on its scan_clk side there, and after routing it lands 87 ps after the
clk tree's mean in shift mode at SS (31.6 ps at FF), within the 500 ps that the
10 ns shift clock allows, but it sets the scan_clk skew of 110 ps.

Insertion rose by 48 ps at SS instead of falling. The trunk spends 31 to 41 ps at
FF on each 112 um hop: its non-default rule of double width and spacing was not
taken by the router, which drew every segment at the default width (``TAPER`` in
the DEF) on M6 with jogs on M7, and the slice trees must then reach the tile's own
insertion of 140 ps at SS below each tap. The derate loss on the port paths is
therefore about 5 ps larger than in top-r2.

Figures of top-c9 from the flow and the checks:

.. code-block:: text

   eco prune: the prune round was kept
              hold buffers 4812 in 2424 chains, 2720 taken out
              link outputs later than 290 ps after the mean: 125, their drivers made BUFx6f
              nets routed again 7279
   eco repair: the repair round was kept, nets routed again 3790, router violations 0
   ports given a buffer: 2887; ring links kept as plain wires: 652
   link_clock_to_pin_ps 318.7 (400.6 on top-r2, by the same script)
   top_cells 28785, top_cell_area_um2 4021.3, slvt_pct 5.8

The express paths of top-r2's setup misses now pass, ``west_express1_in_data[90]``
into slice 0 at +93.1 ps of setup with +38.9 ps of hold at FF, though it still
carries five hold buffers, two of them put back by the repair round. The five
buffers behind ``east_express7_out_data[12]`` are gone, and that output reaches
its pin 219 ps after the mean.

Sign-off, slack and electrical only (``build/signoff/toptime-3``) on top-c9::

    fail setup/func/SS: -0.022619 ns, local2_in_data[59] to u_tile2/local_in_data[59]; 315 of 15420 endpoints miss
    fail hold/func/SS: -0.008677 ns, local4_out_ready to u_tile4/local_out_ready; 8 of 15412 endpoints miss
    fail hold/func/FF: -0.008773 ns, local7_out_ready to u_tile7/local_out_ready; 43 of 15412 endpoints miss
    fail hold/shift/FF: -0.010157 ns, local7_out_ready to u_tile7/local_out_ready; 151 of 19849 endpoints miss
    fail slew/func/SS: 1 pins over; worst rebuffer16745/A 0.3233 ns (at most 0.32)
    fail port_buffers: 654 ports meet logic with no buffer or pad between

Every miss stands in the pending list, so the run reads SIGNOFF PARTIAL with
slack and electrical open. On top-c8 the same run (``toptime-2``) read setup
-23.4 ps and hold -10.1 ps, and on top-c6 (``toptime-1``) it also failed slew at
13 clock gate SE pins.

Flat timing on tile-r3 and top-c9 failed 6 of 56 checks: setup -19.0 ps at func
SS (``local2_in_data[59]`` into the injection register), hold -8.1, -7.6, -4.5
and -9.2 ps at func SS, func FF, shift SS and shift FF (``local7_out_ready`` and
``local0_out_ready`` into the ejection head register), and clock-to-pin 318.4 ps
on ``east_express7_out_adv[10]``. Port register skew passed (21.66 ps at func SS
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
* Clock-to-pin of the express ``adv`` outputs (318.4 ps flat, 300 ps allowed):
  they come from the tile's route unit registers, 264 ps after the mean at the
  tile pin. The top's part is 55 ps with the ECO's BUFx6f.
* The 652 ring ports have no buffer, for lack of routing room in the end margins.
* Insertion is 456 ps at SS against 407.5 ps in top-r2, because the trunk's wide
  wires were not drawn.
* One pin misses the slew limit by 3.3 ps, on a net that setup repair at global
  route made. Neither that stage nor the ECO repairs slew.
* The repair round puts back some of the hold buffers that the prune round took
  out, and hold at func SS reads -8.0 ps after it against -2.9 ps after the prune
  round's own extraction.
* The top's power grid was not changed here, and ``ir`` was not run. The whole
  sign-off, the GDS merge and the checks other than flat timing and the
  floorplan check were not run on top-c9.
