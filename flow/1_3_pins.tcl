source [file join [file dirname [info script]] common.tcl]
source $outline_file
read_stage 1_2_macros

# Bits of a bus, highest first, so that a column placed from the top reads downwards.
proc port_bits {pattern} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set index -1
      regexp {\[(\d+)\]$} $name -> index
      lappend bits [list $name $index]
    }
  }
  if {$bits eq {}} {
    error "no port matches $pattern"
  }
  return [lmap bit [lsort -integer -decreasing -index 1 $bits] {lindex $bit 0}]
}

# Pins of a list go along one edge from a start point, a step apart, on layers taken in turn.
proc place_pin_run {ports edge start step layers} {
  set position $start
  set turn 0
  foreach port $ports {
    set layer [lindex $layers [expr {$turn % [llength $layers]}]]
    switch $edge {
      north {set location [list $position $::die_height]}
      south {set location [list $position 0]}
      east  {set location [list $::die_width $position]}
      west  {set location [list 0 $position]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
    incr turn
  }
}

proc macro_box {master} {
  set boxes [lmap inst [macro_instances $master] {$inst getBBox}]
  return [list \
    [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]] \
    [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]] \
    [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]] \
    [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]]
}

# MACRO FRAME
# Bands and rows are read back from the placed snapshot macros.
set keepout_x [expr {$die_width - $keepout_side}]
set keepout_y [expr {$die_height - $keepout_side}]
set core_top [expr {$die_height - $core_margin_y}]
set south_row_top $core_margin_y
set north_row_bottom $core_top
set spine_bottom $core_top
set spine_top $core_margin_y
foreach inst [macro_instances $snap_macro] {
  set box [$inst getBBox]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top [ord::dbu_to_microns [$box yMax]]
  if {$bottom <= $core_margin_y + 0.001} {
    set south_row_top [expr {max($south_row_top, $top)}]
  } elseif {$top >= $core_top - $row_height} {
    set north_row_bottom [expr {min($north_row_bottom, $bottom)}]
  } else {
    set spine_bottom [expr {min($spine_bottom, $bottom)}]
    set spine_top [expr {max($spine_top, $top)}]
  }
}
set spine_centre [expr {($spine_bottom + $spine_top) / 2}]
set lower_band_centre [expr {($south_row_top + $spine_bottom) / 2}]
set upper_band_centre [expr {($spine_top + $north_row_bottom) / 2}]

set east_west_step 3.36                ;# eight Metal3 tracks
set north_south_step 1.92              ;# four sites, layers alternate

proc centred_start {centre count step} {
  set start [expr {$centre - ($count - 1) * $step / 2.0}]
  return [expr {round($start / 0.42) * 0.42}]
}

# LANES, EAST BELOW THE KEEP-OUT
# Each lane clock sits in the middle of its data pins, and lane I lies above lane Q.
set lane_gap 30.0
foreach lane {i q} direction {1 -1} {
  set bits [port_bits lane_${lane}_data*]
  set ports [concat [lrange $bits 0 11] clk_lane_$lane rst_lane_${lane}_n [lrange $bits 12 end]]
  set span [expr {([llength $ports] - 1) * $east_west_step}]
  set centre [expr {$spine_centre + $direction * ($lane_gap + $span) / 2}]
  set top [expr {round(($centre + $span / 2) / 0.42) * 0.42}]
  if {$top >= $keepout_y} {
    error "lane $lane pins reach the keep-out"
  }
  place_pin_run $ports east $top -$east_west_step Metal3
}

# CORE CLOCK AND RESET, NORTH SLOT
set slot_west $core_margin_x
foreach inst [macro_instances $snap_macro] {
  set box [$inst getBBox]
  if {[ord::dbu_to_microns [$box yMin]] >= $north_row_bottom} {
    set slot_west [expr {max($slot_west, [ord::dbu_to_microns [$box xMax]])}]
  }
}
# Without a north row the pair still goes beside the keep-out, where the synthesizer sits.
set slot_west [expr {max($slot_west, $keepout_x - 60.0)}]
set slot_centre [expr {round(($slot_west + $keepout_x) / 2 / 0.48) * 0.48}]
place_pin_run {rst_core_n clk_core} north [expr {$slot_centre - 9.6}] 9.6 Metal4

# MAC PORTS, WEST
# Polarities and tracker status face the upper band, the CIR the lower band.
set upper_ports [concat sts_start sts_valid [port_bits sts_data*] sts_ready \
  trk_valid [port_bits trk_ppm*] trk_lock]
set lower_ports [concat cir_valid cir_last cir_ready [port_bits cir_data*]]
set start [centred_start $upper_band_centre [llength $upper_ports] $east_west_step]
place_pin_run [lreverse $upper_ports] west $start $east_west_step Metal3
set start [centred_start $lower_band_centre [llength $lower_ports] $east_west_step]
place_pin_run [lreverse $lower_ports] west $start $east_west_step Metal3

# REGISTER AND TEST PORTS, SOUTH, EAST OF THE SOUTH ROW
set south_row_east [lindex [macro_box $phase_macro] 2]
set south_ports [concat test_mode scan_en [lreverse [port_bits scan_in*]] [lreverse [port_bits scan_out*]] \
  rst_host_n host_req host_we [lreverse [port_bits host_addr*]] [lreverse [port_bits host_wdata*]] \
  clk_host host_ack [lreverse [port_bits host_rdata*]]]
set south_east [expr {$die_width - $core_margin_x}]
set start [expr {ceil(($south_row_east + $macro_halo) / 0.48) * 0.48}]

# With six snapshot macros the die is narrower, so the step closes up to two sites if need be.
set room [expr {($south_east - $start) / ([llength $south_ports] - 1)}]
if {$room < $north_south_step} {
  set north_south_step [expr {max(0.96, floor($room / 0.96) * 0.96)}]
}
set end [expr {$start + ([llength $south_ports] - 1) * $north_south_step}]
if {$end > $south_east} {
  error "south pins end at $end, past the core at $south_east"
}
place_pin_run $south_ports south $start $north_south_step {Metal2 Metal4}

# EVERY PORT PLACED
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {$unplaced ne {}} {
  error "ports without a pin: $unplaced"
}

write_stage 1_3_pins
