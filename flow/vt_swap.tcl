source flow/settings/common.tcl
source flow/settings/place.tcl
source flow/settings/vt.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $build/6_place.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $barred_cells
set_thread_count $threads
set_routing_layers -signal M2-M7 -clock M4-M7
pad_rule_cells
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]
set db [ord::get_db]

# RATIOS
# Each cell type's RVT delay over its LVT delay at SS, the largest over its arcs at the middle of
# each table, and the growth of its setup time.
set lvt_files [lsearch -all -inline $slow_libs *_LVT_SS_*]
set rvt_files [lsearch -all -inline $slow_libs *_RVT_SS_*]
exec python3 scripts/vt_ratios.py --lvt {*}$lvt_files --rvt {*}$rvt_files --output $reports/vt_ratios.txt
set ratio [dict create]
set setup_growth [dict create]
set handle [open $reports/vt_ratios.txt]
foreach line [split [read $handle] "\n"] {
  if {[string match #* $line] || $line eq ""} continue
  lassign $line base value setup
  dict set ratio $base $value
  dict set setup_growth $base $setup
}
close $handle
puts "delay ratios of [dict size $ratio] cell types"

# CLOCK NETWORK
# Everything from the clock pins to the clock pins of registers, gates and macros stays LVT.
proc sequential {master} {
  expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [$master getName]]}
}
set clock_cells [dict create]
set nets {}
foreach port {clk pclk} { lappend nets [[$block findBTerm $port] getNet] }
set seen [dict create]
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[sequential [$inst getMaster]] && ![string match ICG* [[$inst getMaster] getName]]} continue
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
  }
}
puts "clock network cells: [dict size $clock_cells]"

# CANDIDATES
# Timer names carry no escapes; the database's do.
proc timer_name {name} { string map {\\[ [ \\] ] \\/ /} $name }
set candidates [dict create]
set kept_by [dict create dont_touch 0 clock 0 master 0 twin 0]
set standard_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base]} continue
  incr standard_cells
  set fixed 0
  foreach pattern $vt_fixed_masters {
    if {[string match $pattern $name]} { set fixed 1 }
  }
  if {$fixed} {
    dict incr kept_by master
  } elseif {[$inst isDoNotTouch]} {
    dict incr kept_by dont_touch
  } elseif {[dict exists $clock_cells [$inst getName]]} {
    dict incr kept_by clock
  } elseif {![dict exists $ratio $base] || [$db findMaster ${base}_ASAP7_75t_R] eq "NULL"} {
    dict incr kept_by twin
  } else {
    dict set candidates [timer_name [$inst getName]] [list $inst $base]
  }
}
puts "standard cells $standard_cells, candidates [dict size $candidates], kept LVT: $kept_by"

# PATHS
proc endpoint_paths {slack_max} {
  find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -slack_max $slack_max
}

proc slack_histogram {label slacks} {
  set bins [dict create]
  foreach slack $slacks {
    set bin [expr {$slack < -50 ? -50 : ($slack >= 400 ? 400 : int(floor($slack / 50.0)) * 50)}]
    dict incr bins $bin
  }
  set line "$label endpoints by setup slack (ps):"
  foreach bin {-50 0 50 100 150 200 250 300 350 400} {
    set count [expr {[dict exists $bins $bin] ? [dict get $bins $bin] : 0}]
    set title [expr {$bin == -50 ? "<0" : ($bin == 400 ? ">=400" : "$bin-[expr {$bin + 50}]")}]
    append line " $title $count;"
  }
  return [string trimright $line ";"]
}

proc cell_leakage {} {
  with_output_to_variable text { report_power }
  foreach line [split $text "\n"] {
    if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} { return $leakage }
  }
  error "report_power gave no Total line"
}

proc flavour_share {} {
  set counts {L 0 R 0}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> vt]} { dict incr counts $vt }
  }
  return $counts
}

set summary {}
set before [dict create]
set before_slacks {}
foreach path_end [endpoint_paths $vt_screen] {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  if {![dict exists $before $endpoint] || $slack < [dict get $before $endpoint]} { dict set before $endpoint $slack }
}
set before_slacks [dict values $before]
set worst_before [tcl::mathfunc::min {*}$before_slacks]
set leakage_before [cell_leakage]
lappend summary [format "before the swap: worst setup slack %.1f ps, %d endpoints below %d ps, cell and macro leakage %.4f mW at SS" \
  $worst_before [llength $before_slacks] $vt_screen [expr {$leakage_before * 1e3}]]
lappend summary [slack_histogram "before the swap:" $before_slacks]

# RULE
# Cells move one at a time, those with the most slack first, each timed again at once. A cell is
# tried only if its slack, less its type's growth (ratio - 1 times its own delay, and for a flop
# the growth of its setup time against the slack at its data pin), keeps the margin, and it stays
# RVT only if the slack through it, timed after the move, still does.
proc timer_pins {inst} {
  set name [timer_name [$inst getName]]
  set inputs {}
  set outputs {}
  foreach term [$inst getITerms] {
    if {[$term getNet] eq "NULL"} continue
    set pin [get_pins -quiet $name/[[$term getMTerm] getName]]
    if {$pin eq ""} continue
    if {[$term isOutputSignal]} { lappend outputs $pin } elseif {[$term isInputSignal]} { lappend inputs $pin }
  }
  list $inputs $outputs
}

