set place_density 0.55


# Slew and load limits keep this share in hand for the wires that routing adds.
set repair_margin 10

# Ports under case analysis in both modes.
set case_ports {scan_en scan_mode}
