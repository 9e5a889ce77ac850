# A registered AND of two result bits of the first resampler sample, ORed into
# the next state of the first of them, built from the one island nearest the
# target flop that holds an AND, an OR and a flop (release 1.3's trial named c13r20)
set target {u_resampler.g_lane\[0\].g_sample\[0\].result\[4\]$_DFF_P_}
set other {u_resampler.g_lane\[0\].g_sample\[0\].result\[5\]$_DFF_P_}

set block [ord::get_db_block]
lassign [[$block findInst $target] getLocation] target_x target_y
set island {}
set nearest 1e12
foreach inst [$block getInsts] {
  if {![regexp {^(spare_c\d+r\d+)_flop0$} [$inst getName] -> name]} {
    continue
  }
  if {[$block findInst ${name}_and0] eq "NULL" || [$block findInst ${name}_or0] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
  if {$distance < $nearest} {
    set nearest $distance
    set island $name
  }
}
if {$island eq {}} {
  error "no island with an AND, an OR and a flop"
}
puts $::report [format "island %s, %.1f um from the target" $island [ord::dbu_to_microns $nearest]]

proc net_of {inst pin} {
  return [[[[ord::get_db_block] findInst $inst] findITerm $pin] getNet]
}
set target_q [[net_of $target Q] getName]
set other_q [[net_of $other Q] getName]
set old_next [[net_of $target D] getName]
set flop_q [[net_of ${island}_flop0 Q] getName]

eco_net eco_trial_and
eco_connect ${island}_and0 A $target_q
eco_connect ${island}_and0 B $other_q
eco_connect ${island}_and0 X eco_trial_and
eco_connect ${island}_flop0 D eco_trial_and

eco_net eco_trial_or
eco_connect ${island}_or0 A $old_next
eco_connect ${island}_or0 B $flop_q
eco_connect ${island}_or0 X eco_trial_or
eco_connect $target D eco_trial_or