proc pin_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc pin_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max]
    if {[string is double -strict $arrival] && $arrival > $latest} { set latest $arrival }
  }
  return $latest
}

set order {}
dict for {name entry} $candidates {
  lassign $entry inst base
  lassign [timer_pins $inst] inputs outputs
  if {![llength $outputs]} continue
  lappend order [list $name [pin_slack $outputs]]
}
set order [lsort -real -decreasing -index 1 $order]

set swapped [dict create]
set keep [dict create]
set screened 0
set refused 0
foreach item $order {
  set name [lindex $item 0]
  lassign [dict get $candidates $name] inst base
  lassign [timer_pins $inst] inputs outputs
  set data [lsearch -all -inline -regexp $inputs {/D$}]
  set flop [sequential [$inst getMaster]]
  set slack [pin_slack $outputs]
  set delay [expr {$flop ? [pin_arrival $outputs] : max(0.0, [pin_arrival $outputs] - [pin_arrival $inputs])}]
  set growth [expr {([dict get $ratio $base] - 1.0) * $delay}]
  set setup_slack [expr {$flop ? [pin_slack $data] - [dict get $setup_growth $base] : 1e9}]
  if {$slack - $growth < $vt_margin || $setup_slack < $vt_margin} {
    incr screened
    dict set keep $name 1
    continue
  }
  $inst swapMaster [$db findMaster ${base}_ASAP7_75t_R]
  if {[pin_slack $outputs] < $vt_margin || ($flop && [pin_slack $data] < $vt_margin)} {
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_L]
    incr refused
    dict set keep $name 1
    continue
  }
  dict set swapped $name 1
}
lappend summary "rule: [dict size $swapped] cells moved to RVT, $screened kept LVT by their type's growth, $refused by the timing after the move"

# Back to the LVT twin of whatever size repair has given the cell since.
proc restore {name} {
  if {![dict exists $::swapped $name]} { return 0 }
  set inst [lindex [dict get $::candidates $name] 0]
  dict unset ::swapped $name
  dict set ::keep $name 1
  if {![regexp {^(.*)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} { return 0 }
  $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
  return 1
}

# For a path with no swapped cell of its own: the cells that drive the other inputs of its cells,
# whose slower slews the timer merges into the path's pins, and at further levels their drivers.
proc side_cells {path_end depth} {
  set found [dict create]
  set frontier {}
  foreach point [get_property $path_end points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell ne ""} { lappend frontier $cell }
  }
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach cell $frontier {
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
          set neighbour [get_cells -quiet -of_objects $driver]
          if {$neighbour eq ""} continue
          set name [get_full_name $neighbour]
          if {[dict exists $found $name]} continue
          dict set found $name 1
          lappend next $neighbour
        }
      }
    }
    set frontier $next
  }
  dict keys $found
}

# TIMING AFTER THE SWAP
# An endpoint must keep the smaller of its old slack and the margin, less a tolerance for the
# slews that the timer merges from cells off the path, and one that met timing must still meet it.
# Where no swapped cell lies near a short path, the slew repair's LVT buffers made it so; the
# path is accepted if it lies within the tolerance of its old slack or of zero (placement draw 3:
# -0.4 ps, from +0.6), and the tree step's setup repair takes it further.
proc short_paths {} {
  set short {}
  foreach path_end [endpoint_paths $::vt_margin] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set old [expr {[dict exists $::before $endpoint] ? [dict get $::before $endpoint] : $::vt_screen}]
    set floor [expr {min($::vt_margin, $old) - $::vt_tolerance}]
    if {$old >= 0} { set floor [expr {max($floor, 0.0)}] }
    set slack [get_property $path_end slack]
    set hard [expr {$slack < ($old < 0 ? $old : 0.0) - $::vt_tolerance}]
    if {$slack < $floor} { lappend short [list $path_end [expr {$floor - $slack}] $hard] }
  }
  return $short
}

