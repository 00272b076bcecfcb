Threshold-voltage swap at the first placement
==============================================

Release 1.3 moves standard cells from LVT to RVT where timing allows. The swap is one stage after
placement and before the clock tree (``flow/vt_swap.tcl``, settings in ``flow/settings/vt.tcl``). This
record is its first run on the 1.3 placement, commit c072405 with the slew share of 80% that followed, and
the figures come from the stage's report (``reports/vt_swap.txt``) and a timer session at TT on the
databases before and after it.

What the rule could move
------------------------

Of 96,616 standard cells before the swap, 93,093 were candidates. The rest stay LVT by design: 3,340
``dont_touch`` cells (among them the ``scan_en`` and ``scan_mode`` repeater trees, the spare modules and the
revision ties), 182 clock gates and ties by master, and one further cell on the clock network. Every candidate type has an RVT twin and a ratio in the Liberty.

.. code-block:: text

   standard cells 96616, candidates 93093, kept LVT: dont_touch 3340 clock 1 master 182 twin 0
   before the swap: worst setup slack -61.0 ps, 11795 endpoints below 450 ps
   before the swap: endpoints by setup slack (ps): <0 37; 0-50 329; 50-100 1149; 100-150 1227; 150-200 1361;
     200-250 1186; 250-300 1473; 300-350 2005; 350-400 1634; >=400 1394
   rule: 72178 cells moved to RVT, 20020 kept LVT by their type's growth, 895 by the timing after the move
   timing after the swap: 4 rounds; 0 endpoints meet timing inside the margin with no swapped cell near them
   slew above 80% of 320 ps: 624 drivers back on LVT
   timing after the repair: 4 rounds; 12 endpoints meet timing inside the margin with no swapped cell near them
   after the swap: worst setup slack -60.7 ps, 14119 endpoints below 450 ps
   after the swap: endpoints by setup slack (ps): <0 37; 0-50 1730; 50-100 2308; 100-150 1338; 150-200 1507;
     200-250 1395; 250-300 1364; 300-350 1525; 350-400 1497; >=400 1418
   standard cells: RVT 69641 (67.5 %), LVT 33511; candidates were 93093 (96.4 %)

The 37 endpoints that failed before the swap are the lanes' product registers, which the tree step's
repair closes as in release 1.2; none of them lost more than the 1 ps tolerance. Every endpoint that met
timing before still meets it. Twelve endpoints sit inside the 40 ps margin with no swapped cell near them:
the repair that keeps slew 10% inside its limit put LVT buffers on their nets.

Leakage
-------

.. list-table::
   :header-rows: 1

   * - Standard cells at TT
     - Before the swap
     - After the swap
   * - LVT
     - 101,214 cells, 0.1195 mW
     - 33,511 cells, 0.0278 mW
   * - RVT
     - none
     - 69,641 cells, 0.0097 mW
   * - Total
     - 0.1195 mW
     - 0.0375 mW

The cells that moved carried about 77% of the standard cells' leakage at placement, well above the half
that the leakage target of 0.10 mW assumes. The routed layout adds the clock tree and the hold cells, so
the figure that counts is ``make power`` on the finished layout.

Decisions
---------

* The first form of the rule protected only the worst path into each endpoint. Timed after the swap, 2,599
  endpoints were short, because their other paths had lost every cell to RVT. The rule now moves one cell at a
  time and times it at once, so each move sees the ratios of every cell moved before it.
* Paths with no swapped cell still lost up to 1.8 ps: the timer carries the largest slew at a pin from all of
  a cell's inputs, so a slower RVT driver on a side input slows the path. The drivers of the path's other
  inputs now go back too, and a tolerance of 1 ps covers the slews merged from further away.
* The repair after the swap first used RVT buffers as well and left macro write-data paths 130 ps shorter. It
  now uses LVT cells only, as before the swap.
* With 90% of the slew limit as the threshold for putting a driver back, repair still added 2,050 buffers; at
  80% it added 1,938. The remainder are long nets that the weaker RVT drivers leave above the repair's target.
