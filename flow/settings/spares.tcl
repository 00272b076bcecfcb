# SPARE MODULE
# Cells of one module from west to east, each with the tie that holds its inputs. The AO22 with
# an inverter on one select input serves as the 2:1 mux, which the library lacks. Each padded
# cell keeps its own free site on each side, as the placement check counts padding per cell, and
# the ties end the module so that other cells may abut it.
set spare_prefix spare
set spare_cells {
  tiehi  TIEHIx1_ASAP7_75t_L -
  inv1   INVx1_ASAP7_75t_L   high
  nand2a NAND2x1_ASAP7_75t_L high
  nor2a  NOR2x1_ASAP7_75t_L  high
  xor2   XOR2x2_ASAP7_75t_L  high
  buf2   BUFx2_ASAP7_75t_L   high
  aoi22  AOI22x1_ASAP7_75t_L high
  oai22  OAI22x1_ASAP7_75t_L high
  ao22   AO22x1_ASAP7_75t_L  low
  flop0  SDFHx1_ASAP7_75t_L  low
  flop1  SDFHx1_ASAP7_75t_L  low
  buf4   BUFx4_ASAP7_75t_L   low
  inv2   INVx2_ASAP7_75t_L   low
  nand2b NAND2x1_ASAP7_75t_L low
  nor2b  NOR2x1_ASAP7_75t_L  low
  tielo  TIELOx1_ASAP7_75t_L -
}

# GRID
# Areas in die coordinates (um): the band between the macro rows cut where run S placed the
# score unit, the lanes, the sequencer and the gate unit, and the open parts of the macro rows,
# which are the corridor and the strips beside the K and V macros. The register side is the top
# of the north corridor, at the APB pins. Each area is cut into equal cells no larger than the
# pitch each way, and each cell gets one module at its centre.
set spare_pitch 20.0
set spare_areas {
  score          score     2.16    86.16  96.0    164.4
  lanes_west     lanes     96.0    86.16  159.16  164.4
  sequencer      sequencer 159.16  86.16  190.058 164.4
  lanes_east     lanes     190.058 86.16  264.0   164.4
  gate           gate      264.0   86.16  347.058 164.4
  corridor_south channels  159.16  2.16   190.058 86.16
  kv_south       channels  190.058 48.96  268.558 86.16
  kv_north       channels  190.058 164.4  268.558 201.6
  corridor_north channels  159.16  164.4  190.058 208.4
  registers      registers 159.16  208.4  190.058 248.4
}

# A module may stand this far from its grid point, to clear taps and macro halos.
set spare_shift 4.0

# Every other standard cell lies within this Manhattan distance of a module of its own area: half
# a grid cell each way plus the shift, with margin.
set spare_reach 25.0

# Grid points as {area region row column x y}, x and y in um.
proc spare_grid {} {
  set points {}
  foreach {area region x0 y0 x1 y1} $::spare_areas {
    set columns [expr {int(ceil(($x1 - $x0) / $::spare_pitch))}]
    set rows [expr {int(ceil(($y1 - $y0) / $::spare_pitch))}]
    set step_x [expr {($x1 - $x0) / $columns}]
    set step_y [expr {($y1 - $y0) / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend points [list $area $region $row $column \
          [expr {$x0 + ($column + 0.5) * $step_x}] [expr {$y0 + ($row + 0.5) * $step_y}]]
      }
    }
  }
  return $points
}

proc spare_module_name {area row column} {
  format "%s_%s_r%02d_c%02d" $::spare_prefix $area $row $column
}

# Cells of a module as {suffix master tie offset}, offsets in database units from its west
# edge, and the module's width.
proc spare_layout {} {
  set db [ord::get_db]
  set padded [padded_masters]
  set site [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set cells {}
  set x 0
  foreach {suffix name tie} $::spare_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "no master $name for the spare module" }
    set pad [expr {$name in $padded ? $site : 0}]
    incr x $pad
    lappend cells [list $suffix $master $tie $x]
    incr x [expr {[$master getWidth] + $pad}]
  }
  return [list $cells $x]
}

# FREE SITES
# Fixed cells, macros and blockages by the rows they cover; movable cells are ignored, since
# the legalizer moves them out of the way.
proc collect_obstacles {} {
  set block [ord::get_db_block]
  set ::row_segments [dict create]
  set ::row_obstacles [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set ::row_height [$box dy]
    set ::row_site [[$row getSite] getWidth]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} { add_obstacle [$inst getBBox] }
  }
  foreach blockage [$block getBlockages] {
    add_obstacle [$blockage getBBox]
  }
}

proc add_obstacle {box} {
  dict for {y segments} $::row_segments {
    if {$y < [$box yMax] && $y + $::row_height > [$box yMin]} {
      dict lappend ::row_obstacles $y [list [$box xMin] [$box xMax]]
    }
  }
}

