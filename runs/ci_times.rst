========
CI times
========

``make ci`` runs in two lanes side by side. The function lane (4 threads) runs the model tests, the
testbench with coverage and mutants, and the four-state reset simulation. The layout lane builds the
design from synthesis to GDS and timing views on 8 threads, then runs the checks of the finished layout
four at a time on 2 threads each, with every built file held as it is so that no check rebuilds it.

We timed it from a clean clone at commit 3c21ea8 with ``.ci/run`` and an empty HOME, on the 15-core
machine with nothing else running. It took 13 min 14 s wall clock (75 min of CPU time) and passed every
step. The aim is 30 minutes.

Step times
==========

.. list-table:: Layout lane, one step at a time on 8 threads
   :header-rows: 1

   * - Step
     - Time (s)
     - Contents
   * - place
     - 37
     - synthesis, floorplan, power grid, scan insertion, global placement, stitching, placement
   * - picture
     - 3
     - placed picture
   * - early
     - 162
     - ``signoff run --early`` on the placed DEF
   * - check-floorplan
     - 16
     - utilization, keep-outs, pin edges, macro orientation, chains, Vt mix, routing layers
   * - check-selftest
     - 44
     - the floorplan, scan and reset checks on their bad inputs
   * - gds
     - 246
     - clock tree, global and detailed routing, hold ECO, fill, GDS
   * - views
     - 69
     - extraction and timing views
   * - lane total
     - 577
     -

.. list-table:: Checks of the finished layout, four at a time on 2 threads each
   :header-rows: 1

   * - Step
     - Time (s)
   * - check-routed (both modes, five timer sessions)
     - 157
   * - equiv (routed netlist against the RTL)
     - 35
   * - equiv-selftest
     - 169
   * - check-clock (insertion and skew at SS, TT and FF)
     - 148
   * - check-scan (16 chains flushed on the routed netlist)
     - 14
   * - check-scan-reset and its bad input
     - 1 and 1
   * - check-rules (rule report)
     - 31
   * - check-rules-selftest
     - 135
   * - lane total
     - 217

.. list-table:: Function lane, one step at a time on 4 threads
   :header-rows: 1

   * - Step
     - Time (s)
   * - test-model
     - 10
   * - function (``signoff run --only lock,design,bench,coverage,mutants``)
     - 294
   * - check-reset
     - 0 (under a second)
   * - lane total
     - 304

The layout lane sets the wall clock at about 13 minutes (577 s to the views and 217 s of checks). The
function lane ends at 304 s, inside the build. The machine then runs 8 of its 15 cores for the rest of
the layout lane, which leaves room if the flow grows.

The first clean run at commit c92ad66 took 12 min 41 s and failed two steps, which is why there is a
second one. The model test compared every folder in tests/cases/ with the generator's output, and so
failed on the hand-written simulator case and the mutant patches. It now compares only the folders that
the generator writes. The floorplan self-test's pattern for the chain-balance line no longer matched the
line that the scan check prints since the synchronizer count was added before the verdict, so the bad
input was reported as not caught although the check had failed on it. The pattern now matches the verdict
and the spread.

The earlier figures of 55 and 70 minutes were for the lanes run one after the other, without step times,
so they are not broken down here.

A last clean run at commit e9a1f24, the release commit's documents included, passed every step in 17 min 1 s.
It shared the machine with a 12-core DRC run for most of that time, so its step times are not used above.


Release 1.1
===========

CI now also runs the clock report's spare-flop bad input, the ECO trial and the ECO stage's four bad inputs. A
clean clone of commit a132ab1, run with ``.ci/run`` and an empty HOME, passed every step in 20 min 51 s. A
``make check-routed-selftest`` on another build shared the machine with it throughout, on 2 threads.

.. code-block:: text

   place                        PASS    39 s
   early                        PASS   154 s
   check-selftest               PASS   178 s
   gds                          PASS   286 s
   views                        PASS    61 s
   7 passed, 0 failed, 742 s
   check-routed                 PASS   158 s
   equiv-selftest               PASS   175 s
   check-clock-selftest         PASS   149 s
   eco-trial                    PASS   290 s
   eco-selftest                 PASS   322 s
   12 passed, 0 failed, 509 s
   function                     PASS   319 s
   function lane exit 0, build exit 0, checks exit 0

