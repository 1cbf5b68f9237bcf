=====================================================================================
A clk reset in the fault-map change, and the layout of the mend (tile-t11 to top-t35)
=====================================================================================

A ``clk`` reset of a segment in step 3 of the fault-map change left its
FAULT_MAP write refused for good. The reset took the segment's links down, the
neighbours' inputs toward it disarmed, and their relearn state kept them from
arming again until their own CONTROL write. The segment's credit counts stayed
at zero, so its ``status_idle`` stayed 0 and the guard refused the very write
that the procedure needed before that CONTROL write. ``output_port`` now counts
a link whose counts have stayed at zero since they were last held at zero as
home (interface specification, Ports of the tile). Arming is unchanged. The
top bench's ``change_reset`` and the last case of ``defective`` fail on the RTL
before the mend and pass, and the tile bench checks the rule cycle by cycle in
``credits`` (verification notes, Runs).

The mend adds four flops to each tile, so both levels were laid out again. This
record covers those runs, which also take back the timing that the earlier mends
had cost: on tile-t10 and top-t25 the top's whole sign-off missed setup at four
endpoints and flat timing failed three checks on the local outputs
(``ring_budget.rst``).

The mend on the old scripts (tile-t11, top-t26)
===============================================

Tile-t11 is the mended RTL with the scripts of ``3ad6006``. Its flow ended at
-2.3 ps, and the sign-off command's slack check failed:

.. code-block:: text

   FAIL  slack        29 of 30 items passed
         fail setup/func/SS: -0.003997 ns (at least 0), ring_east_in_side[2] to
         g_link_input[0].u_input.g_vc[1].g_entry[2].stored_route[4]$_DFF_P_/D; 43 of 20074 endpoints miss

The stored_route register sits behind its entry's clock gate and captures
156.6 ps after the clock pin, against 192.5 ps for the reference register of
the input budget. Since tile-t10 the ring side inputs carry the express side
inputs' 375 ps, but only the express side inputs' route registers could be
clocked later.

Flat timing of tile-t11 and top-t26 failed three of 56 checks. Setup missed by
21.87 ps from ``east_express7_in_alive`` into ``u_tile7/u_route.pending_index[13]``
behind three hold pads of the tile (92 ps at SS), with 29.3 ps of hold at FF
at the top, where the tile read 8.2 ps of setup at its 375 ps. Thirteen link
inputs of the end tiles missed setup, all with 5.6 to 37.8 ps of hold. The
local outputs missed setup by up to 19.10 ps (168 of 1,160) and hold by 1.47 ps
at func FF and 4.50 ps at shift FF, and at 53 of them setup and hold added up
to less than zero, so no pad at the top could close both.

Both the link inputs and the local outputs pay the top's clock derates on the
insertion. The top's tree builder balances a tile's clock pin against the longest
clock tree path of the tile's model, which ends at the later-clocked lookup
registers, 43.5 ps after the mean of the ordinary registers at SS. It brought the
top's registers that much later, and the tile balance then put three buffers
on every tile pin to bring the tiles up to them:

.. code-block:: text

   u_tile0 registers against the mean -33.6 ps, 3 buffers put on its pin, then +3.2 ps
   ...
   u_tile7 registers against the mean -36.1 ps, 3 buffers put on its pin, then +0.7 ps

Fixes
=====

* The tree builder reads a copy of the tile's models whose longest clock tree
  path ends at the mean of the ordinary registers (``flow/top/builder_view.py``,
  the tree stage only). Trial top-e6 on tile-t11 ran to global route: one
  buffer per tile pin, the insertion at the tree stage 470.9 ps at SS and
  322.2 ps at FF against 506.6 and 346.6 ps, and the local outputs at -26.5 ps of
  setup and +0.6 ps of hold against -40.0 and -12.4 ps.
