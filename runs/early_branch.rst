Local-port boundary on an early branch
======================================

Release 1.1 leaves the top open on its local pins alone: setup -14.3 ps at func
SS on ``local7_out_ready`` and hold -11.7 and -12.3 ps at func and shift FF on
``local0_in_valid`` (run record "Local-port window, top-s8 on tile-e9"). The
window there goes to logic depth and hold pads between the pins and their
registers. Release 1.2's plan takes both off the pins and clocks the boundary
registers early on a branch of the tile's tree (plan, Local-port boundary on an
early branch). This record covers the change from the tile's budgets to the
run pair top-n16 on tile-k16, in which both levels pass their whole sign-off
and the release bars, and flat timing, the hierarchical IR check and the scan
shift pass. It is released as release 1.2.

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

The flow finds the boundary registers from the pins (``flow/tile/local_boundary.tcl``:
3 flags, 10 ready copies, 16 slot gates, 288 payloads), takes them off ``clk``
before the tree, and after it drives them from root buffers beside the clk pin,
one wire of about 80 um north for each slot gate and one for the flags and
copies (``flow/tile/clock_branch.tcl``). Runs tile-k0 to tile-k3 built it in a
working copy on the local port with two slot gates, and tile-k4 to tile-k9 from
the repository's scripts on the local port with sixteen.

.. list-table:: Lead on the mean of the ordinary registers (ps)
   :header-rows: 1

   * - Run
     - Branch
     - Flags and copies, SS / FF
     - Payloads, SS / FF
     - Ordinary mean, SS
   * - tile-k1
     - one BUFx24 root and one wire for both gates and the flags
     - 46.0 / 25.0
     - 17.5 / 8.6
     -
   * - tile-k2
     - a BUFx24 root and a wire for each gate and the flags
     - 70.4 / 48.5
     - 33.9 / 25.1
     -
   * - tile-k3
     - BUFx12f roots, each gate driving six leaf buffers
     - 67.8 / 44.2
     - 38.6 / 28.5
     - 155.4
   * - tile-k4 (clock tree stage)
     - sixteen gates, 17 roots on the clk pin
     - 60.6 / 34.7
     - 54.9 / 32.7
     - 194.6
   * - tile-k5 (clock tree stage)
     - as tile-k4 behind one clock input buffer
     - 67.9 / 41.2
     - 55.1 / 32.9
     - 167.2
   * - tile-k6
     - as tile-k5, routed
     - 70.3 / 46.9
     - 80.7 / 52.6
     - 185.2
   * - tile-k9
     - as tile-k6, routed
     - 70.1 / 43.3
     - 81.1 / 49.0
     - 184.4

The leads of tile-k1 to tile-k3 and tile-k6 and tile-k9 are after routing. In
tile-k4 the 17 root buffers hung on the clk pin itself, 75 fF with their wire,
so the port's BUFx8 driving cell took 61.3 ps at SS and every register paid it.
One BUFx24 SLVT clock input buffer at the pin now drives the roots and the
tree's first buffer, which took the mean from 194.6 to 167.2 ps at the clock
tree stage. After routing the mean is 184.4 ps at SS (tile-e9: 146.0), because
the tree builder put one more stage ahead of the leaves, and the payloads,
whose gates take their wire without leaves, lead by more than the flags. The
plan expected about 60 ps for the flags and 36 ps for the payloads.

Route lookup
------------

Tile-k4 stopped at global route with setup -58.0 ps on the express side
inputs, and tile-k0 and tile-k3 had stopped there at -23.0 and -24.4 ps. The
route table's registers are fenced in a box in the middle of the tile, and a
fence is closed to other cells, so the table's entry decode and the five
lookup selects (about 1,580 cells) could not enter it and gathered on one side.
In tile-k4 they sat on the west side, and ``express_east_in_side[1]`` ran 203 um
of wire for 49 um of distance to ``stored_route`` (-44.0 ps at placement). The
side of the pile flips with small changes of the netlist: with release 1.1's
local budgets it was the east side, and the express west inputs lost. Commit
``1cafc05`` puts that logic into the middle group and sizes the box for it.

.. list-table:: Worst setup at SS, express side inputs of the tile (ps)
   :header-rows: 1

   * - Stage
     - Before (tile-k4)
     - After
   * - placement, ideal clocks
     - -44.0
     - -6.3 (seeds 2 and 3: -1.0, -7.8, against -29.7, -39.4)
   * - clock tree, after repair
     - -57.6
     - -29.2 (without the clock input buffer)
   * - final, tile-k6 / tile-k9
     -
     - -6.9 / -1.0

Local pins of tile-k9
---------------------

.. list-table:: Local pins of tile-k9, final database, budgets 545 / -9 ps in and 520 / 0 ps out (ps)
   :header-rows: 1

   * - Pins
     - Pin to register, SS
     - From the driving cell
     - Setup, SS
     - Hold, FF
   * - ``local_in_data``
     - 19.4
     - 24.5
     - 7.6
     - 12.7
   * - ``local_in_side``
     - 18.4
     - 23.3
     - 11.0
     - 14.0
   * - ``local_in_valid``
     - 36.8
     - 41.8
     - 10.7
     - 15.5
   * - ``local_out_ready``
     - 21.9
     - 26.9
     - 26.5
     - 15.0

Every local input reaches its register in 36.8 ps or less from its pin at SS,
within the plan's 40 ps. ``local_in_valid`` takes 41.8 ps from the input of
the driving cell that the constraints set.

Tile budgets from the new pair
------------------------------

With the budgets of ``cb50047`` (inputs 545 / -27 ps) tile-k6 missed hold by
3.8 ps on the payloads, while the top on it (top-n3) met hold on the same pins
by 15.0 ps. The budgets were taken again from the slack that each level leaves
on the worst pin of each local group (plan, Tile budgets of the local port):
the inputs' earliest change went to -9 ps, and the latest arrival stays at 545
ps. Synthesis reads only the latest arrival, so tile-k9 has tile-k6's netlist.
Two other settings were tried and dropped:

* Outputs at 542 ps and an earliest change 27 ps after the mean, with SLVT
  output buffers (tile-k7). Hold repair padded the ready copies' paths to the
  outputs, and the tile stopped at global route with setup -43.6 ps. The
  copies launch about 45 ps early at FF, and the same paths are the latest at
  SS, so the tile alone cannot give both.
* Inputs at 546 ps (tile-k8). Synthesis gave a new netlist, whose route table
  paths stopped the tile at global route with setup -39.8 ps.

Top
---

The top places each tile by the mean of its ordinary registers, from the tile
run's clock report (commit ``bda22c9``), because the model's shortest clock
tree path now runs to the branch.

.. list-table:: Top runs on the branch (flow final report, ps)
   :header-rows: 1

   * - Run
     - Tile
     - Change
     - Setup, func SS
     - Hold, FF
     - Local input pads
   * - top-n1
     - tile-k3
     - midpoint balance
     - -75.6 at global route (stopped)
     - -0.9
     - 3,401
   * - top-n2
     - tile-k6
     - balance on the ordinary mean
     - -38.9 (``west_express0_in_valid``)
     - +1.6
     - 0
   * - top-n3
     - tile-k6
     - SLVT BUFx4 on the end tiles' express inputs
     - -21.8 (``east_ring_out_credit``)
     - -8.5 (local outputs)
     - 0
   * - top-n4
     - tile-k9
     - ECO repair round kept on worst slack, link outputs held from hold pads,
       no skew on purpose in the top's trees, pclk tree on the configuration
       synchronizer's clk registers
     - -3.8 (``local4_out_data``)
     - +3.5
     - 0
   * - top-n5
     - tile-k10
     - as top-n4, on a tile with SLVT BUFx6f local output buffers
     - global route stopped, 13 gcells of overflow in the south strip
     -
     -
   * - top-n6
     - tile-k9
     - as top-n4, ECO setup repair aimed 3 ps past zero, local inputs that meet
       hold held from the ECO's hold repair
     - -3.8 (``local4_out_data``)
     - +1.0
     - 0

In top-n2 the eight tiles sat +2.3 to +5.1 ps from the top's mean with no
buffer on any tile clock pin, and no local input pin needed a hold pad. In
top-n6 the routing stage put one pad each on 144 of the 1,168 local input pins,
where it keeps 5 ps of hold in hand, every local input's port buffer is a
BUFx6f SLVT, and the tile has no pad on any local pin path. The
rest of the top's misses in top-n3 came from the top itself:

* The ECO's repair round judged itself on total negative slack over all scenes
  and dropped a round that took FF hold from -8.5 to -3.0 ps at the same
  setup WNS, and with it the sizes of the late link outputs. The link outputs'
  clock-to-pin rose from 291.3 to 340.9 ps in flat timing. The round is now
  judged on each scene's worst slack (``flow/top/eco.tcl``), and link outputs
  that already meet hold are held from hold repair, which had put 347 buffers
  on west outputs with 60 ps of FF hold.
* The tree builder made the trees of three slices 38 to 44 ps early on purpose,
  so that no top register sat within 10 ps of the mean that the port budgets
  count from. It now makes no skew on purpose (``tools/hooks/clock_tree_nets.tcl``).
* In shift mode the pclk tree was balanced on the clk tree's mean with an RVT
  delay chain, which left the pclk registers 92 ps ahead of
  ``u_config_sync.clk_config`` at FF. Sign-off of top-n3 missed hold there by
  11.4 ps. The chain is now SLVT, as the clk tree is, and aims at the
  synchronizer's own clk registers: 26 buffers, +2.7 ps in top-n4.

Window at global route
----------------------

The window of a pin group is its worst setup slack at func SS and its worst hold
slack at FF, the worse of func and shift. Release 1.1's figures are sign-off's
on top-s8 (run record "Local-port window, top-s8 on tile-e9"); the new ones are
the flow's, for top-n4 at global route and top-n6 on its final database.

.. list-table:: Local pin groups at the top (ps)
   :header-rows: 1

   * - Group
     - Release 1.1, setup / hold
     - top-n4 at global route
     - top-n6 final
   * - ``local_in_data``
     - -11.6 / -8.7
     - +12.2 / +4.7
     - +5.0 / +1.0
   * - ``local_in_side``
     - -9.6 / -1.0
     - +12.1 / +4.8
     - +4.7 / +1.9
   * - ``local_in_valid``
     - -12.0 / -12.3
     - +11.0 / +6.0
     - +4.2 / +3.4
   * - ``local_out_ready``
     - -14.3 / -11.1
     - +24.6 / +5.8
     - +17.8 / +3.0
   * - ``local_out_data``
     - passes
     - -32.3 / +0.5
     - -3.8 / +3.8
   * - ``local_out_side``
     - passes
     - -27.0 / +1.3
     - +0.6 / +8.3
   * - ``local_out_valid``
     - passes
     - -30.4 / +3.8
     - +4.0 / +10.6
   * - ``local_in_ready``
     - passes
     - +2.7 / +7.6
     - +10.3 / +14.1

Every local input group had a positive window at global route, and the outputs
missed setup there by up to 32.3 ps, which the ECO's sizing of the output paths
took back to -3.8 ps. In top-n6 the local inputs keep 1.0 to 3.4 ps of hold,
against 5.8 to 15.5 ps in top-n4, for a few ps more of setup. What moved them was
not traced. The detailed route was started with those output misses,
because the ECO stage closes the late link and local outputs by sizing and had
done so in release 1.1.

