Ring port buffers
=================

The 652 ring ports of the segment's east and west edges ran straight to the
ring pins of ``u_tile0`` and ``u_tile7`` with no buffer at the top, so the
sign-off command's ``port_buffers`` item failed on them in every run up to the
release (654 ports there, with ``rst_n`` and ``presetn``). Run top-c5 had put
rows in the east and west margins and overflowed global route at both ends: a
buffered ring port needs two nets in the margin, and the 2.7 um margins gave 314
tracks to the 652 nets of an end tile.

Cause and fix
-------------

The margins were 2.7 um because the tile pitch was an eighth of the 900 um
outline, which made the channel across an abutment (both margins) equal to the
channel between tiles. The ring wires between neighbour tiles run straight from
pin to pin and need no more than the 4 um floor, so the floorplan now takes the
least tile pitch on the 0.144 um track step that keeps the channel across an
abutment within the 12 um channel limit. The channels between tiles become
4.356 um and the margins 5.760 um (west) and 5.796 um (east), 11.556 um across
an abutment. The rows of the east and west margins come back beside the tiles,
and the clock tree stage gives every port a buffer, the ring ports included.
The repairs no longer skip the ring nets.

Run top-b1 left three inputs without a buffer of their own (``rst_n``,
``presetn`` and ``apb_paddr[8]``): repair had taken out buffers that drive only
a few registers. In run top-b2 the input ports' buffers are kept from repair;
the output ports' buffers stay free, because the ECO stage swaps the late link
outputs' buffers for stronger ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r3 (release)
     - top-b1
     - top-b2
   * - channel between tiles, margins
     - 5.22, 2.74 / 2.77 um
     - 4.356, 5.760 / 5.796 um
     - 4.356, 5.760 / 5.796 um
   * - ports without a buffer of their own
     - 654
     - 3
     - 0
   * - global route overflow
     - 0
     - 1 track (strip, x 450 to 500 um), none in the margins
     - 1 track (strip, x 450 to 500 um), none in the margins
   * - router violations
     - 0
     - 0
     - 0
   * - setup, func SS (flow)
     - -31.6 ps
     - -36.7 ps
     - -63.5 ps
   * - failing paths on the edge links (flow, every scene)
     - 0
     - 0
     - 0
   * - floorplan check
     - 22 of 22
     - 22 of 22
     - 22 of 22
   * - edge pins that meet their partner
     - 978 of 978
     - 978 of 978
     - 978 of 978

Both runs use the tile of tile-f3 and the top's scripts of the release
otherwise. Their setup misses are the local inputs, as in top-r3. In top-b2 the
hold repair, kept off the local inputs' port buffers, put a hold buffer on the
port's side of each (``hold27830`` ahead of ``port_buffer16438`` on
``local6_in_data[53]``), which costs 27 ps more setup there. The local inputs
are handled in their own record. The sign-off command was not run on top-b1 or
top-b2, so the ``port_buffers`` figure above is the project's count of ports
whose net meets one buffer and nothing else, the rule the command states.
