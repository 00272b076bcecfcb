foreach {name value} [list BUILD_DIR build/power THREADS 4 PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7 \
                       POWER_CORNER typical ROUTED_DEF build/penticton/final/penticton.def \
                       ROUTED_SPEF build/penticton/final/penticton.spef POWER_SDC constraints/penticton_func.sdc \
                       POWER_SCOPE sim_power_tb/dut] {
  if {![info exists ::env($name)]} { set ::env($name) $value }
}
foreach name {POWER_VCD POWER_OUT} {
  if {![info exists ::env($name)]} {
    puts "POWER ERROR $name is not set"
    exit 1
  }
}
set out $::env(POWER_OUT)
file mkdir $out

# DESIGN AND CORNER
# One window a session, so that no pin keeps an activity from another activity file.
if {[catch {
  set corner_code [dict get {slow SS typical TT fast FF} $::env(POWER_CORNER)]
  source flow/settings/common.tcl
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  # The kit's combinational libraries carry timing groups on output pins, which the timer ignores.
  suppress_message STA 1212
  foreach lib $slow_libs {
    read_liberty [string map [list _SS_ _${corner_code}_] $lib]
  }
  unsuppress_message STA 1212
  read_def $::env(ROUTED_DEF)
  read_spef $::env(ROUTED_SPEF)
  set_thread_count $threads
  set ::clock_tree_built 1
  read_sdc $::env(POWER_SDC)
  set_propagated_clock [all_clocks]
} message]} {
  puts "POWER ERROR design: [lindex [split $message \n] 0]"
  exit 1
}

# ACTIVITY
if {[catch {
  read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
  report_activity_annotation > $out/annotation.txt
  report_activity_annotation -report_unannotated > $out/unannotated.txt
} message]} {
  puts "POWER ERROR activity: [lindex [split $message \n] 0]"
  exit 1
}

# POWER
# The design totals come from the timer's own report, each instance from its power query.
if {[catch {
  report_power -digits 6 > $out/design_power.txt
  set scene [sta::cmd_scene]
  set channel [open $out/instances.tsv w]
  puts $channel "instance\tmaster\tinternal_w\tswitching_w\tleakage_w"
  foreach inst [get_cells *] {
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    puts $channel "[get_full_name $inst]\t[get_property $inst ref_name]\t$internal\t$switching\t$leakage"
  }
  close $channel
} message]} {
  puts "POWER ERROR power: [lindex [split $message \n] 0]"
  exit 1
}
puts "POWER SESSION DONE"
