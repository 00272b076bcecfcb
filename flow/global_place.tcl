source flow/settings/common.tcl
source flow/settings/place.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $build/3_scan.odb
read_sdc $func_sdc
source $platform/setRC.tcl
# The design stays LVT up to the threshold-voltage swap.
set_dont_use [concat $barred_cells $rvt_cells]
set_thread_count $threads

puts "padded masters: [pad_rule_cells]"

# A first placement by wire length alone gives the locations that the scan chains follow.
global_placement -density $place_density

write_db $build/4_global.odb
