Tile ECO and port budgets
=========================

The tile is hardened once and placed eight times, so every picosecond that it
keeps on a port path is paid at all eight tiles of the segment. In the release
run the top missed three port classes against the tile of run tile-f3. Run
tile-e1 takes the tile through two new pieces: an ECO stage that removes
hold buffers on the local inputs that the routed clocks do not need, and
tighter budgets on two kinds of express pin. The whole sign-off of tile-e1 says
SIGNOFF PASS.

Failing paths and their causes
------------------------------

The figures in this section are from run tile-f3, read in the flow on its
routed extraction, and from run top-r3 of the release run.

* ``local*_in_data`` missed setup at the top by 30.8 ps at func SS. Inside the
  tile, ``local_in_data[53]`` reaches ``u_local.slot0_payload[69]`` through
  three hold buffers besides the input buffer, 147 ps at SS. The same path keeps
  19.9 ps of hold at FF (22.3 ps in sign-off), where the flow asks for 6 ps.
  Hold is repaired at the clock tree and global route stages on estimated wires,
  and the local port's registers, at the end of a long clock wire to the north
  edge, come 25 ps after the mean clock arrival at FF and 21 ps before it at SS.
* The express ``adv`` outputs reach the segment edge 339.9 ps after the mean at
  SS, where the abutting segment assumes 300 ps. Every link output had 340 ps of
  output delay in the tile, which let these pins take up to about 379 ps. In
  tile-f3 the pin is reached 283.8 ps after the mean, through a weak inverter
  and a BUFx2 driving the 25 fF load (``rebuffer2301`` and ``output831``,
  198 ps from the register's output to the pin).
* The end tiles' express side inputs (``west_express0_in_side``,
  ``east_express7_in_side``) missed setup at the top by up to 13.7 ps. They are
  the tile's own worst setup paths (+17.4 ps against 340 ps outside), from the
  pin into the route lookup of cycle 1.

Budgets
-------

Both budgets are set in the functional constraints of the tile. Shift mode keeps
4.2 ns on every pin and is not changed.

* ``express_*_out_adv``: 495 ps of output delay. Between the tile pin and the
  segment edge the top adds 56.1 ps (tile-f3's 283.8 ps against 339.9 ps at the
  edge) to 76 ps (264 ps in the flow of an earlier tile). The tile must then
  deliver the pin by 300 - 76 = 224 ps after the mean, so the output delay is
  740.7 - 22 - 224 = 494.7 ps.
* ``express_*_in_side``: 375 ps of input delay. Timed in top-r3, the top's port
  buffer and wire take 30.6 ps (east) and 35.0 ps (west) from the segment pin to
  the tile pin. The top's clock derates between its reference register and the
  tile's clock pin take about 36 ps more, which the tile does not see. With
  17.4 ps to spare against 340 ps, the top still missed by 13.7 ps. To close the
  top with no slack left in the tile, the tile needs 340 + 13.7 + 17.4 = 371.1 ps,
  rounded to 375 ps.

Both are stricter than the specification's budgets. The sign-off
configuration still checks its 340 ps floor on these pins, which the
constraints now exceed.

Hold-buffer prune
-----------------

The top's ECO stage already pruned chains of hold buffers. Its procedures now
live in ``flow/common/hold_prune.tcl``, which both levels source. Run on the
routed database of top-r3, the top's prune round writes the same database, DEF
and parasitics, byte for byte, before and after the move.

The tile's ECO stage now runs in two rounds, in separate sessions, after the
routing stage (``routed.odb``). The prune round reads the routed extraction and
takes hold buffers off the end of each chain fed by ``local_in_data`` or
``local_in_valid`` (every local input since tile-e4). A buffer comes out only while the arrival saved stays within
the chain's worst hold slack less 6 ps, in each of the four scenes. It then
routes the changed nets and extracts again. The repair round repairs only what
fails on that extraction and routes its changes. Its output, ``final.odb``, is
now what the GDS, the routed views, ``signoff/fernie_tile.toml`` and the top
read. The prune round on the same input gave the same database, DEF and
parasitics byte for byte in a second run at four threads.

The margin is 6 ps, the flow's own hold margin. Counted chain by chain on the
local inputs of tile-f3, the buffers that could come out fall from 48 at a
6 ps margin to 5 at 10 ps and 1 at 12 ps, and at 12 ps or more the path of
``local_in_data[53]`` loses nothing. The flow's extraction already reads hold
at FF 2 to 3 ps below sign-off's on that path (19.9 against 22.3 ps). The rest
of the top's need is left to the top's own hold cells beside each local pin.
Tiles 4 and 5 come up to 12 ps after the top's mean at FF, and flat timing
finds 4 to 6 ps less hold inside a block. But tiles 4 and 5 also have 15 to
18 ps more setup at their local pins than tiles 0 to 3, and a pad kept in the
tile costs all eight tiles.

