Top closure, third round
========================

The run of commit ``d6c96fd`` left the top (top-r4, on the tile-e1 views) with
one DRC marker, one slew miss on a scan_mode net, setup misses on the end
tiles' ring inputs and a clock-to-pin of 336.7 ps on ``east_ring_out_adv[0]``.
Runs top-s1 and top-s2 took these at the top level on the same tile-e1 views,
synthesis and floorplan. Both went through the trunk balance and both ECO
rounds.

Grid in the channels
--------------------

The marker of top-r4 was a one-column array of 24 V7 cuts
(``via7_8_32_1847_24_1``) at (673.17, 110.80) um, from the lowest VSS M8 strap of
the north margin down to an M7 shape 32 nm wide, the width of the cut itself::

    V7.M7.EN.1 : Min. enclosure of V7 by M7 on at least two opposite sides : 11nm
    NEW M7 32 + SHAPE STRIPE ( 673168 110770 ) ( 673168 112617 )
    NEW M7 0 + SHAPE STRIPE ( 673168 111693 ) via7_8_32_1847_24_1_78_78

No strap of the grid script is that narrow. Reading the routed DEF, every one of
the seven channels held such a pair, one VDD and one VSS shape of 32 nm at the
middle of the channel from y = 110.67 to 112.62 um, each with a via stack down to
M2. They tie up the rails of six short rows. The floorplan's tap step cuts the
rows around each tile with a halo of 2 um, and the six lowest rows of the north
margin (y = 110.70 to 112.32 um) lie inside that halo. Between two tiles it left
a piece of six or seven sites (0.33 to 0.38 um, for example ``ROW_409_7`` at
x = 673.002 um) that held only its two end taps and fill. The channel's own M7
pair stands 0.544 um either side of the middle with 0.544 um between the
straps, so the rails of those pieces lay in the gap under no strap. The grid
generator then added a repair strap of its own in each channel, as narrow as the
gap and the spacing rules allowed, which is the layer's minimum width. Only the
VSS shape meets an M8 strap of its net (110.77 to 112.77 um), so only the seven
VSS shapes carry a V7 array. Sign-off samples 216 of 1,080 windows and found the
one between u_tile5 and u_tile6.

The grid script now removes, before the grid is built, every row that does not
lie under an M7 strap of each net, with the cells inside it. The straps are those
that the script itself lays, so the rule holds for every channel and margin
whatever the tile pitch. In top-s1 it removed 42 rows (six in each channel) and
84 taps. The rows of the east and west margins and of the strip all lie under
both nets and stay. After the grid is built, the script stops on any M7 shape of
VDD or VSS narrower than a strap. On the floorplan of top-s1 with the row rule
left out, it stopped as it must, on all 14 shapes::

    M7 grid shapes narrower than a strap:
    VDD 0.032 um wide at x 784.720, y 110.673 to 112.347 um
    ...
    VSS 0.032 um wide at x 673.168, y 110.770 to 112.617 um
    VSS 0.032 um wide at x 115.216, y 110.770 to 112.617 um

The grid of top-s1 has no M7 grid shape narrower than 0.544 um, and the grid
connection check passed on both nets.

Slew on the scan_mode nets
--------------------------

In top-r4 the INVx1 ``_18139_`` drives the inverted scan_mode (net
``_09088_``) over 18.7 fF of wire to four NAND2 inputs in the south strip, and
sign-off read 323.8 ps against Liberty's 320 ps at SS. The flow holds scan_mode
by case analysis in both modes, so its timer gives these nets no slew. The
clock tree stage repairs them once with the case lifted, on placement estimates
only. An earlier ECO step that sized up drivers near the slew limit was taken out
because it found nothing, since it ran with the case in place.

