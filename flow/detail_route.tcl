source flow/settings/common.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/spares.tcl

define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build/8_groute.odb
read_modes
source $platform/setRC.tcl
set_thread_count $threads
set_routing_layers -signal $signal_layers -clock $trunk_layers
keep_trunks_on_layers

# ROUTE
set reports $build/reports
file mkdir $reports
lassign [split $signal_layers -] bottom_layer top_layer
proc route_and_extract {} {
  global bottom_layer top_layer detail_time_limit reports
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $detail_time_limit -output_drc $reports/route_drc.rpt -verbose 1
  extract_and_read
}
proc extract_and_read {} {
  global extraction_rules build
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build/9_route.spef
  foreach scene [get_scenes] {
    read_spef -corner [get_name $scene] $build/9_route.spef
  }
}
route_and_extract
report_worst_slack -max > $reports/route_before_eco.txt
report_tns -max >> $reports/route_before_eco.txt
report_worst_slack -min >> $reports/route_before_eco.txt
report_tns -min >> $reports/route_before_eco.txt

# MACRO CLOCKS
set_dont_use $barred_cells
unset_dont_use $hold_cells
pad_rule_cells
global_route -start_incremental
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set earliest_register ""
foreach pin [all_registers -clock clk -clock_pins] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
  set arrival [clock_arrival clk $pin slow]
  if {$arrival ne "" && ($earliest_register eq "" || $arrival < $earliest_register)} {
    set earliest_register $arrival
  }
}
puts "earliest register clock pin at SS: $earliest_register ps"
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins [$inst getName]/clk]
  set arrival [clock_arrival clk $pin slow]
  if {$arrival eq "" || $arrival >= $earliest_register} continue
  set driver [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set cell [[$driver getMaster] getName]
  if {![string match BUF* $cell]} { set cell $macro_clock_buffer }
  set copies [expr {min($macro_copy_limit, round(($earliest_register + $macro_copy_aim - $arrival) / $macro_copy_delay))}]
  if {!$copies} continue
  set buffers {}
  for {set copy 0} {$copy < $copies} {incr copy} {
    lappend buffers [get_full_name [insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name macro_clock_buffer_$index -net_name macro_clock_net_$index]]
    incr index
  }
  puts "[$inst getName]: clock at [format %.1f $arrival] ps, buffered by [join $buffers {, }]"
}
foreach net [macro_clock_nets] {
  assign_ndr -ndr $macro_clock_rule -net [$net getName]
}
foreach net [trunk_nets] {
  assign_ndr -ndr $trunk_rule -net [$net getName]
}
keep_trunks_on_layers
detailed_placement
global_route -end_incremental
route_and_extract

# SETUP ECO
# Repair after global routing can leave a few paths short once the wires are extracted; on the
# 1.3 layouts these were input budgets into the always-on branch's clock gates, whose clock pins
# sit high in that branch. One round of setup repair on the routed design takes them back.
set setup_slack [sta::worst_slack_cmd max]
puts "worst setup slack after routing: [format %.2f [expr {$setup_slack * 1e12}]] ps"
if {$setup_slack * 1e12 < $eco_setup_margin} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin
  detailed_placement
  global_route -end_incremental
  route_and_extract
  puts "setup ECO: worst setup slack [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
}

# HOLD ECO
# The late macro clocks at FF leave some write-data pins short of their 50 ps of hold once the
# wires are extracted. Delay cells go in and only the nets that they touch are routed again,
# for a second round where the routing of the first leaves an endpoint inside the margin.
tighten_macro_hold
report_port_hold "before the hold ECO" $eco_hold_margin
for {set round 1} {$round <= $hold_rounds} {incr round} {
  global_route -start_incremental
  repair_hold $eco_hold_margin $hold_cells
  repair_design -slew_margin $repair_margin -cap_margin $repair_margin
  detailed_placement
  global_route -end_incremental
  route_and_extract
  set hold_slack [sta::worst_slack_cmd min]
  puts "hold ECO round $round: worst hold slack [format %.2f [expr {$hold_slack * 1e12}]] ps"
  if {$hold_slack * 1e12 >= $eco_hold_margin} break
}
report_port_hold "after the hold ECO" $eco_hold_margin

# SLEW ECO
set violators [slew_violators]
puts "slew violations after the hold ECO: [llength $violators]"
if {[llength $violators]} {
  global_route -start_incremental
  set index 0
  foreach pin $violators {
    set net [get_nets -of_objects [get_pins $pin]]
    # The driver is mostly a hold cell, which stays as placed but may take a buffer behind it.
    set driver [[[sta::sta_to_db_net $net] getFirstOutput] getInst]
    set held [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    insert_buffer -buffer_cell $slew_buffer -net [get_full_name $net] -buffer_name slew_eco_$index -net_name slew_eco_net_$index
    $driver setDoNotTouch $held
    incr index
  }
  detailed_placement
  global_route -end_incremental
  route_and_extract
}

# TRUNK REPAIR
for {set round 1} {$round <= $trunk_repair_rounds} {incr round} {
  set strays [stray_trunk_nets]
  puts "trunk nets off their layers or rule away from pins: [llength $strays] [lmap net $strays { $net getName }]"
  if {![llength $strays]} break
  global_route -start_incremental
  foreach net $strays {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  route_and_extract
}

# A trunk that is routed the same way again keeps its step. Its driver is shifted along the row
# and both of its nets are routed anew, which the legalizer and the router settle differently.
set dbu [$block getDbUnitsPerMicron]
foreach offset $trunk_shifts {
  set strays [stray_trunk_nets]
  if {![llength $strays]} break
  global_route -start_incremental
  foreach net $strays {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    $driver setLocation [expr {$x + round($offset * $dbu)}] $y
    puts "trunk [$net getName]: driver [$driver getName] shifted by $offset um"
    foreach term [$driver getITerms] {
      set wired [$term getNet]
      if {$wired ne "NULL" && ![$wired isSpecial] && [$wired getWire] ne "NULL"} { odb::dbWire_destroy [$wired getWire] }
    }
  }
  detailed_placement
  global_route -end_incremental
  route_and_extract
}
set strays [stray_trunk_nets]
if {[llength $strays]} {
  puts "trunk nets still off their layers or rule: [lmap net $strays { $net getName }]"
}

# ANTENNAS
# The technology LEF holds no antenna rules, so this is expected to count nothing.
set antennas [check_antennas -report_file $reports/route_antennas.txt]
puts "antenna violations: $antennas"

check_spares $build/reports/place_spares.txt
write_db $build/9_route.odb

# REPORTS
report_wire_length -summary -detailed_route > $reports/route_wire_length.txt
report_insertion clk {slow fast} $reports/route_insertion.txt
report_clock_skew > $reports/route_skew.txt
report_worst_slack -max > $reports/route_slack.txt
report_tns -max >> $reports/route_slack.txt
report_worst_slack -min >> $reports/route_slack.txt
report_tns -min >> $reports/route_slack.txt
report_scenes $reports/route_scenes.txt
report_checks -path_delay max -group_path_count 10 -format end > $reports/route_endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end >> $reports/route_endpoints.txt
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 > $reports/route_paths.txt
report_checks -path_delay min -fields {fanout capacitance slew} -digits 1 >> $reports/route_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.txt
