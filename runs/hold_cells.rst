==========================
Hold cells and hold margin
==========================

Runs H to N carried 20,000 to 21,434 hold cells beside about 85,450 synthesized cells, and sign-off read hold at
FF 5.7 ps below the flow on run N. Runs O and P find the causes and fix them. Each run is ``make gds views`` from
the synthesized netlist of run N at 8 threads; the flow commit of each is named below.

Split by endpoint
=================

``make hold-split`` (scripts/hold_split.tcl) follows every cell that hold repair inserted through the buffers
and delay cells behind it to the pins that it serves, and back to the first driver that is not a buffer. A cell
is counted under the kind of pin that it reaches: a macro's write data, address or enable and mask, a scan flop's
SI (a scan hop), a register's D pin fed from another register, an input port or a reset, or an output port.

.. code-block:: text

   run N                                              cells drivers
   scan hop                                           17459   10878
   macro write data                                    2210    1378
   register from input port                             979       1
   register to register, through logic                  481     314
   logic input                                          148     115
   (9 smaller classes)                                  157
   total                                              21434

Scan hops
=========

The chains were stitched by location after global placement, before the tree existed. On run N, 13,145 of the
21,904 hops joined flops on different clock leaves and 8,759 stayed within one leaf. Every one of the 17,459 hop
cells sat on a hop between leaves, and the hops within a leaf took none.

The tree step now stitches the 16 chains again once the tree is built: leaves in a serpentine of their centres,
and each leaf's flops by a nearest-neighbour walk from where the last leaf ended. The stitch of global placement
stays, so that placement still sees short scan wires. The new chains start after the input port buffers and end
ahead of the output port buffers. The first try (run O, at flow commit 21a0d4a less that fix) moved the ports
instead, and the shift check on the final layout failed on it (``chain 0: after 1385 flops, net net15951 reaches
nothing``), because a port then sat on a net of another name.

.. list-table::
   :header-rows: 1

   * - Run
     - Hops between leaves
     - Hops within a leaf
     - Hop hold cells
     - All hold cells
   * - N (stitched by location)
     - 13,145
     - 8,759
     - 17,459
     - 21,434
   * - O, second build (by leaf, ECO margin 12 ps everywhere)
     - 642
     - 21,488
     - 2,034 (1,352 within a leaf)
     - 5,679
   * - P, commit a6192af (by leaf, ECO margin 8 ps, macros 12 ps)
     - 642 (648 cells)
     - 21,488 (4 cells)
     - 655
     - 4,284

Chains stay within 1,385 to 1,386 flops, no chain ends on a synchronizer's first stage, and every chain shifts in
the simulation on the final layout (``make check-scan``, run O second build: 17 passed).

Hold margin at FF
=================

We compared hold slack at FF for the 3,000 worst endpoints of sign-off's run N report with the flow's timer on
the same layout and parasitics (two corners in one session, as the flow repairs). The flow read more slack by
0.5 ps on average. The gap was largest at macro write-data pins, 3.7 ps on average and up to 9.8 ps, where the
clock reaches the macro over an 85 um net: on the worst path sign-off put the macro clock 7.7 ps later than the
flow did, while the data arrived within 2.3 ps. The flow's extraction of that net gave 13.1 fF, sign-off's
14.3 fF, nearly all of it in coupling capacitance. At register pins the largest gap near zero slack was 6.1 ps
(a scan input).

.. code-block:: text

   endpoint (run N)                                                sign-off   flow    gap  (ps)
   u_datapath.u_weight_store.g_pair[1].u_low.u_macro/wd_in[248]     1.38     11.13   9.75
   u_datapath.u_kv_store.g_kind[0].u_high.u_macro/wd_in[156]        3.07      7.04   3.96
   u_datapath.u_weight_store.g_pair[1].u_low.u_macro/wd_in[4]       4.28      8.16   3.88

Run O's second build raised the ECO margin to 12 ps everywhere. Sign-off then read hold +4.7 ps and setup
+46.5 ps (``signoff run --only slack,electrical``), but the wider margin put 1,352 cells on scan hops within a
leaf, where the gap is small. Run P keeps 8 ps everywhere and gives the macro clock pins a hold uncertainty of
12 ps in func, 4 ps above the clock's, during the ECO on extracted wires. Its second ECO round now runs until the
margin is met, not only until slack is positive.

