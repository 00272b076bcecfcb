set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
set out $::env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
# The first library sets the units (ps, fF); the macros, in ns, come last.
foreach vt $::env(SYNTH_VT) {
  read_liberty -cache $out/liberty_cache \
    $libs/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib \
    $libs/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $libs/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
read_liberty $libs/fakeram7_256x256.lib $libs/fakeram7_64x256.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/fakeram7_256x256.lef $platform/lef/fakeram7_64x256.lef

# CELLS
# Every flop must be DFFHQN, whose scan twin SDFH replaces it after the floorplan. Other flops
# and latches have no twin or an asynchronous pin. Scan flops and clock gates only come from
# the source. The narrow cells stay out as in the kit's own flow, because they crowd the pins.
set barred {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
}
# Flops and clock cells stay LVT.
foreach vt $::env(SYNTH_VT) {
  if {$vt ne "L"} {
    lappend barred DFF*_ASAP7_75t_$vt ICG*_ASAP7_75t_$vt BUF*_ASAP7_75t_$vt CKINV*_ASAP7_75t_$vt
  }
}
set_dont_use -quiet $barred

# DESIGN
set rtl_files $::env(RTL_FILES)
read_rtl -top penticton -include [file dirname [lindex $rtl_files 0]] {*}$rtl_files

# The broadcast replicas and the macro-row address registers are equal by design and must
# stay apart, and every register keeps the polarity of its source for the equivalence check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay grouped under their instance names, so cells can be counted per unit, while
# the logic is optimised over their borders as in a flat build.
set_keep_hierarchy -all -across

# The revision tie pairs keep their names and both cells, the unread one too, so that a
# metal-only change can move each bit's read path from one tie of its pair to the other.
set revision_ties {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ TIE*" *] {
  if {[string match u_apb_regs/u_revision/* [get_full_name $cell]]} {
    lappend revision_ties $cell
  }
}
if {[llength $revision_ties] != 16} {
  error "expected 16 revision tie cells, found [llength $revision_ties]"
}
set_dont_touch $revision_ties
set_dont_touch [get_nets -of_objects [get_pins -of_objects $revision_ties]]

set_thread_count $::env(SYNTH_THREADS)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The estimate adds clock latency behind each level of clock gates, while the tree builder
# balances every sink to one insertion delay. Behind the root gate that put one more level
# on every core register, and lanes grew by 1,300 cells for skews that the tree never has.
# The tree is therefore left out of the estimate: 85,580 cells against 87,153.
set_layout_estimate -figures {latency 0}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# RESULTS
write_netlist -flat -paths $out/penticton.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/checks_end.txt
report_checks > $out/checks_worst.txt
report_cell_usage > $out/cell_usage.txt
report_self_check > $out/self_check.txt
