============================
Spare cells on the layout
============================

Runs T, U and V build the layout with the 116 spare modules and the REVISION tie pairs, each by ``make signoff``
from a clean clone. Run T failed twice, and run U passed but could not serve as an ECO base.

Run T: spare flops in the clock report
======================================

Run T is commit 67f8c14. The layout closed in the flow (setup +38.5 ps, hold +8.7 ps), but the own clock report
failed at every corner:

.. code-block:: text

   clk sinks          22101 timed (22085 registers, 16 of 16 macros), 232 untimed
                      (spare_corridor_north_r00_c00_flop0/CLK, ...), 0 on both clocks; 84 pclk sinks apart FAIL

The 232 untimed sinks are the clock pins of the spare flops, which sit on their modules' low ties by design. The
report now counts them apart and checks that each is on its own module's low tie, and fails on a spare clock pin
on any other net. Its bad input, a copy of the routed DEF with one spare flop's clock pin moved to the high tie,
fails at the new line (``make check-clock-selftest``, in CI):

.. code-block:: text

   spare flops        231 clock pins on their modules' low ties, off the tree; 1 elsewhere
                      (spare_corridor_north_r00_c00_flop0/CLK) FAIL

Run T: slew on the scan_en tree
===============================

The whole sign-off run of run T passed 27 checks and failed one:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 13 pins over; worst rebuffer1147/A 0.3458 ns (at most 0.32), rebuffer1150/A 0.3458 ns

The 13 pins are the loads of one net of the scan_en tree, driven by ``rebuffer1308``, an ``HB1xp67`` delay cell with
12 buffers and 20 fF on its output. Placement had made it a ``BUFx3``. The hold repair after the clock tree had
sized it down, and the repair's options say that hold repair may size cells down to make room for its own. scan_en
and scan_mode are held constant in both modes, so no later repair times their trees, and the flow's slew check
reported no violation: the layout tool's timer gives a constant net no slew (16 ps at those pins, against 375 ps in
OpenSTA on the same database). The placement stage now marks the 949 repeaters of both trees dont_touch once it has
sized them. Rebuilt from that stage, the layout passed sign-off's electrical and slack checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run T
     - Rebuilt, run U's layout
   * - Slew at SS, func and shift
     - 13 pins over, worst 0.3458 ns
     - 0 pins over, worst 0.2904 ns (a scan enable pin)
   * - Setup at SS (sign-off)
     - +47.0 ps
     - +45.1 ps
   * - Hold at FF (sign-off)
     - +9.5 ps
     - +10.4 ps

The same rebuild also showed the scan check's bad netlist passing. It tied the first scan input in the netlist that
no scan port drives, which is now a spare flop's, whose input is on its tie anyway. The edit now passes over the
spare flops, and the check fails on it again.

Run U: GDS checksum
===================

Run U is commit 11dc2d7. Its ``make signoff`` passed, with every own script and the ECO trial (35 min 3 s). Its DEF
equalled that of an earlier build of the same inputs byte for byte, but the GDS had another SHA-256, because the
stream wrote the time into the file's headers. The ECO stage refuses a base whose checksum is not the release's, so
no rebuild of a release could have served as its base. The stream now writes no time stamps, and two streams of one
DEF give the same sum. Run V is ``make signoff`` on the commit that makes that change (record Release 1.1).
