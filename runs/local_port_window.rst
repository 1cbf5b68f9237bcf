Local-port window, top-s8 on tile-e9
====================================

Top-s8 on the views of tile-e9 is the top of the run of commit ``a80e0a6``. Its
sign-off is open on slack alone, and every miss but one lies on the local pins
into the tiles. Setup misses by 14.3 ps at func SS (``local7_out_ready`` into
``u_tile7``), and hold by 11.7 and 12.3 ps at func and shift FF
(``local0_in_valid`` into ``u_tile0``) and by 4.2 and 4.3 ps at func and shift TT
(``local6_out_ready``). This record takes the worst pin of each local input group
apart against the 740.7 ps cycle, on the layouts and sign-off of that run, and
derives what each lever is worth. Nothing was rebuilt and no layout was changed.

Sessions
--------

The top was timed in OpenROAD, one corner and mode a session, on what sign-off
reads: its database written from top-s8's final DEF, its own extraction with its
cut resistances, the cell libraries as it reads them, tile-e9's model of the
corner and the mode's constraints with sign-off's SDC helper, with propagated
clocks and on-chip variation. These sessions give the slack of all 4,672 local
pin endpoints at func SS, TT and FF and at shift TT and FF within 0.005 ps of
sign-off's own figures, so the worst slacks above are reproduced exactly. The
paths come from ``report_checks -format full_clock_expanded -fields {slew cap
input_pins}``, and every clock path was timed a second time with the derates at
1.

A session of the router on the flow's own database and extraction reads
-13.5 ps at func SS and -10.1 ps at func FF on the same pins. The mean clock
arrival there is 419.7 and 284.5 ps, against 432.1 and 295.9 ps at sign-off,
which extracts the top with its own via resistances.

The tile was timed by the router on tile-e9's final database and extraction,
with the functional constraints less the driving cells, from which the models
are written. Each case sets the transitions of its top path on the tile's pin
and clock pin.

Lines of sign-off's setup report on the worst pin (slew, delay and time in ns)::

    0.0406    0.0030    0.4641 ^ g_slice[0].u_counter_bank.g_counter[3].low[4]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_R)
              0.4800    0.9441 v input external delay
    0.0086    0.0176    0.9643 v port_buffer16845/Y (BUFx6f_ASAP7_75t_SL)
    0.0086    0.0002    0.9646 v u_tile7/local_out_ready (fernie_tile)
    0.0312    0.0060    1.0270 ^ u_tile7/clk (fernie_tile)
             -0.0220    1.0050   clock uncertainty
             -0.0548    0.9502   library setup time
                       -0.0143   slack (VIOLATED)

What the tile's arcs hold
-------------------------

The tile's models are written with the tile's own constraints in force, 5%
derates included. The setup arc of a local pin is the tile's late delay from the
pin to its register, plus the register's setup, less the register's early clock
arrival inside the tile. The hold arc is the late clock arrival, less the early
delay, plus the hold. On ``local_out_ready`` at zero transitions the tile times
148.75 + 19.32 - 111.12 = 56.95 ps of setup and 135.32 - 74.48 + 7.03 = 67.87 ps
of hold at SS, the model's own entries to the hundredth. At the transitions of
the top's paths the tile's timing comes within 0.8 ps of the model's
interpolated arc, shown as the last item of each table. The tile's insertion of
about 120 ps at SS and its derates are therefore inside the arcs, and the top's
derates reach only to the tile's clock pin.

Early and late clock paths differ by more than the derates. Most input pins of
the cell libraries carry a capacitance range (3.50 to 5.68 fF on the CLK pin of
``ICGx8DC_ASAP7_75t_L``, for example), and the timer loads late paths with its
top and early paths with its bottom. With the derates at 1 the reference
register's clock arrives at 421.1 ps early and 442.0 ps late at SS. The tables
list this as pin loads, beside the derates.

Where the cycle goes
--------------------

