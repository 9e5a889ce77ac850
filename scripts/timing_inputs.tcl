source [file join [file dirname [file normalize [info script]]] .. flow 3_0_settings.tcl]

# INPUTS
# The final layout at the slow corner, with the kit's cell Liberty or another
# one, and with the flow's own parasitics or another SPEF, so that a gap to
# sign-off's figures can be split by input.
set cell_liberty [flow_setting INPUTS_CELL_LIBERTY ""]
set spef [flow_setting INPUTS_SPEF ""]
set endpoints [flow_setting INPUTS_ENDPOINTS {*macro_*en*/RESET_B}]
set label [flow_setting INPUTS_LABEL "flow"]
if {$cell_liberty ne ""} {
  set slow_libs [lreplace $slow_libs 0 0 $cell_liberty]
}
read_corners final {slow}
if {$spef eq ""} {
  read_routed_parasitics $results/final.spef
  load_tree_timing
} else {
  read_spef $spef
  load_tree_timing
  read_spef $spef
}

# SLACK
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -to [get_pins -hierarchical $endpoints]]
if {$paths eq {}} {
  error "no timed path to $endpoints"
}
foreach path $paths {
  puts [format "%-8s %8.4f  %s" $label [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay max -to [get_property [lindex $paths 0] endpoint] -format full_clock_expanded -digits 4
