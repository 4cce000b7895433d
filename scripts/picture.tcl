read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set def $::env(PLACE_DEF)
if {[info exists ::env(PICTURE_DEF)]} {
  set def $::env(PICTURE_DEF)
}
read_def $def

# cells and macros, without the supply straps that would hide them
set options {}
foreach option {Nets/Power Nets/Ground Layers/M6 Layers/M7 Layers/M8 Layers/M9 Layers/V6 Layers/V7 Layers/V8} {
  lappend options -display_option [list $option false]
}
save_image -width 1200 {*}$options $::env(PICTURE)
