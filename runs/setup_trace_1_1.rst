==============================================
Setup at SS from release 1.0 to release 1.1
==============================================

Sign-off read setup at SS as +54.3 ps on run S (release 1.0, commit 9d7e284) and +45.1 ps on run V (release 1.1,
commit 7fedf1e), and the worst path moved from the gate unit into the exponent of the score unit. We compared the
two routed layouts to find out whether the spare modules, their padding or the new placement cost those 9.2 ps.
The layout of release 1.1 was read and not changed.

Layouts
=======

Run S's layout is not kept, so we rebuilt it in a folder of our own, from a work tree of commit 9d7e284 with an empty
build folder (``make gds THREADS=8``, about 5 minutes). The rebuild agrees with the record of run S:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run S, as recorded
     - Rebuild of commit 9d7e284 at 8 threads
   * - Setup at SS, the flow's timer
     - +46.7 ps
     - +46.66 ps
   * - Hold at FF, the flow's timer
     - +8.1 ps
     - +8.09 ps
   * - Hold cells
     - 4,669
     - 4,669
   * - Placed cells without fill, taps and macros
     - 99,159
     - 99,159

The GDS checksum could not be compared, because the stream of that commit still wrote time stamps and run S's record
gives no sum. Both layouts were then timed with the open timer, one SS session for each, on the routed DEF and the
SPEF of the finishing stage with the func constraints. It reads +47.2 ps on the rebuild of run S and +41.8 ps on
run V, so the loss is 5.4 ps there, as in the flow's timer (+46.7 to +41.3 ps). Sign-off was not run on the rebuild,
so the other 3.8 ps of sign-off's loss were not traced.

Worst paths
===========

The 20 worst setup endpoints of each layout at SS, by unit (open timer; run S rebuilt from commit 9d7e284, run V at
commit 7fedf1e):

.. code-block:: text

   run S                                     paths   slack (ps)
   gate unit                                     8   47.17 to 51.73
   score unit, adders (g_sum)                    1   47.48
   lanes, products                               2   48.38 to 52.13
   lanes, requantizers                           8   48.83 to 52.72
   score unit, conversion (g_convert)            1   50.73

   run V                                     paths   slack (ps)
   score unit, exponent (g_exp)                  4   41.81 to 51.99
   lanes, partial sums                          11   42.32 to 53.49
   gate unit                                     4   52.16 to 53.40
   lanes, requantizers                           1   53.95

Over every endpoint under 90 ps the units moved both ways. The exponent lost 13.9 ps and the lanes 6.1 ps, while the
gate unit gained 5.0 ps, the adders 14.5 ps and the conversion 17.1 ps. Run V also has fewer endpoints under 90 ps
than run S (744 against 1,113).

.. code-block:: text

   worst slack by unit, open timer at SS (ps)     run S    run V
   gate unit                                      47.17    52.16
   score unit, adders                             47.48    62.02
   lanes                                          48.38    42.32
   score unit, conversion                         50.73    67.82
   score unit, exponent                           55.75    41.81

The worst path of run V
=======================

Run V's worst path runs from ``u_datapath.u_score_softmax.g_convert[0].key[15]`` to
``u_datapath.u_score_softmax.g_exp[0].u_exp.difference_1[12]``. Synthesis of the two commits gave different
netlists for the exponent, although its RTL did not change (290 of its 1,312 cells keep their name and master), so
the same logic is the cone between these two registers rather than a list of cells. Its worst path in each layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run S (rebuild of 9d7e284)
     - Run V (7fedf1e)
   * - Slack at SS
     - +69.2 ps (from ``key[8]``; +80.1 ps from ``key[15]``)
     - +41.8 ps
   * - Launch clock, late
     - 331.1 ps
     - 330.4 ps
   * - Capture clock, early, and common-path credit
     - 280.5 ps and 38.4 ps
     - 282.7 ps and 39.3 ps
   * - Setup time of the endpoint
     - 22.6 ps (rising data)
     - 12.8 ps (falling data)
   * - Data path from the clock pin
     - 818.0 ps in 25 stages
     - 859.0 ps in 24 stages
   * - Of it in wires
     - 3.5 ps
     - 5.2 ps
   * - Mean stage and load
     - 32.6 ps, 41.2 fF over the path
     - 35.6 ps, 53.0 fF over the path
   * - Mean fanout of the stages
     - 2.3
     - 2.8
   * - Routed length of the path's nets
     - 40.6 um
     - 42.6 um
   * - Cells, x and y (um)
     - 62.5 to 68.9, 120.7 to 129.6
     - 55.3 to 63.3, 134.5 to 142.8
   * - Cell to cell along the path
     - 31.0 um
     - 23.9 um
   * - The endpoint at synthesis (ideal clocks, no wires)
     - +90.7 ps
     - +113.0 ps