The ECO's prune round now lifts the case on scan_mode in func mode and sizes up
the driver of every net whose slew at SS lies within 10% of the limit (288 ps),
one size of its own family and threshold voltage at a time, up to four passes.
The changed cells then go through the round's own legalisation and routing. On
top-r4's routed database with the case lifted, the flow's timer reads 372.8 ps
at ``_19962_/A``. The step sized ``_18139_`` from INVx1 to INVx2 and the worst
slew with scan_mode free fell to 198.3 ps. In top-s1 the clock tree stage had
already buffered that net (43 ps at the driver), and the step found no net to
size. Sign-off's ``electrical`` on top-s1::

    slew/func/SS   0 pins over; worst scan_en_trunk_10/A 0.2131 ns (at most 0.32)
    port_buffers   0 ports meet logic with no buffer or pad between
    pending/slew*  nothing fails under the pending row fernie_rtr:electrical:slew*: remove the row

Port buffers
------------

The clock tree stage gives every port a buffer at its pin. The local inputs
already had a BUFx6f SLVT, and every other port a BUFx4 RVT. The ring ports of
the end tiles (``east_ring_*`` and ``west_ring_*``, 326 a side) and the clock
ports ``clk``, ``scan_clk`` and ``pclk`` now take the BUFx6f SLVT too. In top-r4
the BUFx4 RVT cost ``west_ring_in_side[0]`` 43.1 ps at SS. Of the buffers
tried in place of the clk port buffer on top-r4's routed database, BUFx6f SLVT
brought the trunk's root earliest:

.. list-table:: Arrival at the clk trunk's root output (clock_trunk_1/Y, latest), top-r4 routed (ps)
   :header-rows: 1

   * - clk port buffer
     - SS
     - FF
   * - BUFx4 RVT (top-r4)
     - 119.2
     - 62.6
   * - BUFx4 SLVT
     - 107.6
     - 59.4
   * - BUFx6f SLVT
     - 99.3
     - 54.0
   * - BUFx12f SLVT
     - 101.1
     - 55.5

In top-s1 the ring outputs' buffers came out of the flow as BUFx2 RVT (222),
BUFx4 RVT (75), BUFx6f RVT (22) and BUFx2 LVT (7). Repair had sized them down
to the port's small load, and the ECO had made the late ones BUFx6f RVT. Which
repair step did the most of it was not traced. From top-s2 on, the ring outputs' buffers are held from repair as the
inputs' are.

The ring adv outputs leave u_tile7's route unit registers. On top-r4's final
extraction the path to ``east_ring_out_adv[0]`` runs from the tile's clock pin
(349.5 ps at SS) through the tile's own arc of 393.4 ps to its pin at
x = 894 um, then over 0.5 fF of wire to the port buffer at the east edge (45.4 ps
in a BUFx6f RVT) and on to the port. The tile pin's own capacitance in its view
is 11.1 fF of the 11.9 fF that its arc sees, so the top's wire adds little and
the tile's arc is most of the 336.7 ps.

Clock root
----------

From the port, clk passes its port buffer, the clock mux (an AO22x2 RVT that the
RTL names, left as it is), the trunk's root, one repeater and the nodes of the
trunk to the tap of each tile, 120 um at most a hop. On top-r4 at SS that was
33.3 ps in the port buffer, 48.3 ps in the mux, 36.4 ps at the root, then 62.9,
61.1, 55.5 and 43.7 ps to tile 7's tap. The SLVT port buffer takes about 18 ps
off the port buffer at SS and, through its sharper edge, a few more off the
mux. We found no other cheap cut that keeps the tree balanced. Shorter hops
cost insertion (top-k1 and top-k4), the trunk on M6 and M7 alone spread the
tiles (top-k7), and a hop of 240 um would take out the repeater but load the
root with twice the wire, with no clear gain by estimate. That last one was not
run.

Results
-------

Flow figures come from the final reports, and latency is min / mean / max of
the top's clk registers.

