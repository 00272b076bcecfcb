set constraints [file dirname [info script]]
set core_period 952

source $constraints/core_clock.sdc
source $constraints/apb_clock.sdc

# The SoC holds the scan controls low outside test, which also selects pclk at the test clock mux.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints/derates.sdc
source $constraints/boundary.sdc

# INTERFACES
port_budget [get_ports feat_*] clk 333
port_budget [get_ports mask_*] clk 380
port_budget [get_ports wload_*] clk 475
port_budget [get_ports apb_*] pclk 4500

# Scan pins carry no functional data, but their paths stay timed at the share of the period
# that shift mode gives them, so no exception is needed.
port_budget [get_ports {scan_in* scan_out*}] clk [expr {0.3 * $core_period}]

source $constraints/resets.sdc
