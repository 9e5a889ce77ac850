source [file join [file dirname [info script]] 3_0_settings.tcl]
read_corners 5_3_shift_hold
global_connect

# PORT NET NAMES
# Port buffers leave the old net with the port's name, and a netlist written
# from the DEF would join that net to the port. Rename each such net.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && [$bterm getNet] ne $net} {
    $net rename "net_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]"
    incr renamed
  }
}
puts "renamed $renamed nets that carried a port's name"

# LAYOUT AND NETLISTS
# The netlist is the scan-inserted one that was routed, without fill cells.
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/final.v
write_verilog -remove_cells $fill_cells -include_pwr_gnd $results/final_pg.v

# Views for the GDS stream, technology LEF first
set views [open $results/final_views.txt w]
foreach lef [list $tech_lef $cell_lef {*}$macro_lefs] {
  puts $views "lef $lef"
}
foreach gds [list $cell_gds {*}$macro_gds] {
  puts $views "gds $gds"
}
close $views

# PARASITICS
extract_routed
write_spef $results/final.spef
read_routed_parasitics $results/final.spef

# The port budgets follow the tree's arrivals with wires, so the constraints
# come after the parasitics, as in the views.
load_tree_timing

# REPORTS
report_stage_slack final_slack.rpt "final, extracted" -new
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded > $results/reports/final_paths.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format full_clock_expanded >> $results/reports/final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/reports/final_electrical.rpt
report_design_area > $results/reports/final_area.rpt
set report_stage final
source $repo_dir/scripts/clock_report.tcl
