set scan_chains 16
set reset_sync_pattern {_reset_sync[./]}

# Stripe height of the serpentine that orders flops, and later clock leaves, by location.
set scan_stripe 8.0

# A chain must not end on the first stage of a synchronizer, whose output may be metastable
# in capture.
proc first_stage {inst} {
  regexp {_sync[./]stage1\$} [$inst getName]
}

# Serpentine key of a point: stripe number, then x running east in even stripes and west in odd.
proc serpentine_key {x y stripe} {
  set row [expr {$y / $stripe}]
  list $row [expr {$row % 2 ? -$x : $x}]
}

# Ports may have buffers of their own by now: a chain starts after the input buffers and ends
# ahead of the output buffers.
proc repeater {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc chain_head {port} {
  set net [$port getNet]
  while {1} {
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} { lappend loads $term }
    }
    if {[llength $loads] != 1 || ![repeater [[lindex $loads 0] getInst]]} { return $net }
    foreach term [[[lindex $loads 0] getInst] getITerms] {
      if {[$term isOutputSignal]} { set net [$term getNet] }
    }
  }
}

# The input pin of the buffer nearest the chain on the way to an output port, or the port itself.
proc chain_tail {port} {
  set term $port
  set net [$port getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq "" || ![repeater $driver]} break
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal]} { set term $candidate }
    }
    set net [$term getNet]
  }
  return $term
}

# The flops clocked through the test clock mux, which run on pclk in func. Found by walking the
# mux output through buffers, inverters and clock gates.
proc apb_side_flops {} {
  set block [ord::get_db_block]
  set mux [$block findInst u_test_clock_mux.u_clock_select]
  if {$mux eq "NULL"} { error "no test clock mux in the design" }
  set flops [dict create]
  set nets [list [[$mux findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDFH|DFF)} $master]} {
        dict set flops [$inst getName] 1
      } elseif {[regexp {^(BUF|HB|INV|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  if {![dict size $flops]} { error "no flop behind the test clock mux" }
  return $flops
}

# Cuts an ordered list of flops into equal chains and stitches them: scan_in drives the first SI,
# each QN the next SI, and the last QN drives scan_out.
proc stitch_chains {flops} {
  set block [ord::get_db_block]
  set count [llength $flops]
  set apb_side [apb_side_flops]
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set first [expr {$chain * $count / $::scan_chains}]
    set last [expr {($chain + 1) * $count / $::scan_chains - 1}]
    set members [lrange $flops $first $last]
    # The chain ends on its last flop that may end it, moved to the end. A synchronizer's first
    # stage may be metastable in capture, and scan_out is timed against clk in func, so an APB
    # side flop there would make a crossing to the port.
    set index [llength $members]
    while {[incr index -1] >= 0} {
      set inst [lindex $members $index]
      if {![first_stage $inst] && ![dict exists $apb_side [$inst getName]]} break
    }
    if {$index < 0} { error "chain $chain has no flop that may end it" }
    set members [concat [lreplace $members $index $index] [list $inst]]

    set input [chain_head [$block findBTerm "scan_in\[$chain\]"]]
    foreach inst $members {
      set serial [$inst findITerm SI]
      $serial disconnect
      $serial connect $input
      set input [[$inst findITerm QN] getNet]
    }

    # Before port buffering the output port still sits on its tie net, which goes once nothing
    # else reads it.
    set tail [chain_tail [$block findBTerm "scan_out\[$chain\]"]]
    set old [$tail getNet]
    $tail disconnect
    $tail connect $input
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set loads 0
      set driver ""
      foreach term [$old getITerms] {
        if {[$term isInputSignal]} { incr loads } else { set driver [$term getInst] }
      }
      if {$loads == 0 && $driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
      }
    }
    puts "chain $chain: [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
  }
}

# Scan flops grouped by the net on their clock pin, which after the tree is a leaf of it. Spare
# flops stay off the chains.
proc flops_by_leaf {} {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    dict lappend leaves [expr {$net eq "NULL" ? "" : [$net getName]}] $inst
  }
  return $leaves
}
