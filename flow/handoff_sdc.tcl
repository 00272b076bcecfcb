source flow/settings/common.tcl
source flow/settings/cts.tcl

set mode $::env(VIEW_MODE)
set handoff $build/handoff

define_corners slow typical fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $slow_libs { read_liberty -corner typical [string map {_SS_ _TT_} $lib] }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $handoff/$design.odb
set_thread_count $threads

# CONSTRAINTS
# The port budgets name the register nearest the mean clock arrival at every corner, so the
# extracted wires are read before the constraints, as sign-off reads them. Without drivers, as
# in the timing views.
read_spef $handoff/$design.spef
set ::clock_tree_built 1
set timing_view 1
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
write_sdc $handoff/${design}_$mode.sdc
