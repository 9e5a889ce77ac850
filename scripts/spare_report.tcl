source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

# SETTINGS
# Trial settings for a layout made before the spare stage's own can come from a file.
set settings_file [flow_setting SPARE_REPORT_SETTINGS ""]
if {$settings_file ne ""} {
  source $settings_file
}
foreach name {spare_mix spare_max_distance} {
  if {![info exists $name]} {
    error "spare report: flow setting $name is missing"
  }
}

set kind_cells {
  nand sg13g2_nand2_* nor sg13g2_nor2_* and sg13g2_and2_* or sg13g2_or2_* aoi sg13g2_a21oi_*
  xor sg13g2_xor2_* mux sg13g2_mux2_* inv sg13g2_inv_* buf sg13g2_buf_* bufx sg13g2_buf_*
  flop sg13g2_sdfrbpq_1
}
set kinds [dict keys $kind_cells]
set tie_cells {tielo sg13g2_tielo tiehi sg13g2_tiehi}

if {$spare_mix eq {} || [llength $spare_mix] % 3 != 0} {
  error "spare report: spare_mix is not a list of kind, cell and count: $spare_mix"
}
set mix_cell {}
set mix_count {}
foreach {kind cell count} $spare_mix {
  if {![dict exists $kind_cells $kind]} {
    error "spare report: spare_mix names kind $kind, which is not one of $kinds"
  } elseif {[dict exists $mix_cell $kind]} {
    error "spare report: spare_mix names kind $kind twice"
  } elseif {![string match [dict get $kind_cells $kind] $cell]} {
    error "spare report: spare_mix gives $cell for kind $kind, which takes [dict get $kind_cells $kind]"
  } elseif {![string is integer -strict $count] || $count < 1} {
    error "spare report: spare_mix gives $kind a count of $count"
  }
  dict set mix_cell $kind $cell
  dict set mix_count $kind $count
}
foreach kind $kinds {
  if {![dict exists $mix_cell $kind]} {
    error "spare report: spare_mix has no $kind"
  }
  if {![dict exists $spare_max_distance $kind] || ![string is double -strict [dict get $spare_max_distance $kind]]} {
    error "spare report: spare_max_distance gives no distance for $kind"
  }
}

# RUN OPTIONS
# The database is a stage name in the results folder or the path of a .odb
# file. Before the tree is built a spare flop must not hold dont_touch, and
# after it must. The usage report of the global route is "none" for a placed database.
set stage [flow_setting SPARE_REPORT_STAGE final]
set tree_built [flow_setting SPARE_REPORT_TREE 1]
set usage_file [flow_setting SPARE_REPORT_USAGE $results/reports/4_1_groute_spare_usage.rpt]
set report_file [flow_setting SPARE_REPORT_FILE $results/reports/spares.rpt]
if {$tree_built ni {0 1}} {
  error "spare report: SPARE_REPORT_TREE is $tree_built, not 0 or 1"
}
if {$usage_file ne "none" && ![file isfile $usage_file]} {
  error "spare report: the routing usage report $usage_file is missing"
}

# The report of a metal-only stage names the spares that an ECO uses. A path
# without a folder is taken from the results folder.
set used_file [flow_setting SPARE_REPORT_USED ""]
if {$used_file ne ""} {
  set used_file [file join $results $used_file]
  if {![file isfile $used_file]} {
    error "spare report: the ECO stage report $used_file is missing"
  }
}

if {[file extension $stage] eq ".odb"} {
  set database [file normalize $stage]
  read_libraries
  read_db $database
} else {
  set database $results/$stage.odb
  read_stage $stage
}
set block [ord::get_db_block]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc counted {count noun} {
  return "$count $noun[expr {$count == 1 ? "" : "s"}]"
}

proc fail {message} {
  lappend ::failures $message
}
set failures {}

# SPARES BY NAME
set pattern {^spare_(c\d\dr\d\d)_(nand|nor|and|or|aoi|xor|mux|inv|bufx|buf|flop|tielo|tiehi)(0|[1-9]\d*)$}
set unparsed {}
set members {}
set numbers {}
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp $pattern $name -> island kind index]} {
    lappend unparsed $name
    continue
  }
  set island_of($inst) $island
  set kind_of($inst) $kind
  dict lappend members $island $inst
  dict lappend numbers $island,$kind $index
  if {$kind ni {tielo tiehi}} {
    lappend spares $inst
  }
}
if {$unparsed ne {}} {
  error "spare report: names that start with spare_ but do not parse as spare_<island>_<kind><n> ([llength $unparsed] in all): [lrange $unparsed 0 4]"
}
if {$spares eq {}} {
  error "spare report: no spare cells in $database"
}
set islands [lsort [dict keys $members]]

