Top clock and local-port closure, second round
==============================================

The release run left three misses at the top: clock slew at the counter banks,
hold on the local inputs with tiles 4 and 5 clocked late, and setup on the same
inputs. Runs top-k1 to top-k9 took each at the top level. Runs top-k1 to top-k5
used the tile-f3 views, and top-k6 to top-k9 the routed views of run tile-e1,
whose local port changed. Run top-k9 is the last and went through the ECO
rounds to GDS.

Counter bank clock slew
-----------------------

Each counter's clock gate drives its 33 registers with no tree below it. In
top-r3 the placer spread single counters over up to 144 um of the strip, and
sign-off read 108.3 ps of clock slew at TT on 132 of their registers against
60 ps. All 48 counters are read through the APB multiplexer in the middle of
the strip, and the placer had drawn every bank towards it.

We first fenced the banks. A fence under each bank's own tile (top-k1) left
counters split between the two ends of the fence and overflowed global route
(1,866 congested gcells). The router counted 1,708 nets across the line at
x = 671.5 um against 1,679 tracks, since the 1,584 counter bits then run along
the strip to the multiplexer. Eight boxes side by side in the middle (top-k2) overflowed
far worse (10,782 gcells), and so did gathering each counter's registers on a
tight grid at their median place (top-k3, 420 gcells at x = 400 to 450 um).

The placement stage now pulls in only the registers that lie further than
12 um across or 6 um up or down from their counter's median place, and leaves
the rest where the placer put them. Global route then stays free of overflow.
A gate's net is still not named to the tree builder, so the gated registers
keep the balance of the rest.

.. list-table:: Worst clock-pin slew at TT, timed in the flow's own session (ps)
   :header-rows: 1

   * - Run
     - Stage
     - Counter banks
     - Other clock pins
     - Pins over 60 ps
   * - top-k1 (fenced under the tiles)
     - clock tree
     - 91.4
     - 27.1
     - 246
   * - top-k4 (registers pulled in)
     - clock tree
     - 39.0
     - 32.4
     - 0
   * - top-k9
     - clock tree
     - 36.8
     - 40.4
     - 0
   * - top-k9
     - final, extracted
     - 51.0
     - 33.3
     - 0

The figures of the flow's session come from the TT libraries with the tile's
TT view, on placement estimates at the clock tree stage and on the final
extraction after routing. The sign-off figure of top-k9 is in the sign-off
section below.

Tile clock offsets
------------------

In top-r3 tiles 4 and 5 were clocked 9.8 and 8.6 ps after the mean of the
top's registers at SS and 11.8 and 10.8 ps at FF, the rest 2.8 to 8.4 ps before
it. We traced the offset on top-r3's final extraction. The tile's insertion
from its timing model is the same for every tile within 0.2 ps (145.0 ps at SS,
99.3 ps at FF), and the balance step put no buffer on any tile pin. The taps
differ: those of tiles 4 and 5 switch 12 to 18 ps after the others at SS. The whole
difference lies in one trunk net, ``clock_trunk_net_11``, from the east node at
674 um to the node of taps 4 and 5. Its mirror on the west side,
``clock_trunk_net_3``, has 3,271 ohm, while it has 4,131 ohm and weaves
between M6 and M7 at every strap pair. The global route of top-k6 showed the
same kind of spread from the start: every trunk net is its own mix of M4 and
M6, and M4 has 1.7 times the resistance of M6 per micron.

Two changes of the trunk itself did not help:

* Hops of 60 um in place of 120 um (top-k1, top-k4) added 31 to 40 ps of
  insertion at SS and still left the tiles 15.8 ps apart at global route.
* Clocks on M6 and M7 only (top-k7) spread the tiles over 34 ps at global route
  and stopped the stage at -85.2 ps of setup.

