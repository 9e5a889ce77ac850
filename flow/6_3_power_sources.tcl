source [file join [file dirname [info script]] 3_0_settings.tcl]
read_stage final

# CHIP STRAPS
# The chip's TopMetal2 straps run horizontally, one set a rail at the chip
# pitch, the two rails interleaved. They feed the block only where they cross
# its own TopMetal1 straps of the same net.
set chip_strap_pitch 200.0
set strap_layer TopMetal1
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "the final layout is [$block getName], not $design, whose configuration this stage writes"
}
set die [$block getDieArea]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]
set rail_offsets [dict create VDD [expr {$chip_strap_pitch / 4}] VSS [expr {3 * $chip_strap_pitch / 4}]]

set sources {}
dict for {net_name offset} $rail_offsets {
  set net [$block findNet $net_name]
  set points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} continue
      if {[$box getDY] <= [$box getDX]} continue
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set bottom [ord::dbu_to_microns [$box yMin]]
      set top [ord::dbu_to_microns [$box yMax]]
      for {set y [expr {$die_bottom + $offset}]} {$y < $die_top} {set y [expr {$y + $chip_strap_pitch}]} {
        if {$y >= $bottom && $y <= $top} {
          lappend points [list $x $y]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "no $strap_layer strap of $net_name meets a chip strap"
  }
  puts "$net_name: [llength $points] feed points"
  dict set sources $net_name [lsort -real -index 0 [lsort -real -index 1 [lsort -unique $points]]]
}

# SIGN-OFF CONFIGURATION
# The design's own [power] table is written anew, everything else is kept as it stands.
set config_file $repo_dir/signoff/$design.toml
set stream [open $config_file]
set lines [split [string trimright [read $stream] \n] \n]
close $stream

set table {}
lappend table {[power]}
lappend table "# Feed points where the chip's TopMetal2 straps, [format %g $chip_strap_pitch] um apart on each rail,"
lappend table "# land on the block's TopMetal1 straps. Written by flow/6_3_power_sources.tcl from the final grid."
dict for {net_name points} $sources {
  lappend table "sources.$net_name = \["
  foreach point $points {
    lappend table [format {  ["%s", %.3f, %.3f],} $strap_layer {*}$point]
  }
  lappend table "\]"
}
lappend table ""

set result {}
set skipping 0
set written 0
foreach line $lines {
  if {$line eq {[power]}} {
    set skipping 1
    continue
  }
  if {$skipping && [string match {\[*} $line]} {
    set skipping 0
  }
  if {!$skipping && !$written && [string match {\[\[*} $line]} {
    lappend result {*}$table
    set written 1
  }
  if {!$skipping} {
    lappend result $line
  }
}
set stream [open $config_file w]
puts $stream [join $result \n]
close $stream
