source flow/settings/common.tcl
source flow/settings/place.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $build/5_stitch.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $barred_cells
set_thread_count $threads
set_routing_layers -signal M2-M7 -clock M4-M7

pad_rule_cells

# Every port that switches gets its own buffer. The scan controls are held by case analysis,
# so their nets are buffered by repair_design below.
buffer_ports -inputs -outputs

# TIMING-DRIVEN PLACEMENT
# It starts from the first placement, which the scan chains follow, with ideal clocks.
global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement
repair_design -case_ports -slew_margin $repair_margin -cap_margin $repair_margin
detailed_placement

# Buffers that repair puts over macros or channels move far when legalized, so the nets
# that they leave too slow are repaired once more in place.
estimate_parasitics -placement
repair_design -case_ports -slew_margin $repair_margin -cap_margin $repair_margin
detailed_placement
check_placement

write_db $build/6_place.odb
write_def $build/placed.def

# REPORTS
set reports $build/reports
estimate_parasitics -placement
report_design_area > $reports/place_area.txt
report_worst_slack -max > $reports/place_slack.txt
report_tns >> $reports/place_slack.txt
report_checks -path_delay max -group_path_count 10 -format end > $reports/place_endpoints.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# CONGESTION
# The read merge must leave the band routable; a global route shows where it is not.
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-M7 0.3
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
