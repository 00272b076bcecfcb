=================================
Clock tree through the root gate
=================================

Release 1.2 puts the root gate ``u_core_gate`` between the ``clk`` pin and every core sink, and the always-on sinks
must be balanced against the core's. Release 1.1 reached 299.3 to 335.2 ps of insertion at SS (run V, clock
report). The target stays at most 380 ps and 60 ps of skew over every register and macro clock pin at every corner.
We tried three changes, each on the same netlist (85,580 cells, commit 2feaa4b and later) and the committed
placement draw.

.. list-table:: Insertion at SS. The tree step's figures are on placement parasitics, the routed ones from the
   clock report on the extracted layout.
   :header-rows: 1

   * - Run
     - Change
     - Tree step, SS
     - Routed, SS
   * - 1
     - root gate placed by the timing-driven placement, which put it at the die's centre (165, 122 um)
     - 409.8 to 431.9 ps
     - 370.3 to 445.2 ps at global route, skew 74.9 ps
   * - 2
     - root gate and ``core_clock_on`` fixed in the top row below the ``clk`` pin (flow/place.tcl)
     - 402.2 to 425.5 ps
     - not routed
   * - 3
     - as 2, with the tree builder's root buffer between the pin and the gate removed (flow/cts.tcl)
     - 377.6 to 400.1 ps
     - 357.9 to 398.7 ps, mean 375.1, skew 40.8 ps
   * - 4a
     - as 3, leaves of at most 40 sinks
     - 408.0 to 436.5 ps
     - not routed
   * - 4b
     - as 3, leaves of at most 32 sinks within 60 um
     - 387.0 to 431.2 ps
     - not routed
   * - 4c
     - as 3, tree built without looking at the data paths
     - 409.0 to 447.7 ps
     - not routed
   * - 4d
     - as 3, the builder's clock wire model on M6 or M7 in place of M5
     - 377.6 to 400.1 ps (no change)
     - not routed
   * - 5
     - as 3, with an ICGx5 root gate driving the corridor without the buffer behind it, and the always-on branch
       built again from small buffers with one delay cell at the pin (commit e435fa9, record Always-on branch of
       the clock tree)
     - 358.4 to 385.7 ps
     - 338.7 to 371.9 ps, mean 357.2, skew 33.2 ps (run X)

Run 3 was the layout of run W. TT and FF met the target (272.2 to 310.2 ps and 217.9 to 260.2 ps, skew 38.0 and
42.4 ps), and SS missed it by 18.7 ps at the latest sink. Run 5 is committed and meets it at every corner.

Cause
=====

The pin drives the gate and one always-on branch, the gate drives one BUFx24 beside it, and that buffer drives the
wire down the corridor to the core's tree, as the root buffer did in 1.1. The gate's own 24 to 30 ps at SS is the
part that the budget of 380 ps allows for. The rest comes from the builder's tree below the gate. It made 1,731 clock buffers
(166 on the always-on side, 1,565 in the core) where it made 815 for release 1.1 on the same sinks, with up to 13
levels against 10, and 1,382 leaf buffers against 735. The path to a requantizer register at SS shows two BUFx4
stages of 54 and 73 ps near the leaves, which pad that branch to the latest one. The 15 macros whose clocks came
in before the earliest register after routing then get a copy of their driving buffer (flow/detail_route.tcl), and
that puts them last, at up to 398.7 ps. Without the copies they would come 30 ps early and skew would reach the
60 ps limit.

Clock report of run 3 at SS (``CLOCK_SINKS`` lists every sink): 1,406 of 22,115 sinks lie above 380 ps, and
20,309 above 370 ps. The whole tree sits about 20 ps too late, so trimming the last sinks alone cannot meet the
target.

Run 5 took the two causes that lay above the core's leaves. The BUFx24 behind the gate is gone, which moved the
core's mean 12.5 ps earlier at the tree step, and the always-on branch no longer holds the latest sinks, since it
is built again and padded only up to the core's mean. After routing, 11 macros took a copy of their driving buffer
where 15 had, and the latest of them comes at 371.9 ps.

What was not tried
==================

* A tree built by hand above the unit gates, with the builder given only the nets below them. The tool notes
  report unbalanced gated branches that way.
* Rules of double width on the trunk nets, which would lower the resistance of the long wire down the corridor.
* Padding below the bank gates of ``feature_in`` and ``weight_load``. Run 5 made it needless for the idle power.
