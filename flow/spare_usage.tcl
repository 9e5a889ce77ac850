# Sourced by the global route stage right after its route. The work runs in a
# lambda, so the stage's own variables such as block and report stay as they are.
apply {{results} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "spare usage: the block has no gcell grid, so it has not been globally routed"
  }
  set edges_x [$grid getGridX]
  set edges_y [$grid getGridY]
  set columns [llength $edges_x]
  set rows [llength $edges_y]
  set layer_names {Metal2 Metal3 Metal4 Metal5}
  set layers [lmap name $layer_names {$tech findLayer $name}]
  set window 2

  # ISLAND BOXES
  set boxes {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(c\d\dr\d\d)_} [$inst getName] -> island]} continue
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $island]} {
      lassign [dict get $boxes $island] x0 y0 x1 y1
      set edges [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set boxes $island $edges
  }

  # USAGE ROUND EACH ISLAND
  # A gcell's index is that of the last grid edge at or below the coordinate.
  # Layers without capacity in a gcell, such as under a macro, count only when
  # something is routed there anyway, and then as full.
  set file [file join $results reports 4_1_groute_spare_usage.rpt]
  set stream [open $file w]
  puts $stream [format "Global route usage over capacity on %s to %s, within %d gcells of each spare island" \
    [lindex $layer_names 0] [lindex $layer_names end] $window]
  puts $stream ""
  puts $stream [format "%-8s %9s %9s %9s %9s %7s %6s %8s %-7s %s" \
    island left bottom right top gcells mean highest layer "at gcell"]
  foreach island [lsort [dict keys $boxes]] {
    lassign [dict get $boxes $island] x0 y0 x1 y1
    set first_x [expr {max(0, [lsearch -sorted -integer -bisect $edges_x $x0] - $window)}]
    set last_x [expr {min($columns - 1, [lsearch -sorted -integer -bisect $edges_x $x1] + $window)}]
    set first_y [expr {max(0, [lsearch -sorted -integer -bisect $edges_y $y0] - $window)}]
    set last_y [expr {min($rows - 1, [lsearch -sorted -integer -bisect $edges_y $y1] + $window)}]
    set used 0.0
    set capacity 0.0
    set highest -1.0
    set hottest {}
    for {set ix $first_x} {$ix <= $last_x} {incr ix} {
      for {set iy $first_y} {$iy <= $last_y} {incr iy} {
        foreach layer $layers name $layer_names {
          set layer_used [$grid getUsage $layer $ix $iy]
          set layer_capacity [$grid getCapacity $layer $ix $iy]
          if {$layer_capacity > 0} {
            set ratio [expr {double($layer_used) / $layer_capacity}]
          } elseif {$layer_used > 0} {
            set ratio 1.0
          } else {
            continue
          }
          set used [expr {$used + $layer_used}]
          set capacity [expr {$capacity + $layer_capacity}]
          if {$ratio > $highest} {
            set highest $ratio
            set hottest [list $name $ix $iy]
          }
        }
      }
    }
    if {$hottest eq {}} {
      error "spare usage: no routing capacity on $layer_names round island $island"
    }
    set mean [expr {$capacity > 0 ? $used / $capacity : 1.0}]
    puts $stream [format "%-8s %9.2f %9.2f %9.2f %9.2f %7s %6.2f %8.2f %-7s %d,%d" $island \
      {*}[lmap edge [list $x0 $y0 $x1 $y1] {ord::dbu_to_microns $edge}] \
      [expr {$last_x - $first_x + 1}]x[expr {$last_y - $first_y + 1}] $mean $highest {*}$hottest]
  }
  close $stream
  puts "spare usage: [dict size $boxes] islands written to $file"
}} $results
