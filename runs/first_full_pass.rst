First full pass at both levels
==============================

Runs tile-r3 and top-r2 took both levels from synthesis to GDS on the RTL of
commit 6e53e78, with the constraints and repair settings of commit 1d9d99f, and
both were run whole through the sign-off command with ``--record``. The runs were
made again from an empty build folder at that commit, and gave the same cell
counts and slack as the first time. Runs tile-m25 and tile-m25b, stopped at
global route, decided the tile's local port budget.

RTL change before the pass
--------------------------

Commit 6e53e78 loads the injection register's two slots straight from the
local pins, with the read select moved into the next cycle. In run top-c1 the
head slot's select had left 2.8 ps of setup behind the shared pin driver, so
the tile could not pad the local inputs for hold. Port behaviour and cycle
timing stayed the same, and both benches passed as before.

Local port budget of the tile
-----------------------------

With that change, tile-m25 tried a -25 ps minimum input delay on the local
inputs (and 520 ps of maximum delay), so that the tile would pad them for the
top. It stopped itself at global route at -35.0 ps setup (TNS -4,760 ps). The
worst paths ran from ``local_in_data`` into the slot payload, carrying 103 ps
of hold buffers at SS. The local registers are clocked about 31 ps ahead of the
``at_mean_arrival`` edge once the derates are counted, so a -25 ps minimum asks
for about 60 ps of padding at FF, and hold buffers are about 2.4 times slower at
SS than at FF. That does not fit in the 130 to 160 ps that the local budget
leaves at SS. tile-m25b kept 500 ps of maximum delay and the -25 ps minimum and
reached -43.8 ps, now on cycle-2 paths from the crossbar into
``local_out_data``, where the -25 ps minimum on ``local_out_ready`` put a 30 ps
hold pad on a D pin shared with the crossbar.

The tile keeps 500 ps and 0 ps on the local port both ways (the top's 20 ps
share of the 480 ps budget, see the plan's budget section). The ring inputs keep
their -40 ps minimum.

The router's repair settings were raised for the tree and global-route stages
(repair aimed at the whole reachable miss, area traded at a higher rate). At
global route this alone took the tile from -41 to -35 ps on the m25
constraints, and tile-r3 gained 1.5 ps there.

Tile, run tile-r3
-----------------

.. list-table:: Tile, before and after (ps unless noted)
   :header-rows: 1

   * - Figure
     - tile-r2
     - tile-r3
   * - setup at SS, flow
     - +5.0
     - +7.2
   * - setup, sign-off (worst mode and corner)
     - +5.0
     - +10.0
   * - hold at FF, flow
     - +2.5
     - +2.4
   * - hold, sign-off
     - +2.5
     - +2.2
   * - clock insertion at SS (min, mean, max)
     - 152 (mean)
     - 142, 150, 159
   * - clock skew at SS
     - 18.7
     - 17.0
   * - port registers from their mean
     - 10.7
     - 6.2
   * - placed cells
     - 30,810
     - 32,711
   * - cell area (um2, flow)
     - 5,919 (sign-off)
     - 6,090
   * - utilization with taps
     - 72.5%
     - 74.3%
   * - router violations
     - 0
     - 0
   * - power on the tile virus (mW, sign-off)
     - 28.2
     - 28.8

.. image:: ../doc/images/fernie_tile_routed.png
   :alt: routed tile

The tile as routed in tile-r3, with the local port's pins on the north edge, the
ring ports on the east and west edges and the express, control and scan pins on
the south edge.

Stage times at four threads in the rebuild: synthesis 16 s, tree and its repair
311 s, global route 124 s, detailed route 22 s. Both mode summaries at FF and SS are in
the tile's ``route.summary.txt``; its lines::

    setup_ss_ps 7.2
    hold_ff_ps 2.4
    ss_insertion_mean_ps 150.0
    ss_skew_ps 17.0
    ss_port_register_offset_ps 6.2
    route_violations 0
    cells 32711

Top, run top-r2
---------------

.. list-table:: Top, flow's final report, before and after (ps)
   :header-rows: 1

   * - Scene
     - Setup top-r1
     - Setup top-r2
     - Hold top-r1
     - Hold top-r2
   * - func SS
     - -17.6 (34 failing)
     - -15.7 (27)
     - -20.2 (103)
     - -42.0 (541)
   * - func FF
     - +91.0
     - +93.4
     - -25.5 (973)
     - -24.6 (1,127)
   * - shift SS
     - +833.6
     - +868.9
     - -19.6 (92)
     - -45.6 (673)
   * - shift FF
     - +719.4
     - +737.0
     - -27.4 (1,113)
     - -27.3 (1,162)

Every hold miss of top-r2 is on the direct wires between the top's ports and the
tile pins, almost all on ``local*_in_data`` and ``local*_out_ready``, where the
tile now keeps a 0 ps minimum. The SS hold misses grew because the top's tree
clocks tiles 0, 2, 3 and 5 about 13 to 17 ps after the mean of the port
registers at SS, while the balance step had left them within 6.5 ps:

.. code-block:: text

   func_ss  clk  registers 4291  latency 396.3 / 407.5 / 422.6 ps  skew 26.3 ps
                 port registers 656  furthest from the mean 15.1 ps  bound 37.0 ps
                 tile registers against the mean: u_tile0 +13.4, u_tile1 +8.6, u_tile2 +12.7,
                 u_tile3 +16.7, u_tile4 -0.9, u_tile5 +13.1, u_tile6 +0.6, u_tile7 -2.7
   func_ff  clk  latency 265.8 / 273.1 / 291.1 ps  skew 25.3 ps
   func_ss  pclk registers 118  latency 119.2 / 120.1 / 121.1 ps  skew 1.9 ps
   shift_ss scan_clk registers 4409  latency 403.2 / 415.0 / 439.2 ps  skew 36.0 ps
   shift_ff scan_clk  latency 269.1 / 276.6 / 294.5 ps  skew 25.3 ps
   scan_en drives 4445 sinks through 311 buffers in 20 levels, at most 28 loads a net

These lines come from the top's clock reports (``final.clock.txt``, and
``cts.clock.txt`` for scan_en), which the flow's own clock report script writes.
The tile's come from its routed summary.

