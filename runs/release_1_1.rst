===========
Release 1.1
===========

Release 1.1 is the layout of commit 7fedf1e (run V). It adds the spare modules, the REVISION field of the ID
register and the ECO stage to release 1.0. We cloned that commit into an empty folder, with an empty build folder,
and ran ``make signoff`` there with a bare environment and an empty HOME, then ``make handoff`` and the sign-off
command with ``--release`` on the same build. Nothing in the clone was edited between them.

Base GDS
========

The ECO stage takes this layout as its base and refuses any other:

.. code-block:: text

   411947957f1a27c53026e8cb388b0901f058c420db1ec7ca68a8a0aa456821fa  build/penticton/final/penticton.gds

The same sum stands in eco/release_1.1.sha256, which ``make eco`` reads when neither the ECO's folder nor the
command line names one. The stream writes no time stamps, so every build of this commit gives these bytes. A build
of the same commit before that change (run U, commit 11dc2d7) had the same DEF byte for byte and a GDS with
another sum.

make signoff
============

The target rebuilt the level from synthesis to GDS and timing views (5 min 21 s at 8 threads), ran the own
scripts and the ECO trial four at a time (4 min 18 s), then the whole sign-off run at 10 cores with ``--record``.
The sign-off run took 23 min 46 s, and the whole target 33 min 25 s on the 15-core, 47 GB machine. It exited 0.

.. code-block:: text

   check-floorplan              PASS    16 s
   check-scan                   PASS    13 s
   check-reset                  PASS     0 s
   check-scan-reset             PASS     0 s
   check-clock                  PASS   117 s
   check-rules                  PASS    26 s
   check-read-wires             PASS    14 s
   check-routed                 PASS   124 s
   hold-split                   PASS     9 s
   eco-trial                    PASS   231 s
   10 passed, 0 failed, 258 s
   ...
   PASS  crossings    8 of 8 items passed, 122 s
   PASS  gatesim      18 of 18 items passed, 834 s
   PASS  electrical   13 of 13 items passed, 852 s
   PASS  slack        36 of 36 items passed, 853 s
   PASS  drc          3 of 3 items passed, 1290 s
   PASS  routing      6 of 6 items passed, 1286 s
   SIGNOFF PASS penticton: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   build exit 0, own scripts exit 0, sign-off exit 0

