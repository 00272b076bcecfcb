foreach {name value} [list BUILD_DIR build/routedcheck THREADS 4 PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7 \
                       CLOCK_CORNER slow ROUTED_DEF build/penticton/final/penticton.def \
                       ROUTED_SPEF build/penticton/final/penticton.spef CLOCK_SDC constraints/penticton_func.sdc] {
  if {![info exists ::env($name)]} { set ::env($name) $value }
}
set corner $::env(CLOCK_CORNER)
if {![info exists ::env(CLOCK_REPORT)]} { set ::env(CLOCK_REPORT) $::env(BUILD_DIR)/clock_$corner.txt }
file mkdir [file dirname $::env(CLOCK_REPORT)]
set channel [open $::env(CLOCK_REPORT) w]
set failures 0
set passes 0

proc line {text} {
  puts $text
  puts $::channel $text
  flush $::channel
}

proc report {item figure ok} {
  line [format "%-18s %s %s" $item $figure [expr {$ok ? "PASS" : "FAIL"}]]
  if {$ok} { incr ::passes } else { incr ::failures }
}

proc check {item body} {
  if {[catch {uplevel 1 $body} message]} {
    report $item "could not be measured: [lindex [split $message \n] 0]" 0
  }
}

proc finish {} {
  line "$::passes passed, $::failures failed"
  close $::channel
  exit [expr {$::failures ? 1 : 0}]
}

# DESIGN AND CORNER
# Each corner has a session of its own, so that no delay of another corner is mixed in.
if {[catch {
  set corner_code [dict get {slow SS typical TT fast FF} $corner]
  source flow/settings/common.tcl
  source flow/settings/cts.tcl
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  # The kit's combinational libraries carry timing groups on output pins, which the timer ignores.
  suppress_message STA 1212
  foreach lib $slow_libs {
    read_liberty [string map [list _SS_ _${corner_code}_] $lib]
  }
  unsuppress_message STA 1212
  read_def $::env(ROUTED_DEF)
  read_spef $::env(ROUTED_SPEF)
  set_thread_count $threads
  set ::clock_tree_built 1
  read_sdc $::env(CLOCK_SDC)
  set_propagated_clock [all_clocks]
  # The arrivals are read from the timer's paths, which only a full update fills in.
  worst_slack -max
  worst_slack -min
} message]} {
  report design "$corner: [lindex [split $message \n] 0]" 0
  finish
}
line [format "%-18s %s" corner "$corner ($corner_code libraries), $::env(CLOCK_SDC), $::env(ROUTED_DEF)"]

# ARRIVALS
# Early and late arrival of the rising edge at a clock pin, per clock, in ps from the clock's
# own edge at its source. Derates apply: early is the 0.95 side and late the 1.05 side.
proc clock_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
      if {[dict exists $found $clock $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
      }
      dict set found $clock $side $time
    }
    $paths finish
  }
  return $found
}

# SINKS
# Every register clock pin and every macro clock pin. A sink belongs to the clocks that reach
# it with scan_mode at 0; one that no clock reaches cannot be told apart, so it counts as an
# untimed clk sink.
set block [ord::get_db_block]
set macro_names {}
set sinks {}
check sinks {
  foreach pin [all_registers -clock_pins] { dict set sinks [get_full_name $pin] $pin }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    set pin [sta::find_pin $name/clk]
    if {$pin eq "NULL"} { error "macro $name has no clk pin" }
    dict set sinks $name/clk $pin
    lappend macro_names $name
  }
}

proc shown {names} {
  set list [lrange $names 0 4]
  if {[llength $names] > 5} { lappend list "[expr {[llength $names] - 5}] more" }
  return [join $list {, }]
}

# SPARE FLOPS
# The spare modules' flops have their clock pins on the module's own low tie and no clock. They
# are counted apart, and one on any other net fails.
set spare_sinks {}
set spare_problems {}
foreach name [dict keys $sinks] {
  if {![regexp {^(spare_.+_r\d+_c\d+)_[a-z0-9]+/CLK$} $name -> module]} continue
  set inst [$block findInst [string range $name 0 end-4]]
  set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm CLK] getNet]}]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || [[$driver getInst] getName] ne "${module}_tielo"} {
    lappend spare_problems $name
  } else {
    lappend spare_sinks $name
  }
  dict unset sinks $name
}
report "spare flops" [format "%d clock pins on their modules' low ties, off the tree%s" [llength $spare_sinks] \
  [expr {[llength $spare_problems] ? "; [llength $spare_problems] elsewhere ([shown $spare_problems])" : ""}]] \
  [expr {![llength $spare_problems]}]

set times {clk {} pclk {}}
set untimed {}
set both {}
set macros_timed 0
dict for {name pin} $sinks {
  set arrivals [clock_arrivals $pin]
  set clocks {}
  foreach clock [dict keys $arrivals] {
    if {![dict exists $arrivals $clock min] || ![dict exists $arrivals $clock max]} continue
    lassign [list [dict get $arrivals $clock min] [dict get $arrivals $clock max]] early late
    dict lappend times $clock [list [expr {($early + $late) / 2.0}] $name $early $late]
    lappend clocks $clock
  }
  if {![llength $clocks]} { lappend untimed $name }
  if {[llength $clocks] > 1} { lappend both $name }
  if {"clk" in $clocks && [string range $name 0 end-4] in $macro_names} { incr macros_timed }
}

