=============================================================
Hold chains on the top's register paths (top-t20 to top-t23)
=============================================================

The whole sign-off of top-t18 left 45 endpoints short of setup. Beside the end
tiles' link inputs, three groups were register paths of the top at the west end
of the strip: the reset release into the west wait input registers (-9.8 ps),
the same release into the express stage over tile 0 (-7.5 ps), and that
stage's inputs from ``west_express1`` (-4.2 ps). Flat timing also read the
clock-to-pin of ``east_express7_out_data[93]`` at 301.58 ps, against the
300 ps that the abutting segment assumes. The runs below start from top-t18's
routed database as the flow builds it again (the same final report, to the
tenth of a ps), and change only the top's last ECO round, the extracted round.
The tile keeps tile-t6.

Diagnosis
=========

Every one of those register paths carried a chain of hold buffers with about
60 ps of hold to spare at FF. The flow's final report on top-t18:

.. code-block:: text

   west_express1_in_data[112] -> g_slice[0].u_express_stage.east_out_data[112]
     port_buffer18532, hold27519 .. hold27522, hold32887, hold33216, hold33793
     setup -1.88 ps (func SS), hold +65.35 ps (func FF)
   u_clk_reset_sync.u_stage1 -> west_wait_heard[2]
     buffer tree, _28061_ (AND2), hold30779, hold32897
     setup -8.34 ps (func SS), hold +65.28 ps (func FF)
   u_clk_reset_sync.u_stage1 -> g_slice[0].u_express_stage.east_out_alive
     buffer tree, _28229_ (AND2), hold32951, hold33305, hold33744
     setup -6.10 ps (func SS), hold +60.08 ps (func FF)

The prune round takes such chains out, but the repair round and the extracted
round put more back after it (hold32887 and later). Hold repair was run alone
on the extracted round's input of top-t20, after its pruning and with the
round's nets held, where only six local outputs were short of hold: it reported
six endpoints, mended none of them
(RSZ-0064), and inserted 574 buffers and resized 101 cells elsewhere, on the
express stages' inputs, the counters' flags and the tiles' scan inputs, all
with 30 ps of hold or more. The same repair resized ``rebuffer9959``, the
buffer before ``east_express7_out_data[93]`` that the round had just made a
BUFx6f SLVT, down to a BUFx4 RVT, which put that output 302.1 ps after the
mean in the flow's final report.

Fix
===

The extracted round (``flow/top/eco_extracted.tcl``) now:

* prunes each hold chain on the worst path into a register that is short of
  5 ps of setup at SS down to 10 ps of hold in every scene, unless the chain
  feeds a tile pin, whose pads the round's own ladders choose
* runs hold repair only when a register end is short of 2 ps of hold, since
  an output port or a tile pin keeps what the earlier steps gave it
* holds the buffers before each output port together with their nets while
  hold repair runs

Runs
====

Top-t20 had the pruning and the held buffers but still ran hold repair for the
six held local outputs. It pruned 133 buffers, and hold repair then added 565,
some of them on the east express stage's inputs, where
``east_express6_in_data[43]`` fell to -0.74 ps of setup behind nine hold
buffers with 67 ps of hold at FF. Top-t21 ran hold repair only for register
ends and had none to mend. Its quick sign-off failed electrical on two pins:
without the hold repair's resizing, the inverted ``scan_mode`` net
``_09474_``, which runs 330 um along the strip from an INVx13 in its middle,
kept 321.1 ps of slew at its far NAND2 loads against 320 ps, because the slew
repair stops after four passes. Top-t22 gave it eight passes, which took the
driver to INVx13 SLVT and then put a buffer after it, and the far loads rose to
412.8 ps. Top-t23 buffers the loads on the slow side of a driver that has no
larger size and no faster threshold voltage, placed among them: two buffers
took the four loads on each side, and no pin is within 10% of the limit with
``scan_mode`` free.

