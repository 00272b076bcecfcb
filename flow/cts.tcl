source flow/settings/common.tcl
source flow/settings/cts.tcl
source flow/settings/scan.tcl
source flow/settings/spares.tcl

define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build/6_vt.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $barred_cells
unset_dont_use $hold_cells
unset_dont_use $gate_sizes
set_thread_count $threads
set_routing_layers -signal M2-M7 -clock $trunk_layers

pad_rule_cells

# TREE
# The platform's clock wire estimate is far above the layers that the tree uses.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Timed, the builder delayed the branches of the swap's near-critical registers on purpose and took
# the core's mean 11 ps later, past what the insertion limit leaves; setup repair follows anyway.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none -no_timing

# ROOT GATE
# The tree builder puts a root buffer between the clk pin and the root gate beside it, which
# delays every sink by some 25 ps and takes the core's insertion past its limit. The pin drives
# the gate and the always-on branch directly instead; both sides lose the same delay.
set block [ord::get_db_block]
set root [$block findInst $root_gate]
set root_drivers {}
foreach term [[[$root findITerm CLK] getNet] getITerms] {
  set inst [$term getInst]
  if {[$term isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} { lappend root_drivers [$inst getName] }
}
if {[llength $root_drivers] > 1} { error "root gate driven through [llength $root_drivers] buffers: $root_drivers" }
if {[llength $root_drivers]} {
  remove_buffers {*}$root_drivers
  puts "root buffer $root_drivers removed"
}

# The builder also puts one or two BUFx24 in a row behind the gate, each a stage before the wire
# down the corridor. A larger gate drives that wire itself and takes 12 to 50 ps off every core
# sink for each.
replace_cell $root_gate $root_gate_cell
while 1 {
  set gate_loads [net_input_insts [[$root findITerm GCLK] getNet]]
  if {[llength $gate_loads] != 1 || ![string match BUF* [[[lindex $gate_loads 0] getMaster] getName]]} break
  set name [[lindex $gate_loads 0] getName]
  remove_buffers $name
  puts "buffer $name behind the root gate removed"
}
detailed_placement

# ALWAYS-ON BRANCH
# Balanced against the core, the builder's always-on branch is 57 large buffers that toggle
# through every idle cycle. It is built again from small buffers below a BUFx4 at the pin.
lassign [always_on_branch] branch_buffers branch_loads
remove_buffers {*}[lmap inst $branch_buffers { $inst getName }]
lassign [always_on_branch] branch_buffers branch_loads
if {[llength $branch_buffers]} { error "always-on branch keeps [llength $branch_buffers] buffers" }
set load_pins [lmap term $branch_loads { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
set always_on_root [insert_buffer -buffer_cell $always_on_root_buffer -load_pins $load_pins -location [clock_pin_spot] \
  -buffer_name always_on_root -net_name always_on_clk]
set always_on_net [[$always_on_root findITerm Y] getNet]
detailed_placement
clock_tree_synthesis -clk_nets [$always_on_net getName] -buf_list $always_on_buffers -root_buf $always_on_root_buffer \
  -max_skew $always_on_max_skew -max_slew $clock_max_slew -apply_ndr none -no_timing
detailed_placement

# Small buffers on heavy loads slow down about 2.1 times from FF to SS, the core's path about 1.65
# times, so a branch padded with cells alone meets the core at one corner only. The top buffer,
# which drives the level-one buffers over some 35 fF, is upsized, and the delay that it gave up
# comes back mostly as trunk wire, whose delay is the same at both corners.
set top [lindex [net_input_insts $always_on_net] 0]
replace_cell [$top getName] $always_on_top_buffer
set always_on_pins [clock_pins_below $always_on_net]
set core_pins [clock_pins_below [[$root findITerm GCLK] getNet]]
estimate_parasitics -placement
set core_means [lmap scene {slow fast} { mean_arrival $core_pins $scene }]
puts [format "always-on branch: %d buffers, %d sinks at %.1f ps against the core's %d at %.1f ps at SS" \
  [llength [lindex [always_on_branch] 0]] [llength $always_on_pins] [mean_arrival $always_on_pins slow] \
  [llength $core_pins] [lindex $core_means 0]]

# TRACKING
# The top buffer steps away from the pin, which lengthens the trunk above it, and delay cells at
# the pin add delay that grows more from FF to SS than the core's. For each number of cells,
# fewest first, the top buffer steps down until the gaps to the core at SS and FF add up to zero
# or more, or until the rows below end; of that step and the one before, the one whose larger gap
# is smaller is kept.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
lassign [$top getLocation] top_x top_y
set chain {}
set tried {}
while {1} {
  set last_y ""
  for {set shift 0.0} {$shift <= $always_on_top_reach} {set shift [expr {$shift + $always_on_top_step}]} {
    $top setLocation $top_x [expr {round($top_y - $shift * $dbu)}]
    detailed_placement
    set y [lindex [$top getLocation] 1]
    if {$last_y ne "" && $y >= $last_y} break
    set last_y $y
    estimate_parasitics -placement
    set gaps [lmap scene {slow fast} core $core_means { expr {[mean_arrival $always_on_pins $scene] - $core} }]
    lappend tried [list [llength $chain] $shift {*}$gaps]
    puts [format "always-on branch: %d delay cells, top buffer %.1f um down, %+.1f ps at SS and %+.1f ps at FF" \
      [llength $chain] [expr {($top_y - $y) / double($dbu)}] {*}$gaps]
    if {[tcl::mathop::+ {*}$gaps] >= 0} break
  }
  if {[tcl::mathop::+ {*}[lrange [lindex $tried end] 2 3]] >= 0} break
  if {[llength $chain] >= $always_on_chain_limit} {
    error "always-on branch still early with $always_on_chain_limit delay cells: [lrange [lindex $tried end] 2 3] ps"
  }
  lappend chain [insert_buffer -buffer_cell $always_on_delay_cell -load_pins [list [$always_on_root getName]/A] \
    -location [clock_pin_spot] -buffer_name always_on_delay -net_name always_on_delay]
}
proc worst_gap {entry} { tcl::mathfunc::max {*}[lmap gap [lrange $entry 2 3] { expr {abs($gap)} }] }
set kept [lindex $tried end]
if {[llength $tried] > 1} {
  set before [lindex $tried end-1]
  if {[worst_gap $before] < [worst_gap $kept]} { set kept $before }
}
lassign $kept cells shift
if {$cells < [llength $chain]} {
  remove_buffers [[lindex $chain end] getName]
  set chain [lrange $chain 0 end-1]
}
$top setLocation $top_x [expr {round($top_y - $shift * $dbu)}]
detailed_placement
estimate_parasitics -placement
set always_on_means [lmap scene {slow fast} { mean_arrival $always_on_pins $scene }]
puts [format "always-on branch kept: %d delay cells, top buffer %.1f um down, sinks at %.1f and %.1f ps against the core's %.1f and %.1f ps at SS and FF" \
  [llength $chain] [expr {($top_y - [lindex [$top getLocation] 1]) / double($dbu)}] {*}$always_on_means {*}$core_means]
foreach scene {slow fast} mean $always_on_means core $core_means {
  if {abs($mean - $core) > $always_on_limit} {
    puts "WARNING: always-on branch at $scene is [format %+.1f [expr {$mean - $core}]] ps from the core's mean"
  }
}

# SCAN CHAINS BY LEAF
# Stitched by location before the tree, 13,145 of 21,904 hops in run N joined flops on different
# leaves, and those took all 17,459 of the scan hops' hold cells; hops within a leaf took none.
# The chains are stitched again here, leaf by leaf: leaves in a serpentine of their centres, and
# each leaf's flops by a nearest-neighbour walk from where the last leaf ended.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stripe [expr {int($scan_stripe * $dbu)}]
set leaves {}
dict for {net members} [flops_by_leaf] {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $members]
  set centre_x [expr {int($sum_x / $count)}]
  set centre_y [expr {int($sum_y / $count)}]
  lappend leaves [concat [serpentine_key $centre_x $centre_y $stripe] [list $members]]
}
set leaves [lsort -integer -index 0 [lsort -integer -index 1 $leaves]]
set flops {}
set last_x 0
set last_y 0
foreach leaf $leaves {
  set left [lindex $leaf 2]
  while {[llength $left]} {
    set best 0
    set best_distance ""
    set index 0
    foreach inst $left {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend flops $inst
    lassign [$inst getLocation] last_x last_y
  }
}
puts "scan flops: [llength $flops] on [llength $leaves] clock nets"
stitch_chains $flops

# TRUNKS
create_ndr -name $trunk_rule -spacing *2
set trunks [trunk_nets]
foreach net $trunks {
  assign_ndr -ndr $trunk_rule -net [$net getName]
}
puts "clock trunk nets: [llength $trunks]"

create_ndr -name $macro_clock_rule -width $macro_clock_width -spacing *2
set macro_nets [macro_clock_nets]
foreach net $macro_nets {
  assign_ndr -ndr $macro_clock_rule -net [$net getName]
}
puts "macro clock nets: [llength $macro_nets]"

# SCAN ENABLE TO THE CLOCK GATES
# The builder moves clock gates to its tree, up to 220 um from where placement put them, and the
# held scan_en repeater that fed a gate's SE pin was sized for a short wire. Case analysis keeps
# that net out of every repair, and on the first 1.3 release build it reached 0.5 ns of slew. Each
# gate moved out of reach gets a buffer beside the repeater, held like the tree, to drive the wire.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_buffers 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  set term [$inst findITerm SE]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
  set source [[$term getNet] getFirstOutput]
  if {$source eq "NULL" || ![[$source getInst] isDoNotTouch]} continue
  if {[string match TIE* [[[$source getInst] getMaster] getName]]} continue
  lassign [[$source getInst] getLocation] x0 y0
  lassign [$inst getLocation] x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) <= $scan_gate_reach * $dbu} continue
  set pin "[string map {\\ {}} [$inst getName]]/SE"
  set buffer [insert_buffer -buffer_cell $scan_gate_buffer -load_pins [list $pin] \
    -location [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]] -buffer_name scan_gate_buffer -net_name scan_gate_net]
  if {[catch {$buffer setDoNotTouch 1}]} { [sta::sta_to_db_inst $buffer] setDoNotTouch 1 }
  incr scan_buffers
}
puts "scan_en buffers for clock gates moved out of reach: $scan_buffers"
detailed_placement

