source [file join [file dirname [file normalize [info script]]] .. flow 3_0_settings.tcl]

# DESIGN
# Setup is listed at the slow corner and hold at the fast one unless another
# corner is named, with one corner a session. The mode comes with FLOW_SDC.
set mode [flow_setting WORST_PATHS_MODE func]
set check [flow_setting WORST_PATHS_CHECK setup]
if {$check ni {setup hold}} {
  error "WORST_PATHS_CHECK is setup or hold, not $check"
}
set usual_corner [dict get {setup slow hold fast} $check]
set corner [flow_setting WORST_PATHS_CORNER $usual_corner]
if {$corner ni {slow fast}} {
  error "WORST_PATHS_CORNER is slow or fast, not $corner"
}
set delay [dict get {setup max hold min} $check]
set path_count 5
set stage final
set output $results/reports/${stage}_worst_${mode}_$check[expr {$corner eq $usual_corner ? "" : "_$corner"}].paths
file delete $output

read_corners $stage [list $corner]
set spef $results/$stage.spef
if {![file exists $spef]} {
  error "no extracted parasitics for $stage: $spef is missing"
}
read_routed_parasitics $spef
load_tree_timing

# PATHS
# The worst path to each endpoint, from every path group
set ends {}
foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count $path_count -endpoint_path_count 1] {
  lappend ends [list [get_property $path slack] $path]
}
if {[llength $ends] < $path_count} {
  error "$mode $check at $corner: [llength $ends] timed paths, fewer than $path_count"
}
set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$path_count - 1}]]

# Tab-separated, since names hold brackets and dollar signs
set stream [open $output w]
puts $stream [join [list run $mode $check $corner $stage] \t]
foreach entry $ends {
  lassign $entry slack path
  puts $stream [join [list path $slack [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]] \t]
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[get_ports -quiet $name] ne {}} {
      puts $stream [join [list port $name] \t]
    } else {
      set cell [get_cells -of_objects [get_property $point pin]]
      puts $stream [join [list pin $name [get_full_name $cell] [get_property $cell ref_name]] \t]
    }
  }
}
close $stream
puts "wrote $output"
