set place_density 0.55


# Slew and load limits keep this share in hand for the wires that routing adds.
set repair_margin 10

# Ports under case analysis in both modes.
set case_ports {scan_en scan_mode}

# ROOT CLOCK GATE
set root_gate u_core_gate.u_icg
set root_enable {u_core_clock_control.core_clock_on$*}
set root_reach 6.0
