source [file join [file dirname [file normalize [info script]]] .. flow 3_0_settings.tcl]

# INPUTS
# The final layout with the slow corner's parasitics as the final stage scaled
# them, the functional constraints and propagated clocks, one corner a session.
set table_file [flow_setting SPARE_SLACK_TABLE $results/reports/spare_slack.tsv]
set spef $results/final_slow.spef
file delete $table_file

foreach file [list $results/final.odb $results/final.spef $spef $sdc_file] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "spare slack: $file is missing or empty"
  }
}
foreach name {spare_mix spare_max_distance} {
  if {![info exists $name]} {
    error "spare slack: flow setting $name is missing"
  }
}

# A scaled copy older than the extraction would time an earlier layout.
if {[file mtime $spef] < [file mtime $results/final.spef]} {
  error "spare slack: $spef is older than $results/final.spef"
}
set stream [open $spef]
gets $stream
gets $stream note
close $stream
set scale [dict get $corner_rc_scale slow]
if {![regexp {^// scaled by scripts/scale_spef.py from final.spef: R and C times ([0-9.]+), slow corner$} $note -> factor]
    || $factor != $scale} {
  error "spare slack: $spef is not final.spef scaled by $scale for the slow corner: $note"
}

read_corners final {slow}
read_spef -corner slow $spef
load_tree_timing
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CELL FUNCTIONS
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

# SPARES
set spare_pattern {^spare_(c\d\dr\d\d)_(nand|nor|and|or|aoi|xor|mux|inv|bufx|buf|flop|tielo|tiehi)(0|[1-9]\d*)$}
set rows {}
set spares 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp $spare_pattern $name -> island kind]} {
    error "spare slack: $name starts with spare_ but is no spare of an island"
  }
  set spare_of($inst) 1
  if {$kind in {tielo tiehi}} continue
  lappend rows [join [list spare [plain $name] $island $kind [[$inst getMaster] getName] {*}[centre $inst]] \t]
  incr spares
}
if {$spares == 0} {
  error "spare slack: no spare cells in $results/final.odb"
}

# CLOCK TREE CELLS
# Buffers and inverters on the way back from every clock pin, as the spare report finds them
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
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] in {SIGNAL CLOCK}} {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
      break
    }
  }
}

# LOGIC CELLS AND THEIR SLACK
# The registers and gates that the spare report measures its distances from.
# A cell's slack is the worst setup slack of the paths through its outputs,
# and a cell that no timed path passes is listed as untimed.
set repair_cells 0
set cells 0
set untimed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [info exists spare_of($inst)] || [string match sg13g2_tie* [$master getName]]
      || [dict exists $tree_cells $inst]} continue
  if {[regexp {^(rebuffer|fanout|load_slew|max_cap|split|hold|wire|port_buffer_)[0-9]+$} [$inst getName]]
      && [cell_function $master] ne "other"} {
    incr repair_cells
    continue
  }
  set worst {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getSigType] ni {SIGNAL CLOCK}} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq {}} {
      error "spare slack: the timer has no pin [plain [$inst getName]]/[[$iterm getMTerm] getName]"
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e9 && ($worst eq {} || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst eq {}} {
    set worst -
    incr untimed
  }
  lappend rows [join [list cell [plain [$inst getName]] [$master getName] {*}[centre $inst] $worst] \t]
  incr cells
}
if {$cells == $untimed} {
  error "spare slack: none of the $cells logic cells lies on a timed path"
}

# TABLE
set stream [open $table_file w]
puts $stream [join [list design $design] \t]
puts $stream [join [list database $results/final.odb] \t]
puts $stream [join [list parasitics $spef $scale] \t]
puts $stream [join [list constraints $sdc_file] \t]
puts $stream [join [list dbu [$block getDbUnitsPerMicron]] \t]
puts $stream [join [list worst_slack [format %.6f [worst_slack -max -scene slow]]] \t]
puts $stream [join [list left_out [dict size $tree_cells] $repair_cells] \t]
foreach {kind cell count} $spare_mix {
  puts $stream [join [list plan $kind $cell [dict get $spare_max_distance $kind]] \t]
}
puts $stream [join $rows \n]
puts $stream [join [list end $cells $spares] \t]
close $stream
puts "spare slack: $cells logic cells ($untimed untimed), $spares spares, [dict size $tree_cells] tree cells and $repair_cells repair buffers left out, written to $table_file"