Express side inputs at the top
------------------------------

``west_express0_in_side[0]`` missed setup by 2.6 ps at the top's sign-off of
release 1.1 and passed in the flow by 0.4 ps. Sign-off's session was rerun on
the same files and gave -2.6 ps exactly. The flow picks its reference register
for the port budgets over both corners of its session, sign-off at SS alone,
and the two registers differ by 2.45 ps at SS, while the two extractions differ
by 0.5 ps. The cause is the top's port buffer, a BUFx4 RVT that took 48.3 ps
where the tile's 375 ps budget leaves 35 ps for buffer and wire. A BUFx4 SLVT
in its place, swapped on the routed top-s8 in sign-off's own session, gave
+16.8 ps of setup with 7.8 ps of FF hold left, against 1.1 ps for a BUFx6f
SLVT. Commit ``93b52e1`` puts BUFx4 SLVT on the side inputs that go straight
into an end tile, and commit ``bda22c9`` on their valid and vc inputs too
(``west_express0_in_valid``: -38.9 ps in top-n2 behind a 47.5 ps BUFx4 RVT,
-19.6 ps in top-n3). No express input of an end tile misses in top-n4.

Sign-off timing
---------------

``signoff run --only timing`` (and ``--only clocks``, ``--only sdc``), each in a
folder of its own, on the layouts named:

.. list-table:: Sign-off's slack check (ps)
   :header-rows: 1

   * - Layout
     - Setup, func SS
     - Hold
     - Verdict of the check
   * - tile-k6, inputs 545 / -27 ps
     - -5.9 (``express_east_in_side[2]``, 31 ends)
     - -3.9 at func and shift FF (payloads, 44 ends)
     - fail
   * - tile-k9, inputs 545 / -9 ps
     - met
     - met
     - pass (the stale pending row aside)
   * - top-n3 on tile-k6
     - -22.5 (``east_ring_out_credit[0]``, 40 ends)
     - -11.4 at shift FF (``u_config_sync.clk_config``, 28 ends), func met
     - fail
   * - top-n4 on tile-k9
     - -0.25 (``local7_in_side[0]``, one end, behind a 32.8 ps hold buffer of
       the ECO)
     - met
     - fail
   * - top-n6 on tile-k9
     - met
     - met
     - pass (the stale pending row aside)

The tile's ``clocks`` check passed on tile-k6 with the 301 listed registers
not held to the mean, and its ``sdc`` check passed there. The slack checks of
the top read the tile's timing model, and flat timing of the same pair finds
what the model does not:

.. list-table:: Flat timing of top-n6 on tile-k9 (``make -f checks/flat_timing.mk flat-timing``)
   :header-rows: 1

   * - Check
     - Figure
     - Verdict
   * - setup, func SS
     - -4.02 ps, ``u_tile4/u_local.second_entry[90]`` to ``local4_out_data[74]``
     - fail
   * - hold, func and shift FF
     - +2.16 and +2.00 ps
     - pass
   * - clock to pin of the link outputs
     - 301.38 ps against 300 ps, ``u_tile0/u_control.link_alive[3]`` to
       ``west_express0_out_alive``
     - fail
   * - offset registers
     - 2,408 (301 in each tile copy), 38.2 to 52.8 ps before the mean at shift FF
     - reported, held to the tile's list

Of 56 checks, these two fail. On the routed tile-k9 every local input pin reaches
its registers through its port buffer and at most one cell (``make -f
checks/local_port.mk local-pins``), and the check fails the copy with a planted
buffer. The scan shift passes on the tile's 6 chains and the segment's 52, with
the branch registers as one segment of a chain, and both reset checks and the
equivalence checks of both levels pass.

Link inputs at 375 ps
---------------------

A trial in a working copy set every ring and express input of the tile to 375
ps, the share that the top's clock derates take from an end tile's link input.
It split the route lookups into a box for each side, kept the link inputs' SLVT
port buffers at their pins and padded hold with SLVT cells, and the tile then
routed with setup +0.4 ps and hold +3.1 ps. The SLVT share rose to 29.6%, over
the specification's 25%, from about 4,100 SLVT hold buffers, and without them
the tile missed setup by 5.5 ps. It was not taken, because top-n4 and top-n6
meet the end tiles' link inputs at sign-off with the tile's 340 ps.

Run of make signoff
-------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
``2c76680`` with an empty build folder and took 5,200 s. It rebuilt tile-k9 and
top-n6, whose final DEFs are identical to those of the two runs. Its figures were not written into ``runs/signoff.csv``, which keeps
release 1.1's, the released design's. The verdicts::

    SIGNOFF FAIL fernie_tile (not signed off): 26 passed; failed: goals
        fail die_area_um2: 8641.9 (at most 8600)
    SIGNOFF FAIL fernie_rtr (not signed off): 26 passed; failed: ir, levels, goals
        fail drop/VDD: 1.2279 % (at most 1.2), 7.74 mV at u_tile4 (505.719, 65.917)
        fail fernie_tile: build/signoff/fernie_tile/report.json says FAIL
        fail die_area_um2: 1.0303e+05 (at most 1.028e+05)
    SCAN SHIFT PASS fernie_tile: 6 chains
    SCAN SHIFT PASS fernie_rtr: 52 chains
    FLAT TIMING FAIL: 2 of 56 checks failed
    FAIL drop/VDD/clock 10.75 mV (1.707%, 2.133% at 1.25 times), limit 1.6% (10.08 mV, 2.00% at 1.25 times),
        at u_tile4.clock_branch_12 (501.048, 31.302 um, clock buffer), top 7.74 mV + tile 3.02 mV
    IR HIERARCHY FAIL