Runs
----

Run tile-e1 starts from synthesis, because synthesis reads the new constraints.
The prune was first tried on the routed database of tile-f3 with the release
constraints. That trial is not a run and is not kept. It took out 43 of the 376
buffers in 173 chains on the local inputs, and nothing failed afterwards. The
flow's worst setup and hold stayed at +17.4 and +5.9 ps. The model's setup arc
of ``local_in_data`` at SS fell from 40.6 to 31.6 ps, and its hold arc at FF
rose from 71.5 to 73.4 ps.

In tile-e1 the flow's global route left -5.5 ps on the side inputs of the
express west port, and detailed routing brought it to +4.8 ps. The new clock
tree has 9.3 ps of skew at SS (20.4 in tile-f3) and needs fewer hold buffers.
The prune round found 246 buffers in 134 chains on the local inputs and took out
4. Nothing failed afterwards, so the repair round passed its input on unchanged.

.. list-table:: Whole tile sign-off
   :header-rows: 1

   * - Figure
     - tile-f3 (release run)
     - tile-e1
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup, func SS (ps)
     - +17.4
     - +4.9 (``express_west_in_side[0]``)
   * - hold (ps)
     - +5.9
     - +6.2 (func FF)
   * - IR drop VDD, VSS (%)
     - 0.554, 0.390
     - 0.547, 0.420
   * - worst clock cell drop (%)
     - 0.368
     - not measured (see below)
   * - power under the virus (mW)
     - 30.27
     - 29.79
   * - cells (taps and fill left out)
     - 32,475
     - 33,459
   * - cell area without taps (um2)
     - 6,116
     - 6,179
   * - SLVT share
     - 19.4%
     - 17.5%

.. list-table:: Port paths in the flow, SS setup and FF hold (ps)
   :header-rows: 1

   * - Path
     - tile-f3
     - tile-e1
   * - side input setup
     - +17.4 against 340
     - +4.8 against 375
   * - ``adv`` output setup
     - +72.4 against 340
     - +32.0 against 495
   * - ``adv`` pin after the mean
     - 283.8
     - 174.4
   * - ``local_in_data[53]`` setup
     - +20.0
     - +66.3
   * - ``local_in_data[53]`` hold, FF
     - +19.9
     - +9.7
   * - clock skew, SS and FF
     - 20.4, 20.6
     - 9.3, 12.7
   * - clk pin load (fF)
     - 8.0
     - 19.1

Sign-off puts the ``adv`` pins of tile-e1 at 174.0 ps after the mean (+49.7 ps
against 495 ps), and the local inputs' worst hold at FF at +6.5 ps
(``local_in_data[78]``).

The model arcs that the top reads are below. Each is the worst bit of the pin
group, read from the tile's routed views at 20 ps of clock slew, 20 ps of data
slew and 25 fF of load (``flow/common/model_arcs.py``).

.. list-table:: Model arcs (ps)
   :header-rows: 1

   * - Arc
     - tile-f3
     - tile-e1
   * - setup of ``local_in_data``, SS
     - 40.6
     - 32.3
   * - setup of ``local_in_valid``, SS
     - 35.5
     - 40.7
   * - setup of ``local_out_ready``, SS
     - 40.4
     - 59.1
   * - hold of ``local_out_ready``, FF
     - 72.3
     - 52.8
   * - hold of ``local_in_data``, FF
     - 71.5
     - 64.7
   * - hold of ``local_in_valid``, FF
     - 65.4
     - 53.4
   * - clock to ``express_*_out_adv``, SS
     - 413.5
     - 297.8
   * - setup of ``express_west_in_side``, SS
     - 195.6
     - 194.5
   * - setup of ``express_east_in_side``, SS
     - 201.5
     - 193.5
   * - mean clk insertion, SS and FF
     - 149.6, 98.0
     - 143.8, 90.6

The ``adv`` arc fell by 116 ps. By the tile's own figures the segment edge
should see these pins about 250 ps after the mean, and 273.5 ps in the layout
of top-r3 (below). The local pins moved with the new synthesis and
placement more than with the prune. The ``local_out_ready`` hold arc fell by
19.5 ps, which helps the top's worst hold miss (-20.6 ps at func FF on
``local4_out_ready`` in top-r3). Its setup arc rose by 18.7 ps, which the top
will pay at SS.

