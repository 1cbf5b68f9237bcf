Local-port boundary on an early branch
======================================

Release 1.1 leaves the top open on its local pins alone: setup -14.3 ps at func
SS on ``local7_out_ready`` and hold -11.7 and -12.3 ps at func and shift FF on
``local0_in_valid`` (run record "Local-port window, top-s8 on tile-e9"). The
window there goes to logic depth and hold pads between the pins and their
registers. Release 1.2's plan takes both off the pins and clocks the boundary
registers early on a branch of the tile's tree (plan, Local-port boundary on an
early branch). This record covers the work of that change up to the tile's
layout. The change is not closed, and release 1.1 stays the released design.

Tile budgets
------------

The tile's local budgets are to carry the top's share of the window (plan, Tile
budgets of the local port): inputs 545 ps for setup and 27 ps below zero for
hold, outputs 520 ps. They went into the constraints in commit ``cb50047`` and
out again, because without the branch the tile's hold repair padded
``local_out_ready`` and the flow stopped at global route with setup -30.7 ps
(CI of commit ``0adde5a``), while the same local port with 500 ps and 0 ps met
setup by 4.0 ps and hold by 6.9 ps there. Tile-e9, the tile of release 1.1, was timed with them
(``signoff run signoff/fernie_tile.toml --only timing`` in a folder of its
own, on the release 1.1 layout):

.. list-table:: Tile-e9 at sign-off with the old and the new local budgets (ps)
   :header-rows: 1

   * - Item
     - 500 / 0 ps
     - 545 / -27 ps
     - Top-s8
   * - setup, func SS
     - passes (+4.5, not local)
     - -28.3 (``local_out_ready``, 146 ends)
     - -14.3
   * - hold, func and shift FF
     - passes (+4.4)
     - -19.9 (``local_in_data[78]``, 377 ends)
     - -11.7, -12.3
   * - hold, func and shift TT
     - passes
     - -9.5 (145 ends)
     - -4.2, -4.3

Every local input group misses hold in the tile with the new budgets. A first
try at -13 ps, without the model term, showed the setup miss but hold on the
data pins alone (-5.9 ps, 136 ends). A tile driving cell of BUFx6f SLVT on the
local inputs, which the top actually gives them, was refused by sign-off's
``sdc`` check, because the specification sets BUFx2 RVT.

Local port
----------

Commits ``9bc94c3`` and ``0adde5a`` rebuild ``local_port`` (plan, Local-port
boundary on an early branch). The tile and segment benches pass unchanged, and
the proof against release 1.1's file passes unbounded (152 s with two slot
gates, 354 s with sixteen) and fails on a late ``eject_room``. The mutants
(``tb-mutants-1.2``) catch 29 of 30 on the tile and 26 of 30 on the segment,
20 of 20 in control logic at both levels, and coverage (``tb-coverage-1.2``)
misses only the drop backlog's overflow (test plan, Mutants and coverage). In
the tile's synthesis ``local_in_valid`` drives only the three kept cells,
``local_out_ready`` only the ten copy flops and each data and side pin only two
payload D pins. The netlist check of the local pins fails release 1.1's routed
tile on 113 of 128 data pins, 13 of 16 side pins, ``local_in_valid`` (three
cells) and ``local_out_ready`` (seven).

Clock branch
------------

The branch was built in a working copy of the flow, on the local port with two
slot gates of 144 payloads each, in runs tile-k0 to tile-k3. Its scripts find
the boundary registers from the pins (3 flags, 10 copies, 2 gates, 288
payloads), take them off ``clk`` before the tree, and after the tree drive them
from root buffers beside the clk pin with one wire of about 80 um north for each
gate and one for the flags and copies. Those scripts are not yet part of the
repository, so these runs do not rebuild from it.

.. list-table:: Lead on the mean of the ordinary registers after routing (ps)
   :header-rows: 1

   * - Run
     - Branch
     - Flags and copies, SS / FF
     - Payloads, SS / FF
   * - tile-k0
     - none (global route only, local hold -53.1 ps at FF)
     -
     -
   * - tile-k1
     - one BUFx24 root and one wire for both gates and the flags
     - 46.0 / 25.0
     - 17.5 / 8.6
   * - tile-k2
     - a BUFx24 root and a wire for each gate and the flags
     - 70.4 / 48.5
     - 33.9 / 25.1
   * - tile-k3
     - BUFx12f roots, each gate driving six leaf buffers
     - 67.8 / 44.2
     - 38.6 / 28.5

