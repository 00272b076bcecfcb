foreach {name value} [list BUILD_DIR build/routedcheck THREADS 4 PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7 \
                       CHECK_MODE func CHECK_CORNER slow CHECK_STEPS {layout drc constraints slack} \
                       ROUTED_DEF build/penticton/final/penticton.def ROUTED_SPEF build/penticton/final/penticton.spef \
                       ROUTE_DRC build/penticton/reports/route_drc.rpt PENDING signoff/pending] {
  if {![info exists ::env($name)]} { set ::env($name) $value }
}
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set steps $::env(CHECK_STEPS)
if {![info exists ::env(CHECK_SDC)]} { set ::env(CHECK_SDC) constraints/penticton_$mode.sdc }
if {![info exists ::env(CHECK_REPORT)]} { set ::env(CHECK_REPORT) $::env(BUILD_DIR)/routed_${mode}_$corner.txt }
file mkdir [file dirname $::env(CHECK_REPORT)]
set channel [open $::env(CHECK_REPORT) w]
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

proc shown {names} {
  set list [lrange $names 0 4]
  if {[llength $names] > 5} { lappend list "[expr {[llength $names] - 5}] more" }
  return [join $list {, }]
}

proc listed {names} {
  expr {[llength $names] ? " ([shown $names])" : ""}
}

foreach step $steps {
  if {$step ni {layout drc constraints slack}} {
    report session "unknown step $step in CHECK_STEPS" 0
    finish
  }
}
if {[catch {
  set corner_code [dict get {slow SS typical TT fast FF} $corner]
  source flow/settings/common.tcl
} message]} {
  report session "$mode $corner: [lindex [split $message \n] 0]" 0
  finish
}
line [format "%-18s %s" session "$mode $corner ($corner_code), steps: $steps"]

# ROUTER DRC
# The router writes one marker per violation, each a "violation type:" line followed by
# indented detail lines. Anything else is a line that this check does not understand.
if {"drc" in $steps} {
  check "router drc" {
    set handle [open $::env(ROUTE_DRC)]
    set markers 0
    set types {}
    set number 0
    foreach text [split [read $handle] \n] {
      incr number
      if {[regexp {^violation type:\s*(.*\S)} $text -> type]} {
        incr markers
        dict incr types $type
      } elseif {[string trim $text] ne "" && ![regexp {^\s} $text]} {
        close $handle
        error "line $number of $::env(ROUTE_DRC) is no marker: [string range $text 0 60]"
      }
    }
    close $handle
    set summary [join [lmap {type count} $types { string cat $count " " $type }] {, }]
    report "router drc" "$markers markers in $::env(ROUTE_DRC)[expr {$markers ? " ($summary)" : ""}]" [expr {$markers == 0}]
  }
}

# DESIGN
if {[lsearch -regexp $steps {layout|constraints|slack}] < 0} { finish }
if {[catch {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  read_def $::env(ROUTED_DEF)
} message]} {
  report design "$::env(ROUTED_DEF) unreadable: [lindex [split $message \n] 0]" 0
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  report design "$::env(ROUTED_DEF) holds no design" 0
  finish
}

