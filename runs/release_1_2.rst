==================
Release 1.2, run W
==================

Run W is the first layout of release 1.2, commit 527a580. It missed the insertion delay at SS and both idle power
targets, which the tree step of commit e435fa9 met (records Always-on branch of the clock tree and Release 1.2,
run X). Release 1.2 is now run X, and this record keeps run W as it was built.
It adds the root clock gate and its controller to release 1.1 and keeps the frozen testbench of 1.1. We cloned that commit into an empty folder with an empty build folder,
ran ``make signoff`` there, then ``make handoff``, ``make power`` and the sign-off command with ``--release`` on
the same build. Nothing in the clone was edited between them.

Base GDS
========

The ECO stage took this layout as its base until run X replaced it:

.. code-block:: text

   e880e6999cdf1cf4efbe2b1400c32f2653a1b9277cd319f7c183ed16988f3610  build/penticton/final/penticton.gds

The same sum stood in eco/release_1.2.sha256. The build of commit d97bf7e in the working folder gave the same
bytes.

Synthesis
=========

The first synthesis of the new RTL gave 87,153 cells, 1.95% above 1.1's 85,485, with 1,268 more in the lanes,
whose RTL had not changed. The timing estimate adds clock latency behind each level of clock gates, and the root
gate put one more level on every core register, so the lanes were sized for skews that the balanced tree never
has. With the tree left out of the estimate (tools/synth.tcl) the RTL gives 85,580 cells, 0.11% above 1.1, and
the controller takes 45 of them with 10 flops.

make signoff
============

The target rebuilt the level from synthesis to GDS and timing views (6 min 2 s at 8 threads, and 1 min 8 s of views), ran the own scripts and the ECO
trial four at a time, then the whole sign-off run at 10 cores with ``--record``. The whole target took 46 min 40 s on the 15-core, 47 GB machine, with the two DRC draws below running beside it, and exited non-zero because one own script failed.

.. code-block:: text

   check-floorplan              PASS    18 s
   check-scan                   PASS    14 s
   check-reset                  PASS     0 s
   check-scan-reset             PASS     0 s
   check-clock                  FAIL   134 s (exit 2)
   clk insertion      357.9 to 398.7 ps, mean 375.1 ps (limit 380 ps); late arrival up to 429.1 ps, ...
   check-rules                  PASS    31 s
   check-read-wires             PASS    16 s
   check-routed                 PASS   138 s
   hold-split                   PASS    10 s
   eco-trial                    PASS   258 s
   9 passed, 1 failed, 289 s
   ...
   PASS  gatesim      20 of 20 items passed, 716 s
   PASS  slack        36 of 36 items passed, 942 s
   PASS  mutants      2 of 2 items passed, 952 s
   PASS  drc          3 of 3 items passed, 1346 s
   PASS  routing      6 of 6 items passed, 2070 s
   SIGNOFF PASS penticton: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   build exit 0, own scripts exit 1, sign-off exit 0

The clock report fails at SS only (record Clock tree through the root gate). Every other own script passes,
among them the rule report at 0, which needed the trunk shifts of commit d97bf7e: two root nets of gated trees
kept steps of 0.1 to 0.26 um on M4 and M5 through both repair rounds, and the first clean build of the release
failed the rule report on 0.456 um.

The release run
===============

``signoff run signoff/penticton.toml --release -j 6 --out build/signoff_release`` on the same build, with CI running
beside it, took 40 min 10 s and exited 0:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 2315 s
   PASS  mutants      2 of 2 items passed, 2336 s
   PASS  drc          3 of 3 items passed, 2398 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_frame_cycles=1727 synth_cells=85580 die_area_um2=87500 core_area_um2=84928 cell_area_um2=16969
   wire_length_um=1.3983e+06 power_mw=121.43 period_ns=0.952 setup_slack_ns=0.027881 hold_slack_ns=7.2e-05
   SIGNOFF PASS penticton: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup at SS is +27.9 ps, and hold +0.07 ps at FF, +18.1 ps at TT and +26.5 ps at SS in func. The mutant draw left
survivors 17 and 19 of the 30 and 91, 94, 101, 104 and 106 of the 20 control mutants; 19, 91 and 94 lie in the
new logic (tests/cases/clock_control).

Placement draws
===============

Two more draws of the timing-driven placement (``PLACE_SEED`` 2 and 3), built to GDS with the same commit at 3
threads each and timed by the sign-off's slack check alone:

.. list-table::
   :header-rows: 1

   * - Draw
     - Flow's setup after routing
     - Sign-off setup at SS
     - Sign-off hold, worst corner
   * - committed
     - +20.7 ps
     - +27.9 ps
     - +0.07 ps
   * - seed 2
     - +26.0 ps
     - +37.0 ps
     - -2.5 ps (fails)
   * - seed 3
     - +30.7 ps
     - +39.7 ps
     - +4.0 ps

