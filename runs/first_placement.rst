First placement
===============

Run F (commit e700a63, ``make place`` at 8 threads, 1 minute 45 seconds from RTL) places the full design on the
planned floorplan and reproduces run E, the last run made while the flow was written, to the picosecond. Setup at
SS with scan flops, clock gates, 5% OCV and 30 ps uncertainty, with ideal clocks:

.. code-block:: text

   worst slack max -27.02
   tns max -568.61
   Design area 55705 um^2 66% utilization.

Run A, the first placement, reached -38.4 ps. Its worst paths were the lane partial sums and the gate unit's
third stage.

Worst paths
-----------

.. code-block:: text

   u_datapath.u_lane_array.g_lane[21].u_lane.product[14]  885.07  912.08  -27.02 (VIOLATED)
   u_weight_load.wload_words[11]                           897.70  923.06  -25.36 (VIOLATED)
   u_weight_load.wload_words[8]                            897.70  922.15  -24.45 (VIOLATED)
   u_datapath.u_lane_array.g_lane[31].u_lane.product[15]  899.05  919.82  -20.77 (VIOLATED)

* The lane products start at one sequencer control register bit that fans out to all 64 lanes ahead of the 8 x 8
  multiplier. About 180 ps goes on buffering it. The fix is a copy of the lane control register for each group
  of eight lanes, kept by name like the broadcast copies.
* ``wload_words`` starts at ``wload_tvalid``, which arrives 475 ps into the cycle and then passes about ten
  levels of decode. The fix is to use the valid only as the last enable of a count computed from registers.
* The lane partial sums and the gate unit's third stage are long logic chains. They are the next place for SLVT
  cells, which the netlist does not use yet (100% LVT).

These three changes go into the next run. The target for this stage, a worst slack no worse than -48 ps, is met.

Read wires across the band
--------------------------

The plan's review asked that no more than 256 read wires cross any vertical cut of a half band. Counting the
nets of each macro's read cone whose placed bounding box crosses a cut, run E has up to 771 wires at x = 126 um
in the north half and 746 in the south. Flat synthesis folds the couple merge into AND-OR cells that mix macros
of different couples, so the merge no longer happens at each channel mouth. A trial global route of run E has no
overflow against raw capacity, but 6,385 gcell edges exceed the adjusted capacity (0.5 on M2 and M3, 0.3 on M4
to M7), mostly at the corridor's west edge and around the key and value couple. This item stays open. The merge
needs its own kept structure in the RTL before the count can fall to 256.

Not run
-------

No clock tree, global route in the committed flow, hold repair or detailed route. The early sign-off run on the
placed DEF passes lock, placement taps, sdc, constrained and exceptions.