# CELLS AND NUMBERING
foreach inst [concat {*}[dict values $members]] {
  set kind $kind_of($inst)
  set master [[$inst getMaster] getName]
  set wanted [expr {[dict exists $tie_cells $kind] ? [dict get $tie_cells $kind] : [dict get $mix_cell $kind]}]
  if {$master ne $wanted} {
    fail "[$inst getName] is a $master, where its kind takes $wanted"
  }
}
foreach island $islands {
  foreach kind [concat $kinds [dict keys $tie_cells]] {
    set found [lsort -integer [expr {[dict exists $numbers $island,$kind] ? [dict get $numbers $island,$kind] : {}}]]
    set count [expr {[dict exists $mix_count $kind] ? [dict get $mix_count $kind] : [llength $found]}]
    set expected {}
    for {set n 0} {$n < $count} {incr n} {
      lappend expected $n
    }
    if {$found ne $expected} {
      fail "island $island has $kind numbers \{$found\}, where the mix gives $count from 0"
    }
  }
}

# SPARES USED BY THE ECO
# Every pin move of the stage report must be found in the layout as written,
# so a report of another layout does not pass.
set used {}
set kept_ties {}
if {$used_file ne ""} {
  set stream [open $used_file]
  set text [read $stream]
  close $stream
  set moves {}
  set new_nets {}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq "" || [regexp {^[a-z][a-z -]*: \d+$} $line]} continue
    if {[regexp {^new net (\S+)$} $line -> net_name]} {
      lappend new_nets $net_name
    } elseif {[regexp {^tie kept (\S+) on (\S+)$} $line -> pin_key net_name]} {
      dict set kept_ties $pin_key $net_name
    } elseif {[regexp {^(\S+)/([^/\s]+)\s+\S+\s+->\s+(\S+)$} $line -> inst_name pin net_name]} {
      dict set moves $inst_name/$pin [list $inst_name $pin $net_name]
    } else {
      error "spare report: unread line in $used_file: $line"
    }
  }
  if {$moves eq {}} {
    error "spare report: no pin moves in $used_file"
  }
  foreach net_name $new_nets {
    if {[$block findNet $net_name] eq "NULL"} {
      fail "$used_file adds net $net_name, which the layout does not hold"
    }
  }
  dict for {key move} $moves {
    lassign $move inst_name pin net_name
    set inst [$block findInst $inst_name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
    if {$iterm eq "NULL"} {
      fail "$used_file moves pin $key, which the layout does not hold"
      continue
    }
    set net [$iterm getNet]
    set net_now [expr {$net eq "NULL" ? "(open)" : [$net getName]}]
    if {$net_now ne $net_name} {
      fail "$used_file moves $key to net $net_name, but the layout has it on $net_now"
    }
    if {![info exists kind_of($inst)]} continue
    if {$kind_of($inst) in {tielo tiehi}} {
      fail "$used_file moves pin $key of a tie cell"
      continue
    }
    dict set used $inst 1
  }
}

