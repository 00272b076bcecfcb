source flow/settings/common.tcl
source flow/settings/place.tcl
source flow/settings/spares.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $build/5_stitch.odb
read_sdc $func_sdc
source $platform/setRC.tcl
# The design stays LVT up to the threshold-voltage swap.
set_dont_use [concat $barred_cells $rvt_cells]
set_thread_count $threads
set_routing_layers -signal M2-M7 -clock M4-M7

pad_rule_cells

# Every port that switches gets its own buffer. The scan controls are held by case analysis,
# so their nets are buffered by repair_design below.
buffer_ports -inputs -outputs

# SPARE CELLS
# Modules go in fixed on their grid before the timing-driven placement, so that it spreads the
# other cells around them. They are made after the scan stitch and stay off every chain.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [spare_layout] spare_module_cells spare_width
collect_obstacles
set modules [dict create]
foreach point [spare_grid] {
  lassign $point area region row column x y
  set name [spare_module_name $area $row $column]
  set spot [free_spot [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $spare_width \
    [expr {round($spare_shift * $dbu)}]]
  if {$spot eq ""} { error "no room for $name within $spare_shift um of ($x, $y)" }
  lassign $spot x0 row_y orient
  foreach inst [create_spare_module $name $spare_module_cells $x0 $row_y $orient] {
    add_obstacle [$inst getBBox]
  }
  dict incr modules $region
}
global_connect
puts "spare modules: [join [lmap {region count} $modules { string cat $count " " $region }] {, }];\
  [llength $spare_module_cells] cells, [format %.3f [expr {double($spare_width) / $dbu}]] um wide each"

# ROOT CLOCK GATE
# The root gate stands in the top row below the clk pin, so that the pin drives it over a few
# microns and the core's tree starts at the clock entry. The register that drives its enable
# stands beside it, which leaves only wire on the gating check.
set clock_pin [[$block findBTerm clk] getBBox]
set clock_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set clock_y [expr {[$clock_pin yMin]}]
set root_cells [list [$block findInst $root_gate]]
foreach inst [$block getInsts] {
  if {[string match $root_enable [$inst getName]]} { lappend root_cells $inst }
}
if {[llength $root_cells] != 2 || [lindex $root_cells 0] eq "NULL"} {
  error "root gate and its enable register not found: [llength $root_cells] cells"
}
foreach inst $root_cells {
  set width [expr {[[$inst getMaster] getWidth] + 2 * $::row_site}]
  set spot [free_spot $clock_x $clock_y $width [expr {round($root_reach * $dbu)}]]
  if {$spot eq ""} { error "no room for [$inst getName] within $root_reach um of the clk pin" }
  lassign $spot x0 row_y orient
  $inst setOrient $orient
  $inst setLocation [expr {$x0 + $::row_site}] $row_y
  $inst setPlacementStatus FIRM
  dict lappend ::row_obstacles $row_y [list $x0 [expr {$x0 + $width}]]
  puts [format "%s at (%.3f, %.3f)" [$inst getName] [expr {($x0 + $::row_site) / double($dbu)}] [expr {$row_y / double($dbu)}]]
}

# TIMING-DRIVEN PLACEMENT
# It starts from the first placement, which the scan chains follow, with ideal clocks.
# PLACE_SEED draws the placement anew, for the spread of a result over draws; unset, the draw is
# the committed one.
set seed_options {}
if {[info exists ::env(PLACE_SEED)] && $::env(PLACE_SEED) ne ""} { set seed_options [list -random_seed $::env(PLACE_SEED)] }
global_placement -timing_driven -skip_initial_place -density $place_density {*}$seed_options

# REVISION FIELD
# Each pair stands side by side in one row, high tie to the west, at the free place nearest the
# read-path cell that the wired tie drives. The ties and their nets were marked dont_touch at
# the floorplan.
set pair_reach [expr {round($revision_reach * $dbu)}]
dict for {bit pair} [revision_pairs] {
  set high [dict get $pair high]
  set low [dict get $pair low]
  set read ""
  foreach inst [list $high $low] {
    set loads [net_loads [[tie_output $inst] getNet]]
    if {[llength $loads]} { lappend read [list $inst [lindex $loads 0]] }
  }
  if {[llength $read] != 1} { error "revision bit $bit has [llength $read] wired ties, expected 1" }
  lassign [lindex $read 0] wired load
  set box [[$load getInst] getBBox]
  set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
  set spot [free_spot [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    $width $pair_reach]
  if {$spot eq ""} { error "no room for revision bit $bit near [[$load getInst] getName]" }
  lassign $spot x0 row_y orient
  foreach inst [list $high $low] {
    $inst setOrient $orient
    $inst setLocation $x0 $row_y
    $inst setPlacementStatus FIRM
    add_obstacle [$inst getBBox]
    incr x0 [[$inst getMaster] getWidth]
  }
  puts [format "revision bit %d: %s read by %s, pair at (%.3f, %.3f)" $bit [$wired getName] \
    [[$load getInst] getName] [expr {[[$high getBBox] xMin] / double($dbu)}] [expr {$row_y / double($dbu)}]]
}
estimate_parasitics -placement
repair_design -case_ports -slew_margin $repair_margin -cap_margin $repair_margin
detailed_placement

# Buffers that repair puts over macros or channels move far when legalized, so the nets
# that they leave too slow are repaired once more in place.
estimate_parasitics -placement
repair_design -case_ports -slew_margin $repair_margin -cap_margin $repair_margin
detailed_placement
check_placement

# CASE-ANALYSIS TREES
# The trees of ports held constant in both modes are never timed again, so a later repair can
# size one of their buffers down to make room for hold cells and leave it too weak for its loads.
# Their repeaters are kept as this stage sized them.
set held 0
foreach port $case_ports {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getIoType] ne "INPUT"} continue
      set inst [$term getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      $inst setDoNotTouch 1
      incr held
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
}
puts "repeaters held on the trees of $case_ports: $held"

write_db $build/6_place.odb

set reports $build/reports
set handle [open $reports/place_spares.txt w]
puts $handle [join [spare_census] \n]
close $handle

# REPORTS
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
