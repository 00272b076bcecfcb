source flow/settings/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Cells and macros without the supply grid, which would hide them.
set hidden {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V8 Layers/M5 Layers/V5 Layers/V6 Layers/V7 Layers/M6 Layers/M7}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options $::env(PICTURE_PNG)