# SPARES BY KIND AND ISLAND
set lines {}
lappend lines "Spare cells of $design in $database"
lappend lines "Clock tree built: [expr {$tree_built ? "yes" : "no"}]"
lappend lines ""
lappend lines "SPARES BY KIND AND ISLAND"
set heading [format "%-8s" island]
foreach kind [concat $kinds {ties}] {
  append heading [format " %5s" $kind]
}
lappend lines "$heading [format {%9s %9s %9s %9s} left bottom right top]"
set totals {}
foreach island $islands {
  set row [format "%-8s" $island]
  set count_of {}
  set x0 {}
  foreach inst [dict get $members $island] {
    set kind $kind_of($inst)
    dict incr count_of [expr {[dict exists $tie_cells $kind] ? "ties" : $kind}]
    set box [$inst getBBox]
    if {$x0 eq {}} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  foreach kind [concat $kinds {ties}] {
    set count [expr {[dict exists $count_of $kind] ? [dict get $count_of $kind] : 0}]
    append row [format " %5d" $count]
    dict incr totals $kind $count
  }
  lappend lines "$row [format {%9.2f %9.2f %9.2f %9.2f} [microns $x0] [microns $y0] [microns $x1] [microns $y1]]"
}
set row [format "%-8s" total]
foreach kind [concat $kinds {ties}] {
  append row [format " %5d" [dict get $totals $kind]]
}
lappend lines $row
set row [format "%-8s" mix]
foreach kind $kinds {
  append row [format " %5d" [dict get $mix_count $kind]]
}
lappend lines $row
lappend lines [format "%d islands, %d spare cells and %d tie cells" [llength $islands] [llength $spares] \
  [dict get $totals ties]]
lappend lines ""

# CELL FUNCTIONS
# Buffers and inverters as the slow library defines them, so delay cells count as buffers.
set function_of {}
proc cell_function {master} {
  set name [$master getName]
  if {![dict exists $::function_of $name]} {
    set function other
    set lib_cell [lindex [get_lib_cells -quiet $name] 0]
    if {$lib_cell ne {}} {
      if {[get_property $lib_cell is_buffer]} {
        set function buffer
      } elseif {[get_property $lib_cell is_inverter]} {
        set function inverter
      }
    }
    dict set ::function_of $name $function
  }
  return [dict get $::function_of $name]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] in {SIGNAL CLOCK}} {
      return $iterm
    }
  }
  return NULL
}

# CLOCK TREE CELLS
# Buffers and inverters on the way back from every clock pin
set tree_cells {}
set nets {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "CLOCK" && [$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
}
set visited {}
while {$nets ne {}} {
  set nets [lassign $nets net]
  if {[dict exists $visited $net]} continue
  dict set visited $net 1
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[cell_function [$inst getMaster]] eq "other"} continue
  dict set tree_cells $inst 1
  set input [signal_input $inst]
  if {$input ne "NULL" && [$input getNet] ne "NULL"} {
    lappend nets [$input getNet]
  }
}

# DISTANCE TO THE NEAREST SPARE
# Registers and logic gates are the standard cells other than spares, ties,
# fill and decaps, taps, antenna diodes, clock tree cells and the buffers and
# inverters that repair put on wires, which an ECO joins at the gates on
# either side. Spares of each
# kind are sorted into square buckets of about one spare each, and the search
# widens ring by ring until no further bucket can hold a nearer spare.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set cells {}
set repair_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [info exists kind_of($inst)] || [string match sg13g2_tie* [$master getName]]
      || [dict exists $tree_cells $inst]} continue
  if {[regexp {^(rebuffer|fanout|load_slew|max_cap|split|hold|wire|port_buffer_)[0-9]+$} [$inst getName]]
      && [cell_function $master] ne "other"} {
    incr repair_cells
    continue
  }
  lappend cells [list $inst {*}[centre $inst]]
}
if {$cells eq {}} {
  error "spare report: no registers or logic gates in $database"
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

proc nearest_spare {buckets size reach x y} {
  set bx [expr {$x / $size}]
  set by [expr {$y / $size}]
  set best -1
  set nearest {}
  for {set ring 0} {$ring <= $reach} {incr ring} {
    set keys {}
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      lappend keys [expr {$bx + $dx}],[expr {$by - $ring}]
      if {$ring > 0} {
        lappend keys [expr {$bx + $dx}],[expr {$by + $ring}]
      }
    }
    for {set dy [expr {1 - $ring}]} {$dy < $ring} {incr dy} {
      lappend keys [expr {$bx - $ring}],[expr {$by + $dy}] [expr {$bx + $ring}],[expr {$by + $dy}]
    }
    foreach key $keys {
      if {![dict exists $buckets $key]} continue
      foreach {sx sy spare} [dict get $buckets $key] {
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$best < 0 || $distance < $best} {
          set best $distance
          set nearest $spare
        }
      }
    }
    if {$best >= 0 && $best <= $ring * $size} {
      break
    }
  }
  return [list $best $nearest]
}

