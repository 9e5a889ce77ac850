source [file join [file dirname [info script]] config.tcl]

set def_file [flow_setting FLOW_PICTURE_DEF $results/2_place.def]
set image [flow_setting FLOW_PICTURE $results/layout.png]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $def_file

# Cells, macros, keep-out and the upper grid; signal nets and rails would hide the rest.
set options {}
foreach control {Nets/Signal Nets/Clock Layers/Metal1 Layers/Metal2 Layers/Metal3 Layers/Metal4 Misc/Instances/Names} {
  lappend options -display_option [list $control false]
}
save_image -width [flow_setting FLOW_PICTURE_WIDTH 1000] {*}$options $image
