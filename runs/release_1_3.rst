===========
Release 1.3
===========

Release 1.3 is the layout of commit 8e938b9 (run Z). It keeps release 1.2's RTL, constraints, floorplan and
frozen testbench, apart from REVISION 0x31, and adds the threshold-voltage swap after placement (record
Threshold-voltage swap at the first placement), RVT hold cells and the always-on branch that tracks the core over
the corners (record Clock tree of release 1.3). We cloned the commit into an empty folder with an empty build
folder and ran ``make signoff`` there, then ``make power`` and the sign-off command with ``--release`` on the same
build. Nothing in the clone was edited between them, except that ``make signoff`` renewed runs/signoff.csv with
``--record``.

Base GDS
========

The ECO stage takes this layout as its base and refuses any other by default:

.. code-block:: text

   311e46383d19a2e572fee61d61b52d5b2ec2f34bbdd1e2af3d7d852c12e1c138  build/penticton/final/penticton.gds

The same sum stands in eco/release_1.3.sha256. The working build of the same commit, run beside it at the same
thread count, gave the same bytes.

make signoff
============

The target rebuilt the level from synthesis to GDS and timing views (10 min 36 s at 8 threads, and 1 min 18 s of
views), ran the own scripts and the ECO trial four at a time (6 min 37 s), then the whole sign-off run at 10 cores
with ``--record``. It took 57 min 33 s, with a CI run on another clone and the two draws' slack checks beside it,
and exited 0.

.. code-block:: text

   gds                          PASS   636 s
   views                        PASS    78 s
   check-floorplan              PASS    27 s
   check-clock                  PASS   193 s
   check-routed                 PASS   196 s
   eco-trial                    PASS   359 s
   10 passed, 0 failed, 397 s
   PASS  electrical   13 of 13 items passed, 1029 s
   PASS  slack        36 of 36 items passed, 1033 s
   PASS  drc          3 of 3 items passed, 1685 s
   SIGNOFF PASS penticton: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures of run Z
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - setup at SS, func and shift
     - +19.9 ps, +3.46 ns
     - sign-off
   * - hold at SS, TT, FF (shift the same)
     - +30.8, +18.3, +10.6 ps
     - sign-off
   * - insertion at SS, TT, FF
     - 332.5 to 375.8, 245.2 to 274.8, 191.2 to 226.6 ps
     - clock report
   * - skew at SS, TT, FF
     - 43.3, 29.6, 35.4 ps
     - clock report
   * - always-on mean against the core's at SS, TT, FF
     - +2.4, -4.5, -8.6 ps
     - clock report
   * - port skew, clock slew
     - 25.7 ps, 48.2 ps
     - sign-off
   * - cells
     - 85,424 synthesized, 106,710 placed, 4,239 hold cells (all RVT)
     - sign-off, hold split
   * - flavours
     - RVT 69,641 of 98,554 after the swap (70.7%); 60,661 of 106,710 routed standard cells (56.8%), fill and taps aside; SLVT 0
     - floorplan check, final DEF
   * - utilization
     - 66.0% placed, 67.1% routed
     - floorplan check, sign-off
   * - IR drop, DRC
     - 0.72%; 0 violations (87,378 stock markers)
     - sign-off
   * - rule report, spares' reach, revision
     - zero, 19.1 um, 0x31
     - own scripts

The frame window of ``make power`` below (35.89 mW) lies 0.2% from the sign-off's workload figure (119.81 mW
less the 84 mW of IR-analysis power of the 16 macros), a comparison made by hand from the sign-off report.

Release run
===========

``signoff run signoff/penticton.toml --release -j 10`` with a folder of its own for ``--out``, on the same build
once ``make signoff`` had ended, in 39 min 43 s and alone on the machine:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1786 s
   SIGNOFF PASS penticton: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the figures with runs/signoff.csv as ``make signoff`` had written it.

Placement draws
===============

