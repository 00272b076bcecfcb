foreach {name value} [list BUILD_DIR build/checks THREADS 4 PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7] {
  if {![info exists ::env($name)]} { set ::env($name) $value }
}
set placed_def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "build/flow/placed.def"}]
set failures 0
set passes 0

proc report {item figure ok} {
  puts [format "%-18s %s %s" $item $figure [expr {$ok ? "PASS" : "FAIL"}]]
  if {$ok} { incr ::passes } else { incr ::failures }
}

# A check whose input is missing or unreadable fails with the reason instead of its figure.
proc check {item body} {
  if {[catch {uplevel 1 $body} message]} {
    report $item "could not be measured: [lindex [split $message \n] 0]" 0
  }
}

proc finish {} {
  puts "$::passes passed, $::failures failed"
  exit [expr {$::failures ? 1 : 0}]
}

proc microns {value} { expr {$value / double($::dbu)} }

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box {object} {
  list [$object xMin] [$object yMin] [$object xMax] [$object yMax]
}

# SETTINGS AND DESIGN
if {[catch {
  source flow/settings/common.tcl
  foreach settings [lsort [glob flow/settings/*.tcl]] {
    if {[file tail $settings] ne "common.tcl"} { source $settings }
  }
} message]} {
  report settings "flow settings unreadable: $message" 0
  finish
}
if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  foreach lef $macro_lefs { read_lef $lef }
  read_def $placed_def
} message]} {
  report design "$placed_def unreadable: $message" 0
  finish
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  report design "$placed_def holds no placed design" 0
  finish
}
set dbu [$block getDbUnitsPerMicron]
set core [box [$block getCoreArea]]
set die [box [$block getDieArea]]
lassign $core core_left core_bottom core_right core_top

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# UTILIZATION
# The outline is sized for 62 % with the first synthesis, so the figure may not fall more than
# one point below it. The upper limit is the placer's: standard cells may fill the rows up to
# the flow's placement density, and the macros fill what they fill.
check utilization {
  set macro_area 0
  foreach inst $macros {
    set macro_area [expr {$macro_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
  }
  set cell_area 0
  foreach inst $cells {
    set cell_area [expr {$cell_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
  }
  set row_area 0
  foreach row [$block getRows] {
    lassign [box [$row getBBox]] x0 y0 x1 y1
    set row_area [expr {$row_area + ($x1 - $x0) * double($y1 - $y0)}]
  }
  set core_area [expr {($core_right - $core_left) * double($core_top - $core_bottom)}]
  set expected_width [expr {$core_sites * 0.054}]
  set expected_height [expr {$core_rows * 0.27}]
  set width [microns [expr {$core_right - $core_left}]]
  set height [microns [expr {$core_top - $core_bottom}]]
  set utilization [expr {100.0 * ($macro_area + $cell_area) / $core_area}]
  set lower 61.0
  set upper [expr {100.0 * ($macro_area + $place_density * $row_area) / $core_area}]
  report "core outline" [format "%.3f x %.3f um (settings %.3f x %.3f)" $width $height $expected_width $expected_height] \
    [expr {abs($width - $expected_width) < 0.06 && abs($height - $expected_height) < 0.28}]
  report utilization [format "%.1f %% (cells %.0f um2 + macros %.0f um2 over %.0f um2; band %.1f to %.1f %%)" \
    $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] \
    $lower $upper] [expr {$utilization >= $lower && $utilization <= $upper}]
}

# MACRO ROWS AND COUPLES
# Each macro's signal pins sit on one vertical edge; its partner is the macro that this edge faces.
proc pin_summary {inst} {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  set xs {}
  set read_ys {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    foreach mpin [[$term getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set x [expr {([$geometry xMin] + [$geometry xMax]) / 2.0}]
        set y [expr {([$geometry yMin] + [$geometry yMax]) / 2.0}]
        switch [$inst getOrient] {
          R0 { set x [expr {$x0 + $x}]; set y [expr {$y0 + $y}] }
          MY { set x [expr {$x1 - $x}]; set y [expr {$y0 + $y}] }
          MX { set x [expr {$x0 + $x}]; set y [expr {$y1 - $y}] }
          R180 { set x [expr {$x1 - $x}]; set y [expr {$y1 - $y}] }
          default { error "[$inst getName] is rotated ([$inst getOrient])" }
        }
        lappend xs $x
        if {[string match rd_out* [[$term getMTerm] getName]]} { lappend read_ys $y }
      }
    }
  }
  if {![llength $xs] || ![llength $read_ys]} { error "[$inst getName] has no signal or read pins" }
  set west 0
  set east 0
  foreach x $xs {
    if {$x < ($x0 + $x1) / 2.0} { incr west } else { incr east }
  }
  set edge [expr {$east == 0 ? "west" : ($west == 0 ? "east" : "both")}]
  set read_y [expr {[tcl::mathop::+ {*}$read_ys] / double([llength $read_ys])}]
  return [list $edge [expr {$read_y < ($y0 + $y1) / 2.0 ? "low" : "high"}]]
}

proc couple_key {name} {
  if {[regexp {g_pair\\?\[(\d+)\\?\]} $name -> pair]} { return "pair[expr {$pair / 2}]" }
  if {[regexp {g_kind\\?\[\d+\\?\]} $name]} { return ring }
  return ""
}

check "macro orientation" {
  if {[llength $macros] != 16} { error "[llength $macros] macros, expected 16" }
  set problems {}
  set orientations {}
  foreach inst $macros {
    set name [$inst getName]
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    lassign [pin_summary $inst] edge read_half
    dict set info $name [list $x0 $y0 $x1 $y1 $edge]
    set row [expr {$y0 + $y1 > $core_bottom + $core_top ? "north" : "south"}]
    set half [expr {[regexp {u_low[./]} $name] ? "low" : ([regexp {u_high[./]} $name] ? "high" : "none")}]
    lappend orientations [$inst getOrient]
    if {!($row eq "north" && $half eq "low") && !($row eq "south" && $half eq "high")} {
      lappend problems "$name ($half) in row $row"
    }
    if {$edge eq "both"} { lappend problems "$name has pins on both edges" }
    set toward [expr {$row eq "north" ? "low" : "high"}]
    if {$read_half ne $toward} { lappend problems "$name read pins face away from the band" }
  }
  set couples 0
  foreach inst $macros {
    set name [$inst getName]
    lassign [dict get $info $name] x0 y0 x1 y1 edge
    set partner ""
    set gap 0
    foreach other $macros {
      lassign [dict get $info [$other getName]] ox0 oy0 ox1 oy1 oedge
      if {$oy0 != $y0 || $other eq $inst} continue
      set distance [expr {$edge eq "east" ? $ox0 - $x1 : $x0 - $ox1}]
      if {$distance >= 0 && ($partner eq "" || $distance < $gap)} {
        set partner $other
        set gap $distance
      }
    }
    if {$partner eq ""} { lappend problems "$name pins face no macro"; continue }
    set partner_edge [lindex [dict get $info [$partner getName]] 4]
    if {$partner_edge eq $edge} {
      lappend problems "$name ([$inst getOrient]) pins face the back of [$partner getName], not mirrored"
      continue
    }
    if {$edge ne "east"} continue
    set mirrors {MY R0 R0 MY R180 MX MX R180}
    if {[dict get $mirrors [$inst getOrient]] ne [$partner getOrient]} {
      lappend problems "$name ([$inst getOrient]) and [$partner getName] ([$partner getOrient]) are not mirrored"
    }
    if {[couple_key $name] eq "" || [couple_key $name] ne [couple_key [$partner getName]]} {
      lappend problems "$name is coupled with [$partner getName]"
    }
    if {abs([microns $gap] - $channel_width) > 0.01} {
      lappend problems [format "channel of %s is %.3f um" $name [microns $gap]]
    }
    dict set channels $name [list $x1 $y0 [expr {$x1 + $gap}] $y1]
    incr couples
  }
  if {$couples != 8} { lappend problems "$couples couples, expected 8" }
  set counts {}
  foreach orient [lsort -unique $orientations] {
    lappend counts "[llength [lsearch -all $orientations $orient]] $orient"
  }
  report "macro orientation" "$couples mirrored couples, [join $counts {, }][expr {[llength $problems] ? "; [join $problems {; }]" : ""}]" \
    [expr {![llength $problems]}]
}

# KEEP-OUTS
# The flow keeps rows and cells a halo away from every macro and blocks each couple's channel.
check keep-outs {
  if {![info exists channels]} { error "no macro couples found" }
  set halo [expr {round($macro_halo * $dbu)}]
  set intruders 0
  set rows_inside 0
  foreach inst $macros {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    set zone [list [expr {$x0 - $halo + 1}] [expr {$y0 - $halo + 1}] [expr {$x1 + $halo - 1}] [expr {$y1 + $halo - 1}]]
    foreach row [$block getRows] {
      if {[overlaps $zone [box [$row getBBox]]]} { incr rows_inside }
    }
    foreach cell $cells {
      if {[overlaps $zone [box [$cell getBBox]]]} { incr intruders }
    }
  }
  set blocked 0
  dict for {name channel} $channels {
    lassign $channel cx0 cy0 cx1 cy1
    foreach blockage [$block getBlockages] {
      lassign [box [$blockage getBBox]] bx0 by0 bx1 by1
      if {$bx0 <= $cx0 && $by0 <= $cy0 && $bx1 >= $cx1 && $by1 >= $cy1} {
        incr blocked
        break
      }
    }
  }
  report keep-outs [format "halo %.2f um: %d rows and %d cells inside; %d of %d channels blocked" \
    $macro_halo $rows_inside $intruders $blocked [dict size $channels]] \
    [expr {$rows_inside == 0 && $intruders == 0 && $blocked == [dict size $channels] && $blocked == 8}]
}

# PIN SIDES
# Stream pins stay within the band between the macro rows, and the north and south pins within
# the corridor between the west and east couples.
check "pin sides" {
  set south_top $core_bottom
  set north_bottom $core_top
  set west_edge $core_left
  set east_edge $core_right
  foreach inst $macros {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    if {$y0 + $y1 > $core_bottom + $core_top} { set north_bottom [expr {min($north_bottom, $y0)}] } else { set south_top [expr {max($south_top, $y1)}] }
  }
  set corridor_left 0
  set corridor_right 0
  foreach inst $macros {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    set next [lindex [lsort -real [lmap other $macros { expr {[[$other getBBox] xMin] >= $x1 && [[$other getBBox] yMin] == $y0 ? [[$other getBBox] xMin] : 1e12} }]] 0]
    if {$next < 1e12 && $next - $x1 > $corridor_right - $corridor_left} {
      set corridor_left $x1
      set corridor_right $next
    }
  }
  set band_low [expr {$south_top + round($pin_band_margin * $dbu)}]
  set band_high [expr {$north_bottom - round($pin_band_margin * $dbu)}]
  set rules {
    {^(feat|wload)_} west
    {^mask_} east
    {^(apb_|clk$|pclk$|rst_n$|presetn$)} north
    {^scan_} south
  }
  set counts {west 0 east 0 north 0 south 0}
  set wrong {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set side ""
    foreach {pattern expected} $rules {
      if {[regexp $pattern $name]} { set side $expected; break }
    }
    if {$side eq ""} { lappend wrong "$name has no side"; continue }
    set pins [$term getBPins]
    if {![llength $pins]} { lappend wrong "$name is not placed"; continue }
    foreach pin $pins {
      lassign [box [$pin getBBox]] x0 y0 x1 y1
      set at [expr {$x0 <= [lindex $die 0] ? "west" : ($x1 >= [lindex $die 2] ? "east" :
                    ($y1 >= [lindex $die 3] ? "north" : ($y0 <= [lindex $die 1] ? "south" : "inside")))}]
      set inside [expr {$side in {west east} ? ($y0 >= $band_low && $y1 <= $band_high) :
                        ($x0 >= $corridor_left && $x1 <= $corridor_right)}]
      if {$at ne $side} {
        lappend wrong "$name on $at"
      } elseif {!$inside} {
        lappend wrong "$name on $at outside the [expr {$side in {west east} ? "band" : "corridor"}]"
      } else {
        dict incr counts $side
      }
    }
  }
  set shown [lrange $wrong 0 4]
  if {[llength $wrong] > 5} { lappend shown "[expr {[llength $wrong] - 5}] more" }
  report "pin sides" "west [dict get $counts west], east [dict get $counts east], north [dict get $counts north], south [dict get $counts south], misplaced [llength $wrong][expr {[llength $wrong] ? " ([join $shown {; }])" : ""}]" \
    [expr {![llength $wrong]}]
}

# ROUTING LAYERS
# Signals and clocks stay on M1 to M7 in every routing setting of the flow; M8 and M9 carry
# both supplies and nothing else.
check "routing layers" {
  set settings {}
  foreach script [glob flow/*.tcl flow/settings/*.tcl] {
    set handle [open $script]
    foreach line [split [read $handle] \n] {
      if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> arguments]} { lappend settings $script $arguments }
    }
    close $handle
  }
  if {![llength $settings]} { error "no set_routing_layers in the flow" }
  set problems {}
  set shown {}
  foreach {script arguments} $settings {
    set arguments [subst -nocommands $arguments]
    lappend shown "[file tail $script]: $arguments"
    foreach {option range} $arguments {
      if {![regexp {^M(\d)-M(\d)$} $range -> bottom top] || $bottom < 1 || $top > 7} {
        lappend problems "$option $range"
      }
    }
  }
  set tech [[ord::get_db] getTech]
  set upper_signal 0
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { incr routed }
    foreach term [$net getBTerms] {
      foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
          if {[[$shape getTechLayer] getName] ni {M1 M2 M3 M4 M5 M6 M7}} { incr upper_signal }
        }
      }
    }
  }
  set supply_layers {}
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} { error "no $supply net" }
    set layers {}
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} { lappend layers [[$shape getTechLayer] getName] }
      }
    }
    foreach layer {M8 M9} {
      if {$layer ni $layers} { lappend problems "$supply has no $layer straps" }
    }
    lappend supply_layers "$supply [join [lsort -unique $layers] ,]"
  }
  if {$upper_signal} { lappend problems "$upper_signal signal pin shapes above M7" }
  # Wiring is judged by the rule report on the routed database; a placed design has none.
  if {$routed} { lappend problems "$routed signal nets already routed" }
  report "routing layers" "[join $shown {; }]; [join $supply_layers {; }][expr {[llength $problems] ? "; [join $problems {; }]" : ""}]" \
    [expr {![llength $problems]}]
}

# VT MIX
set flavours {L LVT R RVT SL SLVT}
set flavour_masters {}
check "vt mix" {
  set counts {L 0 R 0 SL 0}
  set other 0
  foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
      dict incr counts $vt
      dict incr flavour_masters [$master getName]
    } else {
      incr other
    }
  }
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL] + $other}]
  if {!$total} { error "no standard cells" }
  set shares {}
  dict for {vt name} $flavours {
    lappend shares [format "%s %.1f %%" $name [expr {100.0 * [dict get $counts $vt] / $total}]]
  }
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  report "vt mix" [format "%s of %d cells (LVT %d, RVT %d, SLVT %d, unknown %d; SLVT limit 32 %%)" \
    [join $shares ", "] $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $other] \
    [expr {$share <= 32.0 && $other == 0}]
}

# Leakage of the standard cells by flavour from the TT Liberty of all three, each cell at the mean
# of its states, since a placed design has no activity. make power gives the figures of the idle
# windows. The timer's own power query is not used: its first call takes some two minutes here.
check "vt leakage" {
  if {![dict size $flavour_masters]} { error "no standard cells of a known flavour" }
  set state_means {}
  foreach vt [dict keys $flavours] {
    foreach name [list SEQ_${vt}VT_TT_nldm_220123.lib INVBUF_${vt}VT_TT_nldm_220122.lib.gz \
                    SIMPLE_${vt}VT_TT_nldm_211120.lib.gz AO_${vt}VT_TT_nldm_211120.lib.gz OA_${vt}VT_TT_nldm_211120.lib.gz] {
      set path $platform/lib/NLDM/asap7sc7p5t_$name
      set handle [open $path rb]
      if {[file extension $path] eq ".gz"} { zlib push gunzip $handle }
      set text [read $handle]
      close $handle
      if {![regexp {leakage_power_unit : "1pW";} $text]} { error "$name gives leakage in another unit than 1 pW" }
      set starts [regexp -all -indices -inline {\n  cell \(([^)\s]+)\)} $text]
      for {set index 0} {$index < [llength $starts]} {incr index 2} {
        set from [lindex $starts $index 0]
        lassign [lindex $starts $index+1] name_from name_to
        set to [expr {$index + 2 < [llength $starts] ? [lindex $starts $index+2 0] : [string length $text]}]
        set states {}
        foreach {-> value when} [regexp -all -inline {leakage_power \(\) \{\s*value : ([-\d.eE+]+);\s*when : "([^"]*)";} \
                                   [string range $text $from $to]] {
          dict set states $when [expr {([dict exists $states $when] ? [dict get $states $when] : 0.0) + $value}]
        }
        if {![dict size $states]} continue
        set sum 0.0
        foreach value [dict values $states] { set sum [expr {$sum + $value}] }
        dict set state_means [string range $text $name_from $name_to] [expr {$sum / [dict size $states]}]
      }
    }
  }
  set missing {}
  set leakage {L 0.0 R 0.0 SL 0.0}
  dict for {master count} $flavour_masters {
    if {![dict exists $state_means $master]} {
      lappend missing $master
      continue
    }
    regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt
    dict set leakage $vt [expr {[dict get $leakage $vt] + $count * [dict get $state_means $master]}]
  }
  if {[llength $missing]} {
    error "[llength $missing] masters without leakage in the TT Liberty, such as [lindex [lsort $missing] 0]"
  }
  set sum 0.0
  set parts {}
  dict for {vt name} $flavours {
    set sum [expr {$sum + [dict get $leakage $vt]}]
    lappend parts [format "%s %.4f" $name [expr {1e-9 * [dict get $leakage $vt]}]]
  }
  report "vt leakage" [format "%.4f mW at TT, %s mW (each cell at the mean of its states)" [expr {1e-9 * $sum}] \
    [join $parts ", "]] [expr {$sum > 0.0}]
}

# SCAN CHAINS
# Each chain is followed from scan_in through buffers, inverters and scan flops to scan_out.
proc chain_step {net end} {
  set stack [list $net]
  set found {}
  set visited {}
  while {[llength $stack]} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $visited $current]} continue
    dict set visited $current 1
    foreach term [$current getBTerms] {
      if {[$term getName] eq $end} { lappend found port }
    }
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[[$term getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB|INV|CKINV)\w*_ASAP7} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend stack [$output getNet] }
      }
    }
  }
  return $found
}

check "scan chains" {
  set first_stages {}
  foreach file [glob rtl/*.sv] {
    set handle [open $file]
    foreach {-> instance} [regexp -all -inline {\msync_cell\s+(\w+)\s*\(} [read $handle]] {
      lappend first_stages $instance
    }
    close $handle
  }
  if {![llength $first_stages]} { error "no sync_cell instance in the RTL" }
  set scan_flops 0
  set synchronizer_flops 0
  set spare_flops 0
  foreach inst $cells {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      if {[string match ${spare_prefix}_* [$inst getName]]} { incr spare_flops } else { incr scan_flops }
    }
    foreach instance $first_stages {
      if {[regexp "(^|\[./\])${instance}\[./\]stage1(\\\$|$)" [$inst getName]]} { incr synchronizer_flops }
    }
  }
  set lengths {}
  set problems {}
  set chained 0
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    set end "scan_out\[$chain\]"
    if {$start eq "NULL" || [$start getNet] eq "NULL"} { error "no scan_in\[$chain\]" }
    set net [$start getNet]
    set length 0
    set last ""
    while {1} {
      set found [chain_step $net $end]
      if {[llength $found] != 1} {
        lappend problems "chain $chain breaks after $length flops ([llength $found] successors)"
        set length -1
        break
      }
      if {$found eq "port"} break
      set last [lindex $found 0]
      incr length
      if {$length > [llength $cells]} { error "chain $chain loops" }
      set output [$last findITerm QN]
      if {$output eq "NULL"} { set output [$last findITerm Q] }
      set net [$output getNet]
      if {$net eq "NULL"} {
        lappend problems "chain $chain ends at [$last getName], which drives nothing"
        set length -1
        break
      }
    }
    lappend lengths $length
    if {$length > 0} { incr chained $length }
    if {$last ne ""} {
      foreach instance $first_stages {
        if {[regexp "(^|\[./\])${instance}\[./\]stage1(\\\$|$)" [$last getName]]} {
          lappend problems "chain $chain ends on [$last getName]"
        }
      }
    }
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$shortest <= 0} {
    set spread inf
  } else {
    set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
  }
  if {$spread eq "inf" || $spread > 10.0} { lappend problems "spread above 10 %" }
  if {$chained != $scan_flops} { lappend problems "$chained of $scan_flops scan flops in chains" }
  if {$synchronizer_flops != [llength $first_stages]} {
    lappend problems "$synchronizer_flops synchronizer first stages found for [llength $first_stages] sync_cell instances"
  }
  report "scan chains" [format "%d chains, %d to %d flops (%s %% spread, limit 10 %%), %d of %d scan flops chained, %d spare flops off the chains, %d synchronizer first stages%s" \
    [llength $lengths] $shortest $longest [expr {$spread eq "inf" ? "inf" : [format %.2f $spread]}] $chained $scan_flops \
    $spare_flops $synchronizer_flops [expr {[llength $problems] ? "; [join $problems {; }]" : ""}]] [expr {![llength $problems]}]
}

# SPARE MODULES
# Modules are found by name, spare_AREA_rROW_cCOLUMN_CELL, and compared with the grid and the
# module of the settings: every cell fixed at its place in a row, every input on one of the
# module's own ties, and every output open.
check "spare modules" {
  lassign [spare_layout] layout width
  set expected [dict create]
  foreach point [spare_grid] {
    lassign $point area region row column x y
    dict set expected [spare_module_name $area $row $column] [list $region $x $y]
  }
  set found [dict create]
  set strays {}
  foreach inst $cells {
    set name [$inst getName]
    if {![string match ${spare_prefix}_* $name]} continue
    if {![regexp {^(.+_r\d+_c\d+)_([a-z0-9]+)$} $name -> module suffix] || ![dict exists $expected $module]} {
      lappend strays $name
      continue
    }
    dict set found $module $suffix $inst
  }
  set counts [dict create]
  set missing {}
  set problems {}
  set worst 0.0
  dict for {module where} $expected {
    lassign $where region x y
    if {![dict exists $counts $region]} { dict set counts $region 0 }
    if {![dict exists $found $module]} {
      lappend missing $module
      continue
    }
    set members [dict get $found $module]
    set complete 1
    foreach cell $layout {
      lassign $cell suffix master
      if {![dict exists $members $suffix] || [[[dict get $members $suffix] getMaster] getName] ne [$master getName]} {
        lappend problems "$module has no [$master getName] $suffix"
        set complete 0
      }
    }
    if {[dict size $members] != [llength $layout]} {
      lappend problems "$module has [dict size $members] cells, expected [llength $layout]"
      set complete 0
    }
    if {!$complete} continue
    dict incr counts $region
    set first [[dict get $members [lindex $layout 0 0]] getBBox]
    set origin [$first xMin]
    set row_y [$first yMin]
    foreach cell $layout {
      lassign $cell suffix master tie offset
      set inst [dict get $members $suffix]
      set box [$inst getBBox]
      if {[$box xMin] != $origin + $offset || [$box yMin] != $row_y} {
        lappend problems [format "%s stands at (%.3f, %.3f), off its module's row" [$inst getName] [microns [$box xMin]] [microns [$box yMin]]]
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend problems "[$inst getName] is [$inst getPlacementStatus], not fixed"
      }
    }
    set shift [expr {abs([microns [expr {$origin + $width / 2.0}]] - $x) + abs([microns [expr {$row_y + [$first getDY] / 2.0}]] - $y)}]
    set worst [expr {max($worst, $shift)}]
    if {$shift > $spare_shift} {
      lappend problems [format "%s stands %.2f um from its grid point" $module $shift]
    }
  }
  foreach module $missing { lappend problems "$module missing" }
  foreach name $strays { lappend problems "$name belongs to no module of the grid" }
  set shown [lrange $problems 0 2]
  if {[llength $problems] > 3} { lappend shown "[expr {[llength $problems] - 3}] more" }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  report "spare modules" [format "%d of %d modules (%s), %.3f um wide, at most %.2f um from the grid (limit %.1f)%s" \
    $total [dict size $expected] [join [lmap {region count} $counts { string cat $region " " $count }] {, }] \
    [microns $width] $worst $spare_shift [expr {[llength $problems] ? "; [join $shown {; }]" : ""}]] \
    [expr {![llength $problems]}]
}

check "spare wiring" {
  set tied 0
  set open 0
  set problems {}
  foreach inst $cells {
    set name [$inst getName]
    if {![regexp "^(${spare_prefix}_.+_r\\d+_c\\d+)_\[a-z0-9\]+$" $name -> module]} continue
    set is_tie [string match TIE* [[$inst getMaster] getName]]
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set net [$term getNet]
      set pin "$name/[$mterm getName]"
      if {[$mterm getIoType] eq "INPUT"} {
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]] ||
            ![string match ${module}_tie* [[$driver getInst] getName]]} {
          lappend problems "$pin is not on its module's tie"
        } else {
          incr tied
        }
      } elseif {$is_tie} {
        if {$net eq "NULL"} { continue }
        foreach other [$net getITerms] {
          if {![string match ${module}_* [[$other getInst] getName]]} { lappend problems "$pin reaches [[$other getInst] getName]" }
        }
        if {[llength [$net getBTerms]]} { lappend problems "$pin reaches a port" }
      } elseif {$net ne "NULL" && [llength [net_loads $net]]} {
        lappend problems "$pin drives [llength [net_loads $net]] pins"
      } else {
        incr open
      }
    }
  }
  if {!$tied} { error "no spare cell found" }
  set shown [lrange $problems 0 2]
  if {[llength $problems] > 3} { lappend shown "[expr {[llength $problems] - 3}] more" }
  report "spare wiring" "$tied inputs on their module's ties, $open outputs open[expr {[llength $problems] ? "; [join $shown {; }]" : ""}]" \
    [expr {![llength $problems]}]
}

# SPARE REACH
# Manhattan distance from the centre of every other standard cell to the centre of the nearest
# module of the area that holds it. A cell in no area is measured to the nearest module of any.
check "spare reach" {
  set centres [dict create]
  foreach inst $cells {
    if {![regexp "^${spare_prefix}_(\[a-z_\]+)_r\\d+_c\\d+_" [$inst getName] module_name area]} continue
    regexp {^(.+_r\d+_c\d+)_} [$inst getName] -> module
    set box [$inst getBBox]
    if {[dict exists $centres $area $module]} {
      lassign [dict get $centres $area $module] x0 y0 x1 y1
      dict set centres $area $module [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set centres $area $module [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![dict size $centres]} { error "no spare module found" }
  set points [dict create]
  set every {}
  dict for {area modules} $centres {
    dict for {module extent} $modules {
      lassign $extent x0 y0 x1 y1
      set point [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
      dict lappend points $area $point
      lappend every $point
    }
  }
  set worst [dict create]
  set outside 0
  set outside_worst 0.0
  set measured 0
  foreach inst $cells {
    if {[string match ${spare_prefix}_* [$inst getName]] || [string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set home ""
    foreach {area region x0 y0 x1 y1} $spare_areas {
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set home $area; break }
    }
    set candidates [expr {$home eq "" ? $every : [dict get $points $home]}]
    set nearest 1e9
    foreach point $candidates {
      lassign $point px py
      set nearest [expr {min($nearest, abs($px - $x) + abs($py - $y))}]
    }
    incr measured
    if {$home eq ""} {
      incr outside
      set outside_worst [expr {max($outside_worst, $nearest)}]
    } elseif {![dict exists $worst $home] || $nearest > [dict get $worst $home]} {
      dict set worst $home $nearest
    }
  }
  set farthest [tcl::mathfunc::max $outside_worst {*}[dict values $worst]]
  report "spare reach" [format "%d cells, farthest %.1f um from a module of their area (limit %.1f): %s; %d cells in no area, farthest %.1f um" \
    $measured $farthest $spare_reach [join [lmap {area distance} $worst { format "%s %.1f" $area $distance }] {, }] \
    $outside $outside_worst] [expr {$measured > 0 && $farthest <= $spare_reach}]
}

# REVISION FIELD
# Each pair abuts in one row and is fixed, exactly one of its ties is read, and the ties read
# give the package's METAL_REVISION.
check "revision ties" {
  set handle [open rtl/penticton_pkg.sv]
  set package [read $handle]
  close $handle
  if {![regexp {METAL_REVISION\s*=\s*8'h([0-9A-Fa-f]{2})} $package -> hex]} { error "no METAL_REVISION in the package" }
  set expected [expr {"0x$hex"}]
  set pairs [revision_pairs]
  set value 0
  set problems {}
  set farthest 0.0
  if {[dict size $pairs] != $revision_bits} { lappend problems "[dict size $pairs] pairs, expected $revision_bits" }
  dict for {bit pair} $pairs {
    set high [dict get $pair high]
    set low [dict get $pair low]
    set high_box [$high getBBox]
    set low_box [$low getBBox]
    if {[$high_box yMin] != [$low_box yMin] || ([$high_box xMax] != [$low_box xMin] && [$low_box xMax] != [$high_box xMin])} {
      lappend problems "bit $bit ties do not abut"
    }
    foreach inst [list $high $low] {
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend problems "[$inst getName] is not fixed" }
    }
    set read {}
    foreach {level inst} [list 1 $high 0 $low] {
      set loads [net_loads [[tie_output $inst] getNet]]
      if {[llength $loads]} { lappend read $level [lindex $loads 0] }
    }
    if {[llength $read] != 2} {
      lappend problems "bit $bit has [expr {[llength $read] / 2}] ties read"
      continue
    }
    lassign $read level load
    set value [expr {$value | ($level << $bit)}]
    set load_box [[$load getInst] getBBox]
    set distance [microns [expr {abs(([$load_box xMin] + [$load_box xMax]) / 2 - [$high_box xMax]) +
                                 abs(([$load_box yMin] + [$load_box yMax]) / 2 - ([$high_box yMin] + [$high_box yMax]) / 2)}]]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $revision_reach} { lappend problems [format "bit %d is %.1f um from its read cell" $bit $distance] }
  }
  if {$value != $expected} { lappend problems [format "ties read 0x%02X" $value] }
  report "revision ties" [format "%d pairs abutting and fixed, read 0x%02X (package 0x%02X), at most %.1f um from the read cells (limit %.1f)%s" \
    [dict size $pairs] $value $expected $farthest $revision_reach [expr {[llength $problems] ? "; [join [lrange $problems 0 2] {; }]" : ""}]] \
    [expr {![llength $problems]}]
}

finish
