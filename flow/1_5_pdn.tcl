source [file join [file dirname [info script]] common.tcl]
read_stage 1_4_scan

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Supply pins are the TopMetal1 straps, since TopMetal2 belongs to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $m5_core_width -pitch $m5_core_pitch -offset $m5_core_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing \
  -pitch $tm1_pitch -offset [expr {$tm1_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# MACRO GRID
# The macros' supply pins run upright on Metal4, so Metal5 straps cross all of them.
define_pdn_grid -name macros -macro -cells [list $snap_macro $phase_macro] -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $m5_macro_width -pitch $m5_macro_pitch -offset [expr {$m5_macro_pitch / 2}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $results/reports/1_5_pdn_$net.rpt
}

write_stage 1_5_pdn