Two more draws of the timing-driven placement (``PLACE_SEED`` 2 and 3), each built to GDS by ``make gds`` on a
clone of commit 92d012b, whose flow scripts are those of 8e938b9, at 4 threads (the committed draw at 8), side by
side in 14 min 48 s and 15 min 5 s with up to 5.8 GB each. Each was timed by the sign-off's slack and electrical
checks alone (``signoff run --only slack,electrical -j 3`` with its own ``--out``, 9 min 31 s each, side by side):

.. list-table::
   :header-rows: 1

   * - Draw
     - Flow's setup and hold after routing
     - Sign-off setup at SS
     - Sign-off hold at SS, TT, FF
     - Hold cells (all RVT)
     - Electrical
   * - committed (run Z)
     - +11.3, +10.7 ps
     - +19.9 ps
     - +30.8, +18.3, +10.6 ps
     - 4,239
     - 13 of 13; worst slew 0.285 ns
   * - seed 2
     - +4.6, +8.8 ps
     - +10.0 ps
     - +17.3, +17.4, +7.4 ps
     - 5,102
     - 13 of 13; worst slew 0.286 ns
   * - seed 3
     - +11.0, +9.0 ps
     - +18.5 ps
     - +29.0, +17.4, +8.3 ps
     - 3,682
     - 13 of 13; worst slew 0.287 ns

Every draw meets setup and hold at every corner in both modes; shift setup is above +3.3 ns on all three. Setup
at SS spreads over 9.9 ps (+10.0 to +19.9) and hold at FF over 3.2 ps (+7.4 to +10.6). The worst setup path of
seed 2 runs from the input ``wload_tdata[72]`` into a weight-load bank register, and its worst hold at FF from a
weight-load bank register into the write data of ``g_pair[1]``, the class that missed on release 1.2's seed 2;
seed 3's worst hold at FF is the same class on ``g_pair[0]``. Seed 2 ends with 5,102 hold cells, above the
release's bar of 4,700, which applies to the committed draw; the count varies by 1,420 over the three draws. The
hold split (``make hold-split`` on each draw) puts most of the spread in the macro write data, the class that
also holds the worst hold at FF on both new draws (traced in the next section):

.. list-table::
   :header-rows: 1

   * - Class
     - committed
     - seed 2
     - seed 3
   * - macro write data
     - 1,919
     - 2,613
     - 2,009
   * - scan hop
     - 1,004
     - 1,071
     - 594
   * - register to register, through logic
     - 495
     - 553
     - 343
   * - register from input port
     - 541
     - 491
     - 338
   * - other classes
     - 280
     - 374
     - 398
   * - total
     - 4,239
     - 5,102
     - 3,682

The draws built earlier with the scripts of commits 0c6bbcd (seed 2) and 11f941a (seed 3), before the ``scan_en``
repair, gave +20.4 and +26.2 ps of setup at SS and +10.6 and +10.2 ps of hold at FF; their electrical check was
not run.

Macro write data over the draws
-------------------------------

