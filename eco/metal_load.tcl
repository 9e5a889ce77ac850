source [file join [file dirname [info script]] .. flow 3_0_settings.tcl]
source [file join [file dirname [info script]] metal_state.tcl]
set release_def [flow_setting ECO_RELEASE_DEF $repo_dir/build/route/final.def]

# ECO LAYOUT FROM THE SPLICED DEF
read_libraries
read_def $results/5_2_splice.def
set block [ord::get_db_block]

set state [read_items $results/5_0_edit_state.txt]
restore_state $state
if {![same_items [database_state] $state]} {
  error "the database state of the edit could not be restored"
}
global_connect

# BASE LAYERS
set start_cells [read_items $results/5_0_edit_cells.txt]
if {![same_items [base_layers] $start_cells]} {
  error "the ECO layout moved, added, removed or resized a cell"
}

# ROUTING CHECKS
# The whole layout is checked, held nets and spliced ones together.
detailed_route -check_only -output_drc $results/reports/metal_load_drc.rpt -verbose 1
if {![file exists $results/reports/metal_load_drc.rpt]} {
  error "the router wrote no violation report"
}
set violations [router_violations $results/reports/metal_load_drc.rpt]
set faults [check_wiring]
set antennas [check_antennas -report_file $results/reports/metal_load_antenna.rpt]

# NETS AGAINST THE RELEASE
write_def $results/metal_load.def
set compare [list python3 $repo_dir/eco/splice_def.py --start $release_def --result $results/metal_load.def \
  --touched $results/reports/metal_edit.rpt --report $results/reports/metal_nets.rpt]
set failed [catch {exec {*}$compare} message]
puts $message
set stream [open $results/reports/metal_nets.rpt]
set found [regexp -line {^nets changed: (\d+)$} [read $stream] -> changed]
close $stream
if {!$found} {
  error "no count of changed nets in $results/reports/metal_nets.rpt"
}
set touched [touched_nets $results/reports/metal_edit.rpt]

set report [open $results/reports/metal_load.rpt w]
puts $report "nets re-routed against the release: $changed"
puts $report "nets touched by the change: [llength $touched]"
puts $report "cells unchanged: [llength $start_cells]"
puts $report "router violations: $violations"
puts $report "wiring faults: $faults"
puts $report "antenna violations: $antennas"
close $report
if {$failed} {
  error "the layout differs from the release in more than the touched nets: $results/reports/metal_nets.rpt"
}
if {$violations > 0 || $faults > 0 || $antennas > 0} {
  error "$violations router violations, $faults wiring faults and $antennas antenna violations"
}
write_stage 5_3_shift_hold
