set design penticton
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set threads $::env(THREADS)

# LIBRARIES
# Placement and its reports time the slow corner. Both flavours are read everywhere: the design
# is LVT up to the threshold-voltage swap after placement, which moves cells to RVT where their
# paths allow (flow/vt_swap.tcl), and every later stage reads the layout with both.
set threshold_voltages {L R}
set lvt_cells {*_ASAP7_75t_L}
set rvt_cells {*_ASAP7_75t_R}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $threshold_voltages { string cat $platform/lef/asap7sc7p5t_28_ $vt _1x_220121a.lef }]
set macro_lefs [list $platform/lef/fakeram7_256x256.lef $platform/lef/fakeram7_64x256.lef]
set slow_libs {}
foreach vt $threshold_voltages {
  lappend slow_libs \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
lappend slow_libs $platform/lib/NLDM/fakeram7_256x256.lib $platform/lib/NLDM/fakeram7_64x256.lib
set func_sdc constraints/penticton_func.sdc
set shift_sdc constraints/penticton_shift.sdc

# Cells that layout may not add: flops without a scan twin, and the narrow cells that
# crowd the pins. Hold cells are freed at the clock tree step.
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}

# PADDING
set padded_pin_count 5

# One site of padding on each side of every scan flop, clock gate and cell with five or
# more signal pins. The placer keeps no padding in the database, so each placing stage sets it.
proc padded_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock] || [$master getType] ne "CORE"} continue
      set signals 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] in {SIGNAL CLOCK}} { incr signals }
      }
      set name [$master getName]
      if {[string match SDFH* $name] || [string match ICG* $name] || $signals >= $::padded_pin_count} {
        lappend masters $name
      }
    }
  }
  return $masters
}

proc pad_rule_cells {} {
  set masters [padded_masters]
  set_placement_padding -masters $masters -left 1 -right 1
  return [llength $masters]
}

# MODES
# Behind the clock tree both modes are timed together, so that hold repair also covers the
# tester's pins in shift, where the pclk flops take clk late through the test clock mux.
proc read_modes {} {
  set ::clock_tree_built 1
  read_sdc -mode func $::func_sdc
  set_propagated_clock [all_clocks]
  read_sdc -mode shift $::shift_sdc
  define_scene shift_slow -mode shift -liberty $::slow_libs
  define_scene shift_fast -mode shift -liberty $::fast_libs
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
}

# Worst setup and hold slack of every scene, one line each.
proc report_scenes {file} {
  set channel [open $file w]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    foreach {kind delay} {setup max hold min} {
      with_output_to_variable text { report_checks -path_delay $delay -scenes $name -group_path_count 1 -format end }
      set worst ""
      foreach line [split $text "\n"] {
        if {[regexp {\s(-?[\d.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
          if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
      }
      puts $channel [format "%-11s %-5s %s" $name $kind [expr {$worst eq "" ? "unconstrained" : $worst}]]
    }
  }
  close $channel
}

# Hold endpoints behind input ports inside a margin, by interface.
proc report_port_hold {label margin} {
  set_mode func
  set counts {}
  foreach scene [get_scenes] {
    set name [get_name $scene]
    if {[string match shift_* $name]} continue
    set classes [dict create feat 0 wload 0 apb 0 other 0]
    set paths [find_timing_paths -path_delay min -from [all_inputs -no_clocks] -slack_max $margin \
      -scenes $name -group_path_count 100000 -endpoint_path_count 1]
    foreach path $paths {
      switch -glob -- [get_full_name [get_property $path startpoint]] {
        feat_* { dict incr classes feat }
        wload_* { dict incr classes wload }
        apb_* { dict incr classes apb }
        default { dict incr classes other }
      }
    }
    lappend counts "$name $classes"
  }
  puts "input-port hold endpoints inside $margin ps, $label: [join $counts {; }]"
}