.. list-table:: Top, before and after
   :header-rows: 1

   * - Figure
     - top-r4
     - top-s1
     - top-s2
   * - setup func SS (ps)
     - -21.6 (TNS -2,191)
     - -17.6 (TNS -2,515, 594 failing)
     - -16.8 (TNS -1,021, 191 failing)
   * - hold func SS / FF (ps)
     - +0.9 / -11.4
     - +5.0 / -14.0
     - +4.9 / -13.5
   * - hold shift SS / FF (ps)
     - +0.6 / -11.9
     - +6.8 / -16.4
     - +4.9 / -13.4
   * - setup at global route, func SS (ps)
     - -34.6
     - -23.7
     - -35.2
   * - clk insertion at SS (ps)
     - 433.1 / 450.9 / 471.5
     - 416.1 / 433.6 / 455.9
     - 417.3 / 433.9 / 454.6
   * - clk insertion at FF (ps)
     - 292.3 / 304.7 / 320.7
     - 287.7 / 298.2 / 315.5
     - 284.3 / 297.4 / 310.8
   * - tile offsets at SS / FF (ps)
     - -0.1 to +9.2 / +1.2 to +4.7
     - -1.3 to +6.8 / -1.0 to +6.4
     - -0.6 to +6.7 / -3.5 to +6.1
   * - worst ring input setup at func SS (ps)
     - -17.5 (``west_ring_in_side[0]``)
     - +9.1 (``ring_west_in_adv[1]`` of u_tile0)
     - +5.3 (``ring_west_in_side[5]`` of u_tile0)
   * - clock-to-pin, ``east_ring_out_adv[0]`` (ps)
     - 337.7
     - 331.0
     - 318.7 (worst ``west_ring_out_adv[12]``)
   * - local input pins padded at global route
     - 770 (818 pads, 421 short)
     - 918 (969 pads, 292 short)
     - 636 (644 pads, 317 short)
   * - top cells, area
     - 30,592, 4,185.9 um2
     - 31,592, 4,256.0 um2
     - 30,655, 4,236.1 um2
   * - SLVT share of the top's cells
     - 8.5%
     - 9.5%
     - 8.5%
   * - static drop, flow (VDD / VSS)
     - 0.37% / 0.31%
     - 0.37% / 0.29%
     - 0.35% / 0.28%
   * - router violations, global route overflow
     - 0, 0
     - 0, 0
     - 0, 0

Sign-off
--------

The grid stage of top-s2 removed the same 42 rows and found no narrow M7 shape.
Its final DEF holds 6,846 V7 arrays, all of them ``via7_8_544_2000_26_7`` between
a full M7 strap and an M8 strap, and none of the 32 nm kind (seven in top-r4).
We then ran the sign-off command on the routed layouts, group by group, each into its own
folder and without ``--record``. On top-s1 it ran ``drc`` and ``electrical``.
On top-s2 it ran ``drc`` twice (the default draw of windows, and ``--seed 2``),
``ir,grid``, and ``electrical,slack,clocks``. The verdict lines, top-s2 unless
noted::

    top-s1  FAIL  drc          3 of 4 items passed, 1016 s
              fail pending/rule/V7.M7.EN.1: nothing fails under the pending row fernie_rtr:drc:rule/V7.M7.EN.1: remove the row
    top-s1  FAIL  electrical   13 of 14 items passed, 268 s
              fail pending/slew*: nothing fails under the pending row fernie_rtr:electrical:slew*: remove the row
    FAIL  drc          3 of 4 items passed, 1025 s
            fail pending/rule/V7.M7.EN.1: nothing fails under the pending row fernie_rtr:drc:rule/V7.M7.EN.1: remove the row
            note: the deck ran on 216 of the die's 1080 windows; --seed draws others
    PASS  drc          3 of 3 items passed, 1323 s      (--seed 2)
            note: the deck ran on 216 of the die's 1080 windows; --seed draws others
    PASS  grid         7 of 7 items passed, 216 s
    PASS  ir           2 of 2 items passed, 566 s
            pass drop/VDD: 1.1684 % (at most 1.2), 7.36 mV at u_tile4 (505.755, 65.917)
            pass drop/VSS: 1.1497 % (at most 1.2), 7.24 mV at u_tile6 (728.955, 65.533)
    FAIL  electrical   13 of 14 items passed, 351 s
            fail pending/slew*: nothing fails under the pending row fernie_rtr:electrical:slew*: remove the row
    OPEN  slack        40 of 45 items passed, 352 s
            fail setup/func/SS: -0.020175 ns (at least 0), local6_in_valid to u_tile6/local_in_valid; 334 of 15420 endpoints miss
            fail hold/func/TT: -0.00378 ns (at least 0), local2_in_side[0] to u_tile2/local_in_side[0]; 4 of 15412 endpoints miss
            fail hold/func/FF: -0.014455 ns (at least 0), local2_in_side[0] to u_tile2/local_in_side[0]; 216 of 15412 endpoints miss
            fail hold/shift/TT: -0.005748 ns (at least 0), local2_in_side[0] to u_tile2/local_in_side[0]; 10 of 19849 endpoints miss
            fail hold/shift/FF: -0.015897 ns (at least 0), local2_in_side[0] to u_tile2/local_in_side[0]; 366 of 19849 endpoints miss
    PASS  clocks       13 of 13 items passed, 1402 s