Since the spread is set by the router, the trunk is now evened out after
routing. A new stage between detailed routing and the ECO reads the routed
extraction and gives each tap cell the threshold voltage (SLVT, LVT or RVT)
that brings its tile closest to the latest tile, judged on the larger of the
gaps at SS and FF. The three cells have the same footprint and pins, so the
wires and their extraction stay as they are. A slower tap adds about three
times as much at SS as at FF, so the corners cannot both be matched exactly. In
top-k9 taps 0 to 3 took LVT (``balance.txt``):

.. code-block:: text

   latest tile clock pin 320.5 ps at SS, 219.9 ps at FF
   u_tile1 tap clock_trunk_6 BUFx24_ASAP7_75t_SL -> BUFx24_ASAP7_75t_L, clock pin SS 312.7 FF 212.8 -> SS 318.1 FF 214.6 ps
   u_tile4 tap clock_trunk_13 BUFx24_ASAP7_75t_SL -> BUFx24_ASAP7_75t_SL, clock pin SS 320.5 FF 219.9 -> SS 320.5 FF 219.9 ps

The step can delay a tap by up to 16 ps at SS and 6.5 ps at FF (RVT). It cannot
make a late tap earlier, so a trunk net as slow as top-r3's would still leave
some spread at FF.

Local inputs
------------

The local inputs ``local*_in_data``, ``local*_in_side``, ``local*_in_valid``
and ``local*_out_ready`` run from the port through one port buffer to the tile
pin. We read the paths of top-r3 to see why hold repair at global route left
them. On ``local4_out_ready`` into u_tile4 setup was -9.7 ps at func SS and
hold -20.1 ps at func FF, so there was no window for a pad. Hold repair does
not break setup unless told to, so it left the pin. Repair had also sized some
port buffers down to BUFx2 RVT, which cost the data pins their setup (37.7 ps
into ``local4_in_data[59]``). Tile 4's lateness took about 12 ps of hold at FF
on its own pins. No dont_touch lay on these nets, and we did not separate the
derates' share.

The flow now does three things on these pins:

* The clock tree stage gives every local input a BUFx6f SLVT port buffer
  (17.7 ps into ``local3_out_ready`` at SS in top-k9).
* Global route holds these buffers and both nets of each port from setup and
  hold repair. Held buffers alone were not enough (top-k5), because hold
  repair then put BUFx2 pads past setup (-56.5 ps at global route).
* The stage then pads every local pin that misses hold in any scene, on the
  port's own net between the buffer and the pin. Each pad is the slowest of
  BUFx2 in RVT, LVT and SLVT that leaves setup at SS met, or no worse where it
  already failed, up to four a pin.

In top-k8, the first run of the ladder, 666 pins took 706 pads at global route
and 445 pins stayed short of hold. The ECO's repair round still resizes some
port buffers, for example ``local5_in_data[78]`` ends behind a BUFx4 RVT and an
SLVT pad.

The tile-e1 views moved the tile's own arcs. With clock and data slews of
20 ps and a load of 25 fF the setup arc of ``local_out_ready`` grew from 40.4 to 59.1 ps
and its hold arc fell from 72.3 to 52.8 ps, so the window of that pin did not
widen. ``local_in_data`` gained 15 ps of window and ``local_in_valid`` 7 ps.

Results
-------

Flow figures from the final reports. Latency is min / mean / max of the top's
registers, offsets are those of the tiles' registers from that mean.

