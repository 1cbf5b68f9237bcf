=====================================================
Drain, short-pulse and crossing mends (tile-t1, top-t1)
=====================================================

Three faults of release 1.2 were mended in the RTL together and taken through
one new run of both levels (commit ``2568a41``). The tables now stay frozen
through a drain and relearn only from an accepted configuration write to the
next CONTROL write, a link arms only once its table is frozen, the top's
``clk`` side leaves reset four cycles after the synchronizer, and the crossing's
``clk`` side answers a request once. The tile gained one input, ``relearn``, on
the south edge. Tile-t1 and top-t1 are the layouts of that commit, and the flow
of a clean build gives them again.

Neither level closes timing on the new layouts. The tile misses setup on the
lookups of the express side inputs, the path that release 1.2 closed at -0.0 ps
in the flow, and the top misses on the configuration broadcast to the far
tiles, on one local output group and on hold in shift mode.

Tile
====

The change to the tile is a handful of cells, but the layout moved: synthesis
gave 10 um2 more cells, the die took one row more (107.244 x 80.190 um against
107.406 x 79.920 um), and the clock tree came out 11 ps longer at every sink
(``CTS-0901`` latency 160.1 to 169.6 ps against 148.7 to 159.3 ps). Release
1.2's commit ``bb379d3`` rebuilt on the same machine gave its recorded figures
again (placement -6.7 ps, final -0.0 ps), so the flow itself is unchanged.

From the ECO report of tile-t1::

    Startpoint: express_east_in_side[0] (input port clocked by clk)
    Endpoint: g_link_input[2].u_input.head_route[9]$_DFFE_PP_
                          203.3  203.3   clock network delay (propagated)
                          375.0  578.3 ^ input external delay
                                 886.7   data arrival time
                          172.6  913.3   clock network delay (propagated)
                                  -9.1   slack (VIOLATED)

The side input crosses 35 um to the dest decode at the table, reaches the
lookup select on the west side of the table box and comes back 20 um east to
the register. The port budget counts from a reference register whose late
arrival is 203.3 ps at SS, and the route register captures at 172.6 ps, early
arrival with derates, 30.7 ps before it.

.. list-table:: Worst setup at SS of the tile by flow stage (ps)
   :header-rows: 1

   * - Stage
     - release 1.2 netlist (``bb379d3``)
     - tile-t1
     - tile-t2
     - tile-t3
   * - placement, ideal clocks
     - -6.7
     - -12.4
     - +1.6
     - +1.6
   * - after the clock tree
     - -2.6
     - -19.6
     - -12.4
     - -5.8
   * - global route
     - -6.2
     - -20.3
     - -16.8
     - -14.2
   * - routed
     - +0.9
     - -9.0
     - -8.2
     - -7.4
   * - ECO, final round
     - -0.0
     - -9.1
     - not run
     - -6.8
   * - ordinary mean insertion at SS
     - 174.1
     - 188.1
     - 187.6
     - 190.8

Tile-t2 fenced the lookup cells that serve only the east ports in a strip on
the east side of the table box and those of the west ports on its west side.
Placement then met the path, and the tree took the gain back. Tile-t3 also gave
the tree builder a skew limit of 47 ps, the figure its ``CTS-0911`` message
named as room for skew on purpose, and ``-useful_skew 12``. The tree came out
the same, but the setup repair after it kept its changes (-5.8 ps) where with
25 ps it had taken them back (-12.4 ps), and routing and the ECO left -6.8 ps.
Two repairs on tile-t2's and tile-t3's routed layouts gained little: the ECO's
setup repair allowed 30 % of area for 1 % of period in place of 10 % and ended
where it began (-5.55 ps by its own estimate, ``RSZ-9933``), and the router's
repair on extracted wires took tile-t3 from -6.84 to -5.22 ps. None of the
three is in the flow, because none closes the path and each changes the
layout that the top was closed around. The scripts and settings of the trials
are not kept.

Top
===

Top-t1 on tile-t1 routes without violations. From its final report::

    func_ss  setup clk          WNS    -32.5 ps  TNS     -161.7 ps  failing    19
    shift_ff hold  scan_clk     WNS     -6.9 ps  TNS      -86.2 ps  failing    28

