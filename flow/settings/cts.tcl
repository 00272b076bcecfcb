# FAST CORNER
# Hold is repaired at FF too. The macros have one view, so it serves both corners.
set fast_libs {}
foreach vt $threshold_voltages {
  lappend fast_libs \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_FF_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_FF_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_FF_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_FF_nldm_211120.lib.gz
}
lappend fast_libs $platform/lib/NLDM/fakeram7_256x256.lib $platform/lib/NLDM/fakeram7_64x256.lib

# The HB delay cells are freed for hold repair; the other bars stay. Hold cells are RVT, which
# gives each 20% to 23% more delay at FF than its LVT twin.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Hold repair picks its cells from the buffers allowed, so the LVT ones are barred while it runs.
# Afterwards the stage's own bars are set again: freed names the cells that it had freed. The
# later repairs sized 957 of the first layout's hold buffers to their LVT twins, so hold cells are
# kept as placed; a slew that one of them misses gets a buffer behind it instead.
proc repair_hold {margin freed} {
  set_dont_use {BUF*_ASAP7_75t_L HB*_ASAP7_75t_L}
  repair_timing -hold -hold_margin $margin
  unset_dont_use {BUF*_ASAP7_75t_L}
  set_dont_use $::barred_cells
  unset_dont_use $freed
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  puts "hold cells kept as placed: $held more"
}

# TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set root_gate u_core_gate.u_icg
set root_gate_cell ICGx5_ASAP7_75t_L

# ALWAYS-ON BRANCH
set always_on_root_buffer BUFx4_ASAP7_75t_L
set always_on_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set always_on_top_buffer BUFx8_ASAP7_75t_L
# The branch's latest sinks set the insertion delay at SS once its mean meets the core's, so its
# own spread is held tighter than the core's.
set always_on_max_skew 20
set always_on_delay_cell BUFx2_ASAP7_75t_L
set always_on_chain_limit 8
# A step of the top buffer adds some 4 ps at SS and 3 ps at FF, a BUFx2 at the pin 17 and 10 ps.
set always_on_top_step 2.5                ;# um
set always_on_top_reach 80                ;# um

# The clock gates may take larger sizes, so that each drives its branch without a buffer of
# its own. No new gate is added: repair never inserts one.
set gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set clock_wire_layer M5
set clock_max_skew 40
# Slew at SS; typical reads about a third less, under its limit of 60 ps.
set clock_max_slew 70

# Trunk nets, which drive only buffers and clock gates, keep to these layers at double spacing.
set trunk_layers M6-M7
set trunk_rule clock_trunk

# The macros' clock pins sit at the far end of the channels, where no cell can stand, so the
# last net of each macro runs some 85 um. It asks for wide wire above M4, but the router
# tapers it to the default width between the supply via stacks, and the pins of the outer
# couples still see up to 86 ps of slew at TT.
set macro_clock_rule clock_macro
set macro_clock_width {M5 *2 M6:M7 *4}

# Each macro's clock pin has only its own gate and one buffer between it and the trunk, so after
# routing the macros come out ahead of the earliest register: up to 15 ps in release 1.2, and up to
# 37 ps with the 1.3 tree built without timing. A macro earlier than every register gets copies of
# the buffer that drives it, placed beside it, as many as bring it nearest to some 9 ps past that
# register once routed, and none if it lies within half a copy of it. Routing adds about 3 ps to the estimate here, and each copy about 24 ps at SS (run
# Y5 of release 1.3: four copies took a macro from 303.8 ps by the estimate to 400.9 ps routed).
# Where a gate drives the pin, the copy is of this buffer.
set macro_clock_buffer BUFx12_ASAP7_75t_L
set macro_copy_delay 24.0
set macro_copy_aim 6.0
set macro_copy_limit 3

# Clock gates that the builder moves farther than this from the scan_en repeater feeding them
# get a buffer beside it.
set scan_gate_reach 30
set scan_gate_buffer BUFx4_ASAP7_75t_L
set case_ports {scan_en scan_mode}

# REPAIR
set setup_margin 0
set hold_margin 6
set repair_margin 10

# LIMITS
# The product allows 60 ps of skew; release 1.3 holds it to 45 ps at every corner, with the
# always-on branch's mean within 10 ps of the core's at SS and FF.
set insertion_limit 380
set skew_limit 45
set always_on_limit 10