In the DRC runs of the default draw the only failure is the pending row itself.
The command judged no marker of any rule there (DRC count 0), nor in the draw of
``--seed 2``, and V7.M7.EN.1 is gone. The marker of top-r4 lay in window 143 of
the default draw, which the runs on top-s1 and top-s2 judged again. The 598,991
markers of the 18 rules that stock blocks break too are not judged, as before.
Sign-off asks for the electrical and DRC rows of the pending list to be
removed, and the list was not edited in this round.

.. list-table:: Sign-off figures, top-r4 against top-s2
   :header-rows: 1

   * - Figure
     - top-r4
     - top-s2
   * - setup func SS
     - -23.9 ps (598 endpoints)
     - -20.2 ps (334)
   * - hold func SS / TT / FF
     - -3.5 / -6.2 / -12.3 ps
     - +4.9 / -3.8 / -14.5 ps
   * - hold shift SS / TT / FF
     - -3.2 / -8.4 / -13.9 ps
     - +6.9 / -5.7 / -15.9 ps
   * - worst ring input, setup func SS
     - -20.5 ps (``west_ring_in_side[5]``)
     - +7.9 ps (the same pin)
   * - worst ring output, output setup func SS
     - +117.6 ps (``east_ring_out_adv[0]``)
     - +127.9 ps (``west_ring_out_adv[12]``)
   * - clk arrival at the registers, mean, SS / TT / FF
     - 460.0 / 364.6 / 313.6 ps
     - 445.5 / 355.9 / 308.3 ps
   * - pclk arrival, mean, SS / FF
     - 122.5 / 68.7 ps
     - 103.6 / 60.7 ps
   * - clock skew / port skew
     - 74.7 / 54.2 ps
     - 69.6 / 53.0 ps
   * - worst slew at SS
     - 323.8 ps (``_19962_/A``, 4 pins over)
     - 187.3 ps (``scan_en_trunk_2/A``), 0 over
   * - static drop VDD / VSS
     - 1.169% / 1.150%
     - 1.168% / 1.150%
   * - DRC markers judged
     - 1 (V7.M7.EN.1)
     - 0 (default draw), 0 (``--seed 2``)

Flat timing of tile-e1 and top-s2 (``make -f checks/flat_timing.mk flat-timing
FLAT_BUILD=build/flat-timing-s2``) failed 4 of its 56 checks, the local pins and
the ring adv clock-to-pin::

    FAIL func SS setup_ps -16.77 (at least 0) local1_out_ready to u_tile1/u_local.local_out_data[107]$_DFFE_PP_/D
    FAIL func SS clock_to_pin_ps 316.92 (at most 300) u_tile0/u_route.adv_valid[1]$_DFF_P_/QN to west_ring_out_adv[12]
    FAIL func FF hold_ps -13.63 (at least 0) local5_in_side[0] to u_tile5/u_local.slot1_payload[0]$_DFF_P_/D
    FAIL shift FF hold_ps -14.75 (at least 0) local5_in_side[0] to u_tile5/u_local.slot1_payload[0]$_DFF_P_/D