The ECO steps start once the equivalence and clock checks have freed their places, and they set the end of the
checks lane. The layout CI built gave the release's GDS checksum, 411947957f1a...821fa, so CI's trial ran on the
same bytes as the release's. The aim of 30 minutes still holds.


Idle power and the equivalence inputs
=====================================

CI now also runs ``make power-selftest``, the idle window of ``make power`` on the design and with the frame gate
held open (record Idle power of release 1.1). A clean clone of commit e252b4f, run with ``.ci/run`` and an empty
HOME, failed in 24 min 15 s on the two equivalence jobs alone. Both start side by side in the checks lane, and each
copied the synthesis stages into the same input folder, so both stopped after 3 s:

.. code-block:: text

   cp: cannot create regular file 'build/penticton/equiv/in/stages/hints.lec': File exists
   equiv                        FAIL     3 s (exit 2)
   equiv-selftest               FAIL     3 s (exit 2)

The earlier runs had passed because one job happened to finish the copy first. The inputs now have a target of
their own, ``equiv-inputs``, which the build lane makes before the checks lane starts. A clean clone of commit
0736d39 then passed every step in 19 min 21 s, beside a formal proof on one core:

.. code-block:: text

   views                        PASS    61 s
   equiv-inputs                 PASS     2 s
   8 passed, 0 failed, 700 s
   equiv                        PASS    30 s
   equiv-selftest               PASS   156 s
   eco-selftest                 PASS   293 s
   power-selftest               PASS   255 s
   13 passed, 0 failed, 461 s
   function                     PASS   304 s
   function lane exit 0, build exit 0, checks exit 0

The power self-test runs two timer sessions of about 2.7 GB side by side and ends before the ECO steps do, so it
does not lengthen the lane. The layout CI built gave the release's GDS checksum again.

CI then gained ``make formal-survivors`` in the function lane. A clean clone of commit cfbcc85 failed in 22 min 27 s
on ``equiv`` alone: its job named no library (``liberty_files: []``) and the checker stopped with
``UNCHECKABLE-SETUP ... INVx1_ASAP7_75t_L is defined nowhere``. Both jobs still wrote and read one Liberty list in
the work folder, so one read it while the other rewrote it, and the pass at 0736d39 had been a fortunate order. Each
job now has a list of its own. Both jobs then passed side by side on that build, and a clean clone of commit
8666b76 passed every step in 18 min 43 s, with the release's GDS checksum:

.. code-block:: text

   equiv                        PASS    28 s
   equiv-selftest               PASS   152 s
   power-selftest               PASS   235 s
   13 passed, 0 failed, 432 s
   formal-survivors             PASS   194 s
   4 passed, 0 failed, 497 s
   function lane exit 0, build exit 0, checks exit 0

Release 1.2
===========

The first CI run on release 1.2 (commit 527a580, a clean clone with an empty HOME, 26 min 56 s) failed four
steps. Two were self-tests that the release had broken. The equivalence self-test turned the first AND gate of the
datapath into OR, and behind the root gate the checker found no trace at a port within its budget (exit 2,
``INCONCLUSIVE``), so the bad netlist was not caught. The ECO stage's three bad inputs carried the trial's old
patch from 0x11 to 0x12, which no longer applied. Both were mended (commits e47c995 and 67e09ed). The other two
failures are the release's listed misses.

A clean clone of commit 67e09ed then ran in 19 min 37 s and failed on those two alone:

.. code-block:: text

   equiv-selftest               PASS   116 s
   check-clock                  FAIL   139 s (exit 2)
   eco-selftest                 PASS   289 s
   power-selftest               FAIL   248 s (exit 2)
   design: FAILS (exit 1), see build/penticton/checks/power_selftest/good.log
   formal-clock-control         PASS    33 s
   function lane exit 0, build exit 0, checks exit 1