# Core-clock nets whose loads are all buffers, inverters or clock gates, found by tracing
# from the clk port through those cells. Gated nets carry no clock type in the database, so
# the trace does not go by type or name.
proc trunk_nets {} {
  set block [ord::get_db_block]
  set start [[$block findBTerm clk] getNet]
  set queue [list $start]
  set seen [dict create [$start getName] 1]
  set trunks {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set others 0
    set next {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal] && [[$term getMTerm] getIoType] ne "INPUT"} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|ICG|CKINV)} $master]} {
        incr others
        continue
      }
      if {[string match ICG* $master] && [[$term getMTerm] getName] ne "CLK"} {
        incr others
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        set load_net [$output getNet]
        if {$load_net ne "NULL" && ![dict exists $seen [$load_net getName]]} {
          dict set seen [$load_net getName] 1
          lappend next $load_net
        }
      }
    }
    if {$others == 0 && [llength $next]} { lappend trunks $net }
    set queue [concat $queue $next]
  }
  return $trunks
}

# Trunk nets keep to the trunk layers; only the ways into pins leave them.
proc keep_trunks_on_layers {} {
  set trunks [trunk_nets]
  foreach net $trunks {
    set_net_routing -layers $::trunk_layers [get_nets [$net getName]]
  }
  return [llength $trunks]
}

# Nets that drive a macro's clock pin.
proc macro_clock_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm clk] getNet]
    if {$net ne "NULL"} { lappend nets $net }
  }
  return $nets
}

# Rising clock arrival at a pin, midway between early and late, derates included; empty if
# the pin is not timed on this clock.
proc clock_arrival {clock pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Insertion delay and its spread over every clock pin of the clk registers and macros, per
# corner. Each pin counts midway between its early and late arrival, derates included.
proc report_insertion {clock corners file} {
  set channel [open $file w]
  set pins {}
  set macro_pins {}
  catch { set macro_pins [get_pins -quiet */clk] }
  foreach pin [concat [all_registers -clock $clock -clock_pins] $macro_pins] {
    dict set pins [get_full_name $pin] $pin
  }
  set pins [dict values $pins]
  set result {}
  foreach corner $corners {
    set times {}
    set worst_pin ""
    set missed 0
    foreach pin $pins {
      set arrival [clock_arrival $clock $pin $corner]
      if {$arrival eq ""} {
        incr missed
        continue
      }
      lappend times [list $arrival [get_full_name $pin]]
    }
    if {![llength $times]} {
      puts $channel "$corner: no clock pin of $clock was timed"
      error "report_insertion: no clock pin of $clock was timed at $corner"
    }
    set times [lsort -real -index 0 $times]
    lassign [lindex $times 0] earliest first
    lassign [lindex $times end] latest last
    set sum 0.0
    foreach entry $times { set sum [expr {$sum + [lindex $entry 0]}] }
    set mean [expr {$sum / [llength $times]}]
    puts $channel [format "%s: %d pins (%d untimed), insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
      $corner [llength $times] $missed $earliest $latest $mean [expr {$latest - $earliest}]]
    puts $channel "  earliest $first"
    puts $channel "  latest $last"
    dict set result $corner [list $latest [expr {$latest - $earliest}]]
  }
  close $channel
  return $result
}

# Instances whose inputs a net drives.
proc net_input_insts {net} {
  set insts {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend insts [$term getInst] }
  }
  return $insts
}

# Buffers between the clk pin and the always-on sinks, and the pins that they end on: clock
# gates, registers and anything else but the root gate.
proc always_on_branch {} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm clk] getNet]]
  set buffers {}
  set loads {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[$inst getName] ne $::root_gate} {
        lappend loads $term
      }
    }
  }
  return [list $buffers $loads]
}

# Clock pins of the registers and macros below a net, through buffers and clock gates.
proc clock_pins_below {start} {
  set queue [list $start]
  set pins {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set name [[$term getMTerm] getName]
      if {[regexp {^(BUF|INV)} $master] || ([string match ICG* $master] && $name eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      } elseif {$name in {CLK clk}} {
        lappend pins "[$inst getName]/$name"
      }
    }
  }
  return $pins
}

# Mean clock arrival over pins at a scene.
proc mean_arrival {pins scene} {
  set sum 0.0
  set count 0
  foreach name $pins {
    set arrival [clock_arrival clk [get_pins $name] $scene]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} { error "no clock arrival at $scene on [llength $pins] pins" }
  return [expr {$sum / $count}]
}

# A spot in the top row below the clk pin, in microns.
proc clock_pin_spot {} {
  set box [[lindex [[[ord::get_db_block] findBTerm clk] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {[$box yMin] / 1000.0 - 3}]
  return [list $x $y]
}
