source [file join [file dirname [info script]] 3_0_settings.tcl]
file mkdir $results/views

# One corner a session, because with several loaded every view takes the slow
# corner's clock-to-output and hides hold at the chip.
set view_corner [flow_setting VIEW_CORNER slow]
set view_mode [flow_setting VIEW_MODE func]
set typ_libs [list \
  $cell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${snap_macro}_typ_1p20V_25C.lib \
  $sram_dir/lib/${phase_macro}_typ_1p20V_25C.lib]
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
read_corners final [list $view_corner]

# CONSTRAINTS OF THE MODE
if {[flow_setting VIEW_SDC_ONLY 0]} {
  load_tree_timing
  read_spef $results/final.spef
  write_sdc -map_hpins $results/views/havel_trk_$view_mode.sdc
} else {

  # TIMING VIEW
  # The driving cells are left out, since the timing model would count the
  # clock port's driver into every arc.
  rename ::set_driving_cell ::view_set_driving_cell
  proc ::set_driving_cell {args} {}
  load_tree_timing
  rename ::set_driving_cell {}
  rename ::view_set_driving_cell ::set_driving_cell
  read_spef $results/final.spef
  set liberty_name havel_trk_[dict get $corner_names $view_corner]
  write_timing_model -library_name $liberty_name -cell_name havel_trk $results/views/$liberty_name.lib

  # ABSTRACT
  if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/views/havel_trk.lef
  }
}