The committed draw is the release figure. It is the worst of the three for setup, so setup at SS spreads by
11.8 ps over three draws, and hold at FF by 6.5 ps, with one draw failing it.

DRC draws
=========

Each draw ran ``signoff run --only drc --seed N`` with its own ``--out`` on the same GDS, each judging 182 of the
910 windows:

.. list-table::
   :header-rows: 1

   * - Draw
     - Violations
     - Markers in the rules that stock blocks break too
     - Time
   * - default (in the sign-off run)
     - 0
     - 87,974
     - in the whole run
   * - seed 2
     - 0
     - 82,693
     - 1,442 s
   * - seed 3
     - 0
     - 84,956
     - 1,426 s

Power
=====

``make power`` on the clean build, scripts of commit 527a580, 8 min 56 s beside other runs. Every window takes
all 429,748 pins' activity from the simulation, and the instance sums equal the reports' totals.

.. code-block:: text

   power at TT (mW)                           frame          idle  idle_partial  idle_waiting    idle_armed
   always-on clock tree                      0.4110        0.4110        0.4110        0.4110        0.4124
   root gate                                 0.0011        0.0004        0.0004        0.0004        0.0004
   core trunk above the unit gates           0.8412        0.0000        0.0000        0.0000        0.0000
   clock below the unit gates                4.6101        0.0000        0.0000        0.0000        0.0052
   leakage, macros                           2.0624        2.0624        2.0624        2.0624        2.0624
   leakage, cells                            0.1379        0.1781        0.1781        0.1781        0.1781
   total                                    37.6048        2.7332        2.7332        2.7333        2.7544
   other than leakage                       35.4051        0.4927        0.4927        0.4927        0.5139
   toggling clk registers                         -            52            52            52            63

   frame time 1644.1 ns, frame energy 61.83 nJ
   idle           idle power 2.7332 mW, average over a 4 ms hop 2.7476 mW
   sign-off power   frame window 37.60 mW against the sign-off's 121.43 mW less 84.0 mW of IR-analysis
                    macro power, 37.43 mW (+0.47%, within 5%) PASS
   33 passed, 8 failed

In every idle window the root gate's output does not change, its enable and ``core_clock_on`` stay at 0, and no
datapath gate passes the clock. That holds with ENABLE cleared over beats 0 to 3 of a frame (idle_partial), with
ENABLE cleared over a whole frame waiting (idle_waiting) and with WLOAD_ADDR written and no load following
(idle_armed). The 8 failures are the total (at most 2.65 mW) and the part other than leakage (at most 0.35 mW) in
each of the four idle windows.

The always-on clock tree takes 0.41 mW of the 0.49 mW. Its sinks are balanced against the core's mean of 375 ps
at SS, and the branch carries a chain of delay buffers above the bank gates of ``feature_in`` and
``weight_load``, which toggle every cycle. Release 1.1's 0.80 mW of core trunk above the unit gates and 0.47 mW of
ungated register clocks are gone from idle. The 52 registers that still toggle are 26 on the register side, 16 in
the stream inputs and the controller's 10. With a load armed, ``u_weight_load.u_addr_gate`` stays open, since the
address reloads in every cycle in which a packet could open, and clocks 11 more. Cell leakage rose from 0.17 to
0.18 mW with the tree's larger count of buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1, run V
     - 1.2, run W
   * - idle
     - 3.52 mW
     - 2.73 mW
   * - frames back to back
     - 35.9 mW
     - 37.6 mW
   * - frame energy
     - 59.1 nJ
     - 61.8 nJ
   * - average over a 4 ms hop
     - 3.53 mW
     - 2.75 mW
   * - other than leakage, idle
     - 1.28 mW
     - 0.49 mW
   * - ungated registers toggling in idle
     - 344
     - 52

Hand-off
========

``make handoff`` on the clean build wrote the hand-off folder (manifest of 18 files, 1,227,202,436 bytes), and its
check passed 22 of 22, among them the rule report, the 1,856 spare cells in 116 modules and the revision ties
reading 8'h21 from 8 pairs. ``make handoff-selftest`` first failed one of its own cases: ``revision_not_rtl`` set
the RTL's revision from 0x11 to 0x12, which no longer matched the package, so the check passed and the case was
not caught. The case now takes the laid revision from the package and adds one (tests/checks/handoff_lists.sh),
and the self-test was run again in the clone with that script: every bad view failed its own check, and all 9
bad lists failed as expected (``REVISION 8'h21 in the layout, METAL_REVISION 8'h22 in the RTL``), 8 min 57 s.
This is the one file of the clone that was changed.
