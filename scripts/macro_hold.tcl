foreach {name value} [list PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7 BUILD_DIR build/macrohold THREADS 2 \
                       CLOCK_CORNER fast ROUTED_DEF build/penticton/final/penticton.def \
                       ROUTED_SPEF build/penticton/final/penticton.spef] {
  if {![info exists ::env($name)]} { set ::env($name) $value }
}

# DESIGN AND CORNER
# One corner a session, so that no other corner's delays are mixed in.
set corner $::env(CLOCK_CORNER)
set corner_code [dict get {slow SS typical TT fast FF} $corner]
source flow/settings/common.tcl
source flow/settings/cts.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
suppress_message STA 1212
foreach lib $slow_libs { read_liberty [string map [list _SS_ _${corner_code}_] $lib] }
unsuppress_message STA 1212
read_def $::env(ROUTED_DEF)
read_spef $::env(ROUTED_SPEF)
set_thread_count $threads
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
worst_slack -min
set block [ord::get_db_block]

# ARRIVALS
# Midpoint of the early and late arrival of the rising clk edge at a pin, in ps.
proc mid_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set values {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
      if {$clock ne "clk" || $mark ne "^"} continue
      lappend values [sta::time_sta_ui [$path arrival]]
    }
    $paths finish
  }
  if {![llength $values]} { return "" }
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
}

# NETS
proc is_repeater {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

# First flop behind a net, through repeaters and logic, breadth first.
proc source_register {net} {
  set queue [list $net]
  set seen {}
  for {set step 0} {$step < 400 && [llength $queue]} {incr step} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [driver_of $current]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} { return $inst }
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend queue [$term getNet] }
    }
  }
  return ""
}

# Hold cells on the repeater chain from a pin back to its first driver that is not a repeater. A
# cell shared by several pins counts for each of them.
proc hold_cells_ahead {net} {
  set count 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![is_repeater $inst]} break
    if {[string match hold* [$inst getName]]} { incr count }
    set net ""
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} { set net [$term getNet] }
    }
    if {$net eq "" || $net eq "NULL"} break
  }
  return $count
}

# MACROS
# The source clock is the latest of the registers behind every sixteenth write-data pin.
puts [format "%-48s %7s %9s %10s %10s %8s" macro wd_pins hold_pin macro_clk source_clk late]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  set macro_clock [mid_arrival [sta::find_pin $name/clk]]
  set pins 0
  set hold 0
  set sources {}
  foreach term [$inst getITerms] {
    if {![string match wd_in* [[$term getMTerm] getName]]} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    incr pins
    incr hold [hold_cells_ahead $net]
    if {$pins % 16 != 1} continue
    set register [source_register $net]
    if {$register eq ""} continue
    set arrival [mid_arrival [sta::find_pin [string map {\\ {}} [$register getName]]/CLK]]
    if {$arrival ne ""} { lappend sources $arrival }
  }
  if {!$pins || $macro_clock eq "" || ![llength $sources]} { error "macro $name: no write data, clock or source found" }
  set source_clock [tcl::mathfunc::max {*}$sources]
  puts [format "%-48s %7d %9.2f %10.1f %10.1f %8.1f" $name $pins [expr {double($hold) / $pins}] $macro_clock \
          $source_clock [expr {$macro_clock - $source_clock}]]
}
