move_loads {u_apb_regs.u_revision.g_bit[0].u_high/H} {u_apb_regs.u_revision.g_bit[0].u_low/L}
move_loads {u_apb_regs.u_revision.g_bit[1].u_low/L} {u_apb_regs.u_revision.g_bit[1].u_high/H}
set flop {u_datapath.u_lane_array.partial[1][2][18]$_DFF_P_}
set spare spare_gate_r03_c04_buf2
move_pin $spare/A $flop/D
new_net $spare/Y eco_far_d
move_pin $flop/D $spare/Y