The clock report fails on the insertion delay at SS (398.7 ps against 380 ps). The power self-test catches both of
its bad inputs, the root gate held open and the root and frame gates held open together, but its run on the design
must pass and fails on the idle budgets (2.73 mW against 2.65 mW, 0.49 mW against 0.35 mW). Every other step
passed.

Release 1.2, run X
==================

The first CI run on run X's layout (commit 11e5b63, 18 min 19 s) failed the rule report's self-test alone: its
trunk-layer and trunk-rule bad layouts looked for a net named ``clknet_*_clk``, and after the always-on branch was
rebuilt no trunk net has such a name, so neither bad layout was made. The bad layouts now take the first net with
the trunk rule (commit dda11af). A clean clone of commit 3a5f73a with an empty HOME then ran CI in 17 min 54 s and
passed every step:

.. code-block:: text

   check-clock                  PASS   121 s
   check-rules-selftest         PASS   114 s
   eco-selftest                 PASS   273 s
   power-selftest               PASS   233 s
   13 passed, 0 failed, 403 s
   function                     PASS   336 s
   formal-clock-control         PASS    20 s
   function lane exit 0, build exit 0, checks exit 0

The clock report and the power self-test, which failed on run W's misses, pass, and the power self-test still
catches both of its bad inputs.

Release 1.3
===========

A clean clone of commit 8e938b9, run with ``.ci/run`` and an empty HOME, passed every step in 33 min 41 s. It ran
beside the release's ``make signoff`` on another clone (its layout and own-script lanes, then the first half of
its sign-off run), so the two shared the 15 cores for most of the time and the 30-minute aim was not shown on an
idle machine:

.. code-block:: text

   place                        PASS   217 s
   gds                          PASS   451 s
   views                        PASS    81 s
   8 passed, 0 failed, 1234 s
   check-routed                 PASS   260 s
   equiv-selftest               PASS   324 s
   check-clock                  PASS   246 s
   eco-trial                    PASS   414 s
   eco-selftest                 PASS   473 s
   power-selftest               PASS   374 s
   function                     PASS   393 s
   function lane exit 0, build exit 0, checks exit 0

The layout CI built gave the release's GDS checksum, 311e4638...c138. The power self-test's design leg meets the
1.3 idle budgets there, and both of its bad inputs fail.


The project's CI on commit 92d012b failed after 38 min 51 s on one step. The ECO self-test's last case,
``slow_path``, ended with make's exit 2 some 3 s after it started, before its edit session could have loaded the
base, so its log was not printed and the cause is not known. The three cases before it and every other step
passed:

.. code-block:: text

   eco-trial                    PASS   325 s
   eco-selftest                 FAIL   173 s (exit 2)
   slow_path: NOT caught (exit 2), see build/penticton/eco/selftest/slow_path.log
   12 passed, 1 failed, 671 s
   function                     PASS   674 s
   function lane exit 0, build exit 0, checks exit 1

The same case passed in the clean clone of 8e938b9 above and twice more on this machine's builds of the same GDS.
A case that is not caught now prints the last lines of its log, so that CI shows the cause. The 38 min 51 s
were also over the 30-minute aim: the layout lane ran its placed-design checks (``early``, the floorplan check
and the self-tests of the placed checks, 478 s in the run above) between placement and the tree, and the checks
of the finished layout ran four at a time in the order of the list.

CI since commit 3581bc6 places the design, then runs those checks in a lane of their own, two at a time on
2 threads each, beside the build to GDS; the timing views, which no check reads, join the checks of the finished
layout, which run six at a time, longest first. The ECO trial's run of the stage takes two jobs at a time (the
hints' synthesis beside the edits and routing, the proof beside the corners' timing), and the ECO self-test runs
its four cases side by side. The reset check's bad input for the root gate (``make check-reset-selftest``) joins
the function lane. A clean clone of commit 3581bc6 with an empty HOME, alone on the 15-core machine, passed every
step in 14 min 35 s, with the release's GDS checksum:

.. code-block:: text

   place                        PASS   193 s
   gds                          PASS   350 s
   equiv-inputs                 PASS     2 s
   eco-selftest                 PASS   235 s
   eco-trial                    PASS   275 s
   power-selftest               PASS   320 s
   equiv-selftest               PASS   250 s
   check-routed                 PASS   193 s
   check-clock                  PASS   195 s
   views                        PASS    67 s
   14 passed, 0 failed, 330 s
   early                        PASS   339 s
   check-selftest               PASS   232 s
   4 passed, 0 failed, 339 s
   function                     PASS   376 s
   check-reset-selftest         PASS     0 s
   6 passed, 0 failed, 430 s
   function lane exit 0, place exit 0, placed lane exit 0, build exit 0, checks exit 0

Placement, the build to GDS and the checks of the finished layout follow one another (193, 352 and 330 s), and
the placed-design lane (339 s) and the function lane (430 s) end inside them. On releases 1.1 and 1.2 the
project's CI took 0.95 to 1.09 times as long as the clean clones here (1,208, 1,066 and 1,170 s against 1,251,
1,123 and 1,074 s); on commit 92d012b it took 674 s for the function lane against 376 s here, 1.8 times as long.
At those ratios the new order would take 14 to 26 minutes there. A clone of commit 07cc9ff, with the new lanes but
the ECO steps one job at a time, took 16 min 34 s here.

A clean clone of commit b10ab35, which adds the records above and the routed self-test's reading of the always-on
line (not a CI step), passed every step in 13 min 43 s, alone on the machine, with the release's GDS checksum:

.. code-block:: text

   1 passed, 0 failed, 180 s
   2 passed, 0 failed, 325 s
   14 passed, 0 failed, 318 s
   4 passed, 0 failed, 333 s
   6 passed, 0 failed, 410 s
   function lane exit 0, place exit 0, placed lane exit 0, build exit 0, checks exit 0

A clean clone of commit 2caef58, which adds the DRC draws' records and their coverage script, passed every step in
13 min 17 s in the same way.

The project's CI passed on commit e9adb44 (records only since 2caef58) in 902 s, 15 min 2 s, inside the 30-minute
aim and 1.13 times the clean clone here. The ECO self-test's ``slow_path`` case passed there. The project keeps no
step log of a run that passed, so its step times are not known.

The build machine was then replaced by a slower one of the same size (15 cores, 47 GB), whose placement took
241 to 317 s where the old one took 180 to 193 s. Clean clones there, each with an empty HOME and the release's
GDS checksum:

.. list-table::
   :header-rows: 1

   * - Commit
     - What it adds
     - Time
     - Beside it
   * - 3ccd5fd
     - documents and records only
     - 24 min 29 s
     - a start of the same run in a folder that it then shared, stopped, and short simulations
   * - 16c82d7
     - the RTL gating check and its self-test in the function lane
     - 19 min 17 s
     - short simulations
   * - 9212ae7
     - the FP32 adder's test and its self-test in the function lane
     - 16 min 48 s
     - nothing

.. code-block:: text

   gds                          PASS   415 s
   14 passed, 0 failed, 350 s
   early                        PASS   446 s
   check-gating                 PASS     1 s
   check-gating-selftest        PASS     2 s
   check-fp32-adder             PASS     0 s
   check-fp32-adder-selftest    PASS     0 s
   10 passed, 0 failed, 529 s
   function lane exit 0, place exit 0, placed lane exit 0, build exit 0, checks exit 0

The four new steps take seconds. On 3ccd5fd the sign-off's function step first stopped at once because a run of
``.ci/run`` started earlier in the same folder had left files in its output folder; the folder was cloned again
and that run is the one timed.

A clean clone of commit 1422a2b, whose function lane now holds the APB reset check and its self-test, passed every
step in 15 min 47 s alone on the machine, with an empty HOME and the release's GDS checksum. Placement took 207 s,
so the machine was faster again than the one above:

.. code-block:: text

   place                        PASS   207 s
   gds                          PASS   376 s
   early                        PASS   401 s
   check-apb-reset              PASS     0 s
   check-apb-reset-selftest     PASS     2 s
   12 passed, 0 failed, 454 s
   function lane exit 0, place exit 0, placed lane exit 0, build exit 0, checks exit 0