.. list-table:: ``signoff run --only slack,electrical``
   :header-rows: 1

   * - Run
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Flow's hold at FF (ps)
     - Hold cells
   * - N
     - +36.9
     - +1.4
     - +7.1
     - 21,434
   * - O, second build
     - +46.5
     - +4.7
     - +5.3
     - 5,679
   * - P
     - +46.5
     - +5.3
     - +7.1 (macro pins at 12 ps uncertainty)
     - 4,284

Both checks passed on every run in the table. On run P the worst hold path at FF runs from a GRU gate register
to a ring macro's write data, and shift reads the same worst figures as func at each corner (SS +27.2 ps, TT
+19.4 ps, FF +5.3 ps).

Remaining classes
=================

* Macro write data, 2,467 cells in run P. Of the 3,072 weight write-data pins 537 have a delay cell on their
  path, and on the shared nets most sit before the fan-out. Of the 1,024 ring write-data pins 1,002 have one to
  three. The ring's 1,024 write-data bits each come from their own register (the GRU gate registers hold the
  key and value words), so there is no shared net to repair once. The macro's 50 ps hold is about 30 ps above
  those registers' clock-to-output at FF plus the 8 ps uncertainty, so every ring write-data pin takes one or
  two delay cells. A later launch clock for those registers would spend insertion delay that the 380 ps limit
  does not leave.
* Register from input port, 557 cells in run P (911 in run S, below). The input budgets count from the mean clock arrival with no minimum
  delay, so the feature and weight-load registers, whose clocks arrive after the mean, need delay behind their
  ports. That follows from the budgets, which the top shares.
* Register to register through logic, 414 cells, spread over 325 drivers.

Run S
=====

Run S (commit 9d7e284, ``make signoff`` from a clean checkout) ends each chain on a core-clock flop and routes
stray trunk pieces again. Its whole sign-off run passed with hold +6.9 ps at FF and setup +54.3 ps at SS. The
drivers column of the split had counted every input port as one driver, because it kept only the net part of
each driver's name. It now keeps the whole name, and the split of run S reads:

.. code-block:: text

   run S                                              cells drivers
   macro write data                                    2453    1416
   register from input port                             911     238
   scan hop                                             675     488
   register to register, through logic                  442     341
   logic input                                          149     112
   (9 smaller classes)                                   39
   total                                              4669

The input-port class grew from 557 cells in runs P and Q to 911 in runs R and S, spread over 238 ports, while
the rest stayed within 30 cells of run P. Runs Q and R differ only in the order of the chains' last flops, so the
change comes from the repair's own choices on a slightly different layout. We did not trace it further. The
cause in the list above, budgets counted from the mean clock arrival, holds for every one of these ports.


Input-port class on the layout of release 1.1
=============================================

The layout with spares, built from commit f31f86e, has 4,635 hold cells, and 783 of them sit behind input ports.
We split the class at each stage that repairs hold, with the split's script run on the global-route DEF and a copy
of it that lists every hold cell with its class and driver:

.. code-block:: text

   stage                                  hold cells   behind input ports   ports
   clock tree and global route                 4,254                  701     231
   routing, after the hold ECO (2 rounds)      4,635                  783     233

The 82 cells that the routing stage adds are all ``HB1xp67`` (81) and ``HB2xp67`` (1), on 38 ports (57 cells on
``feat_tdata``, 25 on ``wload_tdata``). We replayed the stage's first ECO round from the global-route database at
the same thread count and counted the input-port endpoints inside the ECO's 8 ps margin in every scene:

.. code-block:: text

   before the repair          fast: 2 (wload_tdata), shift_fast: 2 (wload_tdata), slow scenes: 0
   with global-route RC       0 in every scene
   after the repair           0 in every scene