lappend lines "LARGEST DISTANCE TO THE NEAREST SPARE"
lappend lines "Measured between cell centres over [llength $cells] registers and logic gates, with [dict size $tree_cells] clock tree cells and $repair_cells repair buffers and inverters left out"
lappend lines [format "%-5s %-16s %6s %9s %9s %-6s %-20s %s" kind cell spares largest limit result "nearest spare" "farthest cell"]
set reach [expr {max([$core dx], [$core dy])}]
foreach kind $kinds {
  set positions {}
  foreach inst $spares {
    if {$kind_of($inst) eq $kind} {
      lappend positions {*}[centre $inst] [$inst getName]
    }
  }
  if {$positions eq {}} {
    fail "no $kind spare in any island"
    continue
  }
  set size [expr {max(1, int(sqrt($core_area / ([llength $positions] / 3))))}]
  set buckets {}
  foreach {x y name} $positions {
    dict lappend buckets [expr {$x / $size}],[expr {$y / $size}] $x $y $name
  }
  set largest -1
  set farthest {}
  foreach entry $cells {
    lassign $entry inst x y
    lassign [nearest_spare $buckets $size [expr {$reach / $size + 2}] $x $y] distance spare
    if {$distance > $largest} {
      set largest $distance
      set farthest $inst
      set farthest_spare $spare
    }
  }
  set limit [dict get $spare_max_distance $kind]
  set largest_um [microns $largest]
  set result pass
  if {$largest_um > $limit} {
    set result FAIL
    fail [format "nearest %s spare to %s is %s, %.1f um away, over the %.1f um allowed" $kind \
      [plain [$farthest getName]] $farthest_spare $largest_um $limit]
  }
  lappend lines [format "%-5s %-16s %6d %9.1f %9.1f %-6s %-20s %s" $kind [dict get $mix_cell $kind] \
    [expr {[llength $positions] / 3}] $largest_um $limit $result $farthest_spare [plain [$farthest getName]]]
}
lappend lines ""

# TIES
# A spare input is tied when its net is a tie net of its own island, named
# for its level, with a tie cell of that island and level as its only driver.
proc tie_fault {iterm island levels} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "untied input [pin_name $iterm]: no net"
  }
  set drivers {}
  foreach other [$net getITerms] {
    if {[$other getIoType] eq "OUTPUT"} {
      lappend drivers [$other getInst]
    }
  }
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  if {$drivers eq {} && $ports eq {}} {
    return "floating input [pin_name $iterm]: net [$net getName] has no driver"
  }
  if {$ports ne {} || [llength $drivers] != 1} {
    return "foreign-driven input [pin_name $iterm]: net [$net getName] is driven by [concat $ports [lmap inst $drivers {plain [$inst getName]}]]"
  }
  set tie [lindex $drivers 0]
  if {![regexp {^spare_(c\d\dr\d\d)_tie(lo|hi)\d+$} [$tie getName] -> tie_island level]
      || $tie_island ne $island} {
    return "foreign-driven input [pin_name $iterm]: net [$net getName] is driven by [plain [$tie getName]], which is no tie cell of island $island"
  }
  if {$level ni $levels} {
    return "input [pin_name $iterm] is tied $level by [$tie getName], where it must be tied [join $levels { or }]"
  }
  if {![regexp "^spare_${island}_${level}\\d+\$" [$net getName]]} {
    return "input [pin_name $iterm] is on net [$net getName], which is not named as a tie net of island $island"
  }
  return ""
}

proc input_ports {net} {
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend ports $bterm
    }
  }
  return $ports
}

# A used spare's inputs must have left the tie nets for driven nets, but for
# those that the change keeps on their tie as a constant.
proc used_input_fault {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "used spare input [pin_name $iterm] has no net"
  }
  if {[dict exists $::kept_ties [pin_name $iterm]]} {
    set driver [net_driver $net]
    if {[dict get $::kept_ties [pin_name $iterm]] ne [$net getName] || $driver eq "NULL"
        || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      return "used spare input [pin_name $iterm] is declared kept on a tie, but its net [$net getName] is not that tie"
    }
    return ""
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    if {[input_ports $net] eq {}} {
      return "used spare input [pin_name $iterm] is floating: net [$net getName] has no driver"
    }
    return ""
  }
  set master [[[$driver getInst] getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    return "used spare input [pin_name $iterm] is still tied: net [$net getName] is driven by [plain [[$driver getInst] getName]]"
  }
  return ""
}

proc load_count {net} {
  return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
}