# Each sink counts at the midpoint of its early and late arrival, which is its insertion delay
# without the derates' spread; the latest late and earliest early arrival are given beside it.
proc spread {entries} {
  set entries [lsort -real -index 0 $entries]
  set sum 0.0
  set late_most -1e9
  set early_least 1e9
  foreach entry $entries {
    lassign $entry time name early late
    set sum [expr {$sum + $time}]
    set late_most [expr {max($late_most, $late)}]
    set early_least [expr {min($early_least, $early)}]
  }
  lassign [lindex $entries 0] first first_name
  lassign [lindex $entries end] last last_name
  return [list $first $first_name $last $last_name [expr {$sum / [llength $entries]}] $late_most $early_least]
}


# CORE CLOCK
set entries [dict get $times clk]
report "clk sinks" [format "%d timed (%d registers, %d of %d macros), %d untimed%s, %d on both clocks%s; %d pclk sinks apart" \
  [llength $entries] [expr {[llength $entries] - $macros_timed}] $macros_timed [llength $macro_names] [llength $untimed] \
  [expr {[llength $untimed] ? " ([shown $untimed])" : ""}] [llength $both] [expr {[llength $both] ? " ([shown $both])" : ""}] \
  [llength [dict get $times pclk]]] \
  [expr {[llength $entries] > 0 && ![llength $untimed] && ![llength $both] && $macros_timed == [llength $macro_names] && [llength $macro_names] == 16}]
if {![llength $entries]} {
  report "clk insertion" "could not be measured: clk reaches no sink" 0
  report "clk skew" "could not be measured: clk reaches no sink" 0
  finish
}
lassign [spread $entries] first first_name last last_name mean late_most early_least
report "clk insertion" [format "%.1f to %.1f ps, mean %.1f ps (limit %d ps); late arrival up to %.1f ps, early from %.1f ps; earliest %s, latest %s" \
  $first $last $mean $insertion_limit $late_most $early_least $first_name $last_name] [expr {$last <= $insertion_limit}]
set skew [expr {$last - $first}]
report "clk skew" [format "%.1f ps (limit %d ps)" $skew $skew_limit] [expr {$skew <= $skew_limit}]

# ALWAYS-ON BRANCH
# Sinks behind the root gate are the core's; the rest of clk's sinks hang on the always-on branch.
# Their mean arrivals must agree at SS and FF; TT is given for information.
set core_names [dict create]
set root [$block findInst $root_gate]
if {$root ne "NULL"} {
  foreach name [clock_pins_below [[$root findITerm GCLK] getNet]] { dict set core_names [string map {\\ {}} $name] 1 }
}
set core_times {}
set always_on_times {}
foreach entry $entries {
  if {[dict exists $core_names [lindex $entry 1]]} { lappend core_times [lindex $entry 0] } else { lappend always_on_times [lindex $entry 0] }
}
if {[info exists ::env(CLOCK_SINKS)]} {
  set sink_file [open $::env(CLOCK_SINKS) w]
  foreach entry [lsort -real -decreasing -index 0 $entries] {
    lassign $entry time name
    puts $sink_file [format "%.1f %s %s" $time [expr {[dict exists $core_names $name] ? "core" : "always-on"}] $name]
  }
  close $sink_file
}
if {![llength $core_times] || ![llength $always_on_times]} {
  report "always-on mean" "could not be measured: [llength $core_times] core and [llength $always_on_times] always-on sinks" 0
} else {
  set core_mean [expr {[tcl::mathop::+ {*}$core_times] / [llength $core_times]}]
  set always_on_mean [expr {[tcl::mathop::+ {*}$always_on_times] / [llength $always_on_times]}]
  set offset [expr {$always_on_mean - $core_mean}]
  set judged [expr {$corner ne "typical"}]
  report "always-on mean" [format "%.1f ps over %d sinks against the core's %.1f ps over %d, %+.1f ps (%s)" \
    $always_on_mean [llength $always_on_times] $core_mean [llength $core_times] $offset \
    [expr {$judged ? "limit 10 ps" : "no limit at TT"}]] [expr {!$judged || abs($offset) <= $always_on_limit}]
}

# APB CLOCK
# Reported for information only: the specification sets no limit on pclk.
set entries [dict get $times pclk]
if {[llength $entries]} {
  lassign [spread $entries] first first_name last last_name mean late_most early_least
  line [format "%-18s %d sinks, %.1f to %.1f ps, mean %.1f ps, skew %.1f ps; earliest %s, latest %s (no limit)" \
    pclk [llength $entries] $first $last $mean [expr {$last - $first}] $first_name $last_name]
} else {
  line [format "%-18s no sink (no limit)" pclk]
}

finish