Each column is the worst pin of its group over the eight tiles, and each item is
what it adds to the slack. The reference clock counts from the mean arrival at
the top's registers (432.1 ps at SS, 295.9 ps at func FF and 294.0 ps at shift
FF). The capture register's clock is the tile pin's arrival plus the tile's own
insertion to that register, each taken midway between early and late, as the
mean is. Data delays are late at SS and early at FF. Items are rounded to
0.1 ps, so a column adds up to its slack within 0.1 ps.

.. list-table:: Setup at func SS, contributions to the slack (ps)
   :header-rows: 1

   * - Item
     - ``local_in_data``
     - ``local_in_side``
     - ``local_in_valid``
     - ``local_out_ready``
   * - worst pin
     - ``local4_in_data[48]``
     - ``local0_in_side[3]``
     - ``local6_in_valid``
     - ``local7_out_ready``
   * - clock period
     - 740.7
     - 740.7
     - 740.7
     - 740.7
   * - outside (input delay)
     - -480.0
     - -480.0
     - -480.0
     - -480.0
   * - setup uncertainty
     - -22.0
     - -22.0
     - -22.0
     - -22.0
   * - reference clock path, 5% late derate
     - -22.1
     - -22.1
     - -22.1
     - -22.1
   * - reference clock path, maximum pin loads
     - -9.9
     - -9.9
     - -9.9
     - -9.9
   * - port buffer and top wire
     - -27.1
     - -31.1
     - -43.4
     - -20.5
   * - hold pads at the top
     - -38.4
     - -33.4
     - 0.0
     - 0.0
   * - tile, pin to register
     - -47.9
     - -37.0
     - -121.6
     - -151.0
   * - hold pads in the tile
     - -41.0
     - -61.9
     - 0.0
     - 0.0
   * - register setup
     - -34.5
     - -25.0
     - -33.9
     - -19.3
   * - capture clock path, 5% early derate
     - -21.2
     - -21.3
     - -21.7
     - -21.1
   * - capture clock path, minimum pin loads
     - -10.9
     - -11.1
     - -10.1
     - -11.2
   * - capture register's clock against the mean
     - +2.2
     - +4.4
     - +12.0
     - +2.0
   * - model's arc against the tile's timing
     - +0.5
     - +0.1
     - 0.0
     - 0.0
   * - slack at sign-off
     - -11.6
     - -9.6
     - -12.0
     - -14.3

.. list-table:: Hold at func FF, contributions to the slack (ps)
   :header-rows: 1

   * - Item
     - ``local_in_data``
     - ``local_in_side``
     - ``local_in_valid``
     - ``local_out_ready``
   * - worst pin
     - ``local4_in_data[78]``
     - ``local1_in_side[4]``
     - ``local0_in_valid``
     - ``local0_out_ready``
   * - outside (minimum input delay)
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - hold uncertainty
     - -8.0
     - -8.0
     - -8.0
     - -8.0
   * - reference clock path, 5% early derate
     - -14.5
     - -14.5
     - -14.5
     - -14.5
   * - reference clock path, minimum pin loads
     - -6.5
     - -6.5
     - -6.5
     - -6.5
   * - port buffer and top wire
     - +9.2
     - +9.1
     - +9.6
     - +9.7
   * - hold pads at the top
     - +11.0
     - +13.9
     - 0.0
     - 0.0
   * - tile, pin to register
     - +14.7
     - +14.2
     - +46.2
     - +44.8
   * - hold pads in the tile
     - +17.6
     - +24.7
     - 0.0
     - 0.0
   * - register hold
     - -6.1
     - -5.4
     - -6.9
     - -5.0
   * - capture clock path, 5% late derate
     - -15.3
     - -15.4
     - -15.6
     - -15.6
   * - capture clock path, maximum pin loads
     - -6.3
     - -6.3
     - -5.6
     - -6.4
   * - capture register's clock against the mean
     - -3.9
     - -6.3
     - -10.5
     - -9.1
   * - model's arc against the tile's timing
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - slack at sign-off
     - -8.1
     - -0.4
     - -11.7
     - -10.5

