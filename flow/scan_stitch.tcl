source flow/settings/common.tcl
source flow/settings/scan.tcl
source flow/settings/spares.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $build/4_global.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ORDER BY LOCATION
# Flops are taken along a serpentine of horizontal stripes, west to east and back, so each
# chain covers a compact patch of the die. The clock tree step stitches them again by leaf.
set stripe [expr {int($scan_stripe * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} continue
  lassign [$inst getLocation] x y
  lappend flops [concat [serpentine_key $x $y $stripe] [list $inst]]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
puts "scan flops: [llength $flops]"
stitch_chains [lmap entry $flops { lindex $entry 2 }]

write_db $build/5_stitch.odb
