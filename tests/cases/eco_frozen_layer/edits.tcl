move_loads {u_apb_regs.u_revision.g_bit[0].u_high/H} {u_apb_regs.u_revision.g_bit[0].u_low/L}
move_loads {u_apb_regs.u_revision.g_bit[1].u_low/L} {u_apb_regs.u_revision.g_bit[1].u_high/H}

# M1 ON THE LOW TIE OF BIT 0
# The tie's output pin L is stretched 25 nm up its right-hand strip, as special wiring of the
# net that it now drives, so that the router's rule check and extraction still accept it.
set tie [eco_inst {u_apb_regs.u_revision.g_bit[0].u_low}]
lassign [$tie getLocation] x y
set strip [odb::dbSWire_create [eco_net_of {u_apb_regs.u_revision.g_bit[0].u_low/L}] ROUTED]
odb::dbSBox_create $strip [[[ord::get_db] getTech] findLayer M1] \
  [expr {$x + 126}] [expr {$y + 180}] [expr {$x + 144}] [expr {$y + 225}] STRIPE
