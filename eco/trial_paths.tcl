source [file join [file dirname [info script]] .. flow 3_0_settings.tcl]
set corner [flow_setting TRIAL_CORNER slow]
set mode [flow_setting TRIAL_MODE func]
read_corners final [list $corner]
read_routed_parasitics $results/final.spef
load_tree_timing

# CHANGED PATHS
# Every register pin on a net that the change touched, scan pins included,
# one corner and mode a session
set block [ord::get_db_block]
set endpoints {}
set stage_report [flow_setting ECO_STAGE_REPORT $results/reports/metal_only.rpt]
set stream [open $stage_report]
foreach line [split [read $stream] "\n"] {
  set names {}
  if {[regexp {^\S+\s+(\S+)\s+->\s+(\S+)$} $line -> old new]} {
    set names [list $old $new]
  } elseif {[regexp {^new net (\S+)$} $line -> new]} {
    set names [list $new]
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [$inst findITerm CLK] ne "NULL"} {
        lappend endpoints "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
close $stream
if {$endpoints eq {}} {
  error "no register pin on the nets of $stage_report"
}

set report [open $results/reports/trial_paths_${mode}_$corner.rpt w]
foreach name [lsort -unique $endpoints] {
  set pin [get_pins [string map {\\ {}} $name]]
  set setup [lindex [find_timing_paths -to $pin -path_delay max] 0]
  set hold [lindex [find_timing_paths -to $pin -path_delay min] 0]
  puts $report [format "%-5s %-4s %-60s setup %8s  hold %8s" $mode $corner $name \
    [expr {$setup eq "" ? "none" : [format %.3f [get_property $setup slack]]}] \
    [expr {$hold eq "" ? "none" : [format %.3f [get_property $hold slack]]}]]
}
close $report