The tile's own check overstates what the top gains on the side inputs. Against
its own reference, tile-e1 takes the worst west and east side inputs 16.5 and
23.9 ps earlier than tile-f3 (+23.3 and +17.4 ps against 340 ps in tile-f3,
+4.8 and +6.3 ps against 375 ps in tile-e1). The model's arcs on the same pins
moved by only 1.1 ps (west) and 8.0 ps (east). The difference, about 15 ps on
both sides, is the tile's insertion seen from its clock pin. The clock pin now
drives two leaf buffers and a branch buffer directly (19.1 fF, against one root
buffer of 8.0 fF in tile-f3), so the registers sit about 15 ps earlier after
the pin. The tile's check counts from its own mean register and takes that as a
gain. The model counts from the pin, and the top gains it only if its tree
delays the tile's clock by as much, which costs the same hold at these pins.
The flow's driving cell on the clock port takes 11 to 13 ps into the new pin
load against 3 to 7 ps in tile-f3 (the model's arc less the tile's check, pin by
pin), and the mean insertion with that driver fell by 5.8 ps.

Views in the top
----------------

To see what the top reads from these views, the routed top of top-r3 was timed
in the flow at func SS and FF with the views of tile-f3 and then with those of
tile-e1. The top's tree and hold cells stay as placed for tile-f3, so this is
not a run of the top, and the figures are the flow's, without sign-off's
pessimism removal (top-r3 read -13.7 ps at sign-off where this reads -15.8 ps).

.. list-table:: Worst slack at the top's pins, top-r3 layout (ps)
   :header-rows: 1

   * - Pins
     - tile-f3 views
     - tile-e1 views
   * - ``west_express0_in_side`` setup, SS
     - -15.8
     - -14.6
   * - ``east_express7_in_side`` setup, SS
     - -14.9
     - -7.2
   * - ``local*_in_data`` setup, SS
     - -31.0
     - -46.3
   * - ``local*_out_ready`` setup, SS
     - -26.3
     - -45.7
   * - ``local*_in_data`` hold, FF
     - -13.1
     - -7.9
   * - ``local*_out_ready`` hold, FF
     - -20.5
     - -2.4
   * - ``local*_in_valid`` hold, FF
     - -14.1
     - -3.0
   * - ``east_express7_out_adv`` arrival at the pin, SS
     - 803.6
     - 736.8

The ``adv`` outputs reach the segment edge 66.8 ps earlier, at about 273.5 ps
after the mean against 300 ps. The side inputs of the west end tile gain only
1.2 ps and still miss. The local pins trade setup for hold. Part of that is
the top's hold cells, which were sized bit by bit for tile-f3 (the worst
local setup path of tile-e1, into ``u_tile2`` on ``local2_in_data[124]``, passes
the top's ``hold24159``), and part is the tile's earlier registers. The top's
own run on these views decides the real figures.

By reasoning only: if the top's tree delays each tile's clock by the 15 ps that
the tile's insertion lost, the side inputs of both end tiles would gain about
that much (-14.6 and -7.2 ps become about +0.4 and +7.8 ps), the ``adv`` pins
would reach the edge about 288 ps after the mean, and the local pins would give
back at FF most of the hold that they gained here.

Local port window
-----------------

The top's window on a local pin is the sum of the tile model's setup arc at SS
and its hold arc at FF. The top can give about 70 to 80 ps in all (about 18 ps
of setup with a faster port buffer and 53 to 65 ps of hold), and it pads the
hold that remains at its own pins. ``model_arcs.py`` now reads this sum pin by
pin (``window:PATTERN`` with ``--fast-lib``), because the top pads pin by pin
and the worst setup and worst hold of a group often fall on different bits.

Clock arrival of the local registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In tile-f3 the local port's registers came 21 ps before the mean arrival at SS
and 25 ps after it at FF. We measured tile-e1 on its routed extraction, one
corner a session, with the clock report's method (midway between early and late
arrival, against the mean of all 9,984 registers). The clock report now also
gives the spread of the ``u_local`` registers around the mean at each stage.

.. list-table:: Local registers against the mean, tile-e1 routed (ps)
   :header-rows: 1

   * - Registers
     - SS
     - FF
   * - slot payload (``slot0_payload``, ``slot1_payload``)
     - -1.5, -1.4
     - +0.8, +0.6
   * - ejection data and side (``local_out_data``, ``local_out_side``)
     - +0.2, +0.3
     - +2.3, +2.9
   * - slot flags, ``write_slot``, ``local_in_ready``, ``local_out_valid``
     - +0.9 to +1.1
     - +4.3 to +4.6
   * - every ``u_local`` register, lowest and highest
     - -3.3, +1.1
     - -1.6, +4.6
   * - mean of all registers
     - 143.8
     - 90.6

