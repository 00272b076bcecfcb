# LAYERS
# Signals may use M1 to M7; M1 is left to the cells' own pins, as the platform does.
set signal_layers M2-M7

# Share of each layer's tracks held back from global routing, so that detailed routing finds
# room at pins and around the double-spaced clock trunks. M6 and M7 have lost their reserved
# tracks already.
set layer_adjustments {M2 0.45 M3 0.35 M4-M5 0.2 M6-M7 0.15}

# REPAIR
# Extraction after detailed routing read setup up to 14 ps below global route's estimate on the
# long input paths into the always-on branch's clock gates (release 1.3, run Y7), so repair at
# global route aims past zero.
set route_setup_margin 10
set route_hold_margin 4
# On run N sign-off read hold at FF below the flow by 3.7 ps on average and up to 9.8 ps at
# macro write-data pins, most of it on the long macro clock nets, and by 0.5 ps on average at
# registers (3,000 worst endpoints). The ECO keeps 8 ps everywhere, and the macro clock pins carry
# 4 ps more hold uncertainty than the clock's 8 ps in func, so that the margin is spent only where
# the gap is. In shift the timer leaves the macro clocks behind the held clock gates untimed, and a
# pin uncertainty there brought up a path that sign-off does not time, so shift is left alone.
set eco_hold_margin 8
set eco_setup_margin 4
set macro_hold_uncertainty 12

proc tighten_macro_hold {} {
  set_mode func
  set_clock_uncertainty -hold $::macro_hold_uncertainty [get_pins */clk]
}

# The always-on branch's small buffers come some 19 ps ahead of the core at FF, and its
# paths into the macros' write data took a third round on the first layout with them.
set hold_rounds 3

# The hold ECO's delay cells are weak, and on the macros' shared write-data nets a few break the
# slew limit once rerouted. Each such net gets a buffer behind its delay cell.
set slew_buffer BUFx2_ASAP7_75t_L

# Output pins that break the slew limit, from the timer's report.
proc slew_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# FILL
# Fill takes the flavour of its neighbours, so that no two threshold layers meet.
set filler_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}

# DETAILED ROUTE
# Routing that has not closed by then stops with its markers left, for a look at their places.
set detail_time_limit 5400
set extraction_rules $platform/rcx_patterns.rules

# TRUNK REPAIR
# The detailed router can step a trunk between two M6 tracks through M5 and M4, or run a
# default-width piece past a pin's way in, where its double-spaced tracks are taken. Such nets
# lose their wiring and are routed again, in a layout that has settled around them.
set trunk_pin_reach 1.0
set trunk_repair_rounds 2
set trunk_shifts {-1.08 1.08 -2.16 2.16}

proc stray_trunk_nets {} {
  set block [ord::get_db_block]
  set reach [expr {round($::trunk_pin_reach * [$block getDbUnitsPerMicron])}]
  lassign [split $::trunk_layers -] bottom top
  set tech [[ord::get_db] getTech]
  set low [[$tech findLayer $bottom] getRoutingLevel]
  set high [[$tech findLayer $top] getRoutingLevel]
  foreach name {PATH JUNCTION SHORT VWIRE RULE POINT POINT_EXT VIA TECH_VIA END_DECODE} {
    set code([set ::odb::dbWireDecoder_$name]) $name
  }
  set decoder [odb::dbWireDecoder]
  set strays {}
  foreach net [trunk_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend strays $net
      continue
    }
    set windows {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    $decoder begin $wire
    set layer NULL
    set ruled 0
    set point {}
    set stray 0
    while {!$stray} {
      set opcode [$decoder next]
      set kind [expr {[info exists code($opcode)] ? $code($opcode) : "OTHER"}]
      switch $kind {
        END_DECODE { break }
        PATH - JUNCTION - SHORT - VWIRE {
          set layer [$decoder getLayer]
          set ruled 0
          set point {}
        }
        RULE { set ruled 1 }
        VIA - TECH_VIA { set layer [$decoder getLayer] }
        POINT - POINT_EXT {
          if {$kind eq "POINT"} {
            set here [lrange [$decoder getPoint] 0 1]
          } else {
            set here [lrange [$decoder getPoint_ext] 0 1]
          }
          set level [$layer getRoutingLevel]
          if {[llength $point] && $here ne $point && ($level < $low || $level > $high || !$ruled)} {
            foreach end [list $point $here] {
              lassign $end x y
              set inside 0
              foreach window $windows {
                lassign $window x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set inside 1 }
              }
              if {!$inside} { set stray 1 }
            }
          }
          set point $here
        }
      }
    }
    if {$stray} { lappend strays $net }
  }
  return $strays
}