.. list-table:: Top, before and after (ps)
   :header-rows: 1

   * - Figure
     - top-r3 (tile-f3)
     - top-k8 (tile-e1)
     - top-k9 (tile-e1)
   * - setup func SS
     - -31.6 (931 failing)
     - -22.7 (288)
     - -20.6 (508)
   * - hold func SS
     - -7.9
     - +13.9
     - +8.9
   * - hold func FF
     - -20.1 (324)
     - -6.0 (12)
     - -12.9 (24)
   * - hold shift SS
     - -8.5
     - +9.7
     - +8.1
   * - hold shift FF
     - -20.4 (329)
     - -10.4 (18)
     - -13.2 (29)
   * - clk insertion at SS
     - 441.6 / 463.3 / 484.2
     - 424.1 / 442.6 / 464.2
     - 426.6 / 445.6 / 465.2
   * - clk skew at SS / FF
     - 42.6 / 39.2
     - 40.2 / 35.1
     - 38.6 / 33.2
   * - tile offsets at SS
     - -8.4 to +9.8
     - -2.6 to +6.1
     - +0.3 to +4.3
   * - tile offsets at FF
     - -4.9 to +11.8
     - -1.2 to +6.5
     - -0.1 to +5.4
   * - link clock-to-pin
     - 340.3
     - 311.4
     - 315.8
   * - top cells, area
     - 28,688, 4,064.1 um2
     - 30,465, 4,191.9 um2
     - 30,298, 4,178.8 um2
   * - SLVT share of the top's cells
     - 6.2%
     - 7.9%
     - 7.8%

.. list-table:: Tile registers against the mean in top-k9 (ps)
   :header-rows: 1

   * - Tile
     - SS
     - FF
   * - u_tile0
     - +4.3
     - +3.4
   * - u_tile1
     - +0.6
     - +0.2
   * - u_tile2
     - +3.9
     - +3.1
   * - u_tile3
     - +0.3
     - -0.1
   * - u_tile4
     - +3.0
     - +5.4
   * - u_tile5
     - +1.9
     - +4.3
   * - u_tile6
     - +1.0
     - +3.9
   * - u_tile7
     - +1.1
     - +4.0

Top-k8 and top-k9 share everything up to detailed routing. With the balance
step, hold at FF came out 3 to 7 ps worse than in top-k8 and setup 2.1 ps
better. The ECO rounds also went differently (2,629 against 2,642 hold buffers
taken out), so the two effects were not separated. Every setup miss of top-k8 at func SS ends on
a tile pin: ``local_in_data`` (249 endpoints, worst -22.5 ps),
``local_in_side`` (25, -21.8), ``local_out_ready`` (8, -22.7),
``local_in_valid`` (4, -18.3) and ``segment_base`` (2, -16.8). Its hold misses
are ``local_in_valid``, ``local_out_ready`` and one ``local_in_data`` bit.
Detailed routing took 686 s in top-k8 against 117 s in top-r3, with up to 104
violations in its middle passes before it ended clean.

Sign-off
--------

We ran the top's sign-off on top-k9 with every check but ``drc``
(``signoff run signoff/fernie_rtr.toml -j 6 --only ...`` into
``build/signoff/fernie_rtr.nodrc``, without ``--record``). Its ``levels`` check
read the whole sign-off run of tile-e1, which said SIGNOFF PASS and was copied
into ``build/signoff/fernie_tile`` from where that run was made, not rerun.

.. code-block:: text

   FAIL  clocks       13 of 14 items passed
           fail pending/slew*: nothing fails under the pending row fernie_rtr:clocks:slew*: remove the row
   OPEN  slack        40 of 45 items passed
           fail setup/func/SS: -0.019774 ns, local7_out_ready to u_tile7/local_out_ready; 396 of 15420 endpoints miss
           fail hold/func/TT: -0.007142 ns, local0_in_side[0] to u_tile0/local_in_side[0]; 14 of 15412 endpoints miss
           fail hold/func/FF: -0.015401 ns, local0_in_side[0] to u_tile0/local_in_side[0]; 509 of 15412 endpoints miss
           fail hold/shift/TT: -0.008188 ns, local0_in_side[0] to u_tile0/local_in_side[0]; 15 of 19849 endpoints miss
           fail hold/shift/FF: -0.016898 ns, local0_in_side[0] to u_tile0/local_in_side[0]; 761 of 19849 endpoints miss
   OPEN  electrical   12 of 13 items passed
           fail port_buffers: 654 ports meet logic with no buffer or pad between
   FAIL  record       15 of 18 items passed
           fail cell_area_um2: 4180.1, recorded as 4065.6 (within 81.3)
           fail synth_cells: 13514, recorded as 12925 (within 258)
           fail wire_length_um: 8.2286e+05, recorded as 8.4099e+05 (within 1.68e+04)
   SIGNOFF FAIL fernie_rtr (not signed off): 25 passed; failed: clocks, record; open: slack, electrical

