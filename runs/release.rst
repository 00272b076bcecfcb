===========
Release 1.0
===========

Release 1.0 is the layout of commit 9d7e284 (run S). We cloned that commit into an empty folder, with an empty
build folder, and ran ``make signoff`` there, then ``make handoff`` and the sign-off command with ``--release`` on
the same build. Nothing in the clone was edited between the three.

make signoff
============

The target rebuilt the level from synthesis to GDS and timing views (6 minutes at 8 threads), ran the own scripts
four at a time, then the whole sign-off run at 10 cores with ``--record``. It took 39 minutes and exited 0.

.. code-block:: text

   check-floorplan              PASS    13 s
   check-scan                   PASS    13 s
   check-reset                  PASS     0 s
   check-scan-reset             PASS     1 s
   check-clock                  PASS   133 s
   check-rules                  PASS    29 s
   check-read-wires             PASS    16 s
   check-routed                 PASS   143 s
   hold-split                   PASS    11 s
   9 passed, 0 failed, 156 s
   ...
   PASS  crossings    8 of 8 items passed, 151 s
   PASS  gatesim      18 of 18 items passed, 660 s
   PASS  slack        36 of 36 items passed, 802 s
   PASS  drc          3 of 3 items passed, 1172 s
   PASS  routing      6 of 6 items passed, 1862 s
   SIGNOFF PASS penticton: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   build exit 0, own scripts exit 0, sign-off exit 0

Not applicable, as the command gives it: nothing is frozen, the kit has no antenna rules, no committed view is
compared with a rebuilt one, the macros are not hardened blocks, the configuration lists no project faults, and
the record check writes runs/signoff.csv under ``--record`` instead of comparing it.

Main figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run S
   * - Setup slack at SS, func
     - +54.3 ps
   * - Hold slack at FF, SS and TT (func and shift alike)
     - +6.9, +25.3 and +19.4 ps
   * - Static IR drop, VDD and VSS
     - 0.70% (4.92 mV), 0.65% (4.54 mV)
   * - Power at TT with the workload's activity
     - 119.6 mW, 91.7 mW of it in the macros (estimate, typical-only SRAM models)
   * - Clock insertion at SS, TT and FF (clock report)
     - 288.8 to 329.5, 224.0 to 254.9 and 180.7 to 215.0 ps
   * - Clock skew at SS, TT and FF (clock report)
     - 40.7, 30.9 and 34.3 ps
   * - Utilization after routing
     - 66.2%
   * - Hold cells
     - 4,669

Rule report
===========

The rule report of run S, as ``make check-rules`` wrote it on the routed DEF:

.. code-block:: text

   clock trunks: 327 of 987 nets in the clk tree, wiring off M6/M7 is pin access within 1.0 um of a pin
     all       13533.285
   trunk layers       0.000 um of trunk wire off M6/M7 away from pins, in 0 pieces PASS
   trunk spacing      0 of 327 trunk nets without a double-spacing rule, 0.000 um of default-rule wire on M6/M7
                      away from pins in 0 pieces PASS
   reserved tracks    0 shapes of 0 nets on reserved places (M6 0, M7 0); 978 places on M6 and 1364 on M7,
                      197567 shapes of 109494 routed nets checked PASS
   padding            0 of 46726 padded cells closer than one site (0.054 um) to a neighbour PASS

The routing stage had found two trunk nets off their layers or rule and routed them again before this report (see
the record of run R).

Hand-off
========

``make handoff`` wrote the views into build/penticton/handoff in 2 minutes: the database, DEF, GDS, LEF abstract,
routed netlist, SPEF of the one extraction corner, the SDC of each mode, Liberty models for func and shift at SS,
TT and FF (one session for each), the rule report and a manifest with the commit and each file's SHA-256. Its own
view check passed 20 items, among them:

.. code-block:: text

   lef pins                 85 north, 34 south, 262 west, 131 east of 512 ports, every pin on its edge and layer PASS
   lef supply               VDD and VSS 64 straps on M9; M8 straps stand as 46 obstructions PASS
   lef reserved tracks      M6 978 tracks 99.91% clear, 889 clear end to end, ...; M7 1364 tracks 99.83% clear,
                            1300 clear end to end, ... PASS
   liberty func corners     mean clock-to-output slow 482.8 ps, typical 346.2 ps, fast 273.6 ps PASS
   rule report              4 passed, 0 failed (rule report on build/penticton/final/penticton.def) PASS

The views are build products and are not committed.

Release run
===========

``signoff run signoff/penticton.toml --release`` on the same build took 36 minutes at 10 cores:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   figures: bench_frame_cycles=1727 synth_cells=85447 die_area_um2=87500 core_area_um2=84928 cell_area_um2=16372
   wire_length_um=1.3186e+06 power_mw=119.58 period_ns=0.952 setup_slack_ns=0.054299 hold_slack_ns=0.006901
   timed_endpoints=97880 exceptions=10 excepted_endpoints=140 max_delays_ns=0.952
   SIGNOFF PASS penticton: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

signoff/pending is empty, so no row was open.

What was not run
================

* The DRC deck ran on the 182 of the die's 910 windows that the command draws by default, in both runs. Two more
  draws, ``signoff run --only drc --seed 2`` and ``--seed 3`` on the same build, each judged a new draw of 182 windows
  and passed (3 of 3 items each, 81,848 and 80,764 markers in the rules that stock blocks break). The draws may
  overlap, so not every window has been checked.
* ``make check-routed-selftest``, which puts the routed check and the clock report on their bad inputs, ran on
  run S after the release run and passed 25 of 25 in 22 minutes. CI runs every other check's bad input, and passed
  at commit e9a1f24 (record CI times).
* The four mutant survivors listed in the notes in tests/cases/mutants are neither killed nor proved equal. The
  mutants check passed (96.7% of all mutants and 85% of the control mutants killed).