Each macro's 256 write-data pins need 50 ps of hold at every corner, on top of any lead of the macro's clock over
that of the registers that drive the data. ``scripts/macro_hold.tcl`` reads, at FF in a session of its own, each
macro's clock arrival, the latest arrival at the registers behind its write data, and the hold cells on the
repeater chain ahead of each pin (a cell shared by several pins counts for each). We ran it on the committed
draw (the clean clone of commit 16c82d7, whose GDS is run Z's) and on draws 2 and 3 rebuilt from the same
commit, which gave the same hold-cell totals as above (5,102 and 3,682). The lead of the macro clock, averaged
over each group, against the hold cells that the group's pins carry:

.. list-table::
   :header-rows: 1

   * - Macros
     - committed
     - seed 2
     - seed 3
   * - ring (4), macro clock against source
     - -8.7 ps
     - +0.2 ps
     - -20.0 ps
   * - ring, hold cells on the pins' chains
     - 1,185
     - 1,618
     - 1,004
   * - weight pairs 0 and 1 (4), macro clock against source
     - +1.6 ps
     - +2.8 ps
     - +11.1 ps
   * - pairs 0 and 1, hold cells
     - 722
     - 904
     - 1,027
   * - weight pairs 2 to 5 (8), macro clock against source
     - +3.2 ps
     - +11.0 ps
     - +2.4 ps
   * - pairs 2 to 5, hold cells
     - 105
     - 269
     - 123
   * - all pins (counted per pin)
     - 2,012
     - 2,790
     - 2,153

Within each group the hold cells follow the macro clock's lead over its source registers. Seed 2's tree clocks
the ring macros 8.9 ps later against their sources than the committed draw does, and pairs 2 to 5 7.8 ps later,
and those two groups take 597 of its 778 extra pin-counted cells. Seed 3 clocks the ring 11.3 ps earlier and
needs fewer cells there, but pairs 0 and 1 9.5 ps later and more cells there. Pairs 2 to 5 carry few cells at any
of these leads. The spread of the hold cells between draws is therefore
the spread of the clock tree's arrivals at the macros, about 10 ps either way at FF, against their sources.
Why the tree lands later at those macros on seed 2 was not followed further into the tree.

DRC draws
=========

The sign-off's DRC cuts the GDS into 910 windows, a grid of 35 by 26 of about 10 by 9.6 um, and judges a drawn
182 of them in each run. Ten more draws of windows ran on the GDS of run Z (the clean build of commit 8e938b9),
each as ``signoff run --only drc --seed N`` with its own ``--out``: seeds 2 and 3 at 4 cores side by side and beside
the routed check's self-test, seeds 4 to 7 and then 8 to 11 at 3 cores, four at a time, with up to 5.0 GB each.
Every draw passed all three items with no violation:

.. list-table::
   :header-rows: 1

   * - Draw
     - Violations
     - Markers in the rules that stock blocks break too
     - Time
   * - default (in the sign-off run)
     - 0
     - 87,378
     - in the whole run
   * - seed 2
     - 0
     - 83,541 in 13 rules
     - 24 min 40 s
   * - seed 3
     - 0
     - 83,979 in 15 rules
     - 24 min 57 s
   * - seed 4
     - 0
     - 84,228 in 14 rules
     - 29 min 57 s
   * - seed 5
     - 0
     - 84,811 in 15 rules
     - 28 min 35 s
   * - seed 6
     - 0
     - 82,622 in 15 rules
     - 28 min 5 s
   * - seed 7
     - 0
     - 85,634 in 15 rules
     - 30 min 3 s
   * - seed 8
     - 0
     - 83,664 in 15 rules
     - 27 min 59 s
   * - seed 9
     - 0
     - 82,845 in 14 rules
     - 27 min 15 s
   * - seed 10
     - 0
     - 83,601 in 15 rules
     - 27 min 46 s
   * - seed 11
     - 0
     - 81,873 in 15 rules
     - 27 min 36 s

``scripts/drc_coverage.py`` places each judged window on the grid from the vias that its layout keeps, which the
run cuts at the window's edge, and counts the windows that any draw judged. The release run repeats the default
draw. The draws favour the standard-cell area, so each new one adds fewer windows, and those over the SRAMs, which
the deck sees only as their LEF pins, are drawn least:

.. code-block:: text

   $PYTHON_EXE scripts/drc_coverage.py --die 349.218 250.56 --grid 35 26 --def build/penticton/final/penticton.def \
     --macro fakeram7_256x256=33.25x84 --macro fakeram7_64x256=33.25x46.8 DEFAULT/drc DRC2/drc ... DRC11/drc
   .../drc2/drc: 182 windows, 117 not judged before, 299 in all
   .../drc7/drc: 182 windows, 17 not judged before, 492 in all
   .../drc11/drc: 182 windows, 13 not judged before, 553 in all
   judged 553 of 910 windows (60.8%)
   windows mostly over macros: 112 of 416 judged; the others: 441 of 494 (89.3%)

After eleven draws 53 windows that are mostly standard cells, and 304 that are mostly SRAM, have not been judged by
the deck. The script fails on a folder with no window layouts and when two windows fall on one place of the grid,
as they do on a grid of 10 by 10.

Six more draws, seeds 12 to 17, ran on the GDS of the clean clone of commit 16c82d7, whose checksum is run Z's
(311e4638...c138), three at a time at 3 cores on a slower machine, 34 to 36 min each with up to 5.0 GB. Every one
passed all three items with no violation:

.. list-table::
   :header-rows: 1

   * - Draw
     - Violations
     - Markers in the rules that stock blocks break too
     - Time
   * - seed 12
     - 0
     - 83,969 in 14 rules
     - 34 min 45 s
   * - seed 13
     - 0
     - 82,605 in 15 rules
     - 33 min 59 s
   * - seed 14
     - 0
     - 83,211 in 14 rules
     - 35 min 36 s
   * - seed 15
     - 0
     - 86,489 in 14 rules
     - 34 min 33 s
   * - seed 16
     - 0
     - 85,319 in 14 rules
     - 34 min 47 s
   * - seed 17
     - 0
     - 83,824 in 15 rules
     - 33 min 57 s

The window layouts of the eleven earlier draws were not kept on this machine. Each draw was started again on the
same GDS and stopped once its 182 windows were cut, before the deck judged any of them, so that the script could
place them; their verdicts are those above. The script then gives the earlier counts again (299 after seed 2, 553
after seed 11), and the new draws take them to 613:

.. code-block:: text

   .../drc12/drc: 182 windows, 13 not judged before, 566 in all
   .../drc17/drc: 182 windows, 9 not judged before, 613 in all
   judged 613 of 910 windows (67.4%)
   windows mostly over macros: 162 of 416 judged; the others: 451 of 494 (91.3%)

The six draws added 10 standard-cell windows and 50 over the SRAMs. At about two new standard-cell windows a draw,
more draws were not run. 43 windows that are mostly standard cells, and 254 that are mostly SRAM, have not been
judged by the deck.

Power
=====

``make power`` ran on the working build of commit 8e938b9, whose GDS is run Z's byte for byte (the clean build's
report folder was still being written). Every window took all 436,075 pins' activity from the simulation, and
the instance sums equal the reports' totals.

