==================
Release 1.2, run X
==================

Release 1.2 is the layout of commit e435fa9 (run X). It differs from run W (record Release 1.2, run W) only in the
clock tree step, which rebuilds the always-on branch from small buffers and lets the root gate drive the corridor
(record Always-on branch of the clock tree), and in a third round of the hold ECO. The RTL, constraints, placement
and the frozen testbench are those of run W. We cloned the commit into an empty folder with an empty build folder,
ran ``make signoff`` there, then ``make power``, ``make handoff`` and the sign-off command with ``--release`` on
the same build. Nothing in the clone was edited between them, except that ``make signoff`` renewed runs/signoff.csv
with ``--record``.

Base GDS
========

The ECO stage takes this layout as its base and refuses any other by default:

.. code-block:: text

   751e24381512b1e8ebc64dfa5356a2cca300db1b2962532ee3696b5ea72a15f0  build/penticton/final/penticton.gds

The same sum stands in eco/release_1.2.sha256. A build of the same scripts in another folder gave the same bytes.

make signoff
============

The target rebuilt the level from synthesis to GDS and timing views (6 min 29 s at 8 threads, and 1 min 5 s of
views), ran the own scripts and the ECO trial four at a time, then the whole sign-off run at 10 cores with
``--record``. It took 43 min 55 s on the 15-core, 47 GB machine, with two placement draws building beside it, and
exited 0.

.. code-block:: text

   check-floorplan              PASS    18 s
   check-scan                   PASS    17 s
   check-reset                  PASS     0 s
   check-scan-reset             PASS     1 s
   check-clock                  PASS   155 s
   check-rules                  PASS    34 s
   check-read-wires             PASS    20 s
   check-routed                 PASS   154 s
   hold-split                   PASS    12 s
   eco-trial                    PASS   308 s
   10 passed, 0 failed, 345 s
   ...
   PASS  slack        36 of 36 items passed, 773 s
   PASS  drc          3 of 3 items passed, 1274 s
   PASS  routing      6 of 6 items passed, 1825 s
   SIGNOFF PASS penticton: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   build exit 0, own scripts exit 0, sign-off exit 0

The clock report gave, over all 22,115 register and macro clock pins:

.. code-block:: text

   SS  clk insertion      338.7 to 371.9 ps, mean 357.2 ps (limit 380 ps) ... PASS
       clk skew           33.2 ps (limit 60 ps) PASS
   TT  clk insertion      245.2 to 286.4 ps, mean 266.6 ps (limit 380 ps) ... PASS
       clk skew           41.2 ps (limit 60 ps) PASS
   FF  clk insertion      187.8 to 240.2 ps, mean 215.8 ps (limit 380 ps) ... PASS
       clk skew           52.4 ps (limit 60 ps) PASS

Setup at SS is +37.4 ps, and hold +8.3 ps at FF, +16.8 ps at TT and +11.4 ps at SS in func (shift +8.3, +16.0
and +11.6 ps). Shift setup at SS is +3.53 ns. The design has 104,142 placed cells, 6,438 of them hold cells
(3,482 on macro write data and 1,448 on scan hops), and 66.9% utilization after routing. IR drop is 0.63% on the
worse rail. The spares keep their reach of 19.1 um, the revision ties read 0x21, and the 16 chains hold 1,386 to
1,387 flops. Coverage and the mutant draw are those of run W (99.6% of lines, 99.1% of branches, 93.3% of all
mutants and 75% of the control mutants killed), since the RTL and bench are unchanged.

.. list-table:: Run W against run X, sign-off and own scripts
   :header-rows: 1

   * - Figure
     - Run W
     - Run X
   * - setup at SS
     - +27.9 ps
     - +37.4 ps
   * - hold at FF, TT, SS
     - +0.07, +18.1, +26.5 ps
     - +8.3, +16.8, +11.4 ps
   * - insertion at SS
     - 357.9 to 398.7 ps
     - 338.7 to 371.9 ps
   * - skew at SS, TT, FF
     - 40.8, 38.0, 42.4 ps
     - 33.2, 41.2, 52.4 ps
   * - port skew (sign-off)
     - 15.8 ps
     - 27.8 ps
   * - hold cells
     - 6,232
     - 6,438
   * - placed cells
     - 103,847
     - 104,142

The sign-off's port skew rose, since the stream inputs' registers come 19 ps ahead of the mean at FF. Its limit is
47.6 ps.

Placement draws
===============

Two more draws of the timing-driven placement (``PLACE_SEED`` 2 and 3), built to GDS from the same scripts at 3
threads each and timed by the sign-off's slack check alone:

.. list-table::
   :header-rows: 1

   * - Draw
     - Flow's setup and hold after routing
     - Sign-off setup at SS
     - Sign-off hold, worst corner
   * - committed
     - +32.8, +7.4 ps
     - +37.4 ps
     - +8.3 ps
   * - seed 2
     - +48.3, -0.5 ps
     - +56.6 ps
     - -2.8 ps at FF (fails)
   * - seed 3
     - +22.6, +6.8 ps
     - +18.0 ps
     - +6.7 ps

Setup at SS spreads over 38.6 ps and hold at FF over 11.1 ps. Seed 2 misses hold at 7 endpoints by 13.3 ps in
all, from ``u_weight_load`` into the write data of ``g_pair[1]``, the class that the always-on branch's early
arrival at FF loads (record Always-on branch of the clock tree). Its flow ended the hold ECO at +5.5 ps, and the
trunk repair after it took that back. Run W's seed 2 failed on the same class (-2.5 ps).

