Tile local port and segment edge budgets
========================================

The top of the run of commit ``d6c96fd`` (top-r4 on tile-e1) misses setup at
func SS by up to 23.9 ps and hold at FF by up to 13.9 ps on the local pins into
the tiles. The ring inputs of the end tiles miss setup by up to 20.5 ps, and
flat timing puts the ring ``adv`` outputs 336.7 ps after the mean at the
segment edge, against 300 ps. The top's derates act on its whole insertion of
about 450 ps, so each local pin needs about 75 ps of setup at SS plus hold at
FF inside the tile, and the tile model's setup and hold arcs on it may sum to
about 65 ps at most.

This record covers runs tile-g1 to tile-g7, tile-h1, tile-h2 and tile-e6. They
change the injection flags of the local port, let the ECO prune reach every
local input, and give the end tiles' ring pins the budgets of the express pins.

Causes in tile-e1
-----------------

All figures in this section are from tile-e1's final database, timed in the flow
on its own extraction with the tile's present constraints. The report is the
one that ``make -f flow/tile.mk tile-port-slack`` writes for the run in the
build folder. The local pins keep 500 ps of input delay and 0 ps of minimum
delay, and the ring groups read against their new budgets.

* ``local_out_ready`` (15.0 ps of setup plus 14.5 ps of hold) selects the next
  value of all 144 ejection head registers, through four gates of fanout after
  its port buffer.
* ``local_in_valid`` (35.9 plus 12.6 ps) reaches ``write_slot`` and the slot
  flags through three gates, because ``accept`` and the injection count are
  formed from it.
* ``local_in_side[0]`` (35.7 plus 11.3 ps) keeps ``hold51766`` on its
  ``slot0_payload`` branch, which the prune did not look at.
* The ring ``adv`` outputs leave ``u_route.adv_entry`` through three SLVT
  inverters and a BUFx2 port buffer into 20 fF, 436.4 ps after the clock edge
  against 364.0 ps required at 495 ps (-72.4 ps). They were constrained at
  340 ps, which let them take up to about 379 ps.
* ``ring_west_in_valid`` misses 375 ps by 23.3 ps. Its path into the credit
  count ``owed[2]`` carries two hold buffers (``hold51496``, ``hold51499``), and
  ``ring_east_out_credit[1]`` carries four on its way into the output credit
  count, padded against the ring inputs' 40 ps below zero.

RTL change
----------

``local_in_valid`` now only selects between two next values of each injection
flag (``slot_valid``, ``write_slot``, ``local_in_ready``). Both values are
formed from registered state, ``local_in_ready`` and ``drain``, as if no flit
and as if a flit were offered. The slot payloads and their gates are unchanged.

The ejection head was first rebuilt so that ``local_out_ready`` reaches it only
through the head gate's enable (``eject_head_load & (local_out_ready |
~local_out_valid)``), with ``eject_next`` alone at the registers' D. That form
was taken back after two runs, and the head is again the frozen one:

* In tile-g1 the head gate was clocked 87.6 ps after the edge, against 131 ps
  at its registers, and its enable setup was 84.2 ps at SS. On estimated wires
  after the clock tree, ``local_out_ready`` missed the gate by 3.1 ps.
* Tile-g2 split the head into eight gates of 18 registers each. At global route
  the path into ``u_local.g_head[5].u_eject_head_gate.u_icg`` missed by
  41.1 ps, the gate (ICGx4DC) clocked at 103.4 ps with 115.1 ps of enable
  setup. The tree builder still places the gates well ahead of their registers.
* The data select of tile-e1 meets the same pin with +15.0 ps.