Every slack, clock, electrical, DRC, LVS, bench, mutant and coverage check
passes at both levels: the top's setup is +4.3 ps and its hold +1.6 ps (release
1.1: -14.3 and -12.3 ps), the tile's +0.8 and +3.3 ps, and the stream figures
are 1000 and 833 per mille. Three new misses came with the change:

* The die areas. The new local port added 0.6% of cell area (5,271.4 um2 with
  scan), the tile's outline is sized at 64% utilization, and it grew from
  8,595.6 to 8,641.9 um2, over the specification's 8,600. The segment's
  outline follows the tile's height and grew to 103,032 um2 against 102,800.
  Tile-k11 held the tile to 8,600 um2 by its width, at 64.3%; its route lookups
  moved and it missed setup by 8.6 ps on the express side inputs in the flow,
  and it kept the height that sets the segment's outline, so it was not taken.
* The top's IR drop over tile 4, 1.2279% against its 1.2% share (release 1.1:
  1.169%). The tile's power at the power virus rose 4.1%, from 29.84 to
  31.06 mW. What in the tile makes the 4.1% was not taken apart.
* The hierarchical IR check at clock cells, 1.707% against 1.6%, at a root
  buffer of the early branch beside the clock pin, where the top's worst drop
  adds to the tile's 3.02 mV at the cluster of 17 root buffers and the clock
  input buffer.

Outline within the limits
-------------------------

Tile-k12 takes rows away from the tile's outline until its die fits 8,600 um2:
288 rows of 1,949 sites, 107.41 x 79.92 um (8,583.9 um2), 64.4% filled at the
floorplan, and the segment's outline follows at 900 x 113.94 um (102,546 um2).
The tile routed with setup -2.8 ps and hold +2.4 ps in the flow and passes
sign-off's slack check. Its top, top-n9, reads setup -1.5 ps and hold -0.2 ps
at shift FF in the flow, and sign-off's slack check misses by 6.0 ps on
``west_express0_in_vc`` into ``u_tile0`` (19 endpoints); flat timing reads
-5.80 ps there and a clock-to-pin of 308.94 ps. The tile's whole sign-off on
tile-k12 (``signoff run signoff/fernie_tile.toml`` without ``--record``, in a
folder of its own) passes 27 checks, goals and IR included, and fails only
``record``, whose figures are release 1.1's: cell area 6,324.7 against 6,179.4
um2, power 31.59 against 29.84 mW and wire length 305.0 against 295.2 mm.
The change was not taken in this round, because the top then misses sign-off's
slack check and the top's whole sign-off was not run; it is the next step for
the outlines.

Inputs straight into a tile, and the top grid
---------------------------------------------

The outline of tile-k12 is now in the flow (commit ``8b0c9b5``). Top-n9 on it
missed sign-off's setup by 6.0 ps, and the paths show two causes. First, every
failing pin carried hold pads that were no longer needed once routed: one
BUFx6f SLVT of 19.1 ps at SS on ``west_express0_in_vc`` with 12.5 ps of hold
left, and two BUFx2 RVT on ``local7_in_data[119]`` with 21.2 ps left. The pads
of the local inputs, placed on global routes, were never pruned, because the
prune round knew only hold repair's cells. Second, sign-off reads the top's
input paths 4 to 7 ps below the flow: its one-corner session takes another
reference register for the port budgets (3.4 ps on ``west_express0_in_vc``),
and its extraction gives the long clock wires 8 to 13% more capacitance than
the router's (``clock_trunk_net_2``: 20.98 against 19.31 fF on the same DEF).