.. list-table:: Hold at shift FF, contributions to the slack (ps)
   :header-rows: 1

   * - Item
     - ``local_in_data``
     - ``local_in_side``
     - ``local_in_valid``
     - ``local_out_ready``
   * - worst pin
     - ``local4_in_data[78]``
     - ``local1_in_side[4]``
     - ``local0_in_valid``
     - ``local0_out_ready``
   * - outside (minimum input delay)
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - hold uncertainty
     - -8.0
     - -8.0
     - -8.0
     - -8.0
   * - reference clock path, 5% early derate
     - -14.4
     - -14.4
     - -14.4
     - -14.4
   * - reference clock path, minimum pin loads
     - -5.9
     - -5.9
     - -5.9
     - -5.9
   * - port buffer and top wire
     - +9.2
     - +9.1
     - +9.6
     - +9.7
   * - hold pads at the top
     - +11.0
     - +13.9
     - 0.0
     - 0.0
   * - tile, pin to register
     - +14.7
     - +14.2
     - +46.2
     - +44.8
   * - hold pads in the tile
     - +17.6
     - +24.7
     - 0.0
     - 0.0
   * - register hold
     - -6.1
     - -5.4
     - -6.9
     - -5.0
   * - capture clock path, 5% late derate
     - -15.3
     - -15.4
     - -15.6
     - -15.5
   * - capture clock path, maximum pin loads
     - -6.4
     - -6.4
     - -5.7
     - -6.5
   * - capture register's clock against the mean
     - -5.2
     - -7.5
     - -11.7
     - -10.3
   * - model's arc against the tile's timing
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - slack at sign-off
     - -8.7
     - -1.0
     - -12.3
     - -11.1

Of each capture derate, about 15 ps at SS and 11 ps at FF fall on the top's tree
to the tile's clock pin (301.4 ps early at ``u_tile7/clk`` at SS without derates)
and the rest on the tile's own tree (121.6 ps to ``local_out_data[107]``).

* ``local_out_ready`` carries no pad. Its 151.0 ps in the tile run from the
  input buffer (``input477``, BUFx6f SLVT) through four gates to
  ``u_local.local_out_data[107]`` of the ejection head.
* ``local_in_data`` and ``local_in_side`` carry hold pads at both levels. On
  ``local4_in_data[48]`` a BUFx2 RVT pad at the top (``local_hold_pad32908``) and
  ``hold13010`` in the tile take 79.4 ps at SS, and on ``local0_in_side[3]``
  three pads take 95.3 ps, while both pins meet hold at FF by only 1.4 to 2.9 ps.
  The top's route stage reports ``local input pins within 5.0 ps of missing hold
  after repair: 1041 padded with 1117 pads, 242 still missing hold``.
* ``local6_in_valid`` has a BUFx4 RVT port buffer (42.0 ps at SS), where the
  other seven ``local_in_valid`` pins have a BUFx6f SLVT (17.5 ps on
  ``local0_in_valid``). Of the ``local_in_data`` pins, 257 have a BUFx2 RVT and
  67 a BUFx4 RVT, and 31 ``local_in_side`` pins a BUFx2 RVT. ``u_tile6`` also
  has the latest clock pin, so its register ``write_slot`` is clocked 12.0 ps
  after the mean.
* At FF the capture registers are clocked 3.9 to 11.7 ps after the mean, which
  comes off hold.

Window
------

The window of a pin is its setup slack at func SS plus its hold slack at FF, the
worse of func and shift. A pad or a slower buffer moves slack from setup to hold
and narrows the window as it does (see Rates), so a pin whose window is negative
cannot meet both that way.