The worst setup path runs from ``u_config_sync.clk_config[24]`` (RING_LAST_ID
bit 5) to ``u_tile0``'s ``ring_last_id`` pin across the strip, through a BUFx3
that takes 129.6 ps and a BUFx5 that takes 99.3 ps on long wires. At global
route the configuration paths were not among the ten worst, and the ECO rounds
left them behind. The next is ``local2_out_data[109]`` at -26.5 ps.

.. list-table:: Window of each local pin group, top-t1 (setup / hold, ps)
   :header-rows: 1

   * - Group
     - global route
     - final
   * - ``local_in_data``
     - +3.8 / +3.9
     - +2.0 / +3.6
   * - ``local_in_side``
     - +6.1 / +3.9
     - +6.5 / +3.7
   * - ``local_in_valid``
     - +5.8 / +9.7
     - +2.7 / +9.7
   * - ``local_out_ready``
     - +18.7 / +6.5
     - +15.2 / +6.6
   * - ``local_out_data``
     - -23.2 / -6.1
     - -16.0 / +1.8
   * - ``local_out_side``
     - -24.2 / -2.0
     - +1.4 / +5.0
   * - ``local_out_valid``
     - -14.7 / +5.9
     - +11.0 / +6.8
   * - ``local_in_ready``
     - -14.4 / +14.3
     - +43.3 / +2.3

A top on tile-t3 (top-t3) was stopped in detailed routing, which still had 16
violations after 32 minutes.

Flat timing of tile-t1 and top-t1 fails 2 of its 56 checks: setup -32.54 ps
at func SS on the configuration path above (into ``u_tile0/u_control.clear``)
and hold -6.92 ps at shift FF. The link outputs reach the edge 292.58 ps after
the mean.

Sign-off
========

``make signoff`` ran on the build of commit ``200e53b`` (tile-t1 and top-t1;
later commits change tests and documents only), without ``--record``. The
benches were being extended for the mutant check while it ran, and the
extended benches passed the sign-off command's bench check on their own.

.. list-table:: Sign-off of tile-t1 and top-t1
   :header-rows: 1

   * - Check
     - Result
   * - tile, whole sign-off
     - SIGNOFF FAIL, 25 checks pass; slack: setup -7.4 ps at func SS
       (``express_east_in_side[0]``, 47 of 20,066 endpoints); electrical:
       ``express_west_in_side[6]`` meets logic with no port buffer; record:
       cell area 6,171.8 against release 1.2's 6,325.6 um2
   * - top, whole sign-off
     - SIGNOFF FAIL, 27 checks pass (IR 1.054% on VSS, DRC on 216 of 1,080
       windows, mutants 26 of 30); slack: setup -32.7 ps at func SS
       (``clk_config[24]`` to ``u_tile0/ring_last_id[5]``, 9 endpoints), hold
       -6.8 ps at shift FF (``request_config[14]`` to ``clk_config[14]``, 8
       endpoints); levels: the tile's verdict; record: release 1.2's figures
   * - scan shift
     - PASS, 6 tile chains and 52 segment chains
   * - flat timing
     - 2 of 56 checks fail: setup -32.54 ps (func SS), hold -6.92 ps (shift
       FF); clock-to-pin 292.58 ps; its case fails as it must
   * - hierarchical IR
     - PASS: 1.544% VDD and 1.524% VSS anywhere, 1.492% and 1.469% at clock
       cells; the tile's own clock-cell drop is over its 0.4% share (VDD
       0.582%, VSS 0.415%); its case fails as it must

The placed tile had a port buffer on ``express_west_in_side[6]`` (``input322``),
and the routed one has none: a setup repair between placement and routing
rebuilt the cone and took it out.

What failed or was not checked
==============================

* The tile's express side lookups (-9.1 ps in the flow), the top's
  configuration broadcast (-32.5 ps), ``local_out_data`` (-16.0 ps) and shift
  hold (-6.9 ps) stay open, with the pending rows that name them.
* The drain test did not reproduce the deadlock on release 1.2's RTL in 900
  sequences; it fails there on the thawed tables and on flits that visit a
  router twice.
* The team's equivalence tool gave no answer on top-t1's routed netlist in CI
  (INCONCLUSIVE, no relation between the registers, in every mode tried), so
  the sign-off command's equivalence check now proves the top in CI (6 of 6
  items); the tile is still proved by the team's tool.
* The review of the new table rule found a double reset that still freezes on
  stale routes (design review N1), which no test covers.