# Lower left corner and orientation of the free span of the given width whose centre lies
# nearest to x y within reach (all in database units), or empty.
proc free_spot {x y width reach} {
  set best ""
  set best_cost ""
  dict for {row_y segments} $::row_segments {
    set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
    if {$dy > $reach} continue
    set taken [lsort -integer -index 0 [expr {[dict exists $::row_obstacles $row_y] ? [dict get $::row_obstacles $row_y] : {}}]]
    foreach segment $segments {
      lassign $segment start end orient
      set free_start $start
      foreach span [concat $taken [list [list $end $end]]] {
        lassign $span taken_start taken_end
        set free_end [expr {min($taken_start, $end)}]
        if {$free_end - $free_start >= $width} {
          set want [expr {$x - $width / 2}]
          set x0 [expr {max($free_start, min($want, $free_end - $width))}]
          set x0 [expr {$start + (($x0 - $start) / $::row_site) * $::row_site}]
          if {$x0 < $free_start} { incr x0 $::row_site }
          if {$x0 + $width <= $free_end} {
            set cost [expr {abs($x0 + $width / 2 - $x) + $dy}]
            if {$cost <= $reach && ($best_cost eq "" || $cost < $best_cost)} {
              set best [list $x0 $row_y $orient]
              set best_cost $cost
            }
          }
        }
        set free_start [expr {max($free_start, $taken_end)}]
        if {$free_start >= $end} break
      }
    }
  }
  return $best
}

# MODULES
# Every input is tied through the module's own tie cells and every output stays open, so the
# spares take no part in timing. The clock pins of the flops are tied low. Cells and tie nets
# are dont_touch, so that no repair sizes, buffers or removes them; the flops too, which the
# tree builder leaves alone since their clock pins are on a tie net.
proc create_spare_module {name cells x0 row_y orient} {
  set block [ord::get_db_block]
  set ties [dict create high [odb::dbNet_create $block ${name}_high] low [odb::dbNet_create $block ${name}_low]]
  set insts {}
  foreach cell $cells {
    lassign $cell suffix master tie offset
    set inst [odb::dbInst_create $block $master ${name}_$suffix]
    $inst setOrient $orient
    $inst setLocation [expr {$x0 + $offset}] $row_y
    $inst setPlacementStatus FIRM
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      if {$tie eq "-"} {
        if {[$mterm getIoType] eq "OUTPUT"} {
          $term connect [dict get $ties [expr {[string match TIEHI* [$master getName]] ? "high" : "low"}]]
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $term connect [dict get $ties $tie]
      }
    }
    $inst setDoNotTouch 1
    lappend insts $inst
  }
  dict for {level net} $ties { $net setDoNotTouch 1 }
  return $insts
}

proc is_spare {inst} {
  string match ${::spare_prefix}_* [$inst getName]
}

# REVISION FIELD
# Each pair stands within this distance (um, centre to centre) of the cell that reads it.
set revision_bits 8
set revision_reach 10.0

# Tie pairs of the revision field by bit, each a dict of its high and low tie.
proc revision_pairs {} {
  set pairs [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {u_revision[./]g_bit\\?\[(\d+)\\?\][./]u_(high|low)$} [$inst getName] -> bit level]} {
      dict set pairs $bit $level $inst
    }
  }
  dict for {bit pair} $pairs {
    if {![dict exists $pair high] || ![dict exists $pair low]} { error "revision bit $bit has no full tie pair" }
  }
  return $pairs
}

# Input pins and ports on a net.
proc net_loads {net} {
  set loads {}
  if {$net eq "NULL"} { return $loads }
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getIoType] eq "INPUT"} { lappend loads $term }
  }
  return [concat $loads [$net getBTerms]]
}

proc tie_output {inst} {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getIoType] eq "OUTPUT"} { return $term }
  }
  error "[$inst getName] has no output"
}

# A record of every spare and revision tie: place, status and what each signal pin is on, with
# the load count of its net. Later stages compare theirs with the placement's.
proc spare_census {} {
  set lines {}
  set revision [dict create]
  dict for {bit pair} [revision_pairs] {
    dict for {level inst} $pair { dict set revision [$inst getName] 1 }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst] && ![dict exists $revision [$inst getName]]} continue
    set pins {}
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      set net [$term getNet]
      lappend pins [expr {$net eq "NULL" ? "[[$term getMTerm] getName]:open" :
                          "[[$term getMTerm] getName]:[$net getName]:[llength [net_loads $net]]"}]
    }
    lassign [$inst getLocation] x y
    lappend lines "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus] [lsort $pins]"
  }
  return [lsort $lines]
}

proc check_spares {file} {
  set handle [open $file]
  set expected [split [string trimright [read $handle] \n] \n]
  close $handle
  set found [spare_census]
  if {$found eq $expected} {
    puts "spares and revision ties as placed: [llength $found] cells"
    return
  }
  set missing {}
  foreach line $expected {
    if {[lsearch -exact $found $line] < 0} { lappend missing $line }
  }
  set changed {}
  foreach line $found {
    if {[lsearch -exact $expected $line] < 0} { lappend changed $line }
  }
  error "spares or revision ties changed since placement: [llength $missing] as placed, now [llength $changed]; first was {[lindex $missing 0]}, now {[lindex $changed 0]}"
}
