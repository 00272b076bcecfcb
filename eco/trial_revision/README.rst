Trial revision 0x32
===================

This ECO raises the metal revision in the ID register from 0x31 to 0x32, so the register
reads 0x4E534532. Bits 0 and 1 of the field change. The read path of bit 0 moves from the
TIEHI of its pair to the TIELO, and that of bit 1 from the TIELO to the TIEHI. The two cells
of each pair stand side by side, so no spare module is needed.

.. list-table::
   :header-rows: 1

   * - Bit
     - Before
     - After
     - Load moved
   * - 0
     - ``g_bit[0].u_high/H``
     - ``g_bit[0].u_low/L``
     - ``u_apb_regs._295_/A1``
   * - 1
     - ``g_bit[1].u_low/L``
     - ``g_bit[1].u_high/H``
     - ``u_apb_regs._189_/A3``

The load names are those of the synthesis of release 1.3. ``edits.tcl`` finds them by the tie that
drives them, so they may differ in another build.

It is a trial of the ECO stage, which CI runs on its own layout with ``make eco-trial``, and
not a release. The folder therefore holds no ``base.sha256``. The expected checksum is the
one that ``make gds`` writes beside the GDS of the build (``final/penticton.gds.sha256``).
