move_loads {u_apb_regs.u_revision.g_bit[0].u_high/H} {u_apb_regs.u_revision.g_bit[0].u_low/L}
move_loads {u_apb_regs.u_revision.g_bit[1].u_low/L} {u_apb_regs.u_revision.g_bit[1].u_high/H}

# LOW TIE OF BIT 0 ONE SITE EAST
# The tie is FIRM, so its status is lifted for the move.
set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
set tie [eco_inst {u_apb_regs.u_revision.g_bit[0].u_low}]
set status [$tie getPlacementStatus]
$tie setPlacementStatus PLACED
lassign [$tie getLocation] x y
$tie setLocation [expr {$x + $site_width}] $y
$tie setPlacementStatus $status
