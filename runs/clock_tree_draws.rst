===================================
Clock tree over the placement draws
===================================

Release 1.3's placement draws 2 and 3 were judged for setup, hold and the electrical limits only (record Release
1.3, section Placement draws). We rebuilt both with ``make gds PLACE_SEED=2`` and ``PLACE_SEED=3`` on clean clones
of commit 4679f36, whose flow scripts are those of release 1.3, at 8 threads. They gave the earlier draws' flow
slacks and hold cells exactly (+4.6 and +8.8 ps with 5,102 hold cells, +11.0 and +9.0 ps with 3,682), and global
routing left no overflow on real tracks. We then ran the project's clock report (``make check-clock``) on each.
Neither draw passes it.

.. list-table:: ``make check-clock`` on the three draws
   :header-rows: 1

   * - Draw
     - Insertion at SS (limit 380 ps)
     - Skew SS, TT, FF (limit 45 ps)
     - Always-on mean against the core's, SS and FF (limit 10 ps)
     - Report
   * - committed (run Z)
     - 332.5 to 375.8 ps
     - 43.3, 29.6, 35.4 ps
     - +2.4, -8.6 ps
     - pass
   * - seed 2
     - 351.2 to 408.6 ps
     - 57.4, 31.5, 45.0 ps
     - +18.1, -8.6 ps
     - 3 lines fail at SS
   * - seed 3
     - 336.2 to 380.9 ps
     - 44.7, 37.4, 50.0 ps
     - +7.4, -16.7 ps
     - 1 line fails at SS, 2 at FF

The release's limits bind only the committed draw, which meets them, so the release stands. The flow does not
meet them on every draw, though, and the two causes below are the flow's, not the draws'.

Always-on branch
================

The tree stage removes the tree builder's always-on branch and builds it again from BUFx2 to BUFx4 below a buffer
at the ``clk`` pin (record Clock tree of release 1.3). The builder's result differs widely between draws: 22
buffers on the committed draw, 55 on seed 2 and 47 on seed 3, for the same 1,696 sinks. The tracking step that
follows can only add delay, by stepping the top buffer away from the pin or by BUFx2 cells at the pin. Its log on
the three draws, before the first step and as kept:

.. code-block:: text

   committed  0 delay cells, top buffer  0.0 um down, -34.8 ps at SS and -33.7 ps at FF
              kept: 1 delay cell,  top buffer 32.7 um down
   seed 2     0 delay cells, top buffer  0.0 um down, -14.9 ps at SS and -25.9 ps at FF
              kept: 1 delay cell,  top buffer 79.9 um down, +11.4 and -14.3 ps
   seed 3     0 delay cells, top buffer  0.0 um down,  +6.9 ps at SS and -11.6 ps at FF
              kept: 0 delay cells, top buffer 80.5 um down, +11.9 and -13.1 ps

On seed 2 a step of 2.5 um adds about 0.3 ps at SS and under 0.1 ps at FF, and a BUFx2 adds 17.7 ps at SS and
9.8 ps at FF. Both raise the SS gap more than the FF gap, so with the delay that the step can add, a branch that
starts with its FF gap 11 ps (seed 2) or 18.5 ps (seed 3) below its SS gap comes inside 10 ps at one corner only.
The committed draw's branch started with the two gaps 1 ps apart.

The spread comes from the cells. The kit's SS and FF Liberty give a buffer's delay ratio between the corners as
about 1.6 to 1.7 at light load and up to 2.15 at heavy load (BUFx2 at a 10 ps input slew: 1.69 at 1.44 fF, 2.03 at
23 fF, 2.15 at 92 fF; BUFx24: 1.59 to 1.71 over its whole table). The core's tree, of BUFx8 to BUFx24 on long wire,
has a mean ratio of about 1.65 (351.6 against 213.7 ps on the committed draw). A branch with more small buffers on
heavy loads therefore runs relatively early at FF.

Core tree on seed 2
===================

Seed 2's core tree has one more buffer level on most sinks. Counted from the root gate on the finished layouts:

.. code-block:: text

   committed  5 buffers and 3 gates: 8,192 sinks; 6 and 2: 2,660; 7 and 3: 2,288
   seed 2     6 buffers and 3 gates: 8,272 sinks; 7 and 2: 3,406; 7 and 3: 2,288; 8 and 2: 2,112

The 55 clock gates that most sinks sit behind lie one level deeper, at the sixth cell from the root gate against
the fifth. The first cell of the branch beside the frame gate is a BUFx4 that drives a single BUFx24 next to it,
where the committed draw has a BUFx8 with two loads. Its core registers' mean arrival at SS is 374.2 ps against 351.6 ps, and its latest core register arrives at
388.0 ps, so the core alone is over the insertion limit, whatever the always-on branch does. Seed 3's core tree is
as shallow as the committed draw's (mean 357.4 ps), and its misses are the always-on branch's.

Trials
======

Each trial ran the tree stage alone on each draw's swapped placement, from a scratch copy of the scripts, at 4
threads (the unchanged stage reproduces the builds' trees exactly at that count). Figures are the stage's own
placement estimates unless marked routed.

.. list-table::
   :header-rows: 1

   * - Always-on branch built with
     - Always-on mean against the core's, SS and FF
     - Insertion and skew at SS
     - Verdict
   * - BUFx2 to BUFx4, slew aim 70 ps (release 1.3)
     - committed +5.6, -7.6; seed 2 +11.4, -14.3; seed 3 +11.9, -13.1
     - 384.1, 33.3; 408.9, 35.2; 389.1, 44.8 ps
     - as built
   * - BUFx4 and BUFx4f only
     - +1.8, -2.1; +4.5, -4.5; -0.6, 0.0
     - 379.9, 29.2; 414.3, 40.1; 406.5, 98.6 ps
     - tracks on every draw, but seed 3's branch spreads from 308 to 406 ps at SS; rejected
   * - BUFx2 to BUFx4 with a cap derate of 0.5
     - seed 2 and 3 unchanged
     - unchanged
     - no effect
   * - BUFx2 to BUFx4, slew aim 40 ps
     - +7.0, -7.2; +6.4, -8.0; +1.7, -0.4
     - 385.8, 34.7; 414.0, 39.8; 386.8, 42.1 ps
     - routed below
   * - the same, routed (clock report)
     - +3.5, -9.1; +7.8, -6.0; -10.4, -8.1
     - 378.1, 44.3; 410.6, 58.1; 375.7, 48.2 ps
     - rejected: the committed draw ends at -30.2 ps of setup after the setup ECO

With the slew aim of 40 ps the committed draw ends routing at -50.9 ps of setup and -4.5 ns of TNS, and after the
setup ECO its worst path, at -30.2 ps, runs from ``wload_tvalid`` to the enable of the clock gate of
``u_weight_load.g_bank[3]``. That gate's clock pin arrives at 230.9 ps, 145 ps before the 376.2 ps from which the
port's budget counts, because it drives a deep subtree of bank registers. Those gates sit high in the always-on
branch, and their input budget is the one that the 1.3 flow already needed a setup ECO for. The always-on branch therefore
has to track the core and keep its gates late enough for the 475 ps input delay at the same time, and a change to
the builder's settings alone did not do both on any trial.

Not done
========

No change was made to the flow. The core tree's extra level on seed 2 was not traced into the builder. The power
of the trial branches was not measured. A branch whose stages are built by the script, of buffers at light load
with the bank gates' clock pins placed late in it, was not tried, and nor was a bound on the core tree's depth.