set gate_inputs 0
set tie_faults 0
set output_faults 0
set touch_faults 0
set used_gates 0
set used_inputs 0
set used_input_faults 0
set used_output_faults 0
set flops {}
foreach inst [lsort -command compare_instance_names $spares] {
  set island $island_of($inst)
  if {$kind_of($inst) eq "flop"} {
    lappend flops $inst
    continue
  }
  if {[dict exists $used $inst]} {
    incr used_gates
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
      if {[$iterm getIoType] eq "INPUT"} {
        incr used_inputs
        set fault [used_input_fault $iterm]
        if {$fault ne ""} {
          fail $fault
          incr used_input_faults
        }
      } elseif {[$iterm getIoType] eq "OUTPUT" && ([$iterm getNet] eq "NULL" || [load_count [$iterm getNet]] == 0)} {
        fail "used spare output [pin_name $iterm] drives nothing"
        incr used_output_faults
      }
    }
    if {![$inst isDoNotTouch]} {
      fail "spare gate [$inst getName] has no dont_touch"
      incr touch_faults
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm getIoType] eq "INPUT"} {
      incr gate_inputs
      set fault [tie_fault $iterm $island {lo hi}]
      if {$fault ne ""} {
        fail $fault
        incr tie_faults
      }
    } elseif {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      set loads [load_count $net]
      if {$loads > 0} {
        fail "output [pin_name $iterm] is not floating: net [$net getName] has [counted $loads {other pin}]"
        incr output_faults
      }
    }
  }
  if {![$inst isDoNotTouch]} {
    fail "spare gate [$inst getName] has no dont_touch"
    incr touch_faults
  }
}
set gates [expr {[llength $spares] - [llength $flops]}]
lappend lines "TIES, OUTPUTS AND DONT_TOUCH OF SPARE GATES"
set unused_label [expr {$used_file eq "" ? "gates" : "unused gates"}]
lappend lines [format "%5d %s, %5d inputs, %3d not on a tie net of their own island" [expr {$gates - $used_gates}] \
  $unused_label $gate_inputs $tie_faults]
lappend lines [format "%5d %s, %3d outputs that are not floating" [expr {$gates - $used_gates}] $unused_label $output_faults]
if {$used_file ne ""} {
  lappend lines [format "%5d used gates, %5d inputs, %3d tied, open or undriven" $used_gates $used_inputs $used_input_faults]
  lappend lines [format "%5d used inputs kept on their tie as constants: %s" [dict size $kept_ties] [expr {[dict size $kept_ties] ? [join [dict keys $kept_ties] " "] : "none"}]]
  lappend lines [format "%5d used gates, %3d outputs that drive nothing" $used_gates $used_output_faults]
}
lappend lines [format "%5d gates, %3d without dont_touch" $gates $touch_faults]
lappend lines ""

# SCAN CHAINS
# Each chain is followed from its scan input port, link by link, through the
# buffers and inverter pairs that repair puts on the way, to its scan output port.
proc scan_reach {net} {
  set found {}
  set nets [list $net 0]
  set seen {}
  while {$nets ne {}} {
    set nets [lassign $nets net inversions]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found port [$bterm getName] $inversions
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set function [cell_function [$inst getMaster]]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found link $inst $inversions
      } elseif {$function in {buffer inverter}} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet] [expr {$inversions + ($function eq "inverter")}]
        }
      }
    }
  }
  return $found
}

set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  set position 0
  while {1} {
    if {$net eq "NULL"} {
      fail "scan chain $chain is open after link $position"
      break
    }
    set next {}
    set ports {}
    foreach {type item inversions} [scan_reach $net] {
      if {$type eq "link"} {
        lappend next $item
        set name [plain [$item getName]]
      } elseif {[string match scan_out* $item]} {
        lappend ports $item
        set name $item
      } else {
        continue
      }
      if {$inversions % 2} {
        fail "scan chain $chain after link $position reaches $name inverted from net [$net getName]"
      }
    }
    if {$next eq {} && $ports eq [list "scan_out\[$chain\]"]} {
      break
    }
    if {[llength $next] != 1 || $ports ne {}} {
      fail "scan chain $chain after link $position reaches [counted [llength $next] {scan input}] and ports \{$ports\} from net [$net getName]"
      break
    }
    set inst [lindex $next 0]
    if {[info exists link_of($inst)]} {
      fail "scan chain $chain comes back to [plain [$inst getName]]"
      break
    }
    incr position
    set link_of($inst) [list $chain $position]
    set net [[$inst findITerm Q] getNet]
  }
  set chain_length($chain) $position
  incr chain
}
if {$chain == 0} {
  error "spare report: no port scan_in\[0\] in $database"
}