The tree of tile-e1 already keeps the local port within 5 ps of the mean at both
corners. The north-edge fence only shapes global placement, and the tree built
on tile-e1's placement has a short branch to the local port's clock gates
(``clkbuf_leaf_0_clk`` straight to ``u_slot0_gate`` and ``u_eject_head_gate``).
So the clock term of the window is already gone in tile-e1, and the tree was
left as it is.

What sets the sums
~~~~~~~~~~~~~~~~~~

The sums that remain come from the data paths. Read on tile-e1's routed
extraction (the flow's derates included):

* ``local_out_ready`` (112.0 ps) selects the next value of all 144 ejection
  registers. Its longest path at SS runs through four gates of fanout after the
  port buffer (``remap14072`` OR2x6, ``remap9272`` AND2x6, ``remap42909`` AND2x2,
  ``remap42910`` AO221x1), 152 ps, and meets the 500 ps budget with 15.3 ps
  to spare, so repair had no reason to make it shorter. Its shortest path at FF
  takes three gates (45 ps). It has no hold buffer.
* ``local_in_valid`` (94.1 ps) reaches ``write_slot`` through three gates into
  an RVT scan flop, whose setup at SS is 33.9 ps against about 22 ps for the
  LVT one.
* ``local_in_side[0]`` (88.7 ps) reaches ``slot0_payload[0]`` through the shared
  hold buffer and port buffer plus a hold buffer of its own (``hold51766``,
  35.8 ps at SS), while ``slot1_payload[0]`` has none. The prune did not look at
  ``local_in_side``, only at ``local_in_data`` and ``local_in_valid``.
* ``local_in_data`` pins sum 78.9 ps at worst and 67.7 ps at the median. The
  group figure of 97.0 ps adds the setup of bit 124 to the hold of bit 37.

Fixes tried
~~~~~~~~~~~

* The first registers behind the local inputs take LVT masters (288 of them,
  all RVT scan flops of the slot payload, slot flags and ``write_slot``). At SS
  the setup falls by about 11 ps and at FF the hold rises by about 2.5 ps.
* The prune covers every local input (``local_in_side`` and
  ``local_out_ready`` join).
* A tighter budget of 540 ps on the local inputs, or on ``local_out_ready``
  alone, so that the setup arc is held to 574 - 540 = 34 ps at zero slack.

Runs tile-e2 and tile-e3 put the swap at placement, and tile-e3 also gave every
local input 540 ps. Both drew a new tree and missed setup in the flow. In
tile-e2 the express west side inputs missed by 6.5 ps (-21.2 ps after the tree,
against -10.4 ps in tile-e1), and in tile-e3 ``local_out_ready`` itself missed
by 10.9 ps and the express east side inputs by 9.3 ps. Run tile-e5 gave 540 ps
to ``local_out_ready`` alone and stopped at global route at -24.8 ps. Run
tile-e4 keeps tile-e1's layout and makes the swap in the ECO's prune round on
the routed tile, ahead of the prune. Its build reproduced tile-e1 up to the
routed database (flow setup +4.8 ps, hold +6.6 ps, 389 tree cells).

.. list-table:: Local registers against the mean, routed (ps)
   :header-rows: 1

   * - Run
     - SS, lowest and highest
     - FF, lowest and highest
   * - tile-e1
     - -3.3, +1.1
     - -1.6, +4.6
   * - tile-e2
     - -3.6, +8.1
     - -4.4, +6.0
   * - tile-e3
     - -3.4, +1.2
     - -3.1, +3.9
   * - tile-e4 (after the ECO)
     - -3.2, +1.1
     - -1.7, +4.5

.. list-table:: Setup at SS plus hold at FF, worst pin of each group (ps)
   :header-rows: 1

   * - Pins
     - tile-e1
     - tile-e2
     - tile-e3
     - tile-e4
   * - ``local_in_data``
     - 78.9 (18.2 + 60.7)
     - 72.3
     - 72.8
     - 84.1 (25.0 + 59.1)
   * - ``local_in_side``
     - 88.7 (33.2 + 55.5)
     - 71.6
     - 65.3
     - 66.0 (15.5 + 50.5)
   * - ``local_in_valid``
     - 94.1 (40.7 + 53.4)
     - 81.5
     - 86.5
     - 84.6 (31.8 + 52.8)
   * - ``local_out_ready``
     - 112.0 (59.1 + 52.8)
     - 108.0
     - 92.9 (22.8 + 70.2)
     - 112.0 (59.1 + 52.9)
   * - ``adv`` clock to output, SS
     - 297.8
     - 320.5
     - 322.8
     - 297.8
   * - setup of ``express_west_in_side``, ``express_east_in_side``, SS
     - 194.5, 193.5
     - 185.7, 182.6
     - 180.5, 194.3
     - 194.5, 193.5
   * - flow setup at SS after the ECO
     - +4.8
     - -6.5
     - -8.8
     - +4.8

In tile-e4 the median ``local_in_data`` pin falls from 67.7 to 63.8 ps, but the
worst pin rises. On ``local_in_data[59]`` the hold buffer ``hold51727`` in front
of ``slot0_payload[75]`` came out in tile-e1's prune. With the LVT flop's longer
hold it no longer fits the 6 ps margin and stays, so that pin's setup arc rises
from 2.8 to 25.0 ps. The swap also speeds the slot registers' outputs, and the
flow's worst hold at FF falls from 6.6 to 4.2 ps (``slot1_payload[30]`` to
``slot0_payload[38]``), which the repair round leaves because it passes.

