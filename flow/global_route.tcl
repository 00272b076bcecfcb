source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/spares.tcl

define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build/7_cts.odb
read_modes
source $platform/setRC.tcl
set_dont_use $barred_cells
unset_dont_use $hold_cells
unset_dont_use $gate_sizes
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $trunk_layers
puts "trunk nets kept on $trunk_layers: [keep_trunks_on_layers]"

pad_rule_cells

# TRACKS
# Global routing takes its capacity from the tracks, so it can only use what the floorplan
# made. A track on a reserved place would open that place to wiring.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {layer_name direction} {M6 y M7 x} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set coordinates [expr {$direction eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set pitch [expr {int(round(0.064 * $dbu))}]
  set first [expr {int(round(0.016 * $dbu))}]
  set used {0 0 0 0}
  foreach coordinate $coordinates {
    set slot [expr {(($coordinate - $first) / $pitch) % $reserved_period}]
    lset used $slot [expr {[lindex $used $slot] + 1}]
  }
  puts "$layer_name tracks by place in each group of $reserved_period: $used"
  if {[lindex $used [expr {$reserved_period - 1}]] != 0} {
    error "$layer_name has tracks on its reserved places"
  }
}

# ROUTE
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set reports $build/reports
file mkdir $reports
global_route -allow_congestion -congestion_report_file $reports/groute_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $reports/groute_before_repair.txt
report_tns -max >> $reports/groute_before_repair.txt
report_worst_slack -min >> $reports/groute_before_repair.txt
report_tns -min >> $reports/groute_before_repair.txt

# REPAIR
global_route -start_incremental
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup -setup_margin $route_setup_margin
report_port_hold "before the hold repair" $route_hold_margin
repair_hold $route_hold_margin [concat $hold_cells $gate_sizes]
report_port_hold "after the hold repair" $route_hold_margin
repair_design -slew_margin $repair_margin -cap_margin $repair_margin

# The trees of the case-analysis ports once more with their constant lifted, on the global
# route's wires (see the tree step): on the 1.3 layout three of their nets still left 440 ps.
unset_case_analysis [get_ports $case_ports]
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
foreach port $case_ports { set_case_analysis 0 [get_ports $port] }
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/groute_congestion.rpt
check_placement

check_spares $build/reports/place_spares.txt
write_db $build/8_groute.odb
write_def $build/groute.def

# REPORTS
estimate_parasitics -global_routing
report_insertion clk {slow fast} $reports/groute_insertion.txt
report_clock_skew > $reports/groute_skew.txt
report_worst_slack -max > $reports/groute_slack.txt
report_tns -max >> $reports/groute_slack.txt
report_worst_slack -min >> $reports/groute_slack.txt
report_tns -min >> $reports/groute_slack.txt
report_scenes $reports/groute_scenes.txt
report_checks -path_delay max -group_path_count 10 -format end > $reports/groute_endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end >> $reports/groute_endpoints.txt
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 > $reports/groute_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.txt
report_design_area > $reports/groute_area.txt
report_wire_length -summary -global_route > $reports/groute_wire_length.txt