# SPARE FLOPS
# Clock and scan enable are followed back through buffers and inverters to
# their ports. The scan enable must arrive uninverted.
proc trace_back {iterm port allowed} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return [list fault "[pin_name $iterm] is open"]
  }
  set leaf_net [$net getName]
  set leaf_driver {}
  set inversions 0
  for {set depth 0} {$depth < 1000} {incr depth} {
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    if {$ports ne {}} {
      if {$ports ne [list $port]} {
        return [list fault "[pin_name $iterm] comes from port $ports, not $port"]
      }
      if {$leaf_driver eq {}} {
        set leaf_driver "port $port"
      }
      return [list $leaf_net $leaf_driver $inversions]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list fault "[pin_name $iterm] traces back to net [$net getName], which has no driver"]
    }
    set inst [$driver getInst]
    set function [cell_function [$inst getMaster]]
    if {$function ni $allowed} {
      return [list fault "[pin_name $iterm] traces back to [plain [$inst getName]] ([[$inst getMaster] getName]), which is no [join $allowed { or }]"]
    }
    if {$leaf_driver eq {}} {
      set leaf_driver "[plain [$inst getName]] ([[$inst getMaster] getName])"
    }
    if {$function eq "inverter"} {
      incr inversions
    }
    set input [signal_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list fault "[pin_name $iterm] traces back to [plain [$inst getName]], whose input is open"]
    }
    set net [$input getNet]
  }
  return [list fault "[pin_name $iterm] does not reach $port within 1000 cells"]
}

lappend lines "SPARE FLOPS"
lappend lines [format "%-20s %-38s %-52s %-4s %5s %11s %-18s %-18s %-20s %s" flop "clock net" "driven by" edge chain \
  position D RESET_B SCE dont_touch]
foreach inst $flops {
  set name [$inst getName]
  set island $island_of($inst)

  lassign [trace_back [$inst findITerm CLK] clk_core {buffer inverter}] clock_net clock_driver inversions
  set edge [expr {$inversions % 2 ? "fall" : "rise"}]
  if {$clock_net eq "fault"} {
    fail "spare flop clock: $clock_driver"
    lassign {- - -} clock_net clock_driver edge
  } elseif {$tree_built && [string match "port *" $clock_driver]} {
    fail "spare flop $name is clocked straight from port clk_core, not from a tree leaf"
  }

  lassign [trace_back [$inst findITerm SCE] $scan_enable_port {buffer inverter}] enable_net enable_driver inversions
  if {$enable_net eq "fault"} {
    fail "spare flop scan enable: $enable_driver"
    set enable_net -
  } elseif {$inversions % 2} {
    fail "spare flop $name takes the scan enable inverted"
  }

  set ties {}
  foreach {pin level} {D lo RESET_B hi} {
    set iterm [$inst findITerm $pin]
    if {[dict exists $used $inst]} {
      set fault [used_input_fault $iterm]
    } else {
      set fault [tie_fault $iterm $island $level]
    }
    if {$fault ne ""} {
      fail $fault
      lappend ties -
    } else {
      lappend ties [[$iterm getNet] getName]
    }
  }

  if {[info exists link_of($inst)]} {
    lassign $link_of($inst) chain position
    set place "$position of $chain_length($chain)"
  } else {
    fail "spare flop $name is on no scan chain"
    lassign {- -} chain place
  }

  set touch [expr {[$inst isDoNotTouch] ? "set" : "not set"}]
  if {$tree_built && ![$inst isDoNotTouch]} {
    fail "spare flop $name has no dont_touch after the tree stage"
  } elseif {!$tree_built && [$inst isDoNotTouch]} {
    fail "spare flop $name holds dont_touch before the tree is built, which stops the tree builder"
  }

  lappend lines [format "%-20s %-38s %-52s %-4s %5s %11s %-18s %-18s %-20s %s" $name $clock_net $clock_driver $edge \
    $chain $place {*}$ties $enable_net $touch]
}
lappend lines ""

