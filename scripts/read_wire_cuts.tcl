source flow/settings/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $::env(CUT_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETS OF THE READ PATH
# From each read pin forward through logic up to the first register: the couple merges,
# the side merges and the wires to the lane input registers.
proc read_cone {inst} {
  set nets {}
  set front {}
  foreach term [$inst getITerms] {
    if {[string match rd_out* [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
      lappend front [$term getNet]
    }
  }
  set seen [dict create]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      lappend nets $net
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set cell [$term getInst]
        set master [$cell getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        foreach out [$cell getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set front $next
  }
  return $nets
}

proc net_span {net} {
  set low ""
  set high ""
  foreach term [$net getITerms] {
    if {![[$term getInst] isPlaced]} continue
    lassign [$term getAvgXY] found x y
    if {!$found} {
      set box [[$term getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {$low eq "" || $x < $low} { set low $x }
    if {$high eq "" || $x > $high} { set high $x }
  }
  return [list $low $high]
}

set halves [dict create north {} south {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
  set half [expr {[regexp {u_low} [$inst getName]] ? "north" : "south"}]
  dict set halves $half [concat [dict get $halves $half] [read_cone $inst]]
}

# The read nets' names, for the routed count across the cuts.
if {[info exists ::env(READ_NETS)]} {
  set channel [open $::env(READ_NETS) w]
  dict for {half nets} $halves {
    foreach net $nets { puts $channel [$net getName] }
  }
  close $channel
}

# CUTS
set die [$block getDieArea]
dict for {half nets} $halves {
  set unique [dict create]
  foreach net $nets { dict set unique [$net getId] $net }
  set spans [lmap net [dict values $unique] { net_span $net }]
  set worst 0
  set worst_x 0
  for {set x [$die xMin]} {$x <= [$die xMax]} {incr x $dbu} {
    set count 0
    foreach span $spans {
      lassign $span low high
      if {$low ne "" && $low < $x && $x < $high} { incr count }
    }
    if {$count > $worst} {
      set worst $count
      set worst_x $x
    }
  }
  puts [format "%s half band: %d read nets, at most %d span one vertical cut (x = %.1f um)" \
    $half [dict size $unique] $worst [expr {$worst_x / double($dbu)}]]
}