The clock-to-pin fell from 336.7 ps (``east_ring_out_adv[0]``, top-r4) to
316.9 ps, and the worst output is now ``west_ring_out_adv[12]`` of u_tile0.

The project's SLVT count on the routed layouts of tile-e1 and top-s2
(``checks/slvt_share.py``)::

    PASS top cells: SLVT 8.5% (2614 of 30686 cells, limit 25%)
    PASS segment (8 tiles and the top): SLVT 16.6% (49446 of 298358 cells, limit 25%)

Clock trunk wire
----------------

The routed trunk of top-r4 did not run straight. ``clock_trunk_net_10``, one
112 um hop from x = 560.7 to 672.4 um, was routed in 92 pieces of M6 and 87 of
M7 and read 2.07 kOhm and 22.5 fF in the routing stage's extraction, about
60 ps a hop at SS. The strip's rails rise to M7 through via stacks under every
M7 strap, so M6 carries a pad at each rail, 0.27 um apart, under each strap. The
trunk's rule asked for double width and double spacing on M4 to M7, which needs
about 0.192 um of the 0.216 um between two pads, and the 64 nm track grid
seldom puts a track in that window. The router then stepped up to M7 and back at
every strap.

The rule now keeps double width at single spacing. Run top-s3 (top-r4's
placement, tile-e1) routed the same hop in 23 pieces of M6 and 18 of M7 at
1.62 kOhm and 19.2 fF, and the tile clock pins came about 10 ps earlier at SS
(300 to 311 ps before the trunk balance, against 312 to 320 ps). Run top-s4
joins this to top-s2's changes.

.. list-table:: Trunk wire and insertion, flow figures
   :header-rows: 1

   * - Figure
     - top-r4
     - top-s2
     - top-s4
   * - ``clock_trunk_net_10`` resistance (kOhm)
     - 2.07
     - not read
     - 1.62 (top-s3)
   * - clk mean latency, func SS (ps)
     - 450.9
     - 433.9
     - 425.5
   * - clk mean latency, func FF (ps)
     - 304.7
     - 297.4
     - 288.5
   * - setup func SS (ps)
     - -21.6
     - -16.8
     - -13.9
   * - hold, worst scene (ps)
     - -11.9 (shift FF)
     - -13.5 (func FF)
     - -12.4 (shift FF)
   * - clock-to-pin (ps)
     - 337.7
     - 318.7
     - 321.0

Top on tile-e6
--------------

Run top-s5 is top-s4 on the views of tile-e6, whose ECO prunes the hold buffers
on every local input (``tile_local_port.rst``). The tile's side pins gain about
18 ps of window, and hold at FF improves to -4.6 ps (func) and -6.6 ps (shift),
while setup at func SS reads -17.4 ps, now led by ``local*_out_ready`` (-13.1 to
-17.4 ps on every tile) and ``local*_in_data``. The clock-to-pin of 338.8 ps is
set by ``east_express6_out_data[126]``, from the express stage register of
slice 7, which its tree clocks 35.6 ps after the mean at SS. Its QN drives
13 fF through an INVx1 to the port buffer (148.0 and 82.9 ps). The ECO's step
for late link outputs only changes a BUFx2 to BUFx5 that drives the port, and
that port's driver was already a BUFx6f.

Link outputs at the segment edge
--------------------------------

In top-s5 the late outputs are of two kinds. Some leave an end tile straight to
the edge: ring outputs and the express credits and alive of u_tile7's east and
u_tile0's west express inputs, whose express stage stands in the abutting
segment. Others leave a top register, such as the express stage of slice 7.
The tile constrains its outputs at 340 ps and the top at 300 ps, while the
abutting segment takes them 300 ps after the mean, which is 418.7 ps of output
delay. Both checks therefore pass on outputs that arrive too late for the
neighbour.

Both ECO stages now repair against the neighbour's budget:

* The tile's repair round holds its ring and express outputs to 450 ps (the
  express adv outputs keep their 495 ps), which leaves about 23 ps for the top's
  port buffer and 5 ps of margin. Synthesis and placement keep 340 ps, because
  every tile synthesized with tighter link budgets missed the express side
  inputs (``tile_local_port.rst``). Run tile-e7 held only the ring adv outputs,
  to 495 ps. Run tile-e8 held every ring output to 495 ps and broke the express
  adv outputs, which share the adv registers (-5.8 ps). Run tile-e9 holds ring
  and express outputs to 450 ps and keeps +4.3 ps of setup and +5.5 ps of hold
  in the flow, 166 cells changed.
* The top's repair round first tried setup repair against 418.7 ps on the link
  outputs (top-s6, top-s7). Repair stopped at the local pins' misses before it
  reached them (``Unable to repair all setup violations``, WNS at
  ``u_tile0/local_out_ready``). The round now sizes every cell on the latest
  path of each output still later than 290 ps after the mean, one size at a
  time in up to three passes. In top-s8 it sized 55 cells, for example::

    g_slice\[7\].u_express_stage.east_out_data\[107\]$_DFF_P_ SDFHx3_ASAP7_75t_R -> SDFHx4_ASAP7_75t_R for east_express6_out_data[107]
    _17345_ INVx1_ASAP7_75t_R -> INVx2_ASAP7_75t_R for east_express6_out_data[107]
    rebuffer8203 BUFx6f_ASAP7_75t_R -> BUFx8_ASAP7_75t_R for east_express6_out_data[107]

.. list-table:: Clock-to-pin at the segment edge, flow figures at func SS
   :header-rows: 1

   * - Run
     - Tile
     - Worst output
     - Clock-to-pin (ps)
   * - top-s5
     - tile-e6
     - ``east_express6_out_data[126]``
     - 338.8
   * - top-s6
     - tile-e7
     - ``east_ring_out_valid``
     - 306.0
   * - top-s7
     - tile-e8
     - ``east_express7_in_credit[0]``
     - 304.8
   * - top-s8
     - tile-e9
     - ``west_express1_out_side[2]``
     - 291.3

Top-s8 also reads setup -11.0 ps at func SS, the best of this round, and hold
-9.5 ps at func FF and -11.5 ps at shift FF on the local pins.

What failed or was not checked
------------------------------

* The local pins' window stays as it was: setup -20.2 ps at func SS and hold
  -15.9 ps at shift FF at sign-off of top-s2. Its fix lies in the tile's local
  port. Hold at FF read about 2 ps worse than in top-r4 at sign-off, with fewer
  pads at global route (636 pins against 770) and RVT taps on tiles 0, 1, 6 and
  7 after the trunk balance. The two effects were not separated.
* The clock-to-pin of the ring adv outputs is still over 300 ps (318.7 ps in the
  flow on top-s2). The tile's own arc of about 394 ps at SS is most of it.
* The ECO's slew step sized nothing in top-s1 or top-s2, because the clock tree
  stage had already buffered ``_09088_`` in both. It was seen to work only on
  top-r4's routed database, in a session of its own outside the flow.
* The narrow-M7 stop was seen to fail on the top-s1 floorplan with a copy of the
  grid script whose row rule was left out. That copy is not kept.
* DRC judged 216 of the 1,080 windows in each draw, 432 on top-s2 in its two
  draws if they do not overlap. Which windows hold the channels' north ends was
  not looked at, apart from window 143.
* The insertion was cut at the clock ports and by the trunk's wire rule. A
  trunk hop of 240 um in place of 120 um was judged by estimate and not run.
* ``lvs``, ``routing``, ``antenna``, ``power``, ``record`` and the rest of the
  whole sign-off were not run on top-s1 or top-s2. Nor were the hierarchical IR
  check and the scan shift on the final netlists.
* Runs top-s1 to top-s4 use tile-e1's views, and top-s5 to top-s8 those of
  tile-e6 to tile-e9. No view of the tile-g or tile-h runs was used at the top.
* Top-s2 was built in a folder of its own (``TOP_BUILD=build/top-s2``) while
  DRC ran on top-s1, then moved to ``build/fernie_rtr`` for sign-off, so the
  stage stamps there name the old folder and the next make runs from the
  floorplan again.
