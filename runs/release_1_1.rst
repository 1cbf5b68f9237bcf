Release 1.1
===========

Release 1.1 hands over one set of views on the final layouts, tile-e9 and
top-s8, with timing models that agree with each level's sign-off. The RTL is
that of commit ``6e53e78`` and the layout flow that of commit ``a80e0a6``. Only
the views, their model check, the hierarchical IR check's via case, the unit
pictures and the documents changed since that run.

The release run
---------------

On a clean checkout of commit ``85f811f``, with an empty build folder and an
empty home folder, we ran in turn::

    make signoff SIGNOFF_FLAGS=--record
    make views
    make model-check

``make signoff`` built both levels to GDS, ECO stages included, ran the whole
sign-off of the tile and then of the top with ``--record``, the scan shift on
the final netlists, flat timing with its case and the hierarchical IR check
with its cases. It rebuilt the tile as tile-e9 and the top as top-s8.

The release run was made twice on the same commit, on two machines, and
``runs/signoff.csv`` came out unchanged both times. In the first, the final
DEF of each level was byte for byte that of the run of commit ``a80e0a6``, and
the GDS files differed from that run's only in the time stamps of their
headers. Its build folder was lost with its machine before its reports were
kept. The second gave the same sign-off figures on every check, and the lines
below are from its reports. The SHA-256 of its final DEF files, for later runs
to compare with, begin ``32f288b7161e`` (tile) and ``29898ce4464b`` (top).

.. list-table:: Release 1.1 run against release 1.0 (ps unless noted)
   :header-rows: 1

   * - Figure
     - Release 1.0, tile-f3 / top-r3
     - Release 1.1, tile-e9 / top-s8
   * - tile verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 passed
   * - tile setup / hold
     - +17.4 / +5.9
     - +4.5 / +4.4
   * - tile IR, worst rail / power
     - 0.554% / 30.27 mW
     - 0.548% / 29.837 mW
   * - top verdict
     - SIGNOFF FAIL (clocks, electrical); slack and port_buffers open
     - SIGNOFF OPEN, 28 passed; slack open
   * - top setup at func SS
     - -30.8
     - -14.3 (313 endpoints, ``local7_out_ready``)
   * - top hold, worst
     - -23.2 (shift FF)
     - -12.3 (shift FF, ``local0_in_valid``)
   * - top IR, worst rail / segment power
     - 1.184% / 268.3 mW
     - 1.170% / 265.55 mW
   * - flat timing
     - setup -30.8, hold -22.2, clock-to-pin 339.9
     - setup -12.2, hold -11.1, clock-to-pin 291.3 (3 of 56 fail)
   * - hierarchical IR, anywhere / clock cells (worst rail)
     - no verdict
     - PASS, 1.741% / 1.493%
   * - largest model optimism, tile / segment
     - 34.0 / 56.9 (on tile-e9 / top-s8)
     - 0.0 / 0.0

The top's ``slack`` check in the sign-off log::

    OPEN  slack        40 of 45 items passed, 273 s
            fail setup/func/SS: -0.014328 ns (at least 0), local7_out_ready to u_tile7/local_out_ready; 313 of 15420 endpoints miss
            fail hold/func/TT: -0.004237 ns (at least 0), local6_out_ready to u_tile6/local_out_ready; 6 of 15412 endpoints miss
            fail hold/func/FF: -0.011744 ns (at least 0), local0_in_valid to u_tile0/local_in_valid; 75 of 15412 endpoints miss
            fail hold/shift/TT: -0.004306 ns (at least 0), local6_out_ready to u_tile6/local_out_ready; 8 of 19849 endpoints miss
            fail hold/shift/FF: -0.012324 ns (at least 0), local0_in_valid to u_tile0/local_in_valid; 149 of 19849 endpoints miss
    SIGNOFF OPEN fernie_rtr (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

and the tile's last line::

    SIGNOFF PASS fernie_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The project's checks after the two sign-off runs::

    SCAN SHIFT PASS fernie_tile: 6 chains
    SCAN SHIFT PASS fernie_rtr: 52 chains

    session         setup       hold   skew clk  skew pclk  skew scan  clock-pin  tile hold
    func SS        -12.15       4.71      18.64       1.04          -     291.25      27.25
    func FF         89.97     -10.04      16.98       0.95          -     160.90       5.72
    shift SS       834.07       5.06          -          -      72.18          -      27.25
    shift FF       700.90     -11.06          -          -      30.64          -       5.72
    FLAT TIMING FAIL: 3 of 56 checks failed

    PASS drop/VDD/any 10.97 mV (1.741%, 2.176% at 1.25 times), limit 2.4% (15.12 mV, 3.00% at 1.25 times)
    PASS drop/VDD/clock 9.41 mV (1.493%, 1.866% at 1.25 times), limit 1.6% (10.08 mV, 2.00% at 1.25 times)
    PASS drop/VSS/any 10.17 mV (1.614%, 2.017% at 1.25 times), limit 2.4% (15.12 mV, 3.00% at 1.25 times)
    PASS drop/VSS/clock 9.32 mV (1.479%, 1.849% at 1.25 times), limit 1.6% (10.08 mV, 2.00% at 1.25 times)
    IR HIERARCHY PASS

The flat-timing case failed as it must, and so did the hierarchical IR check's
cases: the overloaded grid failed and the light one passed, the layer without a
pitch and the undefined special via stopped the check. ``make signoff`` took
4,206 s, and exited with an error for flat timing alone.

The top's DRC check ran on 216 of its 1,080 windows, as it samples them, and
its mutants caught 26 of 30 and 19 of 20 in control logic. The five survivors
(10, 13, 17, 24 and 100) are those that the verification notes list with the
reason that no run of the segment bench shows each. The tile's caught 29 of 30
and all 20 in control logic.

Views and models
----------------

``make views`` took 214 s after ``make signoff``, at four threads a session and
four sessions at a time, and wrote every view of both levels. ``make
model-check`` compared 180 port-group rows of the tile's six models and 222 of
the segment's with each level's sign-off above. No row reads more slack on the
model than at sign-off (largest difference +0.0 ps), and the optimistic case
failed::

    model check passed: no port group of fernie_tile more than 3.0 ps optimistic
    model check passed: no port group of fernie_rtr more than 3.0 ps optimistic
    model check case: the model 10 ps optimistic on local_out_ready fails as it must

What failed
-----------

* The top's ``slack`` check, on the local pins and on
  ``west_express0_in_side[0]``, under the pending row ``fernie_rtr:slack``.
  The top's verdict is therefore SIGNOFF OPEN, and the segment is not signed
  off.
* Flat timing, on 3 of its 56 checks, on the same local pins (pending rows
  ``flat-timing-setup`` and ``flat-timing-hold``). ``make signoff`` exits with
  an error for that reason alone.

Not checked
-----------

* Current density, which neither the sign-off command nor the project checks.
* The top's DRC beyond the 216 of its 1,080 windows that the sign-off command
  samples.
* The views' GDS, LEF, netlist and SPEF were written but not read back into a
  chip-level flow. Only the timing models were timed in a socket.
* Capture mode is not timed as a mode of its own.