The 27 setup misses all run from ``west_express1_in_*`` into the express stage
of slice 0, and none is on the tile pins. Each carries ten or eleven hold
buffers (about 330 ps at SS), yet the same path has +221.7 ps of hold at func SS
and +81.3 ps at func FF on the routed design. The buffers were inserted at an
earlier stage, when the tree stood differently, and nothing removes them later.
Taking out the excess on those paths is work for the ECO stage of the closure.

The top's 5% derates apply to the launch reference (the ``at_mean_arrival``
pin) and to the capture clock, with no common path removed between them, so
every port-to-register path loses about 30 ps at SS in setup and in hold.

Sign-off
--------

The tile's whole run on tile-r3 passed every check that applies::

    SIGNOFF PASS fernie_tile: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record
    slack setup/func/SS  +9.963 ps, ring_west_in_side[5] to a ring west buffer entry
    slack hold/func/FF   +2.218 ps, local_in_data[42] to u_local.slot1_payload[58]
    clocks port_skew/func/SS/clk  9.0 ps (at most 37.0 ps), 0 of 7496 port registers over
    power total  28.84 mW on the run test=virus, mode func, corner SS
    ir drop/VDD  0.631 % (at most 1.2), 3.97 mV
    ir drop/VSS  0.692 % (at most 1.2), 4.36 mV
    mutants all  29 of 30 caught; control 20 of 20
    coverage     lines 99.5 %, branches 99.2 %

Its ``record`` check wrote 15 figures to ``runs/signoff.csv`` (``--record``), so
it compared none. DRC ran on the windows that the command samples at this size,
and the 17 rules that stock blocks also break are not judged.

The top's whole run came after the tile's, so that each tile copy counts with
the tile run's own power and the ``levels`` check finds that run::

    SIGNOFF FAIL fernie_rtr (not signed off): 26 passed; failed: ir; open: slack,
    electrical; not applicable: frozen, antenna, rebuilt, faults, record
    fail drop/VDD: 1.9389 % (at most 1.2), 12.2 mV at u_tile3 (393.75, 70.588)
    fail drop/VSS: 1.9841 % (at most 1.2), 12.5 mV at u_tile6 (731.142, 70.204)
    fail setup/func/SS: -12.7 ps, west_express1_in_data[90] to
         g_slice[0].u_express_stage.east_out_data[90]; 32 of 15420 endpoints miss
    fail hold/shift/SS: -41.7 ps, local0_in_data[42] to u_tile0/local_in_data[42];
         611 of 19849 endpoints miss
    fail hold/func/FF: -25.5 ps, the same path; 1102 of 15412 endpoints miss
    fail port_buffers: 2990 ports meet logic with no buffer or pad between
    power total  255.8 mW on the run test=virus, each tile counting 28.84 mW
    clocks port_skew/func/SS/clk  20.2 ps (at most 37.0 ps)
    mutants all 26 of 30 caught; control 17 of 20
    coverage lines 99.6 %, branches 99.5 %

``levels`` passed, because the tile's run on the same GDS and RTL says PASS.
A first top run, started while the tile's run was still going, had counted 0 mW
for the tiles and passed ``ir`` at 1.0%; that figure is void. With the tiles'
230.7 mW the top grid drops 12.2 mV between the M9 bumps and the tiles' M6
pins, against the top's share of 7.6 mV, and the tile's own 4.4 mV comes on
top, so the 2.4% limit per rail (3% at 1.25 times) is missed. The top grid
over the tiles is the first work of the closure.


