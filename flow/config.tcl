# DESIGN AND RUN
set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]

proc flow_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design       [flow_setting FLOW_DESIGN havel_trk]
set netlist      [flow_setting FLOW_NETLIST $repo_dir/build/$design/synth/$design.v]
set area_file    [flow_setting FLOW_AREA $repo_dir/build/$design/synth/area.txt]
set sdc_file     [flow_setting FLOW_SDC $repo_dir/constraints/havel_trk_func.sdc]
set outline_file [flow_setting FLOW_OUTLINE $flow_dir/outline_$design.tcl]
set spares_file  [flow_setting FLOW_SPARES $flow_dir/spares_$design.tcl]
set results      [flow_setting FLOW_RESULTS $repo_dir/build/$design/pnr]
set threads      [flow_setting FLOW_THREADS 4]
file mkdir $results/reports

# KIT
set pdk_root    [flow_setting PDK_ROOT /opt/pdk]
set cell_dir    $pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir    $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram
set platform_dir [flow_setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2

set snap_macro  RM_IHPSG13_1P_512x64_c2_bm_bist
set phase_macro RM_IHPSG13_1P_256x16_c2_bm_bist

# Layout reads the flow platform's views, as sign-off does. The kit's technology LEF
# names the TopMetal via rules differently, so a DEF written with it cannot be read
# back by sign-off. The platform has no 256x16, which comes from the kit.
set tech_lef  $platform_dir/lef/sg13g2_tech.lef
set cell_lef  $platform_dir/lef/sg13g2_stdcell.lef
set macro_lefs [list $platform_dir/lef/$snap_macro.lef $sram_dir/lef/$phase_macro.lef]

set slow_libs [list \
  $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${snap_macro}_slow_1p08V_125C.lib \
  $sram_dir/lib/${phase_macro}_slow_1p08V_125C.lib]

set site CoreSite
set row_height 3.78
set site_width 0.48

# FLOORPLAN
set aspect_ratio 1.2                  ;# die width over height
set keepout_fraction 0.25             ;# keep-out side over die height
set target_utilization 0.53
# Rows lie on a 3.78 um grid from the die origin and sites on a 0.48 um grid.
set core_margin_x 20.16
set core_margin_y 22.68

# Signals stay on Metal1 to Metal5. TopMetal1 carries the grid, and TopMetal2 belongs to the chip.
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set block_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set min_route_layer Metal2
set max_route_layer Metal5

# MACROS
set macro_halo 10.0
set spine_west 59.0                   ;# west corridor, core edge to spine
# A macro's NWell runs out to its edges, and the deck cannot tie a black box's
# wells, so it takes the wells of two macros as different nets. Macros side by
# side and back to back therefore stand apart by at least the PWell width of rule NW.b1.
set macro_well_gap 1.8
# A lane east of the spine, past both its ends, holds no cells and carries the
# nets between the bands that take the east corridor.
set lane_width 30.0
set lane_reach 40.0                   ;# past the halo at each end of the spine
set lane_corner 0.0                   ;# cell-free corners beside the lane, um

# POWER GRID
set rail_width 0.44
set tm1_width 2.2
set tm1_pitch 75.6
set tm1_spacing 10.0
set m5_core_width 2.0
set m5_core_pitch 120.96
set m5_core_offset 32.13            ;# half a row off the rails, so rail vias pass beside the straps
set m5_macro_width 2.0
set m5_macro_pitch 30.24

# SCAN
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en

# PLACEMENT
set place_density 0.60
set place_setup_margin 0.2             ;# ns, with ideal clocks
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# SPARES
# Mix, spacing and largest distances come from the plan's derivation.
source $spares_file
set spare_tie_fanout 8                ;# inputs on one tie cell, Liberty's fanout limit
set spare_row_width 24.0              ;# island width before it wraps to the next row, um
set spare_pin_edge_clear 30.0         ;# rows in front of a spine macro's pin edge, from the edge, um
set spare_crowded 0.75                ;# gcell usage over capacity, Metal2 to Metal5, that an island avoids

# PRODUCT SETTINGS
# A product's own settings are read after the shared ones and override them.
set product_settings [file join $flow_dir settings_$design.tcl]
if {[file exists $product_settings]} {
  source $product_settings
}
