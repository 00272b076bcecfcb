foreach {name value} [list PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7] {
  if {![info exists ::env($name)]} { set ::env($name) $value }
}
set platform $::env(PLATFORM_DIR)
set routed_def $::env(HOLD_DEF)
set report_file $::env(HOLD_REPORT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $routed_def
set block [ord::get_db_block]

# Hold cells are the instances that hold repair names, and the delay and buffer cells that
# they drive or are driven by.
proc is_hold {inst} { string match hold* [$inst getName] }
proc is_repeater {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return [$term getNet] }
  }
  return NULL
}

# Sinks behind a hold cell, through any chain of repeaters.
proc sinks_of {inst} {
  set sinks {}
  set queue [list $inst]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [output_net $current]
    if {$net eq "NULL"} continue
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set load [$term getInst]
      if {[is_repeater $load]} {
        lappend queue $load
      } else {
        lappend sinks $term
      }
    }
    foreach bterm [$net getBTerms] { lappend sinks $bterm }
  }
  return $sinks
}

# First driver ahead of a hold cell that is not a repeater.
proc root_of {inst} {
  set current $inst
  for {set depth 0} {$depth < 200} {incr depth} {
    set input ""
    foreach term [$current getITerms] {
      if {[$term isInputSignal]} { set input $term }
    }
    if {$input eq ""} { return "" }
    set net [$input getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? "port:[[lindex $bterms 0] getName]" : ""}]
    }
    set current [$driver getInst]
    if {![is_repeater $current]} {
      return "[[$current getMaster] getName]/[[$driver getMTerm] getName] [$net getName]"
    }
  }
  return ""
}

# Reset nets: outputs of the reset synchronizers and the reset ports, traced through repeaters.
proc reset_source {root} {
  expr {[string match port:rst_n* $root] || [string match port:presetn* $root] ||
        [regexp {reset_sync} $root]}
}

proc sink_class {term root} {
  if {[catch {$term getMTerm} mterm] || $mterm eq ""} {
    return "output port"
  }
  set inst [$term getInst]
  set master [$inst getMaster]
  set pin [$mterm getName]
  if {[$master isBlock]} {
    switch -glob $pin {
      wd_in* { return "macro write data" }
      addr_in* { return "macro address" }
      default { return "macro enable and mask" }
    }
  }
  set cell [$master getName]
  if {[string match SDFH* $cell]} {
    if {$pin eq "SI"} { return "scan hop" }
    if {$pin eq "SE"} { return "scan enable" }
    if {[reset_source $root]} { return "register from reset" }
    if {[regexp {^(SDFH|DFF)\S*/QN?\s} $root]} { return "register to register, direct" }
    if {[string match port:* $root]} { return "register from input port" }
    return "register to register, through logic"
  }
  if {[string match ICG* $cell]} { return "clock gate enable" }
  if {[reset_source $root]} { return "logic from reset" }
  if {[string match port:* $root]} { return "logic from input port" }
  return "logic input"
}

set counts [dict create]
set roots [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  set root [root_of $inst]
  set classes {}
  foreach sink [sinks_of $inst] {
    dict set classes [sink_class $sink $root] 1
  }
  set classes [lsort [dict keys $classes]]
  set class [expr {[llength $classes] == 0 ? "no sink" : [join $classes " + "]}]
  dict incr counts $class
  dict lappend roots $class $root
}

if {$total == 0} { error "no hold cells found in $routed_def" }
set channel [open $report_file w]
puts $channel [format "%-48s %7s %7s" class cells drivers]
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  set drivers [llength [lsort -unique [dict get $roots $class]]]
  puts $channel [format "%-48s %7d %7d" $class $count $drivers]
}
puts $channel [format "%-48s %7d" total $total]
close $channel
puts "hold cells: $total, classes: [dict size $counts]"