DRC draws
=========

Each draw ran ``signoff run --only drc --seed N`` with its own ``--out`` on the same GDS, each judging 182 of the
910 windows, beside the release run:

.. list-table::
   :header-rows: 1

   * - Draw
     - Violations
     - Markers in the rules that stock blocks break too
     - Time
   * - default (in the sign-off run)
     - 0
     - 89,310
     - in the whole run
   * - seed 2
     - 0
     - 83,399
     - 17 min 39 s
   * - seed 3
     - 0
     - 86,092
     - 17 min 52 s

Power
=====

``make power`` on the clean build, 8 min 5 s beside the two placement draws' timing. Every window takes all the
pins' activity from the simulation, and the instance sums equal the reports' totals.

.. code-block:: text

   power at TT (mW)                           frame          idle  idle_partial  idle_waiting    idle_armed
   always-on clock tree                      0.1743        0.1743        0.1743        0.1743        0.1757
   root gate                                 0.0021        0.0004        0.0004        0.0004        0.0004
   core trunk above the unit gates           0.8265        0.0000        0.0000        0.0000        0.0000
   clock below the unit gates                4.5514        0.0000        0.0000        0.0000        0.0050
   leakage, macros                           2.0624        2.0624        2.0624        2.0624        2.0624
   leakage, cells                            0.1379        0.1784        0.1784        0.1784        0.1784
   total                                    37.2004        2.4980        2.4979        2.4980        2.5195
   other than leakage                       35.0004        0.2571        0.2571        0.2571        0.2786
   toggling clk registers                         -            52            52            52            63

   frame time 1644.1 ns, frame energy 61.16 nJ
   idle           idle power 2.4980 mW, average over a 4 ms hop 2.5122 mW
   sign-off power   frame window 37.20 mW against the sign-off's 121.05 mW less 84.0 mW of IR-analysis
                    macro power, 37.05 mW (+0.41%, within 5%) PASS
   41 passed, 0 failed

Every idle window meets both budgets, at most 2.65 mW and at most 0.35 mW other than leakage, with the root gate
closed and its enable at 0. The always-on clock tree fell from 0.41 to 0.17 mW. The rest of the part other than
leakage is the clock pins of the 52 toggling registers (0.07 mW), the register side, the stream inputs and the
controller, and the ``pclk`` domain (0.01 mW).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1, run V
     - 1.2, run W
     - 1.2, run X
   * - idle
     - 3.52 mW
     - 2.73 mW
     - 2.50 mW
   * - other than leakage, idle
     - 1.28 mW
     - 0.49 mW
     - 0.26 mW
   * - idle with a load armed
     - not measured
     - 2.75 mW
     - 2.52 mW
   * - frames back to back
     - 35.9 mW
     - 37.6 mW
     - 37.2 mW
   * - frame energy
     - 59.1 nJ
     - 61.8 nJ
     - 61.2 nJ
   * - average over a 4 ms hop
     - 3.53 mW
     - 2.75 mW
     - 2.51 mW
   * - ungated registers toggling in idle
     - 344
     - 52
     - 52

Hand-off
========

``make handoff`` on the clean build wrote the hand-off folder (manifest of 18 files, 1,219,642,178 bytes) in
1 min 40 s, and its check passed 22 of 22, among them the rule report, the 1,856 spare cells in 116 modules and the
revision ties reading 8'h21 from 8 pairs.

``make handoff-selftest`` on the same build took 7 min 25 s. Each of its 6 bad views failed its own check (reserved
tracks, pin edges, supply layers, a Liberty arc, the constraints' clocks and the rule report), and all 9 bad lists
failed as expected, among them ``revision_not_rtl`` (``REVISION 8'h21 in the layout, METAL_REVISION 8'h22 in the
RTL``).

Routed check's bad inputs
=========================

``make check-routed-selftest`` on the layout of run X (the working build, same GDS) took 19 min 16 s, and all 25
cases came out as expected, the clock report's three corners and its moved latency among them:

.. code-block:: text

   clock_slow_against_flow: as expected (33.2 ps here, 33.1 ps in the router's report)
   clock_fast_against_flow: as expected (52.4 ps here, 52.3 ps in the router's report)
   clock_latency: fails as expected (clk insertion      387.8 to 440.2 ps, mean 415.8 ps (limit 380 ps); ...
   25 passed, 0 failed

The release run
===============

``signoff run signoff/penticton.toml --release -j 8`` on the same build took 42 min 33 s, with the two DRC draws
beside it, and passed 29 checks, the record check comparing the renewed runs/signoff.csv:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1494 s
   PASS  drc          3 of 3 items passed, 2194 s
   PASS  routing      6 of 6 items passed, 2541 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=121.05 period_ns=0.952 setup_slack_ns=0.037379 hold_slack_ns=0.0083 ...
   SIGNOFF PASS penticton: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI
==

The first CI run on this layout (commit 11e5b63, a clean clone with an empty HOME, 18 min 19 s) failed one step,
the rule report's self-test. Its trunk-layer and trunk-rule bad layouts took the first net named ``clknet_*_clk``,
and after the rebuild the trunk nets are named after the root gate's output and the always-on branch's buffer, so
both found nothing to change. They now take the first net with the trunk rule (commit dda11af), and both are made and
caught on run X. Every other step passed, the clock report and the power self-test among them. A clean clone of
commit 3a5f73a then passed every step of CI in 17 min 54 s (record CI times).