# ROUTING USAGE ROUND ISLANDS
lappend lines "ROUTING USAGE ROUND ISLANDS"
if {$usage_file eq "none"} {
  lappend lines "Not checked on this database, which has no global route."
} else {
  lappend lines "From $usage_file"
  set stream [open $usage_file]
  set listed {}
  foreach line [split [read $stream] "\n"] {
    if {[string trim $line] eq "" || [regexp {^Global route usage} $line] || [regexp {^island\s} $line]} {
      lappend lines $line
      continue
    }
    set number {-?[0-9]+(?:\.[0-9]+)?}
    if {![regexp "^(c\\d\\dr\\d\\d)\\s+(?:$number\\s+){4}\\d+x\\d+\\s+$number\\s+$number\\s+Metal\\d\\s+\\d+,\\d+\$" $line -> island]} {
      close $stream
      error "spare report: unread line in $usage_file: $line"
    }
    if {[dict exists $listed $island]} {
      fail "routing usage report lists island $island twice"
    }
    dict set listed $island 1
    lappend lines $line
  }
  close $stream
  foreach island $islands {
    if {![dict exists $listed $island]} {
      fail "routing usage report does not list island $island"
    }
  }
  foreach island [dict keys $listed] {
    if {$island ni $islands} {
      fail "routing usage report lists island $island, which the database does not hold"
    }
  }
}
lappend lines ""

