source [file join [file dirname [info script]] 3_0_settings.tcl]
set view_dir $results/views
file mkdir $view_dir

set view_kind [flow_setting VIEW_KIND timing]
set view_corner [flow_setting VIEW_CORNER slow]
set view_mode [flow_setting VIEW_MODE func]
set typ_libs [list \
  $cell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${snap_macro}_typ_1p20V_25C.lib \
  $sram_dir/lib/${phase_macro}_typ_1p20V_25C.lib]
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set corner_name [dict get $corner_names $view_corner]

# One corner a session, because with several loaded every view takes the slow
# corner's clock-to-output and hides hold at the chip. The constraints too,
# since each port budget then names the register nearest that corner's mean
# arrival, as the final stage and sign-off time it.
read_corners final [list $view_corner]
set block [ord::get_db_block]

proc microns {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

if {$view_kind eq "abstract"} {

  # KEEP-OUT
  # The layout blocks every layer of the block over the keep-out corner.
  set die [$block getDieArea]
  set keepout {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      dict set keepout [[$box getTechLayer] getName] [list [$box xMin] [$box yMin]]
    }
  }
  set keepout_corner [dict get $keepout [lindex $block_layers 0]]
  foreach layer $block_layers {
    if {![dict exists $keepout $layer] || [dict get $keepout $layer] ne $keepout_corner} {
      error "keep-out on $layer missing or unlike the one on [lindex $block_layers 0]: $keepout"
    }
  }
  lassign $keepout_corner keepout_x keepout_y
  set outline [list \
    [list [$die xMin] [$die yMin] [$die xMax] $keepout_y] \
    [list [$die xMin] $keepout_y $keepout_x [$die yMax]]]

  # ABSTRACT
  # The tool's obstruction covers the whole die on each layer in use. It is
  # replaced by the die less the keep-out, so the chip can place and route its
  # loop filter there, and the same outline goes on the OVERLAP layer.
  set raw_lef $view_dir/${design}_whole_die.lef
  write_abstract_lef -bloat_occupied_layers $raw_lef
  set stream [open $raw_lef]
  set text [read $stream]
  close $stream
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text obs_range]} {
    error "no OBS section in $raw_lef"
  }
  set used [regexp -all -inline {LAYER (\S+) ;} [string range $text {*}$obs_range]]
  foreach {match layer} $used {
    if {$layer ni $block_layers} {
      error "the abstract obstructs $layer, which the block must leave to the chip"
    }
  }

  set obs "\n  OBS\n"
  foreach layer [concat $block_layers OVERLAP] {
    append obs "    LAYER $layer ;\n"
    foreach rect $outline {
      append obs "      RECT [join [lmap value $rect {microns $value}]] ;\n"
    }
  }
  append obs "  END\n"
  set stream [open $view_dir/$design.lef w]
  puts -nonewline $stream [string replace $text {*}$obs_range $obs]
  close $stream
  file delete $raw_lef
  puts "abstract: keep-out from ([microns $keepout_x], [microns $keepout_y]) to the die's corner left open"

} elseif {$view_kind eq "timing"} {

  # CONSTRAINTS WITHOUT DRIVERS
  # The timing model would count an input's driving cell into every arc, the
  # clock ports' too, so the views are written from a copy of the functional
  # constraints without set_driving_cell. Crossings are sourced from beside it.
  set sdc_copy_dir $view_dir/sdc_$corner_name
  file mkdir $sdc_copy_dir
  set stream [open $sdc_file]
  set lines [split [read $stream] \n]
  close $stream
  set kept {}
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      if {[string match {*\\} $line]} {
        error "set_driving_cell continues over several lines in $sdc_file"
      }
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {$dropped == 0} {
    error "no set_driving_cell in $sdc_file to leave out"
  }
  set stream [open $sdc_copy_dir/[file tail $sdc_file] w]
  puts -nonewline $stream [join $kept \n]
  close $stream
  file copy -force [file join [file dirname $sdc_file] havel_trk_crossings.sdc] $sdc_copy_dir
  set sdc_file $sdc_copy_dir/[file tail $sdc_file]
  puts "timing view: $dropped set_driving_cell lines left out"

  # TIMING MODEL
  # The parasitics are read again after the constraints, since a load set
  # after them is timed wrongly until they are.
  set spef $view_dir/${design}_$corner_name.spef
  read_spef $spef
  load_tree_timing
  read_spef $spef
  write_timing_model -library_name ${design}_$corner_name -cell_name $design $view_dir/${design}_$corner_name.lib
  file delete -force $sdc_copy_dir

} elseif {$view_kind eq "constraints"} {

  # CONSTRAINTS OF THE MODE AT THE CORNER
  # Written after the tree, so clocks are propagated and port delays carry
  # the register that stands for the mean clock arrival at this corner.
  set spef $view_dir/${design}_$corner_name.spef
  read_spef $spef
  load_tree_timing
  read_spef $spef
  set sdc_view $view_dir/${design}_${view_mode}_$corner_name.sdc
  write_sdc -map_hpins $sdc_view

  # A library named in set_driving_cell is left out, so that a reader takes
  # the cell from the library it times with.
  set stream [open $sdc_view]
  set text [read $stream]
  close $stream
  regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
  if {![regexp -line {^set_driving_cell } $text] || [regexp -line {^set_driving_cell .*-library} $text]} {
    error "set_driving_cell lines of $sdc_view not as expected"
  }
  set stream [open $sdc_view w]
  puts -nonewline $stream $text
  close $stream

} else {
  error "unknown VIEW_KIND $view_kind"
}