Flat timing
-----------

The flat timing check linked the routed tile netlist into the eight copies of
the routed top, read each copy's parasitics by path, and timed both modes at SS
and FF, one corner a session (45 s, 2 GB a session)::

    FAIL func SS setup_ps -17.23 west_express1_in_data[90] to
         g_slice[0].u_express_stage.east_out_data[90]$_DFF_P_/D
    FAIL func SS hold_ps -43.37 local3_in_data[42] to u_tile3/u_local.slot1_payload[58]$_DFF_P_/D
    FAIL shift SS hold_ps -44.27, func FF -25.77, shift FF -27.01 (the same kind of path)
    PASS func SS port_skew_clk_ps 22.80 (at most 37.04)
    FAIL func SS clock_to_pin_ps 400.31 (at most 300)
         u_tile7/g_link_output[2].u_output.out_data[12] to east_express7_out_data[12]
    PASS func SS tile_hold_u_tile0_ps 15.11 (and the other seven copies)
    FLAT TIMING FAIL: 6 of 56 checks failed

Setup and hold agree with the top's own reports within 1.5 ps. The clock-to-pin
miss is new: the top's hold repair put five buffers (about 190 ps at SS) behind
the port buffer of the ``east_express7_out_*`` outputs for their 0 ps minimum
output delay, so those outputs reach their pins 100 ps after the time that the
abutting segment's 300 ps input budget assumes. The output's own setup check
still passes, so only this check shows it.

Hierarchical IR
---------------

The hierarchical IR check took the tile run's current at each of its 638 M5-M6
via points as sinks in its own model of the top grid, added the tile's own drop
cell by cell, and judged the sum. The top run, however, joins each tile copy's
whole current at one node tied to the middle of each M6 pin strap, so 24 of tile
3's 46 mA leave through one V6 column. Loaded the same way, the check's own grid
reproduces the top run within 4 to 15% at seven of the eight copies, so the two
grids agree and the difference lies in where the tile current enters. Under the
tile's own via currents the worst pin node of tile 3 drops 6.0 mV, against the
top run's 12.2 mV. Until the two are settled, the check takes the larger at every
cell, which gives:

.. code-block:: text

   FAIL drop/VDD/any   16.79 mV (2.666%, 3.332% at 1.25 times) at u_tile3.output910, top 12.21 + tile 4.58 mV
   FAIL drop/VDD/clock 15.66 mV (2.486%, 3.107% at 1.25 times) at u_tile3.clkbuf_leaf_7_clk
   FAIL drop/VSS/any   16.94 mV (2.689%, 3.361% at 1.25 times) at u_tile6.input84, top 12.50 + tile 4.44 mV
   FAIL drop/VSS/clock 15.89 mV (2.522%, 3.153% at 1.25 times) at u_tile6.clkbuf_leaf_4__10041_
   OVER share/VDD/tile_clock 3.45 mV (0.547%), share 0.4%
   IR HIERARCHY FAIL

With the tile's via currents alone the sums would be 9.30 mV (1.48%) on VDD,
8.21 mV (1.30%) at clock cells and 8.66 mV (1.38%) on VSS, within both limits,
but the check's own grid also puts the top's own clock buffers in the south
strip at 7.9 to 8.7 mV, over the top's 1.2% share, where the top run reads 6.4
to 6.9 mV. The tile's clock cells read 0.55% against the 0.4% that the plan
gives them, and 0.43% (VDD) and 0.53% (VSS) in the tile run's own voltages. On the tile alone the check's solver
reads 15% more than the tile run at the worst VDD cell and 7% more in the median:
the sign-off solver keeps one node in each 0.36 um window on M1 and on M2, and
its merged vias then join points up to 0.18 um apart with cut resistance alone.
The check keeps the larger of the two at every tile cell, and its agreement bound
(-5% to +15% in the median) was set after this comparison.

The maps below are drawn by the check (``make ir-hierarchy``) from the runs
tile-r3 and top-r2, each cell at its summed drop, on a scale to 2.4%:

.. image:: ../doc/images/ir_top_vdd.png
   :alt: VDD drop of the segment

.. image:: ../doc/images/ir_top_vss.png
   :alt: VSS drop of the segment

The tile's own drop (``doc/images/ir_tile_vdd.png`` and ``ir_tile_vss.png``,
scale to 1.2%) stays under 2 mV over most of the tile, with its worst cells
along the south edge.

What failed or went unchecked
-----------------------------

* The top misses setup, hold, ``port_buffers`` and its IR share, and flat
  timing and the hierarchical IR check fail, as above. Each stands in the
  pending list with its figure.
* Which of the two top-grid readings at the tiles is right is not settled; the
  larger one is used.
* Current density is not checked by either the command or the project.
* DRC ran on the windows that the command samples at each level (216 of 1,080
  at the top).
* The ECO stage was not run on either level in this pass.
