Top edge-link closure, first attempt
====================================

Run top-c1 tried the first fix named in the record of top-r1: a minimum input
delay below zero on the tile's link inputs, so that the tile pads their hold
itself, because the ring wires cross channels with no rows. The number came from
top-r1's worst ring miss, -27.4 ps at shift FF on ``east_ring_in_adv[12]`` into
u_tile7, where the same pin had +9.4 ps inside the tile: the top loses 36.8 ps
there to the derates on its whole clock tree and to the late end tiles, so the
tile took -40 ps.

Local inputs could not take the same margin. With -40 ps and with -20 ps on them
the tile flow stopped itself at global route, at -65.2 and -13.1 ps of hold on
``local_in_data`` into the injection register's tail. The port buffer of each
local data pin drives both the head register, through a mux with 2.8 ps of setup
slack, and the tail register, and repair never pads the tail branch because that
would spend the shared driver's setup slack. The local inputs kept 0 ps in the
run that completed.

.. list-table:: Top, flow's final report (ps)
   :header-rows: 1

   * - Scene
     - Setup top-r1
     - Setup top-c1
     - Hold top-r1
     - Hold top-c1
   * - func SS
     - -17.6 (34 failing)
     - -34.8 (86 failing)
     - -20.2 (103)
     - -30.5 (198)
   * - func FF
     - +91.0
     - +98.2
     - -25.5 (973)
     - -27.8 (1,132)
   * - shift SS
     - +833.6
     - +845.2
     - -19.6 (92)
     - -33.0 (264)
   * - shift FF
     - +719.4
     - +720.1
     - -27.3 (1,113)
     - -29.0 (1,145)

Ring input hold passed everywhere in top-c1 (+57 ps at func SS, +15 to +25 ps at
FF), so the cause was right for the ring. Every hold miss left was on the local
inputs and ``local_out_ready``. The setup misses grew because the top's clock
tree moved: its mean insertion rose from 376 to 386 ps at SS and tiles 2 to 5
landed 12 to 18 ps late, while the balance step had reported them within 6 ps.
The tile itself routed at +1.6 ps setup and +1.0 ps hold by sign-off's reading,
against +5.0 and +2.5 ps before, with clock skew 29.7 ps against 18.2.

The express inputs of the end tiles (``east_express7_in``, ``west_express0_in``)
take 31 to 50 ps of top wire against the 40 ps that the tile budget allows,
because the tile's express side pins sit 55 um from the edge port, and the
top's clock derates add about 22 ps. The tile's route lookup has 0 to 2 ps left,
so its budget cannot give this back.

Decision. top-c1 is worse than top-r1 at the top, so the constraint change was
not taken, and top-r1 stays the best routed top. What the next attempts need:

* a route table that keeps a decoded one-hot route per entry, which shortens the
  cycle-1 lookup and frees the express input budget
* injection paths in the local port that give the tail register its own driver,
  or a flow step that does, before the local inputs can take a hold margin
* a top clock tree whose tile offsets stay within a few ps between runs, since
  they move by as much as the margins being set

Not run: the top's ECO round and sign-off on top-c1.