The spares raise no finding in any check. Their open outputs and tied inputs are not among the structure check's
unlisted constant outputs, unread inputs or undriven pins, and the spare flops' clock pins on their ties are
counted apart by the own clock report (232 pins, each on its module's low tie). The configuration needed no allow
entry, and signoff/pending stays empty.

ECO trial
=========

The trial raises REVISION from 0x11 to 0x12 on the release build (``make eco-trial``, part of ``make signoff``):

.. code-block:: text

   nets whose pins changed: 4 (u_apb_regs.revision\[0\], u_apb_regs.revision\[1\], u_apb_regs.u_revision._05_,
     u_apb_regs.u_revision._08_)
   rerouted: 4 nets, of which 0 released after DRT-1231
   router DRC after the ECO: 0 markers; wiring faults: 0; changed nets without wire: 0
   instances          778448 instances: 0 added, 0 removed, 0 moved or turned, 0 with another master; 0 of 514
                      top-level pins changed PASS
   frozen layers      XOR of 17 layers below V1 over 1118859 placements, at 4 places that differ: 0 shapes PASS
   wiring             0 of 109857 nets outside the changed list differ from the base; 4 of 4 changed nets
                      rewired PASS
   func   setup slow    worst 41.3 ps ... PASS
   func   hold  fast    worst 11.5 ps ... PASS
   Verdict: EQUIVALENT (exit 0)

The instance count includes the fill cells. The frozen layers are the front-end layers and M1: the router lands
its V1 cuts inside the cells' M1 pins and draws no M1 of its own. ``make eco-selftest`` fails each of its four bad
inputs at its own line (a wrong checksum before anything is written, a moved cell before routing, an M1 shape on
a changed net at the frozen-layer line, a register behind a far spare at the setup line). It passed 4 of 4 in CI
at commit a132ab1, on a layout with the release's GDS checksum (record CI times).

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0, run S
     - 1.1, run V
   * - Setup slack at SS, func
     - +54.3 ps
     - +45.1 ps
   * - Hold slack at FF, TT and SS (func and shift alike)
     - +6.9, +19.4 and +25.3 ps
     - +10.4, +19.3 and +26.1 ps
   * - Static IR drop, VDD and VSS
     - 0.70%, 0.65%
     - 0.62% (4.36 mV), 0.55% (3.88 mV)
   * - Power at TT with the workload's activity
     - 119.6 mW
     - 119.8 mW (estimate, typical-only SRAM models)
   * - Clock insertion at SS, TT and FF (clock report)
     - 288.8 to 329.5, 224.0 to 254.9, 180.7 to 215.0 ps
     - 299.3 to 335.2, 227.6 to 260.3, 182.3 to 220.2 ps
   * - Clock skew at SS, TT and FF (clock report)
     - 40.7, 30.9, 34.3 ps
     - 35.9, 32.7, 38.0 ps
   * - Cell area (sign-off)
     - 16,372 um2
     - 16,677 um2, 235 um2 of it spare cells
   * - Utilization after routing, cells and macros over the core
     - 66.1%
     - 66.4%
   * - Placed cells without fill, taps and macros
     - 99,159
     - 100,743, 1,856 of them spare cells
   * - Hold cells
     - 4,669
     - 4,635

The 1.0 README gave 66.2% after routing. Its count was not recorded, and with the sign-off's cell area and the
macros over the core, as for 1.1, run S reads 66.1%. Utilization rises by 0.36 points, 0.28 of them the spares.
The placed count of 1.0 was made again from a ``make gds`` of commit 9d7e284 on this machine, which gave 99,159.

Hand-off
========

``make handoff`` wrote the views into build/penticton/handoff in 2 minutes, now with the spare list
(``spare_cells.csv``, 1,856 rows) and the revision tie table (``revision_ties.csv``, 8 rows). Its view check passed
22 items, among them:

.. code-block:: text

   spare cells              1856 spare cells in 116 modules over 10 areas, 13 masters, 1856 fixed, the same 1856
                            in the netlist PASS
   revision ties            REVISION 8'h11 from 8 tie pairs, one tie wired in each, the DEF and netlist agreeing,
                            as METAL_REVISION PASS
   lef pins                 85 north, 34 south, 262 west, 131 east of 512 ports, every pin on its edge and layer PASS
   liberty func corners     mean clock-to-output slow 491.7 ps, typical 358.2 ps, fast 283.1 ps PASS
   rule report              4 passed, 0 failed (rule report on build/penticton/final/penticton.def) PASS

The hand-off check's bad inputs (``make handoff-selftest``) ran on a copy of run T's layout, where each of the 15
failed its own line. They were not run on run V.

Release run
===========

``signoff run signoff/penticton.toml --release`` on the same build took 26 minutes at 10 cores:

.. code-block:: text

   PASS  lock, size, structure, bench, placement, design, crossings, coverage, equiv, grid, lvs, macros, gatesim
   PASS  parasitics, electrical, slack, corners, power, rtl, ir, mutants, drc, exceptions, constrained, clocks
   PASS  sdc, routing, goals, record
   N/A   frozen, rebuilt, antenna, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_frame_cycles=1727 synth_cells=85485 die_area_um2=87500 core_area_um2=84928 cell_area_um2=16677
   wire_length_um=1.3358e+06 power_mw=119.79 period_ns=0.952 setup_slack_ns=0.045123 hold_slack_ns=0.010424
   timed_endpoints=97882 exceptions=10 excepted_endpoints=144 max_delays_ns=0.952
   SIGNOFF PASS penticton: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

runs/signoff.csv is the file that ``make signoff`` wrote in the clone and the release run compared. signoff/pending
is empty, so no row was open.

What was not run
================

* The DRC deck ran on the default draw of 182 of the die's 910 windows. Other draws were not run on 1.1.
* ``make check-routed-selftest`` ran after the release run on a build whose DEF equals run V's byte for byte. Its
  first run marked the three good clock reports wrong, because the self-test did not know the report's new line
  for the spare flops. With that line added it passed 25 of 25.
* The four mutant survivors listed in the notes in tests/cases/mutants are neither killed nor proved equal. The
  mutants check passed (96.7% of all mutants and 85% of the control mutants killed).