Commit ``20a2b13`` treats every input that goes from its port buffer straight
into a tile pin (the local inputs and the end tiles' link inputs) alike. Such
a pin is held from hold repair and padded by one setup-aware ladder at global
route and again in the ECO's repair round (4 ps of hold, 6 ps setup floor).
The prune round recognizes the ladder's pads, and the ECO's detailed route is
called up to twice more when knots are left, after one short had dropped a
whole repair round. The top grid of commit ``d41e4d7`` centres each tile's
spine on the net whose bump column lies farther away and hands every fourth
VSS M8 strap over the VDD-far tiles to VDD.

.. list-table:: Top on tile-k12, sign-off's checks on each layout
   :header-rows: 1

   * - Run
     - Change
     - Flow final (setup / hold)
     - Sign-off
   * - top-n9
     - (before)
     - -1.5 / -0.2 ps
     - setup -6.0 ps (19 ends), hold +0.9 ps
   * - top-n10
     - pads pruned and laddered
     - -0.5 / +1.0 ps
     - setup -3.4 ps (``west_ring_in_side[1]``, 5 ends), hold -1.8 ps
       (``local4_in_data[77]``, 47 ends)
   * - top-n11
     - new top grid, ladder to 4 ps
     - -1.0 / -1.0 ps
     - IR 1.064% against the top's 1.2% share (top-n6: 1.228%), grid passes
   * - top-n13
     - pads before short pins cleared in the ECO
     - -1.0 / -0.8 ps
     - see the run of make signoff below

The remaining misses are not pads. ``west_ring_in_side[1]`` has only its
port buffer (17.8 ps) ahead of tile 0's pin, and ``local0_in_data[9]`` a
BUFx4 RVT pad that setup repair sized up in an earlier round. The inputs into
the tiles and the tiles' local outputs now both sit within about 1 ps of zero
in the flow on the same tiles (tile 0: ring side -0.3 ps, local out_data
+0.2 ps), so no clock offset of a tile helps both.

Tile-k13 put the link outputs at 460 ps and the express vc and valid inputs at
375 ps into the tile's constraints. The route lookups then missed by 7.3 ps in
the flow and 5.0 ps at sign-off on ``express_east_in_side[1]``, where gated
entry registers capture 33 ps before the sign-off reference, so the change was
taken back: the tile's ECO already holds the link outputs to 450 ps. Tile-k14
held the early branch's roots and the tree's BUFx16f and BUFx24 cells on the
strap columns, which took the tile's worst clock-cell drop from 3.55 to
2.19 mV. It also cut the tile's ordinary mean from 183.9 to 173.9 ps and the
payloads' lead from 81.1 to 67.1 ps, and its top, top-n12, missed by 21.1 ps
(``east_ring_in_valid`` into tile 7) and on the local outputs by 14.3 ps, so it
was not taken.

Sign-off of the clean checkout of ``20a2b13``
----------------------------------------------

The flow on a clean checkout of ``20a2b13`` rebuilt tile-k12 and top-n13 with
final DEFs identical to those runs. The first ``make signoff`` of it was
stopped before its sign-off step, so each level's whole sign-off was run by
hand on that build, without ``--record``, and flat timing after it:

* Tile: SIGNOFF FAIL, 26 checks pass. ``goals`` fails only on its pending row
  of the die area, which the outline no longer needs (removed since), and
  ``record`` on release 1.1's figures: cell area 6,324.7 against 6,179.4 um2,
  power 31.59 against 29.84 mW, wire length 305.0 against 295.2 mm.
* Top: slack fails on setup, -4.3 ps on ``local1_in_data[9]`` into tile 1 (33
  ends), with hold met at both corners; electrical fails on one net's slew,
  0.3285 ns against 0.32 ns at ``g_slice[1].u_counter_bank.g_counter[0].high[2]``;
  IR passes at 1.064%, and its pending row is removed. The run's DRC had not
  finished when this record was written, so the top's verdict is not given here.
* Flat timing: 4 of 56 checks fail, setup -0.73 ps (``local3_out_data[38]``),
  hold -0.05 ps at func FF and -0.23 ps at shift FF (``east_express7_in_valid``),
  clock-to-pin 308.27 ps (``west_ring_out_side[3]`` from tile 0).
* Not run on these layouts: the hierarchical IR check, the scan shift, ``make
  views`` against the finished sign-off and ``make model-check``.

The last ECO round on sign-off's extraction
-------------------------------------------

The sign-off of top-n13 above read the local inputs of tiles 0 and 1 up to
4.3 ps short of setup, where the flow read them 0.2 ps short. We timed the
same layout in the router with the DEF extracted by OpenROAD, as sign-off
extracts it, and the router then read ``local1_in_data[9]`` at -4.5 ps, with
the same paths as sign-off's report. The gap is in the extraction, not in the
timer: the router's own gives the clock trunk less delay (``clock_trunk_3``:
46.9 against 57.7 ps at SS on the capture side of tile 1). The failing pins
all still carried pads that their hold did not need. ``local1_in_data[9]`` had
a BUFx4 RVT and a BUFx2 LVT pad, 63.4 ps at SS in all, with 17.8 ps of hold at
FF. The slew miss at sign-off came from an AOI211x1 LVT, which has no larger
size, so the ECO's slew pass could not size it.

Commits ``241fe9e`` and ``954dc93`` add a third ECO round that reads that
extraction of the repaired layout:

* tile input pins short of 2 ps of setup get faster pads from the ladder while
  they keep 4 ps of hold in every scene, and pins short of 2 ps of hold are
  padded by the ladder with a 2 ps setup floor;
* local outputs short of 2 ps of setup get a stronger port buffer, and those
  short of 2 ps of hold a slower one, each within the other check's margin;
* each buffer before a link output later than 295 ps after the mean takes the
  fastest of its faster threshold voltage and four SLVT buffers while the
  output keeps 10 ps of hold (the repair round had sized ``hold32759`` up to a
  BUFx5 RVT of 36.6 ps before ``west_ring_out_side[3]``, which keeps 84 ps of
  hold at FF);
* the slew pass swaps a driver with no larger size to a faster threshold
  voltage, or else puts a buffer after it.

The final reports now read the same extraction, so the flow's figures follow
sign-off's parasitics. They still differ from sign-off on the local outputs:
the router's timer takes an output budget from the early arrival at its
reference register, with reconvergence credit, where sign-off takes the late
arrival at its own. The flow reads ``local4_out_data[58]`` at -15.4 ps and
sign-off at +39.7 ps on top-n13, and the flow's output hold is pessimistic by
the same effect.

.. list-table:: Top on tile-k12 with the last ECO round
   :header-rows: 1

   * - Run
     - Change
     - Flow final (setup / hold)
     - Sign-off timing
   * - top-n13
     - (before)
     - -1.0 / -0.8 ps
     - setup -4.3 ps (33 ends), slew 0.3285 ns
   * - top-n14
     - input pads, output port buffers, slew
     - -1.5 / -2.2 ps
     - setup +2.6 ps, hold +0.3 ps, electrical passes
   * - top-n15
     - hold pads, slower port buffers, late link outputs
     - -1.5 / -1.2 ps
     - setup +2.6 ps, hold +0.3 ps, electrical passes

Top-n14 also differs from top-n13 before the last round, because the prune
round's slew pass now mends the AOI211 there (a faster threshold voltage and a
buffer). Sign-off's worst setup is ``local4_in_data[66]`` (+2.6 ps) and its
worst hold ``west_express0_in_vc`` into tile 0 (+0.3 ps at shift FF), which the
flow reads at -1.2 ps.

Flat timing on tile-k12 and top-n15 fails 2 of 56 checks:

* setup -7.52 ps at func SS from ``u_config_sync.clk_config[13]`` through
  ``u_tile7/segment_base[0]`` to ``u_control.self_id[2]``. The data reaches
  the far tile's pin 356 ps after the mean, against the tile's 300 ps budget
  for control inputs, and the tile's timing view asks 12.9 ps less setup at
  that pin than the tile's own netlist takes (view: 183.8 ps, flat: 196.7 ps),
  so the top's flow reads +5.3 ps there and sign-off meets it. It appeared
  when the top's parasitics changed to sign-off's extraction; on the router's
  own extraction (top-n13) it was not among the misses.
