set constraints [file dirname [info script]]
set core_period 10000

source $constraints/core_clock.sdc

# Shift holds scan mode and the scan enable, so the APB flops take clk through the test clock
# mux and every chain shifts on one clock.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source $constraints/derates.sdc
source $constraints/boundary.sdc

# TESTER PINS
# The tester drives every other pin on clk in this mode, the resets included.
set tester_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_name $port] ni {clk pclk scan_mode scan_en}} {
    lappend tester_ports $port
  }
}
port_budget $tester_ports clk [expr {0.3 * $core_period}]
