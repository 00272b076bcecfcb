source flow/settings/common.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl

define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build/8_groute.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $trunk_layers

# ROUTE
set reports $build/reports
file mkdir $reports
lassign [split $signal_layers -] bottom_layer top_layer
proc route_and_extract {} {
  global bottom_layer top_layer detail_time_limit reports extraction_rules build
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $detail_time_limit -output_drc $reports/route_drc.rpt -verbose 1
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build/9_route.spef
  read_spef -corner slow $build/9_route.spef
  read_spef -corner fast $build/9_route.spef
}
route_and_extract
report_worst_slack -max > $reports/route_before_eco.txt
report_tns -max >> $reports/route_before_eco.txt
report_worst_slack -min >> $reports/route_before_eco.txt
report_tns -min >> $reports/route_before_eco.txt

# HOLD ECO
# The late macro clocks at FF leave a few write-data pins short of their 50 ps of hold once the
# wires are extracted. Delay cells go in and only the nets that they touch are routed again.
set_dont_use $barred_cells
unset_dont_use $hold_cells
pad_rule_cells
global_route -start_incremental
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental
route_and_extract

# SLEW ECO
set violators [slew_violators]
puts "slew violations after the hold ECO: [llength $violators]"
if {[llength $violators]} {
  global_route -start_incremental
  set index 0
  foreach pin $violators {
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    insert_buffer -buffer_cell $slew_buffer -net $net -buffer_name slew_eco_$index -net_name slew_eco_net_$index
    incr index
  }
  detailed_placement
  global_route -end_incremental
  route_and_extract
}

# ANTENNAS
# The technology LEF holds no antenna rules, so this is expected to count nothing.
set antennas [check_antennas -report_file $reports/route_antennas.txt]
puts "antenna violations: $antennas"

write_db $build/9_route.odb

# REPORTS
report_wire_length -summary -detailed_route > $reports/route_wire_length.txt
report_insertion clk {slow fast} $reports/route_insertion.txt
report_clock_skew > $reports/route_skew.txt
report_worst_slack -max > $reports/route_slack.txt
report_tns -max >> $reports/route_slack.txt
report_worst_slack -min >> $reports/route_slack.txt
report_tns -min >> $reports/route_slack.txt
report_checks -path_delay max -group_path_count 10 -format end > $reports/route_endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end >> $reports/route_endpoints.txt
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 > $reports/route_paths.txt
report_checks -path_delay min -fields {fanout capacitance slew} -digits 1 >> $reports/route_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.txt
