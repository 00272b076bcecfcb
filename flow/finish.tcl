source flow/settings/common.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/spares.tcl

set final $build/final
file mkdir $final

# TIMING VIEW
# Called once for each corner, on the finished database.
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  set corner_code [dict get {slow SS typical TT fast FF} $corner]
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  foreach lib $slow_libs {
    read_liberty [string map [list _SS_ _${corner_code}_] $lib]
  }
  read_db $build/10_final.odb
  set ::clock_tree_built 1
  set timing_view 1
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  read_spef $final/$design.spef
  write_timing_model -library_name ${design}_$corner $final/${design}_$corner.lib
  exit
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $build/9_route.odb
read_sdc $func_sdc
set_thread_count $threads

# FILL
filler_placement $filler_cells
global_connect
check_placement

check_spares $build/reports/place_spares.txt
write_db $build/10_final.odb

# HAND-OFF
write_def $final/$design.def
write_verilog -remove_cells $filler_cells $final/$design.v
write_abstract_lef $final/$design.lef
extract_parasitics -ext_model_file $extraction_rules
write_spef $final/$design.spef