.. list-table:: Window of the worst pins, sign-off slack (ps)
   :header-rows: 1

   * - Pin
     - Setup, func SS
     - Hold, func FF
     - Hold, shift FF
     - Window
   * - ``u_tile4/local_in_data[48]``
     - -11.6
     - +1.9
     - +1.4
     - -10.3
   * - ``u_tile4/local_in_data[78]``
     - +6.0
     - -8.1
     - -8.7
     - -2.7
   * - ``u_tile5/local_in_data[78]`` (narrowest of the group)
     - -10.7
     - -2.2
     - -2.8
     - -13.5
   * - ``u_tile0/local_in_side[3]`` (narrowest)
     - -9.6
     - +2.9
     - +2.4
     - -7.2
   * - ``u_tile1/local_in_side[4]``
     - +10.6
     - -0.4
     - -1.0
     - +9.7
   * - ``u_tile6/local_in_valid`` (narrowest)
     - -12.0
     - -0.6
     - -1.2
     - -13.2
   * - ``u_tile0/local_in_valid``
     - +8.3
     - -11.7
     - -12.3
     - -4.1
   * - ``u_tile7/local_out_ready``
     - -14.3
     - -4.4
     - -5.0
     - -19.3
   * - ``u_tile0/local_out_ready``
     - -10.9
     - -10.5
     - -11.1
     - -21.9
   * - ``u_tile5/local_out_ready`` (narrowest)
     - -14.2
     - -7.8
     - -8.4
     - -22.6

The window is negative on 73 of the 1,024 ``local_in_data`` pins, 6 of the 128
``local_in_side`` pins and on every ``local_in_valid`` and ``local_out_ready``
pin. Where it is positive, a pad closes hold only if setup can pay 2.4 times
the hold miss (see Rates), as on ``u_tile1/local_in_side[4]``.

Rates
-----

At SS the derates take 22.1 ps on the reference path, 5% of its late arrival of
442.0 ps without derates, and 21.1 ps on the capture path of
``local7_out_ready``, 5% of 301.4 ps to the tile pin and 121.6 ps inside the
tile. The two paths are 442.0 and 423.0 ps long, close to the mean of 432.1 ps,
so each ps of insertion costs 2 x 5% = 0.10 ps of setup. At func FF the derates
take 14.5 ps and 15.6 ps (``local0_in_valid``) of a mean arrival of 295.9 ps,
again 0.10 ps for each ps at FF. The FF insertion is 0.685 times the SS one
(295.9 / 432.1) and follows it, so each ps of insertion at SS is worth 0.07 ps of
hold at FF. The derates alone thus give 0.10 ps of setup and 0.07 ps of hold for
each ps of insertion at SS.

The pin loads add 21.1 ps at SS and 12.1 ps at FF, another 0.049 ps of setup and
0.028 ps of hold for each ps of SS insertion, where a cut removes clock stages
with their loads. A ps taken off the trunk is then worth up to 0.15 ps of setup,
0.10 ps of hold and 0.25 ps of window. A cut made by faster cells at the same
loads gains only the derates' 0.10 and 0.07 ps.

A hold pad costs more than the clock tree's ratio suggests. The tree runs 1.46
times slower at SS than at FF (432.1 / 295.9), which with the derates would make
1.46 x 1.05 / 0.95 = 1.6 ps of setup for each ps of hold. The small buffers used
as pads run 2.1 to 2.2 times slower at SS without derates, so on these paths:

.. list-table:: Hold pads on the worst paths, delay with the output wire (ps)
   :header-rows: 1

   * - Pad
     - Cell
     - SS, late
     - FF, early
     - Setup per ps of hold
   * - ``local_hold_pad32908`` (top, ``local4_in_data[48]``)
     - BUFx2 RVT
     - 38.4
     - 16.5
     - 2.32
   * - ``local_hold_pad30870`` (top, ``local0_in_side[3]``)
     - BUFx2 RVT
     - 33.4
     - 13.6
     - 2.45
   * - ``local_hold_pad31527`` (top, ``local1_in_side[4]``)
     - BUFx2 RVT
     - 33.5
     - 13.9
     - 2.41
   * - ``local_hold_pad33042`` (top, ``local4_in_data[78]``)
     - BUFx2 SLVT
     - 22.2
     - 11.0
     - 2.02
   * - ``hold40749``, ``hold40750`` (tile, ``local_in_side[3]``)
     - BUFx2 RVT
     - 32.4, 29.5
     - 13.2, 11.9
     - 2.45, 2.48
   * - ``hold40769``, ``hold40770`` (tile, ``local_in_side[4]``)
     - BUFx2 RVT
     - 32.5, 28.5
     - 13.3, 11.5
     - 2.45, 2.49
   * - ``hold40799`` (tile, ``local_in_data[78]``)
     - BUFx4 RVT
     - 41.8
     - 17.6
     - 2.37

