source [file join [file dirname [info script]] common.tcl]

# CORNERS
# Repair after the tree sees both corners, with the macros' views in each, so
# hold into the SRAMs is mended at the fast corner too.
set fast_libs [list \
  $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${snap_macro}_fast_1p32V_m55C.lib \
  $sram_dir/lib/${phase_macro}_fast_1p32V_m55C.lib]
set rcx_rules $platform_dir/rcx_patterns.rules

# CLOCK TREE
set clock_root_cell sg13g2_buf_16
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_slew 0.18                   ;# slow corner aim, about 0.12 ns typical against sign-off's 0.15
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_stretch 300.0          ;# widest spread of the registers behind one gate copy, um

# REPAIR
# Slew and load keep a fifth of their limits in hand, because sign-off
# extracts the slow corner with maximum RC and the reset nets came out 2%
# over at a margin of 0.
set setup_margin 0.1
set hold_margin 0.1
set slew_margin 20
set cap_margin 20

# ROUTING
set route_adjustments {Metal2 0.35 Metal3 0.3 Metal4 0.1 Metal5 0.0}   ;# at 0.4 one Metal2 edge at a spine pin row stayed a track over
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ECO
set eco_hold_margin 0.05
set shift_sdc $repo_dir/constraints/havel_trk_shift.sdc
set shift_hold_margin 0.05

# STREAM
set cell_gds $platform_dir/gds/sg13g2_stdcell.gds
set macro_gds [list $sram_dir/gds/$snap_macro.gds $sram_dir/gds/$phase_macro.gds]

proc read_corners {name {corners {slow fast}}} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  define_corners {*}$corners
  set ::loaded_corners $corners
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::results/$name.odb
}

# Constraints as sign-off reads them after the tree: propagated clocks and port
# budgets from the mean arrival at the port registers.
proc load_tree_timing {} {
  set ::clock_tree_built 1
  load_timing
  set_propagated_clock [all_clocks]
}

# EXTRACTION
# The platform's wire estimates put 2 ohm on each via and leave that value in
# the database, a tenth of what the technology LEF gives the cuts. Routed
# nets are extracted with the LEF's cut resistances, which sign-off also uses,
# so that long nets with many vias are not timed too fast.
proc lef_cut_resistances {file} {
  set stream [open $file]
  set layer {}
  set cut 0
  set resistances {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set resistances $layer $ohms
    }
  }
  close $stream
  if {[dict size $resistances] == 0} {
    error "no cut resistance in $file"
  }
  return $resistances
}

proc extract_routed {} {
  set tech [ord::get_db_tech]
  dict for {name ohms} [lef_cut_resistances $::tech_lef] {
    [$tech findLayer $name] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::rcx_rules
}

# Sign-off extracts the slow corner with maximum and the fast corner with
# minimum RC, about 11% from the nominal set that the flow extracts with. Each
# loaded corner reads the nominal parasitics scaled by that, so that routed
# repairs and reports see the wires as sign-off does.
set corner_rc_scale {slow 1.11 typ 1.0 fast 0.89}

proc read_routed_parasitics {spef} {
  foreach corner $::loaded_corners {
    set factor [dict get $::corner_rc_scale $corner]
    set scaled [file rootname $spef]_$corner.spef
    exec python3 $::repo_dir/scripts/scale_spef.py $spef $scaled --factor $factor --note "$corner corner"
    read_spef -corner $corner $scaled
  }
}

# Extracted parasitics of a routed stage where they were written, else estimates from the placement.
proc load_stage_parasitics {name} {
  if {[file exists $::results/$name.spef]} {
    read_routed_parasitics $::results/$name.spef
  } else {
    estimate_parasitics -placement
  }
}

# Latency of a clock pin at its active edge, midway between early and late
# arrival, with the late arrival beside it.
proc clock_pin_latency {pin clock corner edge} {
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  set head "($clock $mark) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no $edge arrival of $clock at [get_full_name $pin] in corner $corner"
  }
  set edge_time [expr {$edge eq "rise" ? 0.0 : [get_property [get_clocks $clock] period] / 2}]
  return [list [expr {($early + $late) / 2 - $edge_time}] [expr {$late - $edge_time}]]
}

# Clock pins that share a net with a port, which a built tree never leaves.
proc pins_on_port_net {pins} {
  set count 0
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne {} && [llength [get_ports -quiet -of_objects $net]] > 0} {
      incr count
    }
  }
  return $count
}

# Violations that the router left, from its report.
proc router_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set stream [open $file]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

proc report_stage_slack {file label {mode -append}} {
  set report [open $::results/reports/$file [expr {$mode eq "-new" ? "w" : "a"}]]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    puts $report [format "%-28s %-4s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f" $label $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  close $report
}