* clock-to-pin 300.25 ps on ``west_ring_out_adv[3]`` from
  ``u_tile0/u_route.adv_entry[3]``. Only the port buffer, a BUFx6f SLVT, lies
  on the top's side, and no other buffer there brings the pin earlier in the
  flow's timing (BUFx4f SLVT: 301.7 ps, BUFx12f SLVT: 301.9 ps). The tile delivers its ring adv
  outputs within its 340 ps link budget, while only the express adv outputs
  have the tighter 495 ps output delay.

The scan shift passes on every chain of both levels' final netlists (6 and 52
chains).

Whole sign-off of tile-k12 and top-n15
--------------------------------------

Both levels' whole sign-off ran with ``--record`` on the build of commit
``954dc93``: the tile's layout is the one that the clean checkout of
``20a2b13`` built (no tile file has changed since), and the top was built
again from global route on. This was not a clean checkout and not ``make
signoff``, so it is not the release run.

.. list-table:: Tile-k12 and top-n15 (ps, % of VDD)
   :header-rows: 1

   * - Check
     - Result
   * - tile, whole sign-off
     - SIGNOFF PASS, 27 checks, setup +1.2 ps, hold +4.5 ps
   * - top, whole sign-off
     - SIGNOFF PASS, 29 checks, setup +2.6 ps (``local4_in_data[66]``), hold
       +0.3 ps (``west_express0_in_vc``, shift FF), IR and DRC pass
   * - throughput goals
     - pass: full rate over a neighbour hop, 833 per mille over a bypass
   * - hierarchical IR
     - PASS: VDD 1.486% at clock cells and anywhere (``u_tile4.clock_branch_13``,
       top 5.82 mV and tile 3.55 mV), VSS 1.517% at clock cells and 1.577%
       anywhere
   * - scan shift
     - PASS, 6 tile chains and 52 top chains
   * - ``make views`` and ``make model-check``
     - PASS: no port group of either level more than 3.0 ps optimistic, and
       the 10 ps optimistic case fails as it must
   * - flat timing
     - 2 of 56 fail: setup -7.52 ps, clock-to-pin 300.25 ps (above)

The hierarchical check also reports the tile's own drop at its clock cells
above the 0.4% share that the plan gives it (VDD 0.563% at
``clock_branch_13``, VSS 0.453%), which the sums absorb because the top's
drop there is below its share.

.. image:: ../doc/images/fernie_rtr_routed_top-n15.png
   :alt: routed segment, run top-n15

.. image:: ../doc/images/ir_clock_vdd_tile-k12_top-n15.png
   :alt: summed VDD drop at the clock buffers and gates, tile-k12 and top-n15

.. image:: ../doc/images/ir_clock_vss_tile-k12_top-n15.png
   :alt: summed VSS drop at the clock buffers and gates, tile-k12 and top-n15

The pictures are written by the flow's picture step (``routed.png``) and by
the hierarchical IR check (``clock.VDD.png``, ``clock.VSS.png``) of these
runs.

``make signoff SIGNOFF_FLAGS=--record`` then ran on a clean checkout of commit
``527e29a``, in the folder where CI had just built the flow from an empty build
folder (4,312 s). CI's final DEFs of both levels are identical to tile-k12 and
top-n15. Both levels say SIGNOFF PASS (the lock check is not applicable
outside the project's own folder), the scan shift passes, flat timing fails
the same 2 of 56 checks with the same figures and its case fails as it must,
and the hierarchical IR check passes with its case failing as it must. The
figures that it recorded are identical to ``runs/signoff.csv``. ``make views``
and ``make model-check`` after it pass on the same checkout: no port group of
either level more than 3.0 ps optimistic, and the optimistic case fails. Release 1.2
needs flat timing to pass, so no release run was made.

Flat timing's last two misses (tile-k14 to tile-k16, top-n16)
--------------------------------------------------------------

Flat timing on tile-k12 and top-n15 failed two checks, and both come from
budgets of the tile that did not carry what the top delivers:

* ``segment_base`` runs from one configuration register in the middle of the
  south strip to all eight tiles. It reached the far tile 356 ps after the mean
  at SS, against the tile's 300 ps for control inputs, and the tile's timing
  view asks 12.9 ps less setup at that pin than the tile's netlist takes in
  flat timing, so sign-off passed the top and flat timing missed by 7.52 ps.
* The end tiles' ring adv outputs reach the segment edge like the express adv
  outputs, which the tile delivers within a 495 ps output budget; the ring adv
  outputs had only the 450 ps that the tile's ECO holds the link outputs to, and
  ``west_ring_out_adv[3]`` reached the edge 300.25 ps after the mean.

Three tile runs tried to carry these budgets:

.. list-table:: Tile runs for flat timing's two misses
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - tile-k14
     - ``segment_base`` at 375 ps and the ring adv outputs at 495 ps in the
       tile's constraints, from synthesis on
     - the new netlist gave a die 107.892 um wide (tile-k12: 107.406 um), which
       left the top's east and west margins 3.9 um wide (5.6 um before); the
       top's global route overflowed there, 652 nets across 494 tracks beside
       tile 7. The tile's sign-off timing missed by 4.2 ps on
       ``express_west_in_side[0]`` (the side inputs' lookup, pending row
       fernie_tile-placed-setup), with ``segment_base`` at +36.3 ps and the
       ring adv outputs at +34.0 ps on their new budgets
   * - tile-k15
     - as tile-k14, the die held to 107.5 um wide, and the route registers of
       the express side inputs clocked through one more SLVT buffer in the ECO
     - the flow's final setup was -10.8 ps on ``express_west_in_side[8]``, and
       the hold repair after the later clocks changed 1,011 cells; not taken
   * - tile-k16
     - tile-k12's constraints and layout; the ECO's repair holds the ring adv
       outputs to 495 ps and ``segment_base`` to 375 ps, and a third ECO round
       repairs on the second's extraction
     - the flow's final setup -0.0 ps (below 0.05 ps, which the flow gate reads
       as met), hold +2.7 ps at FF; sign-off's slack check passes with setup
       +0.8 ps (``express_east_in_side[0]``) and hold +4.5 ps
       (``signoff run --only timing``)

