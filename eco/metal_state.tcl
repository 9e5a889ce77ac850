# BASE LAYERS
# Every cell's master, place and orientation, fill included
proc base_layers {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort -index 0 $cells]
}

# TOUCHED NETS
# From the edit's report: each new net, and the old and the new net of each
# pin move. The count must be the report's own.
proc touched_nets {file} {
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set names {}
  set count ""
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    } elseif {[regexp {^nets touched: (\d+)$} $line -> count]} {
      continue
    } elseif {[regexp {^[a-z][a-z -]*: \d+$} $line]} {
      continue
    } elseif {[regexp {^new net (\S+)$} $line -> name]} {
      lappend names $name
    } elseif {[regexp {^tie kept \S+ on \S+$} $line]} {
      continue
    } elseif {[regexp {^\S+\s+(\S+)\s+->\s+(\S+)$} $line -> old new]} {
      if {$old ne "(open)"} {
        lappend names $old
      }
      lappend names $new
    } else {
      error "unread line in $file: $line"
    }
  }
  set names [lsort -unique $names]
  if {$count eq "" || $count != [llength $names]} {
    error "$file gives [llength $names] touched nets against a count of '$count'"
  }
  return $names
}

# DATABASE STATE THAT A DEF DOES NOT CARRY
# dont_touch marks, supply connection rules, routing layers and the stages' own
# block properties. The ECO layout is read back from a DEF, so the edit writes
# these down and the load restores them.
proc database_state {} {
  set block [ord::get_db_block]
  set state {}
  lappend state [list routing_layers [$block getMinRoutingLayer] [$block getMaxRoutingLayer]]
  foreach rule [$block getGlobalConnects] {
    if {[$rule getRegion] ne "NULL"} {
      error "supply connection rule of [[$rule getNet] getName] within a region"
    }
    lappend state [list global_connect [[$rule getNet] getName] [$rule getInstPattern] [$rule getPinPattern]]
  }
  foreach property [odb::dbProperty_getProperties $block] {
    lappend state [list property [$property getType] [$property getName] [$property getValue]]
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend held [list dont_touch_cell [$inst getName]]
    }
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      lappend held [list dont_touch_net [$net getName]]
    }
    if {[$net isWildConnected]} {
      lappend held [list wild_connected [$net getName]]
    }
  }
  return [concat $state [lsort $held]]
}

# One item a line, each quoted as a list element, so a file reads back as the list.
proc write_items {file items} {
  set stream [open $file w]
  foreach item $items {
    puts $stream [list $item]
  }
  close $stream
}

proc read_items {file} {
  set stream [open $file]
  set items [read $stream]
  close $stream
  return [lrange $items 0 end]
}

proc same_items {first second} {
  return [expr {[llength $first] == [llength $second] && [join $first "\n"] eq [join $second "\n"]}]
}

proc restore_state {state} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    $net clearWildConnected
  }
  foreach item $state {
    lassign $item kind first second third
    switch $kind {
      routing_layers {
        $block setMinRoutingLayer $first
        $block setMaxRoutingLayer $second
      }
      global_connect {
        add_global_connection -net $first -inst_pattern $second -pin_pattern $third
      }
      property {
        set old [odb::dbProperty_find $block $second]
        if {$old ne "NULL"} {
          odb::dbProperty_destroy $old
        }
        switch $first {
          0 { odb::dbStringProperty_create $block $second $third }
          1 { odb::dbBoolProperty_create $block $second $third }
          2 { odb::dbIntProperty_create $block $second $third }
          3 { odb::dbDoubleProperty_create $block $second $third }
          default { error "block property $second of unknown type $first" }
        }
      }
      dont_touch_cell {
        [$block findInst $first] setDoNotTouch 1
      }
      dont_touch_net {
        [$block findNet $first] setDoNotTouch 1
      }
      wild_connected {
        [$block findNet $first] setWildConnected
      }
      default {
        error "unknown state line: $item"
      }
    }
  }
}
