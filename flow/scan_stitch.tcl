source flow/settings/common.tcl
source flow/settings/scan.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $build/4_global.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ORDER BY LOCATION
# Flops are taken along a serpentine of horizontal stripes, west to east and back, and the
# sequence is cut into equal chains, so each chain covers a compact patch of the die.
set stripe [expr {int(8.0 * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $stripe}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
set count [llength $flops]
puts "scan flops: $count"

# A chain must not end on the first stage of a synchronizer, whose output may be metastable
# in capture. Such a flop is moved one place back in its chain.
proc first_stage {inst} {
  regexp {_sync[./]stage1\$} [$inst getName]
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set members [lmap entry [lrange $flops $first $last] { lindex $entry 2 }]
  while {[first_stage [lindex $members end]]} {
    set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
  }

  # scan_in drives the first SI, each QN the next SI, and the last QN drives scan_out.
  set input [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    set serial [$inst findITerm SI]
    $serial disconnect
    $serial connect $input
    set input [[$inst findITerm QN] getNet]
  }

  # The output port leaves its tie net, which goes when nothing else reads it.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie [$port getNet]
  $port disconnect
  $port connect $input
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
    set loads 0
    foreach term [$tie getITerms] {
      if {[$term isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach term [$tie getITerms] { odb::dbInst_destroy [$term getInst] }
      odb::dbNet_destroy $tie
    }
  }
  puts "chain $chain: [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}

write_db $build/5_stitch.odb
