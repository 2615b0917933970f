# Picture of the placed top for the run records: macros, pins and the
# placement density, without the supply mesh.
read_db $::env(PMB_DB)
set hidden {Nets/Power Nets/Ground Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
lappend options -display_option [list "Heat Maps/Placement Density" true]
save_image -width 640 {*}$options $::env(PMB_IMAGE)
