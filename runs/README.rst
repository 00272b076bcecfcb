====
Runs
====

Each run below is the committed flow at the commit named, unless the row says otherwise. Slack is setup at SS
(0.63 V, 100 C) with scan flops, clock gates, 5% OCV and 30 ps uncertainty. Clocks are ideal until the clock tree
exists, so hold is not judged before it. Area is cells, taps and macros over the core. The synthesized count
includes the 16 macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
   * - A (flow under development)
     - placement
     - -38.4
     - -191.1
     - not judged
     - not run
     - not run
     - 86,194
     - 66%
   * - E (flow under development, rebuilt from clean)
     - placement, then a trial global route
     - -27.0
     - -568.6
     - not judged
     - none at raw capacity
     - not run
     - 86,194
     - 66%
   * - F (commit e700a63, ``make place``)
     - placement
     - -27.02
     - -568.61
     - not judged
     - not run
     - not run
     - 86,194
     - 66%

   * - G (commit be5cca5, ``make place``)
     - placement
     - -2.36
     - -2.36
     - not judged
     - not run
     - not run
     - 84,841
     - 66%
   * - H (commit 9f9a80c, ``make gds views`` from run G)
     - detailed route, GDS
     - +25.1
     - 0
     - +4.7
     - none on real tracks
     - 0
     - 84,687 synthesized
     - 67%

   * - I (frozen RTL, flow of commit abcf045 under development, ``make gds views``)
     - detailed route, GDS
     - +19.4
     - 0
     - +9.5 (func and shift)
     - none on real tracks
     - 0
     - 85,463 synthesized
     - 67%
   * - J (from the clock tree, trunks traced and held to M6 and M7)
     - detailed route, GDS
     - +30.5
     - 0
     - -12.3
     - none on real tracks
     - 0
     - 85,463 synthesized
     - 67%
   * - K (commit abcf045, from detailed routing)
     - detailed route, GDS
     - +30.5
     - 0
     - +6.1
     - none on real tracks
     - 0
     - 85,463 synthesized
     - 67%
   * - L (commit e9ec47b, ``make gds views`` from synthesis)
     - detailed route, GDS
     - +30.9
     - 0
     - +3.9
     - none on real tracks
     - 0
     - 85,463 synthesized
     - 67%
   * - M (commit f4a1c09, ``make gds views`` from global routing of run L)
     - detailed route, GDS
     - +30.8
     - 0
     - +7.9
     - none on real tracks
     - 0
     - 85,463 synthesized
     - 67%
   * - N (commit 5693b17, ``make gds views`` from synthesis)
     - detailed route, GDS
     - +30.8 (sign-off +36.9)
     - 0
     - +7.1 (sign-off +1.4)
     - none on real tracks
     - 0
     - 85,463 synthesized
     - 67%
   * - O (scan chains stitched again by leaf, ECO hold margin 12 ps; second build)
     - detailed route, GDS
     - +38.0 (sign-off +46.5)
     - 0
     - +5.3 (sign-off +4.7)
     - none on real tracks
     - 0
     - 85,463 synthesized, 5,679 hold cells
     - 66%
   * - P (commit a6192af, ``make gds views`` from synthesis)
     - detailed route, GDS
     - +38.0 (sign-off +46.5)
     - 0
     - +7.1 (sign-off +5.3)
     - none on real tracks
     - 0
     - 85,463 synthesized, 4,284 hold cells
     - 66%
   * - Q (commit 3c21ea8, ``make signoff`` from a clean checkout)
     - detailed route, GDS, whole sign-off (FAIL, one crossing)
     - +38.0 (sign-off +46.5)
     - 0
     - +7.1 (sign-off +5.3)
     - none on real tracks
     - 0
     - 85,463 synthesized, 4,284 hold cells
     - 66%
   * - R (commit d4ef461, ``make signoff`` from a clean checkout)
     - detailed route, GDS, whole sign-off (PASS; rule report FAIL)
     - +46.7 (sign-off +54.3)
     - 0
     - +8.1 (sign-off +6.9)
     - none on real tracks
     - 0
     - 85,463 synthesized, 4,669 hold cells
     - 66%
   * - S (commit 9d7e284, ``make signoff`` from a clean checkout; release 1.0)
     - detailed route, GDS, whole sign-off (PASS), own scripts (PASS)
     - +46.7 (sign-off +54.3)
     - 0
     - +8.1 (sign-off +6.9)
     - none on real tracks
     - 0
     - 85,463 synthesized, 4,669 hold cells
     - 66%
   * - T (commit 67f8c14, ``make signoff`` from a clean checkout; spares and revision field)
     - detailed route, GDS, whole sign-off (FAIL, slew at 13 pins), own scripts (FAIL, clock report)
     - +38.5 (sign-off +47.0)
     - 0
     - +8.7 (sign-off +9.5)
     - none on real tracks
     - 0
     - 85,485 synthesized, 4,606 hold cells
     - 66%
   * - U (commit 11dc2d7, ``make signoff`` from a clean checkout)
     - detailed route, GDS, whole sign-off (PASS), own scripts and ECO trial (PASS)
     - +41.3 (sign-off +45.1)
     - 0
     - +8.6 (sign-off +10.4)
     - none on real tracks
     - 0
     - 85,485 synthesized, 4,635 hold cells
     - 66%
   * - V (commit 7fedf1e, ``make signoff`` from a clean checkout; release 1.1)
     - detailed route, GDS, whole sign-off (PASS), own scripts and ECO trial (PASS)
     - +41.3 (sign-off +45.1)
     - 0
     - +8.6 (sign-off +10.4)
     - none on real tracks
     - 0
     - 85,485 synthesized, 4,635 hold cells
     - 66%
   * - W (commit 527a580, ``make signoff`` from a clean checkout; release 1.2)
     - detailed route, GDS, whole sign-off (PASS), own scripts but the clock report (insertion at SS) and ECO trial
       (PASS)
     - +20.7 (sign-off +27.9)
     - 0
     - +1.2 (sign-off +0.07)
     - none on real tracks
     - 0
     - 85,580 synthesized, 6,232 hold cells
     - 67%
   * - X (commit e435fa9, ``make signoff`` from a clean checkout; release 1.2 with the always-on branch rebuilt)
     - detailed route, GDS, whole sign-off (PASS), own scripts and ECO trial (PASS)
     - +32.8 (sign-off +37.4)
     - 0
     - +7.4 (sign-off +8.3)
     - none on real tracks
     - 0
     - 85,580 synthesized, 6,438 hold cells
     - 67%
   * - Y1 to Y15 (working build, commits c072405 to 8e938b9; release 1.3 flow under development)
     - detailed route, GDS, clock report
     - Y15: flow +11.3 after routing
     - 0
     - Y15: flow +10.7
     - none on real tracks
     - not run
     - 85,580 synthesized, about 4,200 hold cells
     - 66%
   * - Z (commit 8e938b9, ``make signoff`` from a clean checkout; release 1.3)
     - detailed route, GDS, whole sign-off (PASS), own scripts and ECO trial (PASS)
     - +11.3 (sign-off +19.9)
     - 0
     - +10.7 (sign-off +10.6)
     - none on real tracks
     - 0
     - 85,424 synthesized, 4,239 hold cells
     - 66%
   * - Z draws 2 and 3 (commit 4679f36, ``make gds PLACE_SEED=2`` and ``3``; release 1.3's scripts)
     - detailed route, GDS, clock report (FAIL on both)
     - +4.6 and +11.0 after routing
     - 0
     - +8.8 and +9.0
     - none on real tracks
     - 0
     - 85,424 synthesized, 5,102 and 3,682 hold cells
     - not read

Records of the runs that decided something:

* `First synthesis and the lane count <first_synthesis.rst>`_
* `First placement <first_placement.rst>`_
* `Lane control copies and the weight-load count <placement_g.rst>`_
* `First routed layout <first_route.rst>`_
* `Shift hold, trunk layers and clock skew <clock_and_modes.rst>`_
* `Whole sign-off runs on runs H, K, L, M, Q and R <signoff_runs.rst>`_
* `Hold cells and hold margin <hold_cells.rst>`_
* `CI times <ci_times.rst>`_
* `Release 1.0: make signoff, hand-off and the release run <release.rst>`_
* `Release 1.1: spares, revision field, ECO stage and the release run <release_1_1.rst>`_
* `Spare cells on the layout: the clock report, the scan_en tree and the GDS checksum <spares_layout.rst>`_
* `Idle power of release 1.1 <idle_power.rst>`_
* `Idle and wake bench run <bench_idle_wake.rst>`_
* `Setup at SS from release 1.0 to release 1.1 <setup_trace_1_1.rst>`_
* `Clock tree through the root gate <root_gate_clock.rst>`_
* `Release 1.2, run W: root clock gate, make signoff, power and the release run <release_1_2.rst>`_
* `Always-on branch of the clock tree <always_on_branch.rst>`_
* `Release 1.2, run X: make signoff, power, hand-off and the release run <release_1_2_run_x.rst>`_
* `Threshold-voltage swap at the first placement <vt_swap_first_placement.rst>`_
* `Clock tree of release 1.3 <clock_tree_1_3.rst>`_
* `Release 1.3: make signoff, power, the release run, placement and DRC draws, hand-off <release_1_3.rst>`_
* `Clock tree over the placement draws <clock_tree_draws.rst>`_