# USED SPARES
if {$used_file ne ""} {
  set used_spares [lsort -command compare_instance_names [dict keys $used]]
  lappend lines "USED SPARES"
  lappend lines "From $used_file"
  lappend lines [format "%-8s %-5s %-16s %s" island kind cell instance]
  set used_count {}
  set used_islands {}
  foreach island $islands {
    foreach kind $kinds {
      foreach inst $used_spares {
        if {$island_of($inst) ne $island || $kind_of($inst) ne $kind} continue
        lappend lines [format "%-8s %-5s %-16s %s" $island $kind [[$inst getMaster] getName] [$inst getName]]
        dict incr used_count $kind
        dict set used_islands $island 1
      }
    }
  }
  set heading [format "%-8s" kind]
  set used_row [format "%-8s" used]
  set left_row [format "%-8s" left]
  foreach kind $kinds {
    set count [expr {[dict exists $used_count $kind] ? [dict get $used_count $kind] : 0}]
    append heading [format " %5s" $kind]
    append used_row [format " %5d" $count]
    append left_row [format " %5d" [expr {[dict get $totals $kind] - $count}]]
  }
  lappend lines $heading $used_row $left_row
  lappend lines ""

  # REACH OF USED SPARES
  # Existing cells are all but spares. The scan link that a spare flop's
  # output already drove is no load of the change.
  proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
  }

  proc pin_centre {object} {
    if {[string match *dbBTerm* $object]} {
      set box [$object getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [centre [$object getInst]]
  }

  proc object_name {object} {
    if {[string match *dbBTerm* $object]} {
      return "port [$object getName]"
    }
    return [pin_name $object]
  }

  proc existing {iterm} {
    return [expr {![info exists ::kind_of([$iterm getInst])]}]
  }

  proc scan_link_load {iterm} {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return 1
    }
    set inst [$iterm getInst]
    if {[cell_function [$inst getMaster]] ni {buffer inverter}} {
      return 0
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      return 0
    }
    foreach {type item inversions} [scan_reach [$output getNet]] {
      if {$type eq "link" || [string match scan_out* $item]} {
        return 1
      }
    }
    return 0
  }

  set join_lines {}
  set link_nets {}
  set joins 0
  set joins_within 0
  foreach inst $used_spares {
    set kind $kind_of($inst)
    set limit [dict get $spare_max_distance $kind]
    set here [centre $inst]
    set pins {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getSigType] ni {SIGNAL CLOCK} || ($kind eq "flop" && $pin ni {D RESET_B Q})} continue
      lappend pins [list [expr {[$iterm getIoType] eq "INPUT" ? 0 : 1}] $pin $iterm]
    }
    foreach entry [lsort -integer -index 0 [lsort -index 1 $pins]] {
      set iterm [lindex $entry 2]
      set net [$iterm getNet]
      set class fault
      set other -
      set length {}
      if {$net ne "NULL" && [$iterm getIoType] eq "INPUT"} {
        set driver [net_driver $net]
        if {$driver ne "NULL" && [info exists kind_of([$driver getInst])]} {
          if {[dict exists $used [$driver getInst]]} {
            set class link
            set other [pin_name $driver]
          } elseif {$kind_of([$driver getInst]) ni {tielo tiehi}} {
            fail "used spare input [pin_name $iterm] is driven by [plain [[$driver getInst] getName]], a spare that $used_file does not use"
          } elseif {[dict exists $kept_ties [pin_name $iterm]]} {
            set class tie
            set other [pin_name $driver]
          }
        } elseif {$driver ne "NULL" || [input_ports $net] ne {}} {
          set class join
          set best -1
          foreach object [concat [$net getITerms] [$net getBTerms]] {
            if {$object eq $iterm || ([string match *dbITerm* $object] && ![existing $object])} continue
            set gap [distance $here [pin_centre $object]]
            if {$best < 0 || $gap < $best} {
              set best $gap
              set other [object_name $object]
            }
          }
          set length $best
        }
      } elseif {$net ne "NULL" && [$iterm getIoType] eq "OUTPUT"} {
        set spare_loads 0
        set scan_links 0
        set best -1
        foreach object [concat [$net getITerms] [$net getBTerms]] {
          if {$object eq $iterm} continue
          if {[string match *dbITerm* $object] && ![existing $object]} {
            incr spare_loads
            continue
          }
          if {$kind eq "flop" && [string match *dbITerm* $object] && [scan_link_load $object]} {
            incr scan_links
            continue
          }
          set gap [distance $here [pin_centre $object]]
          if {$gap > $best} {
            set best $gap
            set other [object_name $object]
          }
        }
        if {$best >= 0} {
          set class join
          set length $best
        } elseif {$spare_loads > 0} {
          set class link
          set other [pin_name $iterm]
        } elseif {$scan_links > 0} {
          fail "used spare output [pin_name $iterm] drives only its scan link"
        }
      }
      set shown -
      set result [expr {$class eq "fault" ? "FAIL" : $class eq "tie" ? "kept" : "-"}]
      if {$class eq "join"} {
        incr joins
        set shown [format %.1f [microns $length]]
        set result pass
        if {[microns $length] > $limit} {
          set result FAIL
          fail [format "used spare pin %s joins net %s %.1f um from %s, beyond the %.1f um reach of its kind (%s)" \
            [pin_name $iterm] [$net getName] [microns $length] $other $limit $kind]
        } else {
          incr joins_within
        }
      } elseif {$class eq "link"} {
        dict set link_nets $net 1
      }
      lappend join_lines [format "%-28s %-5s %-5s %-32s %-44s %8s %7s %s" [pin_name $iterm] $kind $class \
        [expr {$net eq "NULL" ? "-" : [$net getName]}] $other $shown [expr {$class eq "join" ? [format %.1f $limit] : "-"}] $result]
    }
  }

  lappend lines "REACH OF USED SPARES"
  lappend lines "A join is measured between cell centres from the spare to the nearest existing cell on an input's net, or to the farthest existing load of an output, against the reach of the spare's kind"
  lappend lines [format "%-28s %-5s %-5s %-32s %-44s %8s %7s %s" pin kind class net "existing cell or link driver" distance limit result]
  lappend lines {*}$join_lines
  lappend lines ""

  lappend lines "LINKS BETWEEN SPARES"
  lappend lines "Links are new wires driven by a used spare and have no distance limit, since the timing of the changed paths judges them"
  lappend lines [format "%-32s %-28s %4s %8s" net driver pins length]
  foreach net [lsort -command compare_instance_names [dict keys $link_nets]] {
    set objects [concat [$net getITerms] [$net getBTerms]]
    set longest 0
    foreach first $objects {
      foreach second $objects {
        set longest [expr {max($longest, [distance [pin_centre $first] [pin_centre $second]])}]
      }
    }
    lappend lines [format "%-32s %-28s %4d %8.1f" [$net getName] [pin_name [net_driver $net]] [llength $objects] \
      [microns $longest]]
  }
  lappend lines ""
  if {$joins_within == $joins} {
    set within "[counted $joins join] within reach"
  } else {
    set within "$joins_within of [counted $joins join] within reach"
  }
  lappend lines "[counted [llength $used_spares] spare] used in [counted [dict size $used_islands] island], $within,\
[counted [dict size $link_nets] link]"
  lappend lines ""
}

# RESULT
if {$failures eq {}} {
  lappend lines "RESULT: PASS"
} else {
  lappend lines "RESULT: FAIL, [counted [llength $failures] fault]"
  foreach failure $failures {
    lappend lines "  $failure"
  }
}
file mkdir [file dirname $report_file]
set stream [open $report_file w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]

if {$failures ne {}} {
  error "spare report: [counted [llength $failures] fault], the first: [lindex $failures 0]"
}
