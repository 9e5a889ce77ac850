source [file join [file dirname [info script]] common.tcl]
read_stage 1_3_pins

# The kit's scan_replace crashes once the grid exists, so the swap is done here, before it.
set block [ord::get_db_block]
set db [ord::get_db]
array set twin_of $scan_twins
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "no net on port $scan_enable_port"
}

# FLOPS TO SWAP
set flops {}
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists twin_of($master)]} {
    lappend flops $inst
  } elseif {[regexp {^sg13g2_(df|dl)} $master]} {
    lappend others "[$inst getName] ($master)"
  }
}
if {$others ne {}} {
  error "registers without a scan twin: [lrange $others 0 9]"
}

# SWAP
# Each scan flop shifts its own output until the chains are stitched after placement.
array set swapped {}
foreach inst $flops {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set twin [$db findMaster $twin_of($master)]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  set output [[$scan_flop findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan_q]
    [$scan_flop findITerm Q] connect $output
  }
  [$scan_flop findITerm SCD] connect $output
  incr swapped($master)
}

set report [open $results/reports/1_4_scan.rpt w]
foreach master [lsort [array names swapped]] {
  puts $report [format "%-18s -> %-18s %6d" $master $twin_of($master) $swapped($master)]
}
puts $report [format "%-40s %6d" "scan flops" [llength $flops]]
close $report

write_stage 1_4_scan