# The repairs see no slew on the trees of the case-analysis ports, which their constant leaves
# out, and on the 1.3 layout the scan_en tree left SE pins at up to 405 ps by the placement
# estimate, against the 320 ps limit that sign-off reads with both modes' values. Repair runs
# once with them free.
unset_case_analysis [get_ports $case_ports]
estimate_parasitics -placement
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
foreach port $case_ports { set_case_analysis 0 [get_ports $port] }
detailed_placement

# PORT BUDGETS
# With the tree built the budgets count from the mean arrival at the registers.
read_modes
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports
report_worst_slack -max > $reports/cts_before_repair.txt
report_tns -max >> $reports/cts_before_repair.txt
report_worst_slack -min >> $reports/cts_before_repair.txt
report_tns -min >> $reports/cts_before_repair.txt

# REPAIR
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup -setup_margin $setup_margin
report_port_hold "before the hold repair" $hold_margin
repair_hold $hold_margin [concat $hold_cells $gate_sizes]
report_port_hold "after the hold repair" $hold_margin

# Hold cells are weak, and those on the shared write-data nets of the macros can break the
# slew limit; repair that and take back any hold lost.
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_hold $hold_margin [concat $hold_cells $gate_sizes]
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
detailed_placement
check_placement

check_spares $build/reports/place_spares.txt
write_db $build/7_cts.odb

# REPORTS
estimate_parasitics -placement
set insertion [report_insertion clk {slow fast} $reports/cts_insertion.txt]
report_clock_skew > $reports/cts_skew.txt
report_clock_latency >> $reports/cts_skew.txt
report_worst_slack -max > $reports/cts_slack.txt
report_tns -max >> $reports/cts_slack.txt
report_worst_slack -min >> $reports/cts_slack.txt
report_tns -min >> $reports/cts_slack.txt
report_scenes $reports/cts_scenes.txt
report_checks -path_delay max -group_path_count 10 -format end > $reports/cts_endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end >> $reports/cts_endpoints.txt
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 > $reports/cts_paths.txt
report_checks -path_delay min -fields {fanout capacitance slew} -digits 1 >> $reports/cts_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_design_area > $reports/cts_area.txt

dict for {corner figures} $insertion {
  lassign $figures latest skew
  if {$latest > $insertion_limit || $skew > $skew_limit} {
    puts "WARNING: clk at $corner has [format %.1f $latest] ps of insertion and [format %.1f $skew] ps of skew"
  }
}