proc box {object} {
  list [$object xMin] [$object yMin] [$object xMax] [$object yMax]
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

if {"layout" in $steps} {
  # UNROUTED NETS
  check "unrouted nets" {
    set signal_nets 0
    set open {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      incr signal_nets
      if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
    }
    if {!$signal_nets} { error "no signal net with two or more pins" }
    report "unrouted nets" "[llength $open] of $signal_nets signal nets with two or more pins have no wiring[listed $open]" \
      [expr {![llength $open]}]
  }

  # SUPPLY PINS
  # Every power pin must sit on the special net VDD and every ground pin on VSS.
  check "supply pins" {
    set problems {}
    foreach {supply type} {VDD POWER VSS GROUND} {
      set net [$block findNet $supply]
      if {$net eq "NULL"} { error "no $supply net" }
      if {![$net isSpecial] || [$net getSigType] ne $type || ![llength [$net getSWires]]} {
        lappend problems "$supply is no special $type net with wiring"
      }
      set supply_net($type) $net
    }
    set supply_pins {}
    set instances 0
    set off {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set master_name [$master getName]
      if {![dict exists $supply_pins $master_name]} {
        set pins {}
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND}} { lappend pins [$mterm getName] [$mterm getSigType] }
        }
        dict set supply_pins $master_name $pins
      }
      set pins [dict get $supply_pins $master_name]
      incr instances
      set types {}
      set wrong 0
      foreach {pin type} $pins {
        lappend types $type
        if {[[$inst findITerm $pin] getNet] ne $supply_net($type)} { set wrong 1 }
      }
      if {$wrong || "POWER" ni $types || "GROUND" ni $types} { lappend off [$inst getName] }
    }
    report "supply pins" "[llength $off] of $instances cells and macros with a supply pin off VDD or VSS[listed $off][expr {[llength $problems] ? "; [join $problems {; }]" : ""}]" \
      [expr {![llength $off] && ![llength $problems]}]
  }

  # MACROS
  # A legal macro is placed and fixed inside the core, its origin is on the manufacturing grid,
  # the centre line of every signal pin lies on a routing track of its layer, and it overlaps
  # no other macro and no standard cell.
  check macros {
    set tech [[ord::get_db] getTech]
    set grid [$tech getManufacturingGrid]
    set core [box [$block getCoreArea]]
    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set problems {}
    if {[llength $macros] != 16} { lappend problems "[llength $macros] macros, expected 16" }
    set off_grid {}
    foreach inst $macros {
      set name [$inst getName]
      if {![$inst isFixed]} { lappend problems "$name is [$inst getPlacementStatus]" }
      lassign [box [$inst getBBox]] x0 y0 x1 y1
      if {$x0 < [lindex $core 0] || $y0 < [lindex $core 1] || $x1 > [lindex $core 2] || $y1 > [lindex $core 3]} {
        lappend problems "$name outside the core"
      }
      lassign [$inst getOrigin] x y
      if {$x % $grid || $y % $grid} { lappend problems "$name origin off the manufacturing grid" }
      set off_track 0
      foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        foreach shape [$term getGeometries] {
          lassign $shape layer rect
          set layer_name [$layer getName]
          if {![info exists tracks($layer_name)]} {
            set track_grid [$block findTrackGrid $layer]
            if {$track_grid eq "NULL"} { error "no routing tracks on $layer_name" }
            set tracks($layer_name) [lsort -integer [expr {[$layer getDirection] eq "HORIZONTAL" ? [$track_grid getGridY] : [$track_grid getGridX]}]]
          }
          if {[$layer getDirection] eq "HORIZONTAL"} {
            set centre [expr {([$rect yMin] + [$rect yMax]) / 2.0}]
          } else {
            set centre [expr {([$rect xMin] + [$rect xMax]) / 2.0}]
          }
          if {$centre != int($centre) || [lsearch -exact -integer -sorted $tracks($layer_name) [expr {int($centre)}]] < 0} {
            incr off_track
          }
        }
      }
      if {$off_track} { lappend off_grid "$name ($off_track pin shapes off track)" }
    }
    set macro_overlaps {}
    foreach first $macros {
      foreach second $macros {
        if {[string compare [$first getName] [$second getName]] < 0 && [overlaps [box [$first getBBox]] [box [$second getBBox]]]} {
          lappend macro_overlaps "[$first getName] and [$second getName]"
        }
      }
    }
    set macro_boxes [lmap inst $macros { box [$inst getBBox] }]
    set cell_overlaps {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set cell [box [$inst getBBox]]
      foreach macro $macro_boxes {
        if {[overlaps $cell $macro]} { lappend cell_overlaps [$inst getName]; break }
      }
    }
    report macros [format "%d macros, %d off the track grid%s, %d macro overlaps%s, %d cells over a macro%s%s" \
      [llength $macros] [llength $off_grid] [listed $off_grid] [llength $macro_overlaps] [listed $macro_overlaps] \
      [llength $cell_overlaps] [listed $cell_overlaps] [expr {[llength $problems] ? "; [join $problems {; }]" : ""}]] \
      [expr {![llength $off_grid] && ![llength $macro_overlaps] && ![llength $cell_overlaps] && ![llength $problems]}]
  }
}