The repair still put two delay cells ahead of the input buffer of 9 ports in that round. Only one of them,
``wload_tdata[106]`` at 6.2 ps, was inside the margin. The other eight (``feat_tdata[0]``, ``[14]``, ``[19]``,
``[40]``, ``[95]``, ``[99]``, ``[122]``, ``[125]``) had 14.9 to 16.2 ps of hold slack at FF before it. After routing,
no input-port endpoint is inside 12 ps in any scene, and 278 in func (288 in shift) are inside 20 ps, nearly all
of them on ``feat_tdata`` and ``wload_tdata``.

So the class does not grow with the ports that miss the margin. It grows with the ports that the hold repair
chooses to pad while it mends other endpoints, and these are ports whose slack lies 6 to 20 ps above zero, where
the budgets put every feature and weight-load register. Runs Q and R differed in the same two stages (about 107
cells more by global route and 264 more by the hold ECO in run R), so the step from 557 to 911 cells has the same
nature. Why the repair pads ports that the timer shows outside its margin was not found: the global-route
parasitics, which the repair might have used, show none inside it either. The count in the flow's log had taken
only the first scene of the func mode, which is the slow corner, and now counts each scene.

The class costs 58 um2 (783 cells), 0.3% of the cell area. It stays, because cutting it means a repair
that does not pad paths outside its margin, or budgets with a minimum input delay, which the top shares.


Cause of the input-port class
=============================

We followed the class of run V (release 1.1, commit 7fedf1e) through each stage that repairs hold, and replayed
those stages in a folder of our own with the flow of that commit. A replay of the clock tree, global route, detailed
route and finishing stages from run V's placed database at 6 threads gives run V's final DEF and SPEF byte for byte,
so each replay below differs from run V only in what it names, and the probes of the clock tree step below ran in
such replays at 2 to 6 threads. The counts here take every hold cell whose first driver behind buffers and delay
cells is an input port, also those that serve logic behind it, so run V reads 817 where the split reads 783.

By stage
--------

.. code-block:: text

   run V, commit 7fedf1e                 margin   before the repair                      port cells added
   clock tree, first hold round            6 ps   226 ports below 0, 8 inside 6 ps                    489
   clock tree, rest of the step            6 ps                                                        29
   global route                            4 ps   no port endpoint inside 4 ps                         208
   hold ECO, two rounds                    8 ps   2 wload endpoints inside 8 ps, fast scene             91

Most of the class goes in where the ports really miss. Once the tree is built, 226 ports miss hold, the worst by
34.0 ps at SS and 33.3 ps at FF (``feat_tdata``; ``wload_tdata`` -23.1 ps, ``scan_in`` -18.1 ps, ``apb_pwdata`` -5.0
ps), and the first round puts 474 of its 489 port cells on them. The reference pin of the budgets was then within
0.04 ps of the mean of all registers at both corners, each scene timed it with its own latencies, and the latencies
read the same before and after the stage's parasitic estimate. So neither corners mixed in one session nor the
estimate at that stage explains it. One path of the clock tree step before the hold repair, in the replay at 6
threads, with the reference pin ``u_datapath.u_lane_array.g_lane[3].u_lane.hold[3]`` and each clock also given
midway between its early and late arrival, as the clock report counts it:

.. code-block:: text

   feat_tdata[0] to u_feature_in.g_bank[6].bank[0], fast scene (ps)
   reference clock, early (midway 203.71)                              189.00
   input external delay, smallest                                        0.00
   pin, input buffer input25 (BUFx2, 8 loads), D pin                    21.43
   data arrival                                                        210.43
   capturing clock, late (midway 211.41)                               227.09
   clock uncertainty, hold                                               8.00
   clock reconvergence pessimism                                         0.00
   library hold time                                                     5.04
   slack                                                               -29.70   (slow scene: -27.91)

The capturing register is only 7.7 ps later than the mean (the feature registers are 2.5 to 12.6 ps after it at FF,
median 6.2 ps), so the late clocks named under Remaining classes give a small part of it. The rest is the budget
itself. The smallest input delay of 0 counts from the reference register's early arrival, 14.7 ps before its midway,
and the capture from its late arrival, 15.7 ps after, and the part of the tree that the two clock paths share earns
no credit. That takes 30 ps at FF and 50 ps at SS, and with the 8 ps uncertainty and the hold time no port whose
path holds only its input buffer can meet it.