The clocks differ by under 3 ps, the wires are as short in both, and V's cells lie even closer together. The
difference is in the cells. V's path keeps most of the synthesized structure, with seven ``AO32x1`` stages of 35 to
44 ps each and an ``INVx3`` that drives 14 loads (35.5 ps). S's path was partly rebuilt by the repair
(``remap17924``, ``remap17925``) and ends in a chain of ``AOI21x1`` stages of 14 to 23 ps. From synthesis to the
routed layout the endpoint lost 71 ps in V and 21 ps in S.

.. code-block:: text

   run S  SDFHx1 INVx1 XNOR2x2 OA22x2 AO21x1 OA21x2 OAI21x1 AO21x1 AO21x1 XOR2x2 OA222x2 AO21x1 OR4x1 OR2x2
          AO221x1 OA22x2 OR5x1 NOR2x1 AND4x1 AO32x1 AOI21x1 AOI21x1 AOI21x1 AOI21x1 AO21x1
   run V  SDFHx4 INVx3 XOR2x2 OR2x2 AO21x2 AO22x1 AO32x1 AO21x2 XOR2x2 OA21x2 AOI221x1 NAND2x1 AO21x2 OR3x2
          AO32x1 AO32x1 AO32x1 XOR2x1 OR2x2 AO32x1 OR2x2 AO32x1 AO21x1 AO32x1

In V the flow's timer put this endpoint at +38.2 ps after the repair at global routing, above the +29.9 ps that the
repair left as the worst, and detailed routing repairs only hold and slew. The repair at global routing of run S
started from three failing macro write-data pins (-31.7 ps) and went on to buffer and resize (547 buffers, 5,321
cells resized) up to +38.9 ps. In V nothing failed there, so it only resized (3,043 cells) and stopped at +29.9 ps.

.. code-block:: text

   worst setup at SS, the flow's timer (ps)   run S    run V
   placement                                  -37.3     -3.5
   clock tree, before repair                 -155.6    -95.1
   clock tree, after repair                   +36.9    +29.5
   global route, before repair                -33.6    +11.6
   global route, after repair                 +38.9    +29.9
   detailed route                             +46.7    +41.3

Spares, padding and density near the path
==========================================

Two spare modules stand within 10 um of V's path, ``spare_score_r02_c02`` (x 45.0 to 52.9 um) and
``spare_score_r02_c03`` (x 63.8 to 71.7 um), both in the row at y 135.0 um. The path runs between them. The nearest
spare cell is 0.7 um from a path cell, and the mean distance is 7.4 um. A module is one row high and 8 um wide with
its padding, so it takes no more than a short piece of one row. Cell area per window, with fill and taps left out:

.. code-block:: text

   window (um)                                 run S            run V
   20 x 20 around V's path                     44.7%            45.1%, of it spares 0.5%
   20 x 20 around S's path                     37.8%            42.0%, of it spares 0.5%
   score area (2.16 to 96.0, 86.16 to 164.4)   41.5%            41.5%, 40.5 um2 of spares in 20 modules

Padding is the same rule in both commits (one site each side of scan flops, clock gates and cells with five or more
signal pins), and the modules carry their own free sites. Neither the spares nor the padding crowd the path.

