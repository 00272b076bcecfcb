source flow/settings/common.tcl

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set corner_code [dict get {slow SS typical TT fast FF} $corner]
set handoff $build/handoff

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner_code}_] $lib]
}
read_db $handoff/$design.odb
set_thread_count $threads

# The view leaves the port drivers out, as the top times its own.
set ::clock_tree_built 1
set timing_view 1
read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
set_propagated_clock [all_clocks]
read_spef $handoff/$design.spef

write_timing_model -library_name ${design}_${mode}_$corner $handoff/${design}_${mode}_$corner.lib
