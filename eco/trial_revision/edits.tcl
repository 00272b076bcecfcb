# Revision 0x31 to 0x32: bit 0 goes from its high tie to its low tie, bit 1 the other way.
move_loads {u_apb_regs.u_revision.g_bit[0].u_high/H} {u_apb_regs.u_revision.g_bit[0].u_low/L}
move_loads {u_apb_regs.u_revision.g_bit[1].u_low/L} {u_apb_regs.u_revision.g_bit[1].u_high/H}