Tile-k16 keeps tile-k12's netlist, placement, tree and routes, which pass the
tile's sign-off, and moves the two budgets into the ECO round, as the link
outputs' 450 ps already were. The tile's constraints, and so its sign-off and
timing views, keep 300 ps for ``segment_base`` and 340 ps for the ring adv
outputs; flat timing is the check that times them against what the top
delivers. With two ECO rounds the repair's last estimate of -0.1 ps became
-7.1 ps once routed, on ``express_west_out_adv[2]`` behind an inverter that it
had sized down, so a third round repairs on the second's extraction (commit
``351ec75``). On tile-k16 ``segment_base`` keeps 81.3 ps of setup at its 300 ps
budget and the ring adv outputs 153.1 ps at 340 ps.

Top-n16 on tile-k16 passed flat timing's two checks (setup into ``self_id``
met, clock-to-pin 291.18 ps, on ``east_ring_out_data[85]``) but missed setup
on ``local6_out_data[38]`` by 1.54 ps. The trunk balance evens the taps on the
router's extraction, and on sign-off's extraction u_tile6 came 3 ps after the
other tiles (+15.3 ps from the top's mean at SS, against +10.0 to +13.9 ps).
The output leaves the tile through a hold buffer and already has the strongest
port buffer. The last ECO round now gives a tile with a local output short of
2 ps of setup its trunk tap at the next faster threshold voltage, if the paths
into the tile keep their setup and the paths out of it their hold (commit
``f4485e1``): u_tile6's tap went from LVT to SLVT, its local outputs from -1.1
to +4.2 ps in the flow, and u_tile7's swap was taken back, because its inputs
would have fallen to -0.5 ps of setup. Flat timing then missed hold at shift FF
by 0.11 ps on ``east_express7_in_valid``, which the pad ladder left short
because even its fastest pad took more setup than the pin had over its floor;
the same round now gives such a pin's pads and port buffer a slower threshold
voltage while setup keeps the floor (BUFx4 SLVT to LVT: hold -0.5 to +0.8 ps,
setup 14.1 to 8.3 ps in the flow).

.. list-table:: Flat timing, tile-k16 and top-n16 (ps)
   :header-rows: 1

   * - Session
     - Setup
     - Hold
     - Clock-to-pin
   * - func SS
     - +0.02
     - +16.05
     - 291.58
   * - func FF
     - +94.49
     - +2.18
     - 166.81
   * - shift SS
     - +875.46
     - +15.08
     -
   * - shift FF
     - +727.78
     - +1.30
     -

All 56 checks pass. The worst setup, +0.02 ps, is ``local6_out_data[38]``
again: the local outputs keep the narrowest window of the segment.

Window at global route and final, top-n16
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow now writes the window of each local pin group at global route
(``groute.window.txt``) and in its final report (``final.window.txt``): worst
setup at func SS and worst hold at FF, the worse of func and shift. Release
1.1's figures are sign-off's on top-s8.

.. list-table:: Local pin groups at the top, setup / hold (ps)
   :header-rows: 1

   * - Group
     - Release 1.1 (top-s8, sign-off)
     - top-n16, global route
     - top-n16, final
   * - ``local_in_data``
     - -11.6 / -8.7
     - -1.1 / +4.7
     - +3.1 / +1.8
   * - ``local_in_side``
     - -9.6 / -1.0
     - -0.3 / +5.0
     - +12.0 / +4.6
   * - ``local_in_valid``
     - -12.0 / -12.3
     - +21.4 / +5.8
     - +30.6 / +7.3
   * - ``local_out_ready``
     - -14.3 / -11.1
     - +14.7 / +6.7
     - +17.0 / +4.6
   * - ``local_out_data``
     - passes
     - -6.7 / +0.7
     - +0.6 / +4.2
   * - ``local_out_side``
     - passes
     - +1.0 / +0.6
     - +2.5 / +4.6
   * - ``local_out_valid``
     - passes
     - +2.1 / +1.8
     - +5.9 / +6.8
   * - ``local_in_ready``
     - passes
     - +2.7 / +13.6
     - +3.6 / +15.9

At global route ``local_out_data`` had no window (-6.7 ps of setup with
+0.7 ps of hold), and ``local_in_data`` and ``local_in_side`` missed setup by
1.1 and 0.3 ps with 4.7 and 5.0 ps of hold. The flow went on to detailed
routing, as it does on every run, so routing only with a positive window in
every group was not held to here. The ECO rounds close the local outputs by
sizing and by the tile taps, and did so on this run. The
final windows are all positive, the narrowest on ``local_out_data`` (4.8 ps in
all).

Lead of the branch on tile-k16
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tile-k16 has tile-k12's tree. From its final report (``eco.summary.txt``):

.. list-table:: Lead on the mean of the ordinary registers, tile-k16 (ps)
   :header-rows: 1

   * - Registers
     - SS
     - FF
   * - flags and copies (13)
     - 70.9 (70.2 to 71.5)
     - 49.8 (49.0 to 50.5)
   * - payloads (288)
     - 69.5 (62.4 to 76.7)
     - 45.7 (38.9 to 52.3)
   * - ordinary mean
     - 174.4
     - 118.5

The plan expected about 60 ps for the flags and 36 ps for the payloads.

Release 1.2 run
~~~~~~~~~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
``824c5e6`` with an empty build folder (6,341 s, the flow included), then
``make views``, ``make model-check`` and ``signoff run --release`` at both
levels, each with a folder of its own. The final DEFs of both levels are
identical to those of tile-k16 and top-n16 above and of CI's build of
``db44414``. The release runs were made with the specification's locked limits
beside the checkout, so their lock check compares them; the ``make signoff``
runs had none there and give the lock check as not applicable.

.. list-table:: Release 1.2 run, tile-k16 and top-n16 (ps, % of VDD)
   :header-rows: 1

   * - Check
     - Result
   * - tile, whole sign-off
     - SIGNOFF PASS, 26 checks, setup +0.8 ps (``express_east_in_side[0]``),
       hold +4.5 ps, die 8,583.9 um2, 31.62 mW
   * - tile, ``--release``
     - SIGNOFF PASS, 28 checks, lock and record included
   * - top, whole sign-off
     - SIGNOFF PASS, 28 checks, setup +2.0 ps, hold +0.9 ps, IR 1.065%,
       280.86 mW for the segment
   * - top, ``--release``
     - SIGNOFF PASS, 30 checks, lock, levels and record included
   * - flat timing
     - PASS, 56 checks: setup +0.02 ps, hold +1.30 ps, clock-to-pin 291.58 ps;
       its case fails as it must
   * - hierarchical IR
     - PASS: VDD 1.489% at clock cells and anywhere (``u_tile4.clock_branch_13``,
       top 5.82 mV and tile 3.56 mV), VSS 1.518% at clock cells and 1.577%
       anywhere; its case fails as it must
   * - scan shift
     - PASS, 6 tile chains and 52 top chains
   * - ``make views`` and ``make model-check``
     - PASS: no port group of either level more than 3.0 ps optimistic, and
       the 10 ps optimistic case on ``local_out_ready`` fails as it must
   * - throughput goals
     - pass: full rate over a neighbour hop, 833 per mille over a bypass

The slack figures (abridged from the figures line) and verdicts of the two release
runs (``signoff run --release``):

.. code-block:: text

   fernie_tile: period_ns=0.7407 setup_slack_ns=0.000793 hold_slack_ns=0.004536
   SIGNOFF PASS fernie_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   fernie_rtr: period_ns=0.7407 setup_slack_ns=0.002033 hold_slack_ns=0.00087
   SIGNOFF PASS fernie_rtr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The hierarchical check again reports the tile's own drop at its clock cells
above the plan's 0.4% share (VDD 0.565% at ``clock_branch_13``, VSS 0.453% at
``clock_input_buffer``), which the sums absorb.

