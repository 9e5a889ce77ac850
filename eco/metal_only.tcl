source [file join [file dirname [info script]] .. flow 3_0_settings.tcl]
read_stage start
set_routing_layers -signal $min_route_layer-$max_route_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set change_file [flow_setting ECO_CHANGE ""]
if {$change_file eq ""} {
  error "no change given (ECO_CHANGE)"
}

# BASE LAYERS AT THE START
# Every cell's master, place and orientation, fill included
proc base_layers {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort -index 0 $cells]
}
set start_cells [base_layers]

# EDITS
# A change may move the pins of spare cells freely, and only the input pins of
# other cells, and may add nets. It adds, removes, moves and resizes nothing.
set touched {}
set report [open $results/reports/metal_only.rpt w]

proc find_pin {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $inst_name"
  }
  return $iterm
}

proc eco_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "net $name exists"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::touched $net
  puts $::report "new net $name"
  return $net
}

proc eco_connect {inst_name pin net_name} {
  set iterm [find_pin $inst_name $pin]
  set spare [string match spare_* $inst_name]
  if {!$spare && ![$iterm isInputSignal]} {
    error "$inst_name/$pin is an output of a cell that is no spare"
  }
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched $old
    set old_name [$old getName]
  } else {
    set old_name "(open)"
  }
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach changed_net [list $old $net] {
    if {$changed_net ne "NULL"} {
      $changed_net setDoNotTouch 0
    }
  }
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
  lappend ::touched $net
  puts $::report [format "%-40s %-24s -> %s" $inst_name/$pin $old_name $net_name]
}

global_route -start_incremental
source $change_file

# WIRES OF THE TOUCHED NETS
# Nets left without a load or driver keep no wire.
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $results/reports/metal_only_drc.rpt -verbose 1

# ANTENNAS
# Only jumpers to a higher layer, since a diode is a cell.
check_antennas -report_file $results/reports/metal_only_antenna.rpt
repair_antennas $antenna_cell -ratio_margin $antenna_margin -jumper_only
check_antennas -report_file $results/reports/metal_only_antenna.rpt

# BASE LAYERS AT THE END
if {[base_layers] ne $start_cells} {
  error "the change moved, added, removed or resized a cell"
}
puts $report "nets re-routed: [llength $touched]"
puts $report "cells unchanged: [llength $start_cells]"
puts $report "router violations: [router_violations $results/reports/metal_only_drc.rpt]"
close $report
global_connect
write_stage 5_3_shift_hold