The whole sign-off of tile-e4 says SIGNOFF PASS.

.. list-table:: Whole tile sign-off
   :header-rows: 1

   * - Figure
     - tile-e1
     - tile-e4
   * - setup, func SS (ps)
     - +4.9
     - +6.0
   * - hold, func FF (ps)
     - +6.2
     - +3.9
   * - IR drop VDD (%)
     - 0.547
     - 0.547
   * - power under the virus (mW)
     - 29.79
     - 29.82
   * - cells (taps and fill left out)
     - 33,459
     - 33,458
   * - cell area without taps (um2)
     - 6,179
     - 6,179
   * - SLVT share
     - 17.5%
     - 17.5%
   * - mean clock arrival, SS and FF (ps)
     - 142.8, 90.3
     - 142.8, 90.3

Sign-off's hold of +3.9 ps is 2.3 ps below tile-e1's and within the flow's
4.2 ps. It is still met, but it is less than the 6 ps margin that the flow
keeps for flat timing at the top.

``local_out_ready`` keeps its 112 ps in tile-e4. A tighter budget does cut its
setup arc (59.1 to 22.8 ps in tile-e3), but the repair that shortens the long
path also speeds the short one (hold 52.8 to 70.2 ps), and neither tile-e3 nor
tile-e5 met timing in the flow.

Tile taken forward
------------------

The flow goes on with tile-e1's ECO stage, not tile-e4's. Both pass the whole
sign-off, but tile-e4 leaves the tile 3.9 ps of hold at FF against 6.2 ps, below
the flow's own margin, where flat timing has found hold inside a block 4 to 6 ps
worse than alone; its worst ``local_in_data`` pin sums more than tile-e1's; and
the top's closure runs were judged on tile-e1's views. The LVT swap of tile-e4
stays in this record as a tried step.

Not checked
-----------

* The top was not run on the views of tile-e1. The top's port slacks and the
  clock-to-pin at the segment edge above come from the layout of top-r3, and
  flat timing across the hierarchy was not run.
* The side inputs of the west end tile still miss in that layout (-14.6 ps).
  The tile met 375 ps with +4.8 ps, so a tighter budget was not tried.
* The hold that the prune leaves on the local inputs at tiles 4 and 5 of the
  top, which come after the top's mean at FF, is left to the top.
* The project's own checks (scan shift, reset from unknown, equivalence and
  flat timing) were not run on tile-e1. Sign-off's own equivalence and
  gate-level groups were run.
* The hierarchical IR check, which gives the drop at the tile's clock cells
  (0.4% share), stopped with an error: it needs a top sign-off run that matches
  the top's layout, and none was at hand. Sign-off's own IR group passed.
* Chains of hold buffers off the local inputs were not pruned.
* The top was not run on tile-e4's views. The window figures are the tile
  model's arcs, not the top's slack.
* ``local_out_ready`` still sums 112 ps, far above the top's window, and the
  worst ``local_in_data`` pin rose from 78.9 to 84.1 ps in tile-e4.
* Swapping the registers after the prune, which would keep tile-e1's pruned
  buffers and leave the local inputs 3.5 ps of hold margin instead of 6 ps, was
  not tried.
* The project's own checks (scan shift, reset from unknown, equivalence and
  flat timing) were not run on tile-e4.
