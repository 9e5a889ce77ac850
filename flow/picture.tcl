source [file join [file dirname [info script]] config.tcl]

set def_file [flow_setting FLOW_PICTURE_DEF $results/2_place.def]
set image [flow_setting FLOW_PICTURE $results/layout.png]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $def_file

# Cells, macros, pins and the keep-out; wires and the grid would hide the rest.
set options {}
foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground Misc/Instances/Names} {
  lappend options -display_option [list $control false]
}
save_image -width [flow_setting FLOW_PICTURE_WIDTH 640] {*}$options $image
