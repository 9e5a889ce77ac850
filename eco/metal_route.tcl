source [file join [file dirname [info script]] .. flow 3_0_settings.tcl]
source [file join [file dirname [info script]] metal_state.tcl]

# SCRATCH DESIGN FROM THE EDITED DEF
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $results/5_0_edit.def
set block [ord::get_db_block]
set cell_count [llength [$block getInsts]]

set touched [touched_nets $results/reports/metal_edit.rpt]
if {$touched eq {}} {
  error "no touched nets in $results/reports/metal_edit.rpt"
}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "touched net $name is not in the edited DEF"
  }
  if {[$net getWire] ne "NULL"} {
    error "touched net $name still has wires"
  }
  dict set routed $name 1
}

# HELD NETS
# Every other net becomes special, with each of its wire and via shapes as a
# special box, so that the router sees it as fixed metal of that net and
# neither moves nor rips it up.
set held_nets {}
set shape_count 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via \
          [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shape_count
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held_nets $net
}
puts "held [llength $held_nets] nets with $shape_count shapes as special wiring, routing [llength $touched]"

# GLOBAL ROUTE
set_routing_layers -signal $min_route_layer-$max_route_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route

# DETAILED ROUTE
# The router's own antenna cure is held to metal bridges, and without timing
# it adds no repeater.
detailed_route -output_drc $results/reports/metal_route_drc.rpt -verbose 1 -no_timing -bridge_antennas

# ANTENNAS
# Jumpers to a higher layer only, since a diode is a cell, then a route that
# clears what the jumpers leave.
set antennas [check_antennas -report_file $results/reports/metal_route_antenna.rpt]
if {$antennas > 0} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin -jumper_only
  detailed_route -output_drc $results/reports/metal_route_drc.rpt -verbose 1 -no_timing -bridge_antennas
  set antennas [check_antennas -report_file $results/reports/metal_route_antenna.rpt]
}

# RESULT
if {![file exists $results/reports/metal_route_drc.rpt]} {
  error "the router wrote no violation report"
}
set violations [router_violations $results/reports/metal_route_drc.rpt]
set report [open $results/reports/metal_route.rpt w]
puts $report "nets held as special wiring: [llength $held_nets]"
puts $report "nets routed: [llength $touched]"
puts $report "router violations: $violations"
puts $report "antenna violations: $antennas"
close $report
if {[llength [$block getInsts]] != $cell_count} {
  error "the route added or removed cells"
}
if {$violations > 0 || $antennas > 0} {
  error "$violations router violations and $antennas antenna violations left"
}

# The held wiring must come out of the route as it went in.
set kept 0
foreach net $held_nets {
  foreach special [$net getSWires] {
    incr kept [llength [$special getWires]]
  }
}
if {$kept != $shape_count} {
  error "held wiring changed in the route: $kept special shapes, $shape_count before"
}

# SCRATCH DEF
# The writer takes a special box as a path of even width, which the router's
# patches are not, so the held nets go back to plain nets without wires. The
# DEF then carries the routed nets' wiring alone.
foreach net $held_nets {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $results/5_1_held_route.def