.. list-table:: Flow's final report (func SS setup unless named)
   :header-rows: 1

   * - Figure
     - top-t18
     - top-t20
     - top-t23
   * - ``west_express1_in_data[112]`` into the express stage
     - -1.88 ps
     - +51.85 ps
     - +110.05 ps (hold +18.01 ps at FF)
   * - reset release into ``west_wait_heard[2]``
     - -8.34 ps
     - +58.97 ps
     - +58.24 ps (hold +36.41 ps)
   * - reset release into ``east_out_alive`` over tile 0
     - -6.10 ps
     - +34.15 ps
     - +90.40 ps (hold +18.68 ps)
   * - ``east_express6_in_data[43]`` into the east express stage
     - not read
     - -0.74 ps
     - +86.12 ps (hold +28.64 ps)
   * - worst register end of the top, tile pins and ports aside
     - -8.34 ps
     - -0.74 ps
     - +15.97 ps (``u_config_sync.response[29]``)
   * - link clock-to-pin
     - 302.1 ps
     - 295.9 ps
     - 294.2 ps
   * - worst setup, TNS (the local outputs and the end tiles' link inputs)
     - -44.9 ps, -8,273.6 ps
     - -44.6 ps, not kept
     - -45.3 ps, -8,509.7 ps
   * - hold at FF
     - +1.2 ps
     - +1.0 ps
     - +1.4 ps
   * - buffers taken out, added by the round's hold repair
     - none, 485
     - 133, 565
     - 133, none
   * - top cells, cell area
     - 34,744, 4,897.7 um2
     - 34,691, 4,891.8 um2
     - 34,128, 4,843.5 um2

The end tiles' link inputs are unchanged by the round (-20.5 ps on
``u_tile7/ring_east_in_side[10]`` in top-t23's final report, and 40.3 ps of
hold at FF in top-t21's). They reach the tile pin through the port buffer alone, so the
round has nothing to prune there.

Sign-off of top-t23
===================

The tile's whole sign-off ran again on tile-t6 with ``--record`` and says
SIGNOFF PASS (27 checks, setup +1.1 ps, hold +5.3 ps, the figures of its
earlier run). The top's whole sign-off on top-t23, run with ``--record`` after
it, says SIGNOFF OPEN with only slack open, and every endpoint that misses is
a link input pin of an end tile:

.. code-block:: text

   OPEN  slack        44 of 45 items passed
         fail setup/func/SS: -0.022335 ns (at least 0), east_ring_in_side[10] to u_tile7/ring_east_in_side[10];
         23 of 16200 endpoints miss, by 0.2497 ns in all
   PASS  electrical   13 of 13 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN fernie_rtr (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Whole sign-off of the top and the project's own checks
   :header-rows: 1

   * - Check
     - top-t18
     - top-t23
   * - setup, func SS
     - -23.0 ps (45 endpoints, 315.5 ps in all)
     - -22.3 ps (23 endpoints, 249.7 ps in all, only link input pins)
   * - hold
     - +2.4 ps (shift FF)
     - +2.4 ps (shift FF)
   * - port skew, clock slew at TT
     - 16.9 ps, 34.6 ps
     - 16.4 ps, 34.7 ps
   * - electrical
     - pass
     - pass, worst slew at SS 212.3 ps (``slew_buffer34071/A``)
   * - IR drop VDD, VSS
     - 0.90%, 1.04%
     - 0.90%, 1.04%
   * - power under the virus
     - 278.6 mW
     - 278.5 mW
   * - bench, coverage, mutants
     - pass, 90%
     - pass, 90% (the same three survivors)
   * - flat timing
     - 4 of 56 fail: setup -34.96 ps, hold -8.06 and -7.83 ps on local
       outputs, clock-to-pin 301.58 ps
     - 3 of 56 fail: setup -35.90 ps, hold -9.85 and -7.89 ps on local
       outputs; clock-to-pin 294.18 ps passes
   * - hierarchical IR
     - PASS, 1.528%/1.500%, clock cells 1.461%/1.453%
     - PASS, 1.528%/1.500%, clock cells 1.461%/1.453%
   * - scan shift
     - pass (52 chains)
     - pass (6 chains in the tile, 52 in the segment)

Flat timing reads the local output hold about 1.8 ps worse than on top-t18
(``local3_out_data[1]``, -9.85 against -8.06 ps at func FF). The cause was not
traced. The round holds the nets and buffers of those outputs from hold repair
in both runs, and the top's sign-off reads the same outputs met through the
tile's timing view, as before.

Local outputs at the reference register
=======================================

The three timers disagree on the local outputs at the reference register, not
at the data. The sign-off command's timing scripts were run again on top-t23
by hand, with the same libraries, parasitics and effective constraints and a
report of the paths to ``local0_out_data[1]`` and ``local3_out_data[1]``
added, and flat timing was run on the same pair with the same reports. Both
put the data at the pins at the same time (802.1 and 801.65 ps at func SS,
395.7 and 395.82 ps at func FF). They differ in the clock arrival that they
take at the reference register of ``set_output_delay -reference_pin``:

.. list-table:: Required time at two local outputs on top-t23 (ps)
   :header-rows: 1

   * - Port, check
     - Sign-off's timer
     - Flat timing
   * - ``local0_out_data[1]``, setup at func SS
     - reference at 591.0 (late), no common path removed, slack +27.6
     - reference at 513.4 (early), 13.6 removed, slack -35.90
   * - ``local3_out_data[1]``, hold at func FF
     - reference at 353.9 (early), slack +33.8
     - reference at 404.8 (late, another register), 7.1 removed, slack -9.85

Sign-off's timer takes the reference register's arrival on the side of the
data path, late for setup and early for hold. For an input that is the launch
edge and the pessimistic side. For an output the reference stands for the
capturing register, and the same side is the optimistic one, so every output
of the segment reads both 5% derates of the reference's insertion better than
the flow and flat timing read it, 63.5 ps at SS and 43.7 ps at FF on these two
ports. The flow
and flat timing take the capturing side and remove the common path, as the
plan's budgets assume (5% derates on the reference and capture paths). In flat
timing the link outputs keep more than 100 ps of setup, and every hold miss
is on a local output. The local outputs do not fit:

.. list-table:: Local outputs in flat timing on tile-t6 and top-t23
   :header-rows: 1

   * - Check
     - Outputs that miss, of 1,160
     - Worst
   * - setup, func SS
     - 640
     - -35.90 ps, ``local0_out_data[1]``
   * - hold, func FF
     - 268
     - -9.85 ps, ``local3_out_data[1]``
   * - both
     - 198
     - ``local0_out_data[1]``, -35.90 and -1.48 ps

With 198 outputs short of both, the window between the early-branch pointer
copies and the queue entries on the ordinary tree is too narrow, and no pad
or cell change at the top closes them. Release 1.2 met them in flat timing by
+0.02 ps, with the segment's insertion at 468.4 ps at SS and 321.0 ps at FF in
its flow's final report. The same report on top-t23 reads 552.1 and 379.0 ps.
Each picosecond of insertion costs about 0.10 ps of the window at each corner,
so the later tree takes about 14 ps of a window that lost about 40 ps; the
rest was not traced.
Sign-off's reading of the outputs is listed with the flat-timing rows in
``signoff/pending`` as a fault of the command, and flat timing stands in for
it on the outputs.

The ECO round is a stage of the flow, so CI builds top-t23 too. CI on a clean
clone of ``f073c31`` with an empty home folder passed in 32 minutes 37 seconds,
and its final DEFs of both levels and the top's routed DEF equal, by content,
those of the build that was signed off.
