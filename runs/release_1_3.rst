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
release's bar of 4,700, which applies to the committed draw; the count varies by 1,420 over the three draws.

The draws built earlier with the scripts of commits 0c6bbcd (seed 2) and 11f941a (seed 3), before the ``scan_en``
repair, gave +20.4 and +26.2 ps of setup at SS and +10.6 and +10.2 ps of hold at FF; their electrical check was
not run.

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
window against the sign-off's power figure, failed because the sign-off report did not exist yet, and was not
run again. The armed window's 0.2690 mW other than leakage lies 1 uW under its budget.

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