The ports behaved as before, cycle for cycle. While the change stood, a formal
proof compared the local port at its ports with the file of the freeze commit,
from the end of a two-edge reset and with payloads compared while their valid
is 1 (the allocator's grant and room rules assumed). It failed, as it must, on
the tried head with ``~local_out_valid`` left out of the enable, and on a case
that moves ``write_slot`` while ``local_in_valid`` is low. The proof left the
project together with the change (see Tile taken forward).

The tile and segment benches pass on every version (sign-off's design and bench
groups, 11 and 17 items). Sign-off's mutant group on the final RTL caught 29 of
30 mutants and all 20 control mutants. The one survivor is the known one in
``clock_gate`` (``force_open`` stuck at 0 in an entry gate of an input port), and
all five mutants that fell in ``local_port`` were caught. No bench was changed.

Prune and budgets
-----------------

The prune round of the tile's ECO now takes every local input: chains fed by
``local_in_side`` and ``local_out_ready`` join those of ``local_in_data`` and
``local_in_valid``. It took out 3 of 251 hold buffers in 161 chains in tile-g3,
15 of 297 in 177 chains in tile-g4 and 46 of 322 in 162 chains in tile-g5. The
ECO's repair round now takes the tile's repair settings too.

In the functional constraints the end tiles' ring ``valid``, ``vc``,
``out_credit`` and ``out_receiver_alive`` inputs take the 375 ps of the express
side inputs, and the ring ``adv`` outputs the 495 ps of the express ``adv``
outputs. Ring ``side`` could not be held to 375 ps:

* At 375 ps (tile-g1) its lookup into ``head_route`` and ``stored_route``
  missed by 28.6 ps at global route (twelve levels after the port buffer), and
  the flow stopped there.
* At 360 ps it met in tile-g3 (+1.6 ps) and missed by 0.1 ps in tile-g4, but
  in both runs the express west side inputs then missed 375 ps (-6.9 and
  -4.8 ps routed, -6.8 ps at sign-off in tile-g4). Tile-e1 had met them with
  +4.8 ps.
* Tile-g5 gave ring ``side`` its former 340 ps (+4.0 ps routed), and the
  express east side inputs missed 375 ps by 6.7 ps instead. The express side
  miss does not follow the ring budget, so the constraints keep 360 ps.
* Tile-g6, on tile-e1's outline, met 360 ps with +8.4 ps and the express side
  inputs with +0.2 ps in the flow.

The express side paths are set by their structure. In tile-g4 the worst one
(``express_west_in_side[3]`` into ``stored_route[1]`` of an entry of link 3)
spends 55 ps in the pin's fanout tree (BUFx12f, INVx11, INVx8), 117 ps in the
lookup and 56 ps in the tree that carries the result to ten entries (INVx5,
INVx8, BUFx12f), all SLVT but the LVT flop. The ECO's repair found nothing to
gain (-4.9 ps estimated after the repair round in tile-g3, -6.9 ps extracted).

The shift constraints keep 4.2 ns on every pin and are not changed.

Runs
----

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Change
     - Outcome
   * - tile-g1
     - head on its gate enable, ring side 375 ps
     - stopped at global route, -28.6 ps (``ring_west_in_side[3]``)
   * - tile-g2
     - eight head gates, ring side 360 ps
     - stopped at global route, -41.1 ps (``local_out_ready`` into a head gate)
   * - tile-g3
     - frozen head, ring side 360 ps
     - routed, -6.9 ps after the ECO (``express_west_in_side[1]``)
   * - tile-g4
     - tile-g3's placement, then tree, routes and ECO with setup repair at up
       to 30% of area for 1% of the period
     - routed, -4.8 ps (``express_west_in_side[3]``)
   * - tile-g5
     - tile-g4's settings from synthesis, with ring side at 340 ps
     - routed, -6.7 ps after the ECO (``express_east_in_side[2]``)
   * - tile-g6
     - tile-g4's settings with the core held at tile-e1's outline
     - routed, +0.2 ps (``express_west_in_side[2]``), TNS 0, hold +5.5 ps;
       SLVT 29.0%, over the 25% limit
   * - tile-g7
     - tile-g6 with setup repair back at 10% of area for 1% of the period (the
       hook's one figure changed back, outside the branch)
     - routed, -2.7 ps after the ECO; SLVT 19.7%

.. list-table:: Setup at SS plus hold at FF, worst pin of each local group, tile level (ps)
   :header-rows: 1

   * - Pins
     - tile-e1
     - tile-g3
     - tile-g4
     - tile-g5
     - tile-g6
   * - ``local_in_data``
     - 54.5 (47.4 + 7.1)
     - 58.6 (55.0 + 3.6)
     - 58.8 (49.8 + 9.0)
     - 61.6 (44.5 + 17.1)
     - 63.3 (44.2 + 19.1)
   * - ``local_in_side``
     - 47.0 (35.7 + 11.3)
     - 65.7 (59.8 + 5.9)
     - 74.4 (62.0 + 12.3)
     - 65.8 (49.4 + 16.4)
     - 67.9 (49.3 + 18.6)
   * - ``local_in_valid``
     - 48.5 (35.9 + 12.6)
     - 18.6 (12.5 + 6.1)
     - 20.3 (13.9 + 6.3)
     - 34.8 (17.5 + 17.3)
     - 32.6 (25.3 + 7.3)
   * - ``local_out_ready``
     - 29.5 (15.0 + 14.5)
     - 28.3 (19.2 + 9.0)
     - 33.0 (22.2 + 10.8)
     - 27.6 (15.2 + 12.4)
     - 25.2 (15.1 + 10.1)

.. list-table:: Model window, setup arc at SS plus hold arc at FF, worst pin (ps)
   :header-rows: 1

   * - Pins
     - tile-e1
     - tile-g3
     - tile-g4
     - tile-g5
     - tile-g6
   * - ``local_in_data``
     - 78.9
     - 74.8
     - 78.3
     - 80.4
     - 75.1
   * - ``local_in_side``
     - 88.7
     - 72.7
     - 65.5
     - 76.2
     - 74.7
   * - ``local_in_valid``
     - 94.1
     - 118.6
     - 114.4
     - 105.8
     - 102.2
   * - ``local_out_ready``
     - 112.0
     - 111.0
     - 104.4
     - 115.7
     - 116.6

.. list-table:: Segment edge pins, setup slack at SS against the present budgets (ps)
   :header-rows: 1

   * - Pins (budget)
     - tile-e1
     - tile-g3
     - tile-g4
     - tile-g5
     - tile-g6
   * - ``ring_*_in_side`` (360, but 340 in tile-g5)
     - -19.3 at 375
     - +1.6
     - -0.1
     - +4.0
     - +8.4
   * - ``ring_*_in_valid`` (375)
     - -23.3
     - +6.6
     - +6.3
     - +9.6
     - +11.2
   * - ``ring_*_in_vc`` (375)
     - -20.4
     - +5.6
     - +10.1
     - +7.4
     - +10.4
   * - ``ring_*_out_credit`` (375)
     - -15.6
     - +21.5
     - +20.5
     - +9.1
     - +17.8
   * - ``ring_*_out_receiver_alive`` (375)
     - -16.6
     - +31.3
     - +26.2
     - +32.1
     - +11.5
   * - ``express_*_in_side`` (375)
     - +4.8
     - -6.9
     - -4.8
     - -6.7
     - +0.2
   * - ``ring_*_out_adv`` (495)
     - -72.4
     - +33.0
     - +19.5
     - +37.1
     - +50.0
   * - ``express_*_out_adv`` (495)
     - +32.0
     - +13.8
     - +13.3
     - +35.4
     - +49.7
   * - model clock to ``ring_*_out_adv``, SS
     - 415.1
     - 320.6
     - 334.0
     - 303.2
     - 293.7
   * - model clock to ``express_*_out_adv``, SS
     - 297.8
     - 316.5
     - 315.5
     - 282.4
     - 275.9

The tile-level sums stay below 75 ps on every local group, and
``local_in_valid`` lost about 30 ps against tile-e1. Its path in tile-g3 runs
from the port buffer (BUFx2, RVT, 40.4 ps) through an RVT AO33x2 (65.6 ps), an
inverter and an AND4 into ``local_in_ready``. Synthesis folded the select back
into the count logic, and repair left the path alone because it met its budget
with 12.5 ps. The select in the RTL therefore did not reach the netlist, and
the tile's constraints do not ask for more than the budget.

Whole sign-off
--------------

The whole sign-off of tile-g4 was run with an output folder of its own, and
that of tile-g6 in ``build/signoff/fernie_tile``. Tile-g4's says
``SIGNOFF FAIL fernie_tile (not signed off): 25 passed; failed: slack, goals,
record``. Equivalence, gate-level simulation, bench, coverage, mutants, DRC,
LVS, electrical, clocks and IR pass.

* ``slack``: ``fail setup/func/SS: -0.006812 ns (at least 0),
  express_west_in_side[3] to g_link_input[3].u_input.g_vc[1].g_entry[0].stored_route[1]$_DFF_P_/D;
  31 of 20026 endpoints miss``. Hold is +4.2 ps at func FF.
* ``goals``: ``fail die_area_um2: 8612.9 (at most 8600)``. The floorplan sizes
  the core from the synthesized cell area with scan at 64% utilization, and
  tile-g3's synthesis came out at 5253.9 um2, so the core is 1949 sites wide
  against 1945 in tile-e1 (107.41 um against 107.19 um of die). The tile is
  then 0.216 um wider than the one that the top's floorplan was drawn for.
  Tile-g5's core is 1948 sites.
* ``record``: ``fail wire_length_um: 3.0633e+05, recorded as 2.9515e+05
  (within 5.9e+03)``. The recorded figures are those of tile-e1, and the run
  was made without ``--record``.

The core of tile-g6 is held at tile-e1's outline, and its whole sign-off says
``SIGNOFF FAIL fernie_tile (not signed off): 26 passed; failed: slack,
record``. The die goal passes (8595.6 um2).

* ``slack``: ``fail setup/func/SS: -5.1e-05 ns (at least 0),
  express_west_in_side[2] to g_link_input[3].u_input.head_route[6]$_DFFE_PP_/D;
  1 of 20026 endpoints miss``. The flow read +0.2 ps on the same path.
* ``record``: ``fail power_mw: 32.787, recorded as 29.793 (within 0.596)``.
  The power rises with the SLVT share.

.. list-table:: Whole tile sign-off
   :header-rows: 1

   * - Figure
     - tile-e1
     - tile-g4
     - tile-g6
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (slack, goals, record)
     - SIGNOFF FAIL (slack, record)
   * - setup, func SS (ps)
     - +4.9
     - -6.8 (``express_west_in_side[3]``)
     - -0.05 (``express_west_in_side[2]``)
   * - hold, func FF (ps)
     - +6.2
     - +4.2
     - +5.4
   * - cells (taps and fill left out)
     - 33,459
     - 31,779
     - 32,335
   * - cell area without taps (um2)
     - 6,179
     - 6,074
     - 6,226
   * - die area (um2)
     - 8,595.6
     - 8,612.9
     - 8,595.6
   * - power under the virus (mW)
     - 29.79
     - 29.83
     - 32.79
   * - IR drop VDD (%)
     - 0.547
     - 0.401
     - 0.539
   * - SLVT share (project's script)
     - 17.5%
     - 19.6%
     - 29.0%
   * - mean clock arrival, SS and FF (ps)
     - 142.8, 90.3
     - 149.6, 96.2
     - 150.7, 94.8

Tile-g5's SLVT share is 24.4%, just under the 25% limit, and tile-g6's is
29.0%, over it. Tile-g4, tile-g5 and tile-g6 all repaired with the wider area
allowance from the clock tree on, and tile-g7, on tile-g6's placement without
it, keeps 19.7%. Why tile-g4 stayed at 19.6% with the same allowance was not
looked into.

Tile taken forward
------------------

None of the tiles synthesized from the changed RTL or constraints gives the
top a wider window, and none passes sign-off. Two more runs kept the frozen
local port:

* Tile-h1 takes tile-g6's constraints, outline and repair settings with the
  frozen RTL. It misses setup in the flow by 1.4 ps (``ring_east_in_side[3]``
  at 360 ps), holds +1.7 ps at FF, and its local sums are data 54.1, side 61.4,
  valid 41.3 and ready 30.0 ps.
* Tile-h2 keeps tile-e1's budgets and settings and adds only the 495 ps on the
  ring ``adv`` outputs and the prune on every local input. Synthesis then
  changes too, and the express west side inputs miss 375 ps by 1.3 ps in the
  flow. Its local sums are data 54.3, side 66.5, valid 37.1 and ready 20.2 ps.

Each new synthesis moves the express side inputs, which tile-e1 meets with
+4.8 ps, by a few picoseconds either way, and the local sums do not follow the
RTL. The project therefore goes back to the frozen RTL, to tile-e1's
constraints, floorplan and synthesis, and to setup repair at 10% of area. The
proof against the frozen file goes too, since there is nothing left for it to
compare. What stays is the prune on every local input and the port slack
report.

Run tile-e6 is tile-e1's routed layout with that ECO. The prune takes 6 of the
278 hold buffers in 152 chains on the local inputs, and the flow's figures stay
those of tile-e1 (setup +4.8 ps, hold +6.6 ps at FF).

.. list-table:: Tile-level setup at SS plus hold at FF, worst pin (ps)
   :header-rows: 1

   * - Pins
     - tile-e1
     - tile-e6
   * - ``local_in_data``
     - 54.5
     - 54.5
   * - ``local_in_side``
     - 47.0
     - 65.3
   * - ``local_in_valid``
     - 48.5
     - 48.5
   * - ``local_out_ready``
     - 29.5
     - 29.5
   * - ring ``adv`` setup at 495 ps
     - -72.4
     - -72.4 (constrained at 340 ps, +82.6)

The ring ``adv`` outputs thus keep their 340 ps, and the clock-to-pin at the
segment edge stays open.

Not checked
-----------

* The top was not run on the views of the tile-g and tile-h runs, so the top's
  local pin slack and the clock-to-pin at the segment edge are known only for
  tile-e6 (run top-s5 in ``top_closure_3.rst``). The targets of a tile sum of
  at least 75 ps and a model window of at most 65 ps are met by no run.
* The optional swap of the first local registers to LVT after the prune was
  not run.
* The project's own scan shift, reset and flat timing checks were not run on
  the tile-g and tile-h layouts.
* No run passes sign-off, so tile-e1 stays the signed-off tile. The express
  side inputs miss 375 ps by 2.7 to 6.9 ps in the flow in every run but
  tile-g6, on the structure described above, and tile-g6 misses by 0.05 ps at
  sign-off.
* Tile-g6 has 29.0% SLVT cells by the project's script, over the 25% limit,
  from setup repair at 30% of area for 1% of the period. Tile-g7, at 10%, keeps
  19.7% but misses setup by 2.7 ps. A recovery of Vt on tile-g6's routed
  database (``repair_timing -recover_power 100 -match_cell_footprint``) was
  tried by hand and changed no cell.
* Ring ``side`` holds 360 ps at best, not 375 ps. The whole sign-off of
  tile-g3, tile-g5 and tile-g7 was not run.
* The shortfall of ``local_in_valid`` against tile-e1 (20.3 against 48.5 ps)
  is left open. Keeping the two next values of each flag as separate nets in
  synthesis was not tried.