Placement of the score unit
===========================

The score unit stays in its area. The centres of the exponents, the adders and the conversion moved by 8 to 16 um,
and the share of its cells placed outside the area fell from 7.0% to 3.7%.

.. code-block:: text

   cells                     run S centre (um)   spread (um)   run V centre (um)   spread (um)
   score unit, all           (64.6, 119.9)       24.3, 17.5    (63.4, 123.6)       23.0, 17.5
   exponent g_exp[0]         (69.8, 141.8)        4.9, 10.9    (65.2, 148.1)        8.1,  6.3
   exponent g_exp[1]         (66.2, 104.4)        5.5,  6.4    (74.4, 100.2)        8.9,  5.6
   conversion g_convert[0]   (82.9, 114.9)       12.0,  4.7    (77.9, 129.6)       12.9,  3.7
   adders g_sum              (81.4, 118.6)       14.7, 16.3    (76.5, 128.9)       15.9, 12.9

Replays
=======

To see what the spares themselves do, we placed and routed again in our own folder, with the flow of commit 7fedf1e
and every setting as committed unless the row says otherwise. A replay of run V's placement at 6 threads gives its
placed DEF byte for byte, and one of the later stages from its placed database at 6 threads gives its final DEF and
SPEF, so the rows differ only in what they name. The slack is the flow's timer at SS after detailed routing.

.. list-table::
   :header-rows: 1

   * - Layout
     - Spares
     - Setup at SS (ps)
     - Worst endpoint
   * - Run S, commit 9d7e284
     - no
     - +46.7
     - gate unit
   * - Run V, commit 7fedf1e
     - yes
     - +41.3
     - score unit, exponent
   * - Replay of run V from its stitched database, spares left out, at 6 threads
     - no
     - +25.8
     - lanes, requantizer
   * - Replay of run S's stitched database with the flow of commit 7fedf1e, at 6 threads
     - yes
     - +21.5
     - lanes, partial sums
   * - Replay of run V, seed 2 in the timing-driven placement, at 4 threads
     - yes
     - +17.6
     - lanes, requantizer
   * - Replay of run V, seed 3 in the timing-driven placement, at 4 threads
     - yes
     - +31.8
     - lanes, partial sums
   * - Replay of run S with commit 9d7e284, seed 2 in the timing-driven placement, at 6 threads
     - no
     - +33.8
     - lanes, requantizer

Leaving the spares out of run V lost 15.5 ps, and putting them into run S lost 25.1 ps. With two more seeds the same
placement of run V ends anywhere from +17.6 to +41.3 ps, and run S without spares drops to +33.8 ps with a second
seed. Runs Q and R had already moved by 8.7 ps on a change of the chains' last flops alone.

Cause
=====

The loss was not caused by the spares, their padding or the placement near the path. The path is as short and as
compact in run V as in run S, the cells around it are no denser, and the spares take 0.5% of its window. What changed
is which cone ends up worst. The repair spends its effort on the endpoints below its aim at each stage. In run V the
exponent's cone stayed above that aim, kept most of its synthesized structure with the slow ``AO32x1`` chain, and
became the worst path once routed. The slack itself follows how far each stage's repair happened to go, and that
moves by up to 24 ps from one placement draw to the next and with any change to the placement's input, the spares
included. Run S was a good draw, 12.9 ps above its own second seed in the flow's timer, so its +54.3 ps in sign-off
is not a level that the spares cost. A slack target for the next release should rest on several draws, not on one
run.

What was not checked
====================

* Sign-off was not run on the rebuild of run S or on any replay, so sign-off's worst path of run S and the other
  3.8 ps between the two timers are unknown. The replays give the flow's timer at SS only.
* Only one seed was drawn without spares on each netlist, so the spares' own effect, if any, is not resolved below
  the spread of the draws.
* Synthesis was not run again, so we did not test why the same RTL of the exponent gave another netlist in commit
  7fedf1e.