* The route registers behind the ring side inputs may be clocked later like
  those behind the express side inputs (tile-t12, +0.5 ps in the flow). The
  express ``vc``, ``valid``, ``alive`` and adv inputs are held to 400 ps in the
  tile, whose repair then takes out the pads that the top does not need
  (tile-t13). Tile-t13 ended at -1.4 ps on ``ring_east_in_side[1]`` into a
  register that the tree stage had passed by on placement estimates, with
  38.6 ps of hold and 417 ps on its outputs, so the ECO rounds give such
  registers the same later clock once routed (tile-t14: one register, +0.6 ps).
  The sign-off command's slack check on tile-t14 passes, setup +2.15 ps and hold
  +5.66 ps.
* The top's last ECO round sizes every buffer between a tile pin and a local
  output that is short of setup or hold to the cell that leaves the most of the
  lesser of the two. On top-t27 it left 30 of the 188 outputs below zero that
  it had found there, most of them of u_tile2, whose tap the trunk balance had
  made RVT, 15.7 ps after the mean at SS. Trial top-e7 let the tap step go on
  to faster taps and size the tile's outputs again after each, and kept two,
  but the final report read -21.9 ps on ``local4_out_data[40]``: the faster taps
  brought the top's registers of their slices earlier, the register nearest
  the mean changed, and that output, which the round had passed by, lost its
  margin. The round now reads the constraints again after every tap it tries and
  sizes every output once more at the end (top-t28).

.. list-table:: The mend's layouts, flow's last reports and flat timing (ps)
   :header-rows: 1

   * - Item
     - tile-t11, top-t26
     - tile-t13, top-t27
     - tile-t14, top-t28
   * - tile, setup and TNS at func SS
     - -2.3, -32.5
     - -1.4, -1.4
     - +0.6, 0.0
   * - top's insertion at SS and FF
     - 528.4, 364.1
     - 504.7, not kept
     - 504.5, 345.3
   * - top, setup at func SS (TNS)
     - -18.0 (-400.5)
     - -13.7 (not kept)
     - -1.4 (-1.4)
   * - top, hold at func FF and shift FF
     - -0.0, -4.5
     - -2.2, -3.3
     - +0.3, +0.4
   * - top cells, cell area
     - 31,522, 4,528.7 um2
     - 32,040, 4,544.5 um2
     - 30,749, 4,482.0 um2
   * - flat timing, setup (worst)
     - -21.87 (``east_express7_in_alive``)
     - -14.89 (``local2_out_data[32]``)
     - -1.36 (``local1_out_data[32]``)
   * - flat timing, hold at func FF and shift FF
     - -1.47, -4.50
     - -2.84, -3.04
     - -1.14, -0.65

The sign-off command's slack check on top-t28 met setup (+5.1 ps) and hold
(+0.02 ps) and failed only on the pending row of tile-t10 and top-t25, which
had nothing left under it.

Flat timing's three misses on top-t28 are local outputs whose window is
narrow. At ``local1_out_data[32]`` the tile's last cell before the pin is a
BUFx4 RVT of 42.9 ps at SS and 17.2 ps at FF, and the top's two buffers are
already BUFx6f SLVT, so the port kept -1.36 ps of setup with 4.8 ps of hold. At
``local3_out_data[16]`` the round had left 4 ps or more of both on its own
timing, and flat timing read -1.14 ps of hold at func FF.

Later runs
==========

* Tile-t15 gave the cell that drives each local output pin its SLVT twin in the
  tile's repair round (51 cells). Top-t29 on it stopped at global route: the
  clock came 91 ps later at global route than at the tree stage, with the
  tiles between -21.6 and +12.2 ps of the top's mean, and setup read
  -132.9 ps. The cause was not traced, and tile-t15 was not taken.
* Top-t30 to top-t32 ran on tile-t14 again, with the round's margin at 8 ps
  (top-t30), at 4 ps (top-t31), and with the round's second run (top-t32). They
  read -5.3 ps of setup and -7.4 ps of hold in the flow, -5.11, -8.36 and
  -6.86 ps in flat timing, and -3.18 ps of setup and -2.07 ps of hold in the
  sign-off command's slack check, on two local outputs of tiles 6 and 7 and on
  two express inputs of the end tiles. Their tree stage had read the builder's
  copies of tile-t15's models: the copies were made by date, and the tile build
  copied back in kept its older dates, while top-t28 had read copies of
  tile-t14's own models. The copies are now made whenever the tile's models
  change in content.