The router drew the wire of tile-k1 at the layer's least width although the
plan was four times as wide, so the 80 um wire extracted at 2.1 kOhm and
carried both gates' pins. The ordinary mean of tile-k3 is 155.4 ps at SS and
98.9 ps at FF, against 146.0 ps at SS in tile-e9.

.. list-table:: Local pins of tile-k3, final database (ps)
   :header-rows: 1

   * - Pins
     - Pin to register, SS
     - From the driving cell
     - Setup, SS
     - Hold, FF
   * - ``local_in_data``
     - 24.6
     - 32.6
     - 42.7
     - -18.7
   * - ``local_in_side``
     - 20.8
     - 30.7
     - 44.3
     - -18.2
   * - ``local_in_valid``
     - 35.9
     - 41.5
     - 18.7
     - 6.6
   * - ``local_out_ready``
     - 21.2
     - 26.2
     - 29.4
     - 4.1

Sign-off timing of tile-k3 fails slack alone::

    setup/func/SS  -7.0 ps  express_east_in_side[1], 32 endpoints   (TT +60.4, FF +80.8)
    hold           -15.0, -19.5, -19.5 ps at SS, TT, FF in both modes, the 288 payloads alone
    clocks         pass: 301 listed registers not held to the mean, 7,347 port registers within 7.5 ps of it

The flags and copies close hold with the branch, and the allocator's grants
reach the ejection flags with 175.1 ps or more at SS. The payloads miss by
19.5 ps, because a gate and a level of leaf buffers behind an 80 um wire give
28.5 ps of lead at FF where the -27 ps budget asks about 48 ps. Commit
``0adde5a`` therefore gives each slot a gate for every 18 payloads, so that the
gate drives its flops without leaves. That local port has passed the benches
and the proof, but no layout of it has run.

Express side inputs
-------------------

``west_express0_in_side[0]`` missed setup by 2.6 ps at the top's sign-off of
release 1.1 and passed in the flow by 0.4 ps. Sign-off's session was rerun on
the same files and gave -2.6 ps exactly. The flow picks its reference register
for the port budgets over both corners of its session, sign-off at SS alone,
and the two registers differ by 2.45 ps at SS, while the two extractions differ
by 0.5 ps. The cause is the top's port buffer, a BUFx4 RVT that took 48.3 ps
where the tile's 375 ps budget leaves 35 ps for buffer and wire. A BUFx4 SLVT
in its place, swapped on the routed top-s8 in sign-off's own session, gave
+16.8 ps of setup with 7.8 ps of FF hold left, against 1.1 ps for a BUFx6f SLVT.
Commit ``93b52e1`` puts BUFx4 SLVT on the 32 side inputs that go straight into
an end tile. It has not been through a top run.

Inside the tile the express side inputs miss too, with the new local port:
tile-k0 and tile-k3 stop at the flow's global route judgement at -23.0 and
-24.4 ps (``express_east_in_side[1]`` into the route lookup), and tile-k3 reads
-7.0 ps at sign-off. Tile-e9 met it by 4.5 ps. The cause was not traced.

Top
---

A trial top on tile-k3's views (top-k3) stopped at the flow's global route
judgement: setup -75.6 ps at func SS after 3,401 hold pads on 1,168 local pins,
with 34 pins still missing hold. The window table of the new run pair could not
be built from it. The top's clock balance now has to read the ordinary
registers' mean (plan, Local-port boundary on an early branch), which was
written for the flow but has not been run.

What failed and what was not checked
------------------------------------

* The payload hold misses of tile-k3 (-19.5 ps), and the express side setup in
  the tile (-7.0 ps at sign-off, -24.4 ps at global route).
* ``local_in_valid`` takes 41.5 ps from the driving cell's input to its flags,
  over the 40 ps of the plan, and 35.9 ps from the pin.
* No layout of the local port with sixteen slot gates, no top with the branch,
  no window table at global route, no sign-off of either level and no release
  run were made.
* The branch's scripts, the top's balance on the ordinary mean and the flat
  timing script's list of offset registers are not in the repository.
