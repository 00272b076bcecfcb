source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/spares.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $design
read_sdc $func_sdc
# The design stays LVT up to the threshold-voltage swap.
set_dont_use [concat $barred_cells $rvt_cells]

# REVISION FIELD
# Both ties of every pair stay as synthesized, the unread one with its open output, so that a
# metal-only change can move the read wire within the pair.
set pairs [revision_pairs]
if {[dict size $pairs] != $revision_bits} {
  error "[dict size $pairs] revision tie pairs, expected $revision_bits"
}
dict for {bit pair} $pairs {
  dict for {level inst} $pair {
    $inst setDoNotTouch 1
    set net [[tie_output $inst] getNet]
    if {$net ne "NULL"} { $net setDoNotTouch 1 }
  }
}

# CORE AND ROWS
initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space $core_margin
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# TRACKS
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048

# M6 runs east to west and M7 north to south. In their own direction each gets three
# tracks of every four; the fourth stays free for chip-level wiring.
set reserved_pitch [expr {0.064 * $reserved_period}]
for {set track 0} {$track < $reserved_period - 1} {incr track} {
  set offset [expr {0.016 + 0.064 * $track}]
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset $offset -y_pitch $reserved_pitch
  make_tracks M7 -x_offset $offset -x_pitch $reserved_pitch -y_offset 0.016 -y_pitch 0.064
}
foreach layer {M8 M9} {
  make_tracks $layer -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
}

# MACROS
# Couples from west to east: pairs 0 and 1, pairs 2 and 3, the corridor, keys and values,
# pairs 4 and 5. Low macros form the north row and high macros the south row. In each
# couple the pin edges face the channel, and every read bus faces the band.
# Flat names keep their brackets escaped.
proc macro_slot {name} {
  if {[regexp {g_pair\\?\[(\d+)\\?\][./]u_(low|high)[./]} $name -> pair half]} {
    return [list [expr {$pair < 4 ? $pair / 2 : 3}] [expr {$pair % 2}] $half]
  }
  if {[regexp {g_kind\\?\[(\d+)\\?\][./]u_(low|high)[./]} $name -> kind half]} {
    return [list 2 $kind $half]
  }
  error "macro $name has no place in the floorplan"
}

set macro_width 33.25
set couple_width [expr {2 * $macro_width + $channel_width}]
set corridor_width [expr {$core_right - $core_left - 4 * $couple_width}]
set corridor_left [expr {$core_left + 2 * $couple_width}]
set corridor_right [expr {$corridor_left + $corridor_width}]
puts "corridor [format %.3f $corridor_width] um wide, from [format %.3f $corridor_left] to [format %.3f $corridor_right]"

set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lassign [macro_slot [$inst getName]] couple side half
  set height [expr {[$master getHeight] / double($dbu)}]
  set couple_left [expr {$couple < 2 ? $core_left + $couple * $couple_width : $corridor_right + ($couple - 2) * $couple_width}]
  set x [expr {$couple_left + $side * ($macro_width + $channel_width)}]
  if {$half eq "low"} {
    set y [expr {$core_top - $height}]
    set orientation [expr {$side == 0 ? "MY" : "R0"}]
  } else {
    set y $core_bottom
    set orientation [expr {$side == 0 ? "R180" : "MX"}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 16} {
  error "placed $placed macros, expected 16"
}

# Channels carry the macro pins and no cells, over the height of the macros beside them.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [lindex [macro_slot [$inst getName]] 1] != 0} continue
  set box [$inst getBBox]
  set channel_left [expr {[$box xMax] / double($dbu)}]
  create_blockage -region [list $channel_left [expr {[$box yMin] / double($dbu)}] \
    [expr {$channel_left + $channel_width}] [expr {[$box yMax] / double($dbu)}]]
}

# TAPS
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# PINS
# Streams in and weight loads enter on the west, the mask leaves on the east, both within the
# band on M4. APB, clocks and resets enter the north corridor and scan the south one, on M5.
proc port_names {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$term getName]]} { lappend names [$term getName] }
  }
  if {![llength $names]} { error "no port matches $pattern" }
  return $names
}
set band_bottom [expr {$core_bottom + 84.0 + $pin_band_margin}]
set band_top [expr {$core_top - 84.0 - $pin_band_margin}]
set_io_pin_constraint -pin_names [port_names {^(feat|wload)_}] -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names [port_names {^mask_}] -region right:$band_bottom-$band_top
set_io_pin_constraint -pin_names [port_names {^(apb_|clk$|pclk$|rst_n$|presetn$)}] -region top:$corridor_left-$corridor_right
set_io_pin_constraint -pin_names [port_names {^scan_}] -region bottom:$corridor_left-$corridor_right
place_pins -hor_layers M4 -ver_layers M5

report_design_area
write_db $build/1_floorplan.odb
