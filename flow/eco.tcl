source flow/settings/common.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl

set step $::env(ECO_STEP)
set final $build/final
set reports $build/reports
file mkdir $final $reports
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

# EDITS
# The edits may only reconnect pins of cells that are there. The nets whose pins change are
# found by comparing every connection before and after them.
if {$step eq "edit"} {
  read_db $::env(ECO_BASE_ODB)

  proc connections {} {
    set result {}
    foreach inst [[ord::get_db_block] getInsts] {
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set result "[$inst getName]/[[$term getMTerm] getName]" [$net getName]
        }
      }
    }
    foreach term [[ord::get_db_block] getBTerms] {
      set net [$term getNet]
      if {$net ne "NULL"} { dict set result "port [$term getName]" [$net getName] }
    }
    return $result
  }

  # Names may be given as in the netlist, with plain brackets.
  proc eco_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
  }

  proc eco_pin {path} {
    set cut [string last / $path]
    set term [[eco_inst [string range $path 0 [expr {$cut - 1}]]] findITerm [string range $path [expr {$cut + 1}] end]]
    if {$term eq "NULL"} { error "no pin $path" }
    return $term
  }

  proc eco_net_of {path} {
    set net [[eco_pin $path] getNet]
    if {$net eq "NULL"} { error "$path is on no net" }
    return $net
  }

  # Spares, revision ties and their nets are dont_touch, which refuses a new connection. The
  # mark is lifted for the move only.
  proc reconnect {term net} {
    set old [$term getNet]
    set marked {}
    foreach touched [list $old $net [$term getInst]] {
      if {$touched ne "NULL" && [$touched isDoNotTouch]} {
        $touched setDoNotTouch 0
        lappend marked $touched
      }
    }
    $term disconnect
    $term connect $net
    foreach touched $marked { $touched setDoNotTouch 1 }
    set pin "[[$term getInst] getName]/[[$term getMTerm] getName]"
    if {[$term getNet] ne $net} { error "$pin did not take [$net getName]" }
    puts "edit: $pin from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$net getName]"
  }

  # Puts an open pin, such as the output of a spare, on a new net.
  proc new_net {path name} {
    set block [ord::get_db_block]
    if {[$block findNet $name] ne "NULL"} { error "net $name exists already" }
    set term [eco_pin $path]
    if {[$term getNet] ne "NULL"} { error "$path is on [[$term getNet] getName]" }
    reconnect $term [odb::dbNet_create $block $name]
  }

  # Moves one pin onto the net of another.
  proc move_pin {path to} {
    reconnect [eco_pin $path] [eco_net_of $to]
  }

  # Moves every load of the net on one pin onto the net of another.
  proc move_loads {from to} {
    set source [eco_net_of $from]
    set target [eco_net_of $to]
    set loads {}
    foreach term [$source getITerms] {
      if {[[$term getMTerm] getIoType] eq "INPUT"} { lappend loads $term }
    }
    if {![llength $loads]} { error "$from drives no load" }
    foreach term $loads { reconnect $term $target }
  }

  set before [connections]
  source $::env(ECO_DIR)/edits.tcl
  set after [connections]

  set changed {}
  dict for {pin net} $before {
    if {![dict exists $after $pin] || [dict get $after $pin] ne $net} {
      dict set changed $net 1
      if {[dict exists $after $pin]} { dict set changed [dict get $after $pin] 1 }
    }
  }
  dict for {pin net} $after {
    if {![dict exists $before $pin]} { dict set changed $net 1 }
  }
  if {![dict size $changed]} { error "the edits change no connection" }
  set handle [open $build/changed_nets.txt w]
  foreach name [lsort [dict keys $changed]] { puts $handle $name }
  close $handle
  puts "nets whose pins changed: [dict size $changed] ([join [lsort [dict keys $changed]] {, }])"

  write_db $build/eco_edited.odb
  write_def $build/eco_edited.def
  exit
}