.. code-block:: text

   power at TT (mW)                           frame          idle  idle_partial  idle_waiting    idle_armed
   always-on clock tree                      0.1691        0.1691        0.1691        0.1691        0.1705
   leakage, macros                           2.0624        2.0624        2.0624        2.0624        2.0624
   leakage, cells                            0.0625        0.0893        0.0893        0.0893        0.0893
     of it, LVT cells                        0.0534        0.0786        0.0786        0.0786        0.0786
     of it, RVT cells                        0.0091        0.0108        0.0108        0.0108        0.0108
   total                                    35.8907        2.4009        2.4009        2.4009        2.4206
   other than leakage                       33.7669        0.2493        0.2493        0.2493        0.2690
   toggling clk registers                         -            52            52            52            63
   frame time 1644.1 ns, frame energy 59.01 nJ
   idle           idle power 2.4009 mW, average over a 4 ms hop 2.4147 mW
   idle_armed     idle power 2.4206 mW, average over a 4 ms hop 2.4344 mW

Every idle window finds the root gate closed and meets the 1.3 budgets (2.43 mW in all, 0.27 mW other than
leakage, 0.19 mW for the always-on tree, 0.10 mW of cell leakage); 49 lines passed. The last line, the frame
window against the sign-off's power figure, failed because the sign-off report did not exist yet. The armed
window's 0.2690 mW other than leakage lies 1 uW under its budget.

