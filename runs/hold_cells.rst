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
