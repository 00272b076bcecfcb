source flow/settings/common.tcl
source flow/settings/scan.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $build/2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive under the same name, so registers still
# pair by name. The reset synchronizers are bypassed in scan mode and stay plain.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set name [$inst getName]
  if {[regexp $reset_sync_pattern $name]} {
    lappend kept $name
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

puts "scan flops: $swapped; left plain: [llength $kept] ([join $kept {, }])"
if {[llength $kept] != 4} {
  error "expected the 4 reset synchronizer flops to stay plain, found [llength $kept]"
}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && [lsearch -exact $kept [$inst getName]] < 0} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}

write_db $build/3_scan.odb
