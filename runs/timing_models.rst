Timing models against sign-off
==============================

The hand-off timing models read up to 56.9 ps more slack than sign-off on the
segment's ports and up to 34.0 ps on the tile's, and they hid both local-pin
misses of the segment. This record covers why, the change of the views that
followed, and the check that now holds every model to its level's sign-off. All
figures are on the final layouts, tile-e9 and top-s8 of the run of commit
``a80e0a6``, against that run's sign-off of each level. No layout was changed.

How a model is compared
-----------------------

``make model-check`` times each model alone in a socket netlist in the open
timer (OpenSTA), with the level's constraints of the mode read with ideal
clocks, so that every budget counts from the chip's edge, and no derate on top.
The model's clock pins are reached one insertion delay ahead of the edge, the
insertion being midway between the model's shortest and longest clock tree path,
as the integration notes ask the chip to clock the segment. The worst slack of
every port is then set beside sign-off's, which lists the worst path of each
endpoint. A port group in which any port reads more than 3 ps more slack on the
model than at sign-off fails.

Before
------

The models that the views wrote until now, one per corner in the functional mode
alone, gave these largest differences (model less sign-off):

.. list-table:: Largest optimism of the earlier models, functional mode (ps)
   :header-rows: 1

   * - Level, check
     - SS
     - TT
     - FF
     - Port at SS
   * - tile, input setup
     - +14.1
     - +10.6
     - +7.6
     - ``scan_in[5]``
   * - tile, input hold
     - +34.0
     - +25.5
     - +21.1
     - ``ring_east_in_adv[9]``
   * - tile, output setup
     - +11.8
     - +6.7
     - +4.8
     - ``express_west_out_data[70]``
   * - tile, output hold
     - +6.2
     - +5.5
     - +4.2
     - ``ring_east_out_valid``
   * - segment, input setup
     - +31.2
     - +24.9
     - +19.9
     - ``east_express6_in_data[71]``
   * - segment, input hold
     - +56.9
     - +43.3
     - +36.0
     - ``east_express6_out_receiver_alive``
   * - segment, output setup
     - +11.5
     - +7.4
     - +5.4
     - ``apb_prdata[1]``
   * - segment, output hold
     - +14.8
     - +9.5
     - +6.4
     - ``apb_pslverr``

On the local pins the segment's model read ``local5_out_ready`` at +13.8 ps of
setup against -14.2 ps at sign-off. No model of shift mode was written, so the
segment's models had no arc on ``scan_clk`` at all.

Causes
------

* The router writes a model's checks and clock-to-output arcs with the level's
  own derates in force (the setup arc of the tile's ``local_out_ready`` is
  52.0 ps at SS with them and 39.3 ps without), but its clock tree paths without
  derates and without the clock port's driving cell, which the views leave out
  on purpose. The tile's model puts its insertion at 122.4 ps at SS, while
  sign-off's mean arrival at the tile's registers is 142.9 ps, with the SDC's
  BUFx8 driver on ``clk``. On the segment the two are 429.9 and 432.1 ps.
* Sign-off counts every budget from one reference register near the mean, with
  its clock path derated 5% late where the budget launches a setup path and
  early where it launches a hold path, and no common path is removed against the
  register at the other end. The pin capacitance ranges of the cell libraries
  widen that early and late spread further (run record "Local-port window,
  top-s8 on tile-e9"). A model with one insertion per clock pin cannot hold
  this. On the tile at SS the median port read 8.8 ps too much input setup and
  8.7 ps too much output setup, and a later insertion would take the first back
  only by adding to the second.
* The router's own timer chose another reference register than sign-off and
  read ``ring_east_out_alive`` at 145.4 ps of setup on sign-off's own extraction,
  against 173.1 ps at sign-off. Its extraction, timed in the open timer, moved
  port slacks by up to 8.5 ps against sign-off's. The open timer on the routed
  DEF, with an extraction made the way sign-off makes it (the platform's via
  resistances on the cut layers), read no port of either level in either mode
  at any corner more than 0.02 ps above the slack that sign-off lists for it,
  and equal within 0.05 ps on 97.7% of the tile's listed ports and 99.9% of the
  segment's. The rest read less, because their worst path ends at a register
  where another port is worse, and sign-off lists only the worse one.
* In shift mode every clock gate has its test enable held at 1. The kit's
  Liberty gives a gate's clock arcs only under the condition that its enable or
  test enable is 1, and the open timer then passes no clock edge through a gate
  whose test enable is a constant, so the gated registers went untimed in shift
  mode. The views' sessions now read copies of the sequential libraries without
  that condition, made at run time, as sign-off times the gates.

Change
------

The views now write one model for each level, mode and corner (``make views``,
``flow/views.mk``), each step in a session of its own:

#. the level's own timing in the open timer, as above, giving the worst slack of
   every port;
#. the model as the router writes it, from the mode's constraints without
   driving cells;
#. that model timed in its socket as in the comparison, giving the worst slack
   of every port;
#. each port's setup and hold checks and its clock-to-output arcs moved by the
   difference of the two, the earlier of a port's two clock-to-output arcs for
   hold and the later for setup (``flow/common/model_views.py``).

The pessimism of sign-off's budgets therefore stands in the arcs, and the
insertion stays the model's own, which the chip uses to clock the segment. The
53 sessions of both levels took 854 s in all at four threads each. In the
release 1.1 run, ``make views`` took 214 s after ``make signoff``.

After
-----

.. list-table:: Largest optimism of the new models, both modes, SS, TT and FF, on the sign-off of a80e0a6 and again in the release 1.1 run (ps)
   :header-rows: 1

   * - Level
     - Port groups compared
     - Largest model less sign-off
     - Verdict
   * - tile
     - 180
     - 0.0
     - pass
   * - segment
     - 222
     - 0.0
     - pass

``make model-check-case`` moves the setup checks of the tile's
``local_out_ready`` in the functional SS model so that it reads 10 ps more
slack, and the comparison fails on it as it must, here and in the release 1.1
run::

    FAIL func ss local input setup: model +10.0 ps against sign-off on local_out_ready

What was not checked
--------------------

* Sign-off lists only the worst path of each endpoint, so a port that is never
  the worst at any endpoint is compared only through the level's own timing,
  which equals sign-off wherever both list a path.
* The moved arcs agree with sign-off at the SDC's drivers and loads and at an
  ideal clock pin. Elsewhere the writer's tables set the change with slew and
  load.
* A chip timer that applies its own derates to the model's arcs counts the
  derates of the segment's paths a second time. That is pessimistic, by about
  5% of the arcs.
* The tile's models that the top's flow and sign-off read are the flow's own
  (``build/fernie_tile/views``), written without this change. Flat timing
  remains the check of the tile's boundary inside the segment.
