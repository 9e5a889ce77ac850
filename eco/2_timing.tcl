source [file join [file dirname [info script]] .. flow 3_0_settings.tcl]
read_corners 1_patch
load_tree_timing
set mode $::env(ECO_MODE)

if {$mode eq "func"} {
  extract_routed
  write_spef $results/1_patch.spef
}
read_routed_parasitics $results/1_patch.spef
report_stage_slack 2_timing_slack.rpt "ECO, $mode" [expr {$mode eq "func" ? "-new" : "-append"}]

# NEW PATHS
# Every data and scan pin of the new register and of the changed read
# register, and the scan pin of the flop that the new register now feeds, at
# both corners. A miss stops the stage: the cells around these pins are held
# by the frozen layout, so a repair would be an ECO of its own.
set block [ord::get_db_block]
set new_register {u_regs.lock_lost$_DFF_PN0_}
set endpoints [list "$new_register/D" "$new_register/SCD" {u_regs.read_hold[12]$_DFF_P_/D}]
foreach iterm [[[[$block findInst $new_register] findITerm Q] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    lappend endpoints "[[$iterm getInst] getName]/SCD"
  }
}
set report [open $results/reports/2_timing.rpt [expr {$mode eq "func" ? "w" : "a"}]]
set misses 0
foreach name $endpoints {
  set pin [get_pins $name]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -scene $corner] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -scene $corner] 0] slack]
    puts $report [format "%-5s %-4s %-45s setup %8s  hold %8s" $mode $corner $name \
      [expr {$setup eq "" ? "none" : [format %.3f $setup]}] [expr {$hold eq "" ? "none" : [format %.3f $hold]}]]
    if {($setup ne "" && $setup < 0) || ($hold ne "" && $hold < $shift_hold_margin)} {
      incr misses
    }
  }
}
close $report
if {$misses > 0} {
  error "$misses new paths miss setup or come within $shift_hold_margin ns of hold"
}
