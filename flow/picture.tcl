read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF_FILES) $::env(MACRO_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros over the M8 and M9 straps, without rails and signal wires.
set options {}
foreach control {Nets/Signal Nets/Clock Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 Misc/Instances/names} {
  lappend options -display_option [list $control false]
}
save_image -width 560 {*}$options $::env(PICTURE_PNG)