* Top-t33 is the top's flow on tile-t14 from the tree stage on with copies of
  tile-t14's own models. Its tree stage and the first run of the last ECO round
  came out exactly as top-t28's, and the second run sized two more outputs and
  routed two nets. Its figures are top-t28's: -1.4 ps of setup and +0.3 ps of
  hold in the flow, 30,749 cells and 4,482.0 um2, the insertion at 504.5 ps
  at SS and 345.3 ps at FF, and the sign-off command's slack check met setup
  (+5.1 ps) and hold (+0.02 ps). Flat timing fails three of 56 checks, by
  -1.36 ps of setup on ``local1_out_data[32]`` and -1.14 and -0.65 ps of hold
  on ``local3_out_data[16]``.

Sign-off of tile-t14 and top-t33
================================

``make signoff SIGNOFF_FLAGS=--record`` ran in the project's folder on the
layouts that ``817f335`` builds (not a clean checkout; CI on a clean clone of
``817f335`` with an empty home folder passed in 26 minutes beside it).

.. code-block:: text

   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 71.363 ps (at most 60), g_link_input[2].u_input.head_route[5]$_DFFE_PP_/CLK; 18 of 10001 pins over
   SIGNOFF FAIL fernie_tile (not signed off): 26 passed; failed: clocks
   PASS  slack        45 of 45 items passed
   FAIL  levels       0 of 1 items passed
         fail fernie_tile: build/signoff/fernie_tile/report.json says FAIL
   SIGNOFF FAIL fernie_rtr (not signed off): 28 passed; failed: levels

