=============================
Clock tree of release 1.3
=============================

Release 1.3 asks the always-on branch to track the core at SS and FF (means within 10 ps), skew at most 45 ps at
every corner and insertion at most 380 ps, on a layout whose standard cells are two thirds RVT. Runs Y1 to Y10
were built in the working build from the 1.3 placement, each from the tree step on, and judged by the clock report
(``scripts/clock_report.tcl``, one corner a session, on the routed DEF and SPEF). The RTL change of the release
(REVISION 0x31) gave a new netlist, so the timing-driven placement drew a new layout with the same seed. Its worst
setup slack at placement was -61.0 ps against -36.7 ps in release 1.2.

.. list-table:: Routed clock figures by run (ps, SS unless named)
   :header-rows: 1

   * - Run
     - Change
     - Insertion
     - Skew SS / TT / FF
     - Always-on against core, SS / FF
   * - Y1
     - the swap and 1.2's tree step
     - 364.2 to 412.8
     - 48.6 / not run / 50.0
     - not measured / -15.9
   * - Y2
     - both BUFx24 behind the root gate removed
     - 345.9 to 410.6
     - 64.7 / 36.1 / 43.2
     - +26.3 / -3.9
   * - Y3
     - always-on branch tracking SS and FF
     - 345.9 to 387.4
     - 41.4 / 34.1 / 39.6
     - -0.6 / -9.5
   * - Y4
     - core tree built without timing
     - 325.1 to 377.7
     - 52.6 / 36.0 / 40.9
     - +6.9 / -5.2
   * - Y6
     - early macros get copies by their gap
     - 339.3 to 380.2
     - 40.9 / 27.9 / 38.9
     - +5.0 / -7.2
   * - Y10
     - top buffer in 2.5 um steps, no copy within half a copy
     - 332.8 to 374.7
     - 42.0 / 27.8 / 36.3
     - +5.3 / -6.5

Causes and fixes
================

* On the 1.3 placement the tree builder put two BUFx24 in a row behind the root gate, not one. The tree step
  removed the first only, and the second took 50 to 57 ps at SS on every core path. Both go now, which took the
  core's mean at the tree step from 394.0 to 375.2 ps.
* The always-on branch of small buffers slowed down about 2.1 times from FF to SS on its heavy loads, against
  the core's 1.65, so a branch balanced at SS alone came 16 ps early at FF (Y1). Wire is the only delay whose
  ratio is near 1. The branch's top buffer is now a BUFx8, and it steps down from the pin, which lengthens the
  trunk wire above it, with BUFx2 delay cells at the pin to fill in. Routing moves both gaps by about -3 ps at
  SS and -1.5 ps at FF from the tree step's estimate, and the two gaps stay about 12 ps apart, so the mean at FF
  lands 5 to 10 ps early whenever the branch's latest sinks stay under the insertion limit at SS.
* Timed, the builder delayed the branches of the near-critical registers that the swap leaves and took the core's
  mean 11 ps later (Y3, 375.2 ps at the tree step, against 363.7 ps untimed in Y4). The core's tree is now built
  without timing, and setup repair after it closes the paths as before.
* Untimed, the macros came out up to 37 ps ahead of every register, since their pins lie at the far end of their
  channels. One copy of each early macro's clock buffer was not enough (Y4, skew 52.6 ps at SS). Each copy adds
  about 24 ps at SS once routed, not the 12 ps that release 1.2 saw, and four copies took a macro from 303.8 ps by
  the estimate to 400.9 ps routed (Y5). The copies are now counted by the gap, and a macro within half a copy of
  the earliest register gets none (in Y9 one such copy made a macro the latest pin at SS and FF, and skew at
  FF 47.1 ps).
* Y7 moved the top buffer in 2.5 um steps, which centres the two gaps better. Its layout missed setup by 14 ps
  on ``wload_tvalid`` into the enable of a ``weight_load`` bank gate, a path of 244 ps of wire and inverters into
  a gate that is clocked high in the always-on branch (211 ps at SS). Y6 had built the same path in 182 ps.
  Extraction reads such long paths up to 14 ps worse than global route's estimate, so global route now repairs
  setup to 10 ps (Y9: +17.9 ps after routing), and a setup round on the routed design stands ready below 4 ps.
* In Y4 957 of the hold cells had become LVT: repair after hold repair sized them to their LVT twins. Hold cells
  are now dont_touch once placed, and the slew repair after the hold ECO lifts that only to put a buffer behind
  one. Y9 has 4,213 hold cells, every one RVT.

Power of the branch and the release figures are in the record of the release run.