# TIMING
if {[lsearch -regexp $steps {constraints|slack}] < 0} { finish }

# Every pattern of an object query in the SDC must match something on its own, since a list
# of patterns in one query returns what the others match without a warning. Each is queried
# again alone; the timer's warnings while the SDC is read are counted too.
set empty_queries {}
set requerying 0
proc note_query {command code result operation} {
  if {$code != 0 || $::requerying} return
  set ::requerying 1
  set query [lindex $command 0]
  set options {}
  set patterns {}
  for {set index 1} {$index < [llength $command]} {incr index} {
    set word [lindex $command $index]
    if {$word in {-filter -of_objects -hsc}} {
      lappend options $word [lindex $command [incr index]]
    } elseif {[string match -* $word]} {
      if {$word ne "-quiet"} { lappend options $word }
    } else {
      lappend patterns {*}$word
    }
  }
  if {![llength $patterns]} {
    if {![llength $result]} { lappend ::empty_queries [string range $command 0 80] }
  } else {
    foreach pattern $patterns {
      if {[catch { $query {*}$options -quiet $pattern } found] || ![llength $found]} {
        lappend ::empty_queries "$query $pattern"
      }
    }
  }
  set ::requerying 0
}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}

# CLOCK GATES
# The kit's clock gates time a rising GCLK only on their unconditional CLK to GCLK arc, beside a
# fall-only arc under the condition (ENA) + (!ENA * SE). With SE held at 1 in shift that condition
# is true, and this timer then disables the unconditional arc too, so no rising edge leaves a gate
# and the registers behind it go untimed. Libraries with clock gates are read from a copy in which
# that fall arc has no condition, which is how sign-off reads them.
proc gate_library {lib directory} {
  set handle [open $lib rb]
  if {[file extension $lib] eq ".gz"} { zlib push gunzip $handle }
  set text [read $handle]
  close $handle
  set gates [regexp -all {clock_gating_integrated_cell\s*:} $text]
  if {!$gates} { return [list $lib 0] }
  set arcs [regsub -all {(timing_type : combinational_fall;)\n[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text "\\1\n" text]
  if {$arcs != $gates} {
    error "[file tail $lib] has $gates clock gates but $arcs CLK to GCLK fall arcs under (ENA) + (!ENA * SE)"
  }
  file mkdir $directory
  set copy [file join $directory [file tail [string map {.lib.gz .lib} $lib]]]
  set handle [open $copy.[pid] wb]
  puts -nonewline $handle $text
  close $handle
  file rename -force $copy.[pid] $copy
  return [list $copy $gates]
}

if {[catch {
  suppress_message STA 1212
  set copies [file rootname $::env(CHECK_REPORT)]_liberty
  foreach lib $slow_libs {
    lassign [gate_library [string map [list _SS_ _${corner_code}_] $lib] $copies] file gates
    read_liberty $file
    if {$gates} { line [format "%-18s %s" "clock gates" "$gates cells read from $file"] }
  }
  unsuppress_message STA 1212
  if {"slack" in $steps} { read_spef $::env(ROUTED_SPEF) }
  set_thread_count $threads
  set ::clock_tree_built 1
  foreach query $queries { trace add execution $query leave note_query }
  utl::teeStringBegin
  set status [catch { read_sdc $::env(CHECK_SDC) } sdc_message]
  set sdc_text [utl::teeStringEnd]
  foreach query $queries { trace remove execution $query leave note_query }
  if {$status} { error "$::env(CHECK_SDC): $sdc_message" }
  set_propagated_clock [all_clocks]
} message]} {
  report timing "$mode $corner: [lindex [split $message \n] 0]" 0
  finish
}

# An endpoint counts when it is an output port or has a timing check that case analysis leaves
# on. Outputs left open (unused full-adder sums) and pins whose paths case analysis stops are
# endpoints to the timer too, but carry no check.
proc checked_endpoint {pin} {
  if {[$pin is_top_level_port]} { return 1 }
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  set checked 0
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[regexp {setup|hold|recovery|removal} [$edge role]] && ![$edge is_disabled_constant] &&
        ![$edge is_disabled_constraint] && ![$edge is_disabled_cond_default]} {
      set checked 1
    }
  }
  $edges finish
  return $checked
}

