source [file join [file dirname [info script]] 3_0_settings.tcl]
read_corners 3_1_cts
set_routing_layers -signal $min_route_layer-$max_route_layer

# PORT BUDGETS
# Port delays count from the mean arrival at the port registers, which the
# constraints can only find once the tree is built.
load_tree_timing
estimate_parasitics -placement
report_stage_slack 3_2_repair_slack.rpt "tree, budgets at the tree" -new

# PORT BUFFERS
# Every switching port gets a buffer of its own next to its pin, so that no
# logic cell sees the chip's wire directly. Clock ports already drive their
# tree's first buffer. Every pin net is held, buffered here or before, because
# repair otherwise takes the buffers on the reset pins out again.
proc is_buffer_instance {inst} {
  set name [string map {\\ {}} [$inst getName]]
  return [get_property [get_lib_cells -of_objects [get_cells $name]] is_buffer]
}

set block [ord::get_db_block]
set port_buffer_cell sg13g2_buf_4
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![is_buffer_instance [$iterm getInst]]} {
      set bare 1
    }
  }
  set name [string map {\\ {}} [$bterm getName]]
  if {!$bare} {
    set_dont_touch [get_nets -of_objects [get_ports $name]]
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [ord::dbu_to_microns [$pin_box xCenter]] [ord::dbu_to_microns [$pin_box yCenter]]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] port_buffer_$port_buffers]
  set inner [odb::dbNet_create $block port_net_$port_buffers]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $inner
      $inst setDoNotTouch $held
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }
  $buffer setLocation [ord::microns_to_dbu [lindex $location 0]] [ord::microns_to_dbu [lindex $location 1]]
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells port_buffer_$port_buffers]
  set_dont_touch [get_nets -of_objects [get_ports $name]]
  incr port_buffers
}
puts "port buffers: $port_buffers"
check_supplies
detailed_placement

# REPAIR
# Both corners are loaded, so hold is mended at the fast corner while setup is
# held at the slow one. The hold margin is for the SRAM inputs, whose hold
# time leaves little once the wires are extracted.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_supplies
estimate_parasitics -placement
report_stage_slack 3_2_repair_slack.rpt "repaired, legalized"

# REPORTS
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded > $results/reports/3_2_repair_paths.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format full_clock_expanded >> $results/reports/3_2_repair_paths.rpt
report_design_area > $results/reports/3_2_repair_area.rpt
set report_stage 3_2_repair
source $repo_dir/scripts/clock_report.tcl

write_stage 3_2_repair