# ROUTE
if {$step eq "route"} {
  read_db $build/eco_edited.odb
  set block [ord::get_db_block]
  set_thread_count $threads
  set_routing_layers -signal $signal_layers -clock $trunk_layers
  foreach {layers adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }

  set handle [open $build/changed_nets.txt]
  set changed {}
  foreach name [split [string trim [read $handle]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "changed net $name is not in the design" }
    lappend changed $net
  }
  close $handle

  global_route -start_incremental
  foreach net $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental

  # HOLD
  # The detailed router moves sound wires of other nets to make way, so every other net is held
  # for the route: its wire is set aside, and its shapes stand in as special wiring, which the
  # router leaves alone. Afterwards the same wire objects go back unchanged.
  set held [dict create]
  set shape_count 0
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $changed} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shape_count
    }
    $wire detach
    $net setSpecial
    dict set held $net [list $wire $special]
  }
  puts "held [dict size $held] nets with $shape_count shapes"

  proc release {net} {
    lassign [dict get $::held $net] wire special
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
    dict unset ::held $net
  }

  # Held nets whose shapes lie within this reach (um) of a pin without a way in are set free.
  set access_reach 0.5

  # DETAILED ROUTE
  # A pin that the router finds no way into (DRT-1231) stops the route. The held nets around it
  # then lose their wires and are routed again with the changed ones, and each is listed.
  lassign [split $signal_layers -] bottom_layer top_layer
  set released {}
  set reach [expr {round($access_reach * [$block getDbUnitsPerMicron])}]
  for {set round 1} {1} {incr round} {
    set route_log ""
    set failed [catch {
      tee -variable route_log [list detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -bridge_antennas -droute_time_limit 900 -output_drc $reports/eco_route_drc.rpt -verbose 1]
    } message]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} "$route_log\n$message"]
    if {![string match *DRT-1231* "$route_log\n$message"] || ![llength $pins] || $round > 3} {
      error "detailed route failed in round $round: $message"
    }
    set freed {}
    foreach {- pin} $pins {
      set cut [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL"} { error "DRT-1231 names $pin, which is not in the design" }
      set box [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getBBox]
      set x0 [expr {[$box xMin] - $reach}]
      set y0 [expr {[$box yMin] - $reach}]
      set x1 [expr {[$box xMax] + $reach}]
      set y1 [expr {[$box yMax] + $reach}]
      dict for {net item} $held {
        foreach box [[lindex $item 1] getWires] {
          if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            lappend freed $net
            break
          }
        }
      }
    }
    set freed [lsort -unique $freed]
    if {![llength $freed]} { error "DRT-1231 at [join [lmap {- pin} $pins {set pin}] {, }], with no held net near" }
    global_route -start_incremental
    foreach net $freed {
      release $net
      odb::dbWire_destroy [$net getWire]
      lappend changed $net
      lappend released [$net getName]
    }
    global_route -end_incremental
    puts "released after DRT-1231 in round $round: [llength $freed] nets ([join [lmap net $freed {$net getName}] {, }])"
  }

  foreach net [dict keys $held] { release $net }
  puts "rerouted: [llength $changed] nets, of which [llength $released] released after DRT-1231[expr {[llength $released] ? " ([join $released {, }])" : ""}]"
  set handle [open $build/rerouted_nets.txt w]
  foreach net $changed { puts $handle [$net getName] }
  close $handle

  # CHECKS
  # The whole layout is checked again with every net back in place. A changed net that has lost
  # a pin's way in stays open here.
  drt::check_drc -output_file $reports/eco_drc.rpt
  set markers 0
  foreach category [$block getMarkerCategories] {
    if {[$category getName] eq "DRC"} { set markers [$category getMarkerCount] }
  }
  set open {}
  foreach net $changed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  set faults [check_wiring]
  puts "router DRC after the ECO: $markers markers; wiring faults: $faults; changed nets without wire: [llength $open] $open"
  if {$markers || $faults || [llength $open]} {
    error "the ECO route is not clean: $markers DRC markers, $faults wiring faults, [llength $open] open nets"
  }

  # HAND-OFF
  write_db $build/10_final.odb
  write_def $final/$design.def
  write_verilog -remove_cells $filler_cells $final/$design.v
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $final/$design.spef
  exit
}

# TIMING
# One corner a session, both modes in it, read from the ECO's database and parasitics.
if {$step eq "timing"} {
  set corner $::env(ECO_CORNER)
  set corner_code [dict get {slow SS typical TT fast FF} $corner]
  set libs [lmap lib $slow_libs { string map [list _SS_ _${corner_code}_] $lib }]
  foreach lib $libs { read_liberty $lib }
  read_db $build/10_final.odb
  set_thread_count $threads
  set ::clock_tree_built 1
  foreach mode {func shift} {
    read_sdc -mode $mode [set ${mode}_sdc]
    define_scene ${mode}_$corner -mode $mode -liberty $libs
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  read_spef $final/$design.spef

  # The JSON report gives each check's endpoint and slack (in seconds) at the first indent.
  set channel [open $reports/eco_timing_$corner.txt w]
  set failures 0
  foreach mode {func shift} {
    foreach {kind delay} {setup max hold min} {
      with_output_to_variable text {
        report_checks -path_delay $delay -scenes ${mode}_$corner -group_path_count 1 -format json
      }
      set checks [regexp -all -line {^  "type": } $text]
      set endpoints [lmap {- pin} [regexp -all -line -inline {^  "endpoint": "([^"]*)"} $text] {set pin}]
      set slacks [lmap {- value} [regexp -all -line -inline {^  "slack": (\S+?),?$} $text] {set value}]
      if {[llength $endpoints] != $checks || [llength $slacks] != $checks} {
        error "$mode $kind $corner: $checks checks, [llength $endpoints] endpoints and [llength $slacks] slacks in the report"
      }
      set worst ""
      foreach pin $endpoints slack $slacks {
        set slack [expr {$slack * 1e12}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set endpoint $pin
        }
      }
      if {$worst eq ""} {
        set line [format "%-6s %-5s %-7s no timed path FAIL" $mode $kind $corner]
        incr failures
      } else {
        if {$worst < 0} { incr failures }
        set line [format "%-6s %-5s %-7s worst %.1f ps at %s %s" $mode $kind $corner $worst $endpoint \
          [expr {$worst < 0 ? "FAIL" : "PASS"}]]
      }
      puts $line
      puts $channel $line
    }
  }
  close $channel
  exit [expr {$failures ? 1 : 0}]
}

error "ECO_STEP must be edit, route or timing, not $step"