.. image:: ../doc/images/fernie_rtr_routed_top-n16.png
   :alt: routed segment, run top-n16

.. image:: ../doc/images/ir_clock_vdd_tile-k16_top-n16.png
   :alt: summed VDD drop at the clock buffers and gates, tile-k16 and top-n16

.. image:: ../doc/images/ir_clock_vss_tile-k16_top-n16.png
   :alt: summed VSS drop at the clock buffers and gates, tile-k16 and top-n16

The pictures are written by the flow's picture step and the hierarchical IR
check of the release 1.2 run.

What failed and what was not checked
------------------------------------

* Flat timing fails two checks on top-n6 and tile-k9 (above), both on outputs:
  ``local4_out_data`` by 4.02 ps and the link outputs' clock-to-pin by 1.38 ps.
  The local outputs leave through a select that the ready copies, on the early
  branch, and the queue entries, on the ordinary tree, both drive, so the
  outputs change early at FF and late at SS, and their window at the top is
  about 5 ps. The tiles' registers sit 12 to 15 ps after the top's mean, which
  the local inputs' setup needs and the outputs pay for.
* The flow's final report of top-n6 reads -3.8 ps of setup on
  ``local4_out_data``, which sign-off with the tile's model meets.
* The whole sign-off of both levels, the scan shift, flat timing and the
  hierarchical IR check ran on these layouts (above), and ``make views`` (269 s)
  and ``make model-check`` after them: no port group of either level's models
  reads more than 3.0 ps more slack than its sign-off, and the case of a model
  10 ps optimistic on ``local_out_ready`` fails as it must. The release run was
  not made, because items stay open.
* Tile-k10 (SLVT local output buffers) routed with setup +2.6 ps and hold
  +1.5 ps, but its top, top-n5, stopped at global route on 13 gcells of
  overflow in the south strip, so the local outputs' gain from it was not
  measured at the top. Top-n7, top-n6 with SLVT BUFx4 port buffers on the local
  outputs and SLVT strong buffers on the late link outputs, left the outputs'
  hold to the ECO's hold repair, whose pads cost them setup: -21.1 ps on
  ``local4_out_data``, clock-to-pin 302.3 ps. Neither change was taken.
* Release 1.2 (tile-k16, top-n16): the tile's sign-off times ``segment_base``
  and the ring adv outputs at the constraints' 300 and 340 ps, while the ECO
  holds them to 375 and 495 ps; only flat timing times them against the top's
  own arrivals. Flat timing passes with +0.02 ps of setup on
  ``local6_out_data[38]``, and the tile's sign-off with +0.8 ps on the express
  side inputs, so both margins are below a picosecond.
* At global route of top-n16 ``local_out_data`` had no window, and the flow
  routed on (above).
* The tile's final flow report reads -0.0 ps of setup, a miss below 0.05 ps
  that the flow gate takes as met; sign-off reads +0.8 ps.
* Tile-k14 and tile-k15 were not taken (above); the top on tile-k14 stopped at
  global route, so its timing was not measured.
* The integration notes give top-n16's local pins, tile offsets and ``clk``
  insertion from the flow's final report; their sign-off figures, views and
  other sections stay release 1.1's.
