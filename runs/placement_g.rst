Lane control copies and the weight-load count
=============================================

Run G (commit be5cca5, ``make place`` at 8 threads) takes in the three RTL changes named in the record of the
first placement: eight kept copies of the lane operand select, one per group of eight lanes; ``wload_tvalid``
used only as the last enable of the word count and the write address; and the gate unit's stages rebalanced so
that the third is the tanh alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run F
     - Run G
   * - Cells
     - 86,194
     - 84,841
   * - Registers
     - 22,168
     - 22,169
   * - WNS at SS (ps)
     - -27.02
     - -2.36
   * - TNS at SS (ps)
     - -568.61
     - -2.36
   * - Failing endpoints
     - 64
     - 1
   * - Read wires across the worst cut, north and south
     - 771 and 746 (run E)
     - 765 and 733

The one remaining miss is a lane partial sum of the score tree:

.. code-block:: text

   u_datapath.u_lane_array.partial[1][0][17]  892.29  894.65  -2.36 (VIOLATED)

It is logic-bound and is left for SLVT cells or the repair after the clock tree. The bench runs unchanged, with
1,727 cycles a frame.

A bypass mux of kit cells in ``reset_sync`` was tried in the same change and left out. With the reset coming
from an instantiated cell, synthesis turned about 1,500 registers into a synchronous-reset form, lost 50 ps on its
estimate and chose slower adders throughout (total negative slack -302 ns against -56 ns). The bypass stays an
inferred mux for now, and sign-off timing then sees ``rst_n`` reach the reset network in func mode through a
consensus term, bounded by the 0.952 ns maximum delay.
