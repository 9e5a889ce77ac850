source [file join [file dirname [info script]] .. flow 3_0_settings.tcl]
source [file join [file dirname [info script]] metal_state.tcl]
read_stage start

set change_file [flow_setting ECO_CHANGE ""]
if {$change_file eq ""} {
  error "no change given (ECO_CHANGE)"
}

# BASE LAYERS AT THE START
set start_cells [base_layers]

# EDITS
# A change may move the pins of spare cells freely, and only the input pins of
# other cells, and may add nets. It adds, removes, moves and resizes nothing.
set touched {}
set report [open $results/reports/metal_edit.rpt w]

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
  if {[$net isSpecial]} {
    error "net $net_name is a supply net"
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

# A used spare's input may stay on its island's tie as a constant of the
# new logic. It is declared, so the spare report can tell it from a pin the
# change forgot.
proc eco_keep_tie {inst_name pin} {
  set iterm [find_pin $inst_name $pin]
  if {![string match spare_* $inst_name] || ![$iterm isInputSignal]} {
    error "$inst_name/$pin is not a spare's input"
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || ![regexp {^spare_c\d\dr\d\d_(lo|hi)\d+$} [$net getName]]} {
    error "$inst_name/$pin is not on a tie net"
  }
  puts $::report "tie kept $inst_name/$pin on [$net getName]"
}

source $change_file

# WIRES OF THE TOUCHED NETS
# The scratch route gives them new wires, and every other net keeps its own.
set touched [lsort -unique $touched]
set names {}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend names [$net getName]
}
set names [lsort $names]

if {[base_layers] ne $start_cells} {
  error "the change moved, added, removed or resized a cell"
}

# EDITED LAYOUT
# The report's moves and new nets give the touched nets to the later steps.
write_items $results/5_0_edit_cells.txt $start_cells
write_items $results/5_0_edit_state.txt [database_state]
puts $report "nets touched: [llength $names]"
puts $report "cells unchanged: [llength $start_cells]"
close $report
if {![same_items [touched_nets $results/reports/metal_edit.rpt] $names]} {
  error "the touched nets do not follow from $results/reports/metal_edit.rpt"
}
write_stage 5_0_edit
