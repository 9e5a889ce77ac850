read_db $::env(SPARE_PROBE_SOURCE)
set block [ord::get_db_block]

# FIRST SPARE GATE BY NAME
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_c\d\dr\d\d_(nand|nor|and|or|aoi|xor|mux|inv|bufx|buf)\d+$} [$inst getName]]} {
    lappend gates [$inst getName]
  }
}
if {$gates eq {}} {
  error "no spare gate in $::env(SPARE_PROBE_SOURCE)"
}
set gate [$block findInst [lindex [lsort $gates] 0]]

# ITS FIRST TIED INPUT, TAKEN OFF
# The connections of a dont_touch cell or net cannot be changed, so the marks
# are lifted for the change and put back.
set input NULL
foreach iterm [$gate getITerms] {
  if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
    set input $iterm
    break
  }
}
if {$input eq "NULL"} {
  error "spare gate [$gate getName] has no connected input"
}
set net [$input getNet]
set gate_touch [$gate isDoNotTouch]
set net_touch [$net isDoNotTouch]
$gate setDoNotTouch 0
$net setDoNotTouch 0
$input disconnect
$gate setDoNotTouch $gate_touch
$net setDoNotTouch $net_touch
puts "untied pin [$gate getName]/[[$input getMTerm] getName] from net [$net getName]"

write_db $::env(SPARE_PROBE_COPY)