if {"constraints" in $steps} {
  check "sdc matches" {
    set warnings [regexp -all -inline -line {^(?:.*\[WARNING [A-Z]+-\d+\]|Warning:).*$} $sdc_text]
    report "sdc matches" "$mode: [llength $empty_queries] patterns match nothing[listed $empty_queries], [llength $warnings] warnings while reading[listed $warnings]" \
      [expr {![llength $empty_queries] && ![llength $warnings]}]
  }

  # A setup check, or a maximum delay on a path from an asynchronous input, bounds an endpoint.
  check unconstrained {
    set checked 0
    set unbounded {}
    foreach pin [sta::endpoints] {
      if {![checked_endpoint $pin]} continue
      incr checked
      if {[get_property $pin slack_max] eq "INF"} { lappend unbounded [get_full_name $pin] }
    }
    if {!$checked} { error "no endpoint with a check" }
    report unconstrained "$mode: [llength $unbounded] of $checked checked endpoints without a setup or maximum delay bound[listed $unbounded]" \
      [expr {![llength $unbounded]}]
  }
}

# SLACK
# A miss passes only where the pending list has a row whose key matches it. Keys are
# NAME:CHECK:ITEM with wildcards in the name and the item; a key without an item covers the check.
proc pending_row {key} {
  lassign [split $key :] name check item
  set handle [open $::env(PENDING)]
  set rows [split [read $handle] \n]
  close $handle
  set number 0
  foreach row $rows {
    incr number
    if {[string trim $row] eq "" || [string match #* $row]} continue
    if {![regexp {^(\S+)  \S} $row -> row_key]} { error "line $number of $::env(PENDING) has no key and reason" }
    if {[string first : $row_key] < 0} continue
    lassign [split $row_key :] row_name row_check row_item
    if {[string match $row_name $name] && $row_check eq $check &&
        ($row_item eq "" || [string match $row_item $item])} {
      return $row_key
    }
  }
  return ""
}

if {"slack" in $steps} {
  set sides [expr {$corner eq "fast" ? {min} : {max min}}]
  foreach side $sides {
    set kind [dict get {max setup min hold} $side]
    check "$kind slack" {
      set timed 0
      set missed 0
      set total 0.0
      set worst INF
      set worst_pin ""
      foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_$side]
        if {$slack eq "INF"} continue
        incr timed
        if {$slack < 0} {
          incr missed
          set total [expr {$total + $slack}]
        }
        if {$worst eq "INF" || $slack < $worst} {
          set worst $slack
          set worst_pin [get_full_name $pin]
        }
      }
      if {!$timed} { error "no endpoint is timed for $kind" }
      set figure [format "%s %s: worst %.1f ps at %s, %d of %d endpoints below 0, total %.1f ps" \
        $mode $corner_code $worst $worst_pin $missed $timed $total]
      set key "$design:slack:$kind/$mode/$corner_code"
      if {$worst >= 0} {
        report "$kind slack" $figure 1
      } else {
        set row [pending_row $key]
        if {$row ne ""} {
          report "$kind slack" "$figure; pending under $row" 1
        } else {
          report "$kind slack" "$figure; $key is not pending" 0
        }
      }
    }
  }
}

finish