The clock slew itself passed at 48.9 ps against 60 ps, so the pending row of the
release run was removed after this run. ``record`` compares with the release
run's figures in ``runs/signoff.csv``, which this run did not renew. The
synthesized top is larger (13,514 cells against 12,925) because it was
synthesized against the tile-e1 view.

Sign-off read hold on the local inputs about 5 ps worse than the flow's final
report. ``local0_in_side[0]`` into u_tile0 reads -10.7 ps in the flow and
-15.4 ps at sign-off, and the flow had 1,030 endpoints at func FF between 0 and
5 ps of hold, many of which sign-off counts as misses. The pads at global route
therefore aim at the same 5 ps margin as hold repair from run top-k10 on.

.. list-table:: Sign-off figures, release run against top-k9
   :header-rows: 1

   * - Figure
     - top-r3
     - top-k9
   * - setup, worst
     - -30.8 ps (func SS)
     - -19.8 ps (func SS)
   * - hold, worst
     - -23.2 ps (shift FF)
     - -16.9 ps (shift FF)
   * - clock slew at TT
     - 108.3 ps
     - 48.9 ps
   * - clk latency at SS
     - 474.1 ps
     - 457.8 ps
   * - clock skew / port skew, as sign-off figures them
     - not recorded
     - 76.5 / 56.9 ps
   * - ports with no buffer
     - 654
     - 654
   * - power
     - 268.3 mW
     - 264.5 mW

Run top-k10 is top-k9 with the 5 ps pad margin, through the ECO rounds to GDS.
At global route 695 pins took 735 pads and the stage's figures did not move.
The ECO dropped its prune round this time, so the hold buffers of global route
stayed, and the final report reads setup -19.9 ps at func SS with 792 failing
endpoints (TNS -4,733 ps), hold -13.0 ps at func FF and -13.3 ps at shift FF,
and a worst clock slew at TT of 45.1 ps. Sign-off's ``slack`` alone on top-k10
read setup -22.1 ps at func SS (463 endpoints) and hold -13.8 ps at func FF
(471), -14.6 ps at shift FF (615), -5.9 and -6.8 ps at TT and -0.4 ps at func SS,
so the margin traded about 2 ps of setup for 2 to 3 ps of hold and moved few
endpoints. The whole sign-off was not run on it, so top-k9 stays the run of
record, although the build folder now holds top-k10.

What failed or stays open
-------------------------

* The local inputs still have no window on some pins at the top, and the misses
  now sit on both sides: setup -20.6 ps at func SS and hold -13.2 ps at shift FF
  in top-k9. ``local_out_ready`` needs 59 ps of setup and 53 ps of hold from
  the tile-e1 view, about as much as tile-f3 asked in sum, so the fix still
  lies inside the tile's local port.
* ``segment_base`` into u_tile0 misses setup by up to 45.2 ps at global route
  (16.8 ps after routing in top-k8). The tile-e1 view asks 237 ps of setup
  there at SS, against 145 ps in tile-f3, on a 450 um configuration net.
* The trunk balance can only slow taps down. Its own gain was checked on
  top-k8's routed design and in top-k9, not on a layout with a spread as large
  as top-r3's.
* The counter registers' slew was judged at TT in the flow's own session and
  by sign-off, with a margin of 9 ps at the worst counter after routing.
* The clock insertion is 445.6 ps at SS and was not reduced.
* The 652 ring ports keep no buffer, as before.
* Top-k1 to top-k3, top-k5 and top-k7 stopped at global route. Flat timing,
  the hierarchical IR check, DRC and the scan shift on the final netlists were
  not run on top-k9. DRC was left out of its sign-off run.