# Swapped cells of a short path go back to LVT, those with the largest growth first, until
# their growth covers the shortfall; the next round times the path again.
proc restore_path {path_end shortfall} {
  set growths {}
  set previous ""
  set previous_arrival 0.0
  foreach point [get_property $path_end points] {
    set pin [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    set slash [string last / $pin]
    set inst [expr {$slash < 0 ? "" : [string range $pin 0 [expr {$slash - 1}]]}]
    if {$inst ne "" && $inst eq $previous && [dict exists $::swapped $inst]} {
      set base [lindex [dict get $::candidates $inst] 1]
      set ratio [dict get $::ratio $base]
      lappend growths [list $inst [expr {($arrival - $previous_arrival) * (1.0 - 1.0 / $ratio)}]]
    }
    set previous $inst
    set previous_arrival $arrival
  }
  if {$inst ne "" && [dict exists $::swapped $inst]} {
    lappend growths [list $inst [dict get $::setup_growth [lindex [dict get $::candidates $inst] 1]]]
  }
  set covered 0.0
  set count 0
  foreach item [lsort -real -decreasing -index 1 $growths] {
    if {$covered >= $shortfall} break
    lassign $item inst growth
    incr count [restore $inst]
    set covered [expr {$covered + $growth}]
  }
  return $count
}

# A path left inside the margin with no swapped cell near it (a buffer of the repair on it) is
# accepted while it meets timing, or keeps its old slack where it failed before.
proc restore_short {label} {
  for {set round 1} {$round <= $::vt_rounds} {incr round} {
    set short [short_paths]
    set restored 0
    set accepted 0
    set lowest 1e9
    set failing {}
    foreach item $short {
      lassign $item path_end shortfall hard
      set count [restore_path $path_end [expr {$shortfall + 0.5}]]
      for {set depth 1} {!$count && $depth <= 3} {incr depth} {
        foreach name [side_cells $path_end $depth] { incr count [restore $name] }
      }
      incr restored $count
      if {!$count && !$hard} {
        incr accepted
        set lowest [expr {min($lowest, [get_property $path_end slack])}]
      }
      if {!$count && $hard} { lappend failing $path_end }
    }
    puts "$label round $round: [llength $short] endpoints short, $restored cells back on LVT"
    if {!$restored} {
      foreach path_end [lrange $failing 0 4] {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        puts "short: $endpoint slack [get_property $path_end slack] before [expr {[dict exists $::before $endpoint] ? [dict get $::before $endpoint] : "none"}]"
      }
      if {[llength $failing]} { error "$label: [llength $failing] endpoints fail with no swapped cell near their paths" }
      set worst [expr {$accepted ? [format ", worst %.1f ps" $lowest] : ""}]
      return "$label: [expr {$round - 1}] rounds; $accepted endpoints inside the margin with no swapped cell near them$worst"
    }
  }
  error "$label: endpoints still short after $::vt_rounds rounds"
}

# Every candidate cell on a path, swapped or not.
proc path_cells_all {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_full_name [get_property $point pin]]
    set slash [string last / $pin]
    if {$slash < 0} continue
    set inst [string range $pin 0 [expr {$slash - 1}]]
    if {[dict exists $::candidates $inst]} { lappend cells $inst }
  }
  list [lsort -unique $cells]
}

lappend summary [restore_short "timing after the swap"]

# SLEW AND LOAD
# Nets whose slew passes the share of the limit get their RVT driver back on LVT, then repair
# keeps both checks inside the same share.
set_max_transition [expr {$vt_slew_limit * $vt_revert_share}] [current_design]
with_output_to_variable text { report_check_types -max_slew -violators }
set restored 0
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net eq ""} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set full [get_full_name $driver]
    incr restored [restore [string range $full 0 [expr {[string last / $full] - 1}]]]
  }
}
set_max_transition $vt_slew_limit [current_design]
lappend summary "slew above [expr {int($vt_revert_share * 100)}]% of $vt_slew_limit ps: $restored drivers back on LVT"
puts [lindex $summary end]
set margin_pct [expr {int(round((1.0 - $vt_limit_share) * 100))}]
# Repair adds and sizes with LVT cells only, as before the swap.
set_dont_use $rvt_cells
repair_design -slew_margin $margin_pct -cap_margin $margin_pct
unset_dont_use $rvt_cells
set_dont_use $barred_cells
detailed_placement
check_placement
estimate_parasitics -placement
lappend summary [restore_short "timing after the repair"]

# REPORTS
set after [dict create]
foreach path_end [endpoint_paths $vt_screen] {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  if {![dict exists $after $endpoint] || $slack < [dict get $after $endpoint]} { dict set after $endpoint $slack }
}
set after_slacks [dict values $after]
set leakage_after [cell_leakage]
lappend summary [format "after the swap: worst setup slack %.1f ps, %d endpoints below %d ps, cell and macro leakage %.4f mW at SS" \
  [tcl::mathfunc::min {*}$after_slacks] [llength $after_slacks] $vt_screen [expr {$leakage_after * 1e3}]]
lappend summary [slack_histogram "after the swap:" $after_slacks]
set share [flavour_share]
lappend summary [format "standard cells: RVT %d (%.1f %%), LVT %d; candidates were %d (%.1f %%)" \
  [dict get $share R] [expr {100.0 * [dict get $share R] / ([dict get $share R] + [dict get $share L])}] [dict get $share L] \
  [dict size $candidates] [expr {100.0 * [dict size $candidates] / $standard_cells}]]
set handle [open $reports/vt_swap.txt w]
puts $handle [join $summary \n]
close $handle
puts [join $summary \n]

write_db $build/6_vt.odb
write_def $build/placed.def

report_worst_slack -max > $reports/vt_slack.txt
report_tns >> $reports/vt_slack.txt
report_checks -path_delay max -group_path_count 10 -format end > $reports/vt_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/vt_electrical.txt