.. list-table:: Whole sign-off and the project's own checks, top-t25 and top-t33
   :header-rows: 1

   * - Check
     - tile-t10, top-t25
     - tile-t14, top-t33
   * - tile, whole sign-off
     - SIGNOFF PASS, setup +0.06 ps, hold +3.4 ps, 30.68 mW
     - SIGNOFF FAIL (clocks: slew 71.4 ps at TT on 18 pins), setup +2.15 ps,
       hold +5.66 ps, 30.47 mW, IR 0.51% VDD and 0.47% VSS
   * - top, whole sign-off
     - SIGNOFF OPEN (slack)
     - SIGNOFF FAIL (levels, on the tile's verdict), 28 checks pass
   * - top, setup and hold
     - -11.5 ps at 4 endpoints, +2.1 ps
     - +5.11 ps, +0.02 ps
   * - top, clocks
     - port skew 10.9 ps, clock slew 50.6 ps (TT)
     - port skew 13.4 ps, clock slew 35.5 ps (TT)
   * - top, IR drop and power under the virus at SS
     - 0.90% VDD, 1.02% VSS, 279.5 mW
     - 0.88% VDD, 1.04% VSS, 273.2 mW
   * - mutants, tile and top
     - 90% at the top (27 of 30)
     - 96.7% (29 of 30) and 90% (27 of 30), the same survivors
   * - flat timing
     - 3 of 56 fail: setup -41.97 ps, hold -1.74 and -4.85 ps
     - 3 of 56 fail: setup -1.36 ps, hold -1.14 and -0.65 ps
   * - scan shift
     - pass (6 and 52 chains)
     - pass (6 and 52 chains)
   * - hierarchical IR
     - PASS, 1.504%/1.586%, clock cells 1.498%/1.486%
     - PASS, 1.429%/1.545%, clock cells 1.377%/1.506% (1.79%/1.93% and
       1.72%/1.88% at 1.25 times)

The tile's clock slew fails behind one of the lookup delay cells: with the ring
side inputs among the lookups, one leaf's 18 chosen registers went behind a
single BUFx2 RVT. Tile-t16 gives each cell at most eight registers; its
sign-off slack and clocks checks pass (setup +1.8 ps in the flow), but the
top's flow on it (top-t34) overflowed at global route, 105 gcells between x 350
and 400 um in the strip, because the tile's new models gave the top another
synthesis and placement. Tile-t16 was not taken.

Tile-t17 and top-t35
====================

Tile-t17 keeps tile-t14's groups and gives a leaf of more than eight chosen
registers a BUFx4 RVT in place of the BUFx2 RVT (one cell, the one of 18
registers). Its flow ends at -0.3 ps on ``express_west_out_adv[1]`` at the
495 ps to which the last ECO round holds the adv outputs for the top, and the
sign-off command's slack and clocks checks pass on it. Top-t35 on tile-t17 ends
at -5.8 ps of setup (six local outputs) and -0.1 ps of hold in the flow, with
31,074 cells and 4,506.9 um2 and the insertion at 503.9 ps at SS and 346.9 ps at
FF, and its placement read -24.7 ps on a counter bank's increment, which the
later repair closed. The sign-off command's slack check meets setup (+9.78 ps)
and hold (+1.89 ps). Flat timing fails three of 56 checks on local outputs,
-8.24 ps of setup on ``local3_out_data[68]`` and -4.13 and -2.60 ps of hold on
``local6_out_data[72]``, more than top-t33's, because the top's outputs came
out with narrower windows on the new placement.

``make signoff SIGNOFF_FLAGS=--record`` ran again in the project's folder on
the layouts that ``f7f9346`` builds (not a clean checkout; CI on a clean clone
of ``f7f9346`` with an empty home folder passed in 27 minutes beside it and
built final DEFs of both levels equal, by content, to those signed off):

.. code-block:: text

   SIGNOFF PASS fernie_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fernie_rtr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN SHIFT PASS fernie_tile: 6 chains
   SCAN SHIFT PASS fernie_rtr: 52 chains
   FLAT TIMING FAIL: 3 of 56 checks failed
   IR HIERARCHY PASS

.. list-table:: Whole sign-off and the project's own checks, top-t33 and top-t35
   :header-rows: 1

   * - Check
     - tile-t14, top-t33
     - tile-t17, top-t35
   * - tile, whole sign-off
     - SIGNOFF FAIL (clocks), setup +2.15 ps, hold +5.66 ps
     - SIGNOFF PASS, setup +6.96 ps, hold +3.61 ps, clock slew 37.5 ps (TT),
       30.60 mW, IR 0.52% VDD and 0.49% VSS, mutants 96.7%
   * - top, whole sign-off
     - SIGNOFF FAIL (levels)
     - SIGNOFF PASS, 29 checks
   * - top, setup and hold
     - +5.11 ps, +0.02 ps
     - +9.78 ps, +1.89 ps
   * - top, clocks
     - port skew 13.4 ps, clock slew 35.5 ps (TT)
     - port skew 8.6 ps, clock slew 47.3 ps (TT)
   * - top, IR drop and power under the virus at SS
     - 0.88% VDD, 1.04% VSS, 273.2 mW
     - 0.89% VDD, 1.05% VSS, 274.5 mW
   * - top, mutants
     - 90% (27 of 30)
     - 90% (27 of 30), the same three survivors
   * - flat timing
     - 3 of 56 fail: setup -1.36 ps, hold -1.14 and -0.65 ps
     - 3 of 56 fail: setup -8.24 ps, hold -4.13 and -2.60 ps, all on local
       outputs; clock-to-pin 291.11 ps and port skew 15.10 ps pass
   * - scan shift
     - pass (6 and 52 chains)
     - pass (6 and 52 chains)
   * - hierarchical IR
     - PASS, 1.429%/1.545%, clock cells 1.377%/1.506%
     - PASS, 1.431%/1.537%, clock cells 1.402%/1.537% (1.79%/1.92% and
       1.75%/1.92% at 1.25 times)

Tile-t17 and top-t35 are taken. Both levels say SIGNOFF PASS, and flat timing
still fails on the local outputs, so the design is not signed off.