``make power`` then ran on the clean build of commit 8e938b9 itself, after its sign-off runs, in 10 min 59 s
beside two placement draws' builds. It gave the same figures in every window and passed all 50 lines, the last
one included:

.. code-block:: text

   sign-off power    frame window 35.89 mW against the sign-off's 119.81 mW less 84.0 mW of IR-analysis macro
                     power, 35.81 mW (+0.23%, within 5%) PASS
   50 passed, 0 failed

.. list-table:: Before and after, at TT
   :header-rows: 1

   * - Figure
     - 1.2, run X
     - 1.3, run Z
   * - idle
     - 2.498 mW
     - 2.401 mW
   * - standard cells' leakage, idle
     - 0.178 mW, all LVT
     - 0.089 mW (LVT 0.079, RVT 0.011)
   * - always-on clock tree
     - 0.174 mW
     - 0.169 mW
   * - other than leakage, idle
     - 0.257 mW
     - 0.249 mW
   * - frames back to back
     - 37.2 mW
     - 35.9 mW
   * - frame energy
     - 61.2 nJ
     - 59.0 nJ
   * - average over a 4 ms hop
     - 2.51 mW
     - 2.41 mW

Hand-off
========

``make handoff`` ran on the clean build of commit 8e938b9 (run Z) at 8 threads in 2 min 1 s, and its view check
passed all 22 lines. Each of the six Liberty views (func and shift at SS, TT and FF) comes from a timer session of
its own with both flavours' libraries at its corner read, and the mean clock-to-output falls with the corner as it
should (func: 579.7, 403.9 and 308.1 ps; shift: 617.8, 435.8 and 333.4 ps), so no view carries another corner's
delays. The ``clk`` pin's load is 3.54, 3.70 and 3.97 fF. The hand-off GDS is run Z's (311e4638...c138), and the
manifest names the commit as ``8e938b9...-dirty``, because the sign-off's record check had rewritten
runs/signoff.csv in that clone, as committed in bf0b867.

.. code-block:: text

   lef pins                 85 north, 34 south, 262 west, 131 east of 512 ports, every pin on its edge and layer PASS
   liberty func corners     mean clock-to-output slow 579.7 ps, typical 403.9 ps, fast 308.1 ps PASS
   spare cells              1856 spare cells in 116 modules over 10 areas, 13 masters, 1856 fixed, the same 1856 in the netlist PASS
   revision ties            REVISION 8'h31 from 8 tie pairs, one tie wired in each, the DEF and netlist agreeing, as METAL_REVISION PASS
   22 passed, 0 failed

``make handoff-selftest`` then ran on the same folder in 8 min 0 s. Each of the six bad copies (obstructions
grown over the reserved tracks, a pin moved to another edge, VSS pins on M8, an input without its setup arc,
``pclk`` left out of the constraints, a failed rule) failed its own line and no other (21 passed, 1 failed each),
and each of the nine bad lists of ties and spares failed as expected: 6 and 9 caught, 0 missed.

Routed check's bad inputs
=========================

``make check-routed-selftest`` first ran on the clean build of commit 8e938b9 and failed 3 of its 25 cases. The
clock report's lines at SS, TT and FF were all correct, but the self-test, which recomputes each line's verdict
from its figures, did not know the report's new line for the always-on mean and called it an unknown item:

.. code-block:: text

   clock_slow: WRONG (unknown item: always-on mean     354.0 ps over 1696 sinks against the core )
   22 passed, 3 failed

The self-test now recomputes that line too, as the gap against the limit at SS and FF (at TT the report states
no limit), and a copy of the SS report with the gap changed to +12.4 ps under a PASS is flagged. It then ran on
the working build, whose DEF is the clean build's byte for byte, at 2 threads in 21 min 19 s, and all 25 cases came
out as expected:

.. code-block:: text

   clock_slow: as expected (5 passed, 0 failed)
   clock_slow_against_flow: as expected (43.3 ps here, 43.3 ps in the router's report)
   clock_fast_against_flow: as expected (35.4 ps here, 35.5 ps in the router's report)
   setup_missed: fails as expected (setup slack        func SS: worst -240.5 ps at u_datapath.u_lane_array.partial[1][0][17]$_DFF_P_/D, ...)
   clock_latency: fails as expected (clk insertion      391.2 to 426.6 ps, mean 413.1 ps (limit 380 ps); ...)
   25 passed, 0 failed

The reset check's bad input for the root gate (tests/cases/reset_root_gate) is now ``make check-reset-selftest`` in
CI's function lane. On the 1.3 RTL the check reports 3 of 1,100 samples unknown (``core_clk x``) on it and fails,
while the design passes with none.

Failures on the way
===================

The first clean build of the release (commit 0c6bbcd, and 11f941a after it) failed the sign-off's electrical check
on the ``scan_en`` tree, which the flow's own repairs never saw because case analysis holds the port constant:

.. code-block:: text

   u_datapath.u_sequencer.u_count_gate.u_icg/SE    0.320000    0.518054   -0.198054 (VIOLATED)
   u_datapath.u_activation_store.g_replica[3].replica[5]$_DFF_P_/SE    0.320000    0.367104   -0.047104 (VIOLATED)

Two causes. The tree builder moved clock gates up to 220 um from the held repeater that fed their SE pins (the
count gate's net grew from 2.6 to 44.5 fF of wire), and on the 1.3 placement the repeater tree itself left SE
pins at up to 405 ps by the placement estimate. The tree step now buffers the SE net of each gate moved more than
30 um, beside its repeater (55 gates), and placement repairs the trees once more with the case analysis lifted.
Placement draw 3 first stopped in the swap stage, where the slew repair's LVT buffers took one endpoint from +0.6
to -0.4 ps with no swapped cell near it; the stage now accepts such a path within its 1 ps tolerance.

Sign-off on the replaced machine
================================

The build machine was replaced by a slower one (15 cores, 47 GB; record CI times). ``make signoff`` on a clean
clone of commit 593aae8, which adds the RTL gating check to the own scripts and changes no flow script, ran alone
there in 55 min 24 s, with up to 13.5 GB in one process. It gave run Z's GDS again and SIGNOFF PASS, and
runs/signoff.csv came out with the same 14 figures as run Z, so the file did not change:

.. code-block:: text

   gds                          PASS   562 s
   check-gating                 PASS     0 s
   eco-trial                    PASS   265 s
   11 passed, 0 failed, 322 s
   PASS  slack        36 of 36 items passed, 947 s
   PASS  drc          3 of 3 items passed, 1541 s
   PASS  routing      6 of 6 items passed, 2333 s
   SIGNOFF PASS penticton: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   build exit 0, own scripts exit 0, sign-off exit 0

The clone stood outside the project's workspace, where the sign-off finds no locked copy, so its lock check was
not applicable there. ``signoff lock`` in the workspace passed on the same commit (none of the 12 locked files
missing or changed).

A clean clone of commit 1422a2b, which adds the APB reset check to the own scripts and changes no flow script, ran
``make signoff`` alone in 55 min 46 s. It gave run Z's GDS again, SIGNOFF PASS and every own script passing, and
runs/signoff.csv again came out unchanged:

.. code-block:: text

   gds                          PASS   664 s
   check-apb-reset              PASS     1 s
   check-clock                  PASS   158 s
   12 passed, 0 failed, 275 s
   PASS  slack        36 of 36 items passed, 1039 s
   PASS  drc          3 of 3 items passed, 1486 s
   PASS  routing      6 of 6 items passed, 2302 s
   SIGNOFF PASS penticton: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   build exit 0, own scripts exit 0, sign-off exit 0

``signoff lock`` in the workspace passed afterwards (none of the 12 locked files missing or changed).
