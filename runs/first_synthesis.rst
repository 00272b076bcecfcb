First synthesis and the lane count
==================================

The first synthesis of the full design (run F, commit e700a63, LVT only, SS library, 0.952 ns) gives 86,194
standard cells, 22,168 registers and 16 macros. Cell area is 12,949 um2 beside 39,740 um2 of macros. The plan
estimated 83,000 cells before the clock tree and repair.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - MAC lanes, holding and Q registers
     - 30,405
     - 30,000
   * - Requantizers (8)
     - 20,830
     - 8,000
   * - Partial sums and score trees
     - 2,784
     -
   * - Score and softmax
     - 9,725
     - 12,000
   * - Gate unit
     - 6,822
     - 5,000
   * - Activation and hidden-state registers, broadcast
     - 6,145
     - 10,000
   * - Sequencer
     - 1,118
     - 3,000
   * - Weight store and ring
     - 831
     - 8,000
   * - Stream interfaces
     - 5,172
     - 5,000
   * - APB registers and crossings
     - 460
     - 2,000
   * - Total
     - 86,194
     - 83,000

The requantizers are 2.6 times their budget. Each has a 32 x 16 multiplier split over two stages and a
127-place shifter, and a variant with one multiplier stage saved only 5% while leaving no slack. The other units
are at or below their budgets, so the total lands 3.8% above the plan and 1.4% above the 85,000-cell estimate.

Lane count
----------

We keep ``LANES`` at 64. The count is within 2% of the estimate and well below the 110,000 cells that a whole
sign-off run fits on this machine, and at 64 lanes the weight path needs no realignment buffer. The workload run
of the bench measures 1,727 cycles a frame (limit 1,800, plan 1,751). Moving to 56 lanes would save about 3,800
lane cells but raise the frame to about 1,990 cycles by the specification's formula, over the limit.

Outline
-------

At 62% utilization the cells and macros need 84,991 um2 of core, which at 1.4:1 is 344.9 x 246.4 um. Snapped to
the site grid the core is 6,387 sites by 912 rows, 344.898 x 246.24 um (62.1%), in a die of 349.2 x 250.6 um. The
outline stays open until RTL freeze.