What goes on outside the margin is the rest of the class. The delay cells come in steps (a median of 11.7, 19.0,
24.9 and 33.9 ps at FF for the four sizes on these paths), and after the first round ``feat_tdata[0]`` stands at
+16.0 ps at FF against a margin of 6 ps. The repair at global route found no endpoint inside its margin, then padded
523 endpoints that it judged too narrow for coupling and variation (631 cells, 208 of them behind ports). That is the
repair's own guard band, which it keeps beyond any margin it is given. The ECO padded 91 more port cells where only
two endpoints were inside 8 ps.

On the final layout
-------------------

On run V's final DEF and SPEF, one FF session of the open timer in func, 259 ports have hold cells on their worst
paths, 849 cells in all. Taking out the delay of every one of them (first order, the cell's own delay only), 233 of
these ports would miss hold, the worst by 39.3 ps and the median by 24.3 ps. With their cells the ports stand at
+16.4 to +58.3 ps, median +22.1 ps. Taking out cells while every path of a port keeps 8 ps, 384 of the 849 could go
(148 of the clock tree step, 157 of global route, 79 of the ECO). So a little over half of the class is needed under
the constraints as written, and the rest is the repair's steps and its own guard band.

Replays
-------

Each replay runs from run V's placed database with the flow of commit 7fedf1e, changed only as the row says. Slack
is the flow's timer after detailed routing, and area is that of the hold cells.

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold cells
     - Behind input ports
     - Hold cell area (um2)
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Run V, commit 7fedf1e
     - 4,635
     - 817
     - 355.2, 60.5 behind ports
     - +41.3
     - +8.6
   * - Ends that meet the margin get no padding, in every round (replay at 4 threads)
     - 3,477
     - 511
     - 287.8, 42.9 behind ports
     - +39.3
     - +3.0
   * - The same at the clock tree and global route only, the ECO as committed (replay at 6 threads)
     - 4,626
     - 682
     - 356.0, 52.9 behind ports
     - +39.3
     - +1.8
   * - Smallest input delay of 25 ps on every input budget (replay at 4 threads)
     - 4,460
     - 594
     - 337.4, 39.8 behind ports
     - +26.5
     - +10.1

Turning the guard band off saves 306 port cells and 1,158 cells in all, but then the ECO ends at +3.0 ps on a weight
store's write-data pin, under the 8 ps that it keeps for sign-off's lower reading at the macros. Turned off before
routing only, it moves the padding into the ECO, which adds 1,378 cells and still ends at +1.8 ps. The guard band
therefore stays. A smallest input delay of 25 ps, about the shortest clock-to-output of the library's flops at FF
(26.0 ps), takes 223 port cells off, 20.7 um2, and raises hold at FF to +10.1 ps. The setup figures of these replays
move within the spread that the setup trace of release 1.1 found between placement draws (record Setup at SS from
release 1.0 to release 1.1), so none of them is a cost of the change.

The cause is the constraint. The input budgets have a smallest delay of 0 against the early arrival of one register,
while the capture takes the late arrival of the capturing register, and the ports miss hold by up to 34 ps once the
tree exists. The repair does not pad ports outside its margin where the class starts. What it puts outside the
margin later is its steps and its guard band, which the rest of the block needs. Cutting the class needs a smallest
input delay in the budgets, which the top shares, so the figure belongs in the integration notes' port budgets for
the next release. With 25 ps the class falls from 817 to 594 cells.

Not checked:

* The first-order figures on the final layout take out each cell's own delay, not its load and slew, and cover the
  func mode at FF only.
* Sign-off was not run on any replay, so the hold gap at the macros was not measured on them.
* The port buffers and their driver cell were not varied. The cells sit between each pin and its input buffer
  (``BUFx2``, 8 loads), so one chain serves the eight registers of a bit. The setup repair at global route broke
  hold at 7 endpoints and mended them with 10 cells, which were not followed further.
* A larger smallest delay than 25 ps, and one for the feature and weight-load ports alone, were not tried.