A pad therefore costs about 2.4 ps of setup at SS for each ps of hold at FF
(2.0 ps in SLVT), not 1.6 ps, and narrows the window by about 1.4 ps for each ps
of hold that it buys. Every other cell between pin and register costs the window
in the same way, so a faster port buffer widens it.

Closing the window
------------------

.. list-table:: Where the window goes, setup at func SS and hold at shift FF, rounded to 0.1 ps (ps)
   :header-rows: 1

   * - Item
     - ``local4_in_data[48]``
     - ``local0_in_side[3]``
     - ``local6_in_valid``
     - ``local7_out_ready``
   * - 740.7 less 480, 22 and 8 ps
     - 230.7
     - 230.7
     - 230.7
     - 230.7
   * - clock paths at SS, derates and pin loads
     - -64.1
     - -64.4
     - -63.8
     - -64.3
   * - clock paths at FF, derates and pin loads
     - -42.1
     - -42.1
     - -41.4
     - -42.0
   * - top, port buffer, wire and pads, SS less FF
     - -36.6
     - -38.5
     - -25.7
     - -10.8
   * - tile, pin to register and pads, SS less FF
     - -54.6
     - -58.3
     - -74.8
     - -106.1
   * - register setup and hold
     - -39.2
     - -30.2
     - -40.8
     - -24.3
   * - capture registers against the mean, and the model's arc
     - -4.4
     - -4.4
     - +2.7
     - -2.4
   * - window
     - -10.3
     - -7.2
     - -13.2
     - -19.3

Of the 230.7 ps left for setup and hold together, the early and late clock
paths take about 106 ps on every pin. The 5% derates on about 432 ps of
insertion at SS and 296 ps at FF take 73 ps of it, and the pin loads 33 ps. The
pins' own paths, the tile's setup and hold, the port buffers and the pads leave
them 87 to 99 ps, so the derates with the pin loads take more of the window than
the tile's arcs leave, in every group. The arcs already hold the tile's own share
of the spread. At the top the insertion widens every window, at up to 0.25 ps of
window a ps. The narrowest window, -22.6 ps on ``u_tile5/local_out_ready``,
needs about 90 ps less insertion at SS, or about 130 ps if the pin loads do not
shrink with it. Pads and port buffers only trade setup against hold, at a loss.
By estimate a BUFx6f SLVT port buffer on ``local6_in_valid`` would give that pin
24.5 ps of setup for 8.7 ps of hold and a window of about +2.6 ps. A later clock
at a tile moves slack from hold to setup and gains window only as far as its
delay grows more at SS than at FF. It also delays every output of the tile, and
the link outputs keep only 8.7 ps to the abutting segment's 300 ps (291.3 ps in
flat timing).

Not checked
-----------

* Only the pins named above were taken apart. The other pins of each group were
  compared by slack alone.
* The tile was timed on the flow's extraction of tile-e9, from which its models
  are written, and not on sign-off's own extraction of the tile.
* That the pin loads scale with the insertion is assumed from their source. No
  run with a shorter trunk was made.
* Which step gave ``local6_in_valid`` and the other RVT port buffers their cells
  was not traced. Neither the SLVT port buffer nor a later tile clock was tried.
* The flow's final report of top-s8 reads -11.0 ps of setup at func SS, 2.5 ps
  better than the router's single-corner session on the same database and
  extraction. The difference was not traced.
* TT was reproduced (-4.2 and -4.3 ps on ``local6_out_ready``) but not taken
  apart, nor were the local outputs, which pass with 43.3 ps or more at SS.
* The one miss off the local pins, ``u_tile0/express_west_in_side[0]`` at
  -2.6 ps of setup at func SS, is left aside.
* No sign-off was run for this record.
