# Arguments: result folder, SDC, top, then +define+NAME=VALUE words and the RTL in compile order
lassign $argv out_dir sdc_file top
set rtl_files {}
set defines {}
foreach word [lrange $argv 3 end] {
  if {[regexp {^\+define\+([A-Za-z_]\w*)=(.*)$} $word -> name value]} {
    dict set defines $name $value
  } else {
    lappend rtl_files $word
  }
}
file mkdir $out_dir

set kit [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref
set_thread_count 4

# LIBRARIES
# The standard cells come first, since the first library sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# Scan flops are swapped in after the floorplan, and clock gates are only
# instantiated. Fill, decap, antenna, delay and three-state cells belong to layout.
set_dont_use {
  sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_*
}

# REGISTERS
# Every register of the RTL stays under its own name and polarity, so the
# equivalence checks and gate-level simulation can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
# The units instantiated by the top keep their borders, so that every cell
# of the flat netlist carries its unit's instance name.
set modules {}
set instantiated {}
foreach file $rtl_files {
  set channel [open $file]
  set text [read $channel]
  close $channel
  dict for {name value} $defines {
    set text [string map [list "`$name" $value] $text]
  }
  foreach {match name} [regexp -all -inline -line {^\s*module\s+(\w+)} $text] {
    lappend modules $name
  }
  if {[regexp "module\\s+$top\\M" $text]} {
    foreach {match name} [regexp -all -inline -line {^\s*(\w+)\s*(?:#\s*\(.*\))?\s+u_\w+\s*\($} $text] {
      lappend instantiated $name
    }
  }
}
set units {}
foreach name [lsort -unique $instantiated] {
  if {$name in $modules} {
    lappend units $name
  }
}
if {$units ne {}} {
  set_keep_hierarchy {*}$units
}

set define_options {}
dict for {name value} $defines {
  lappend define_options -define $name=$value
}
read_rtl -top $top {*}$define_options {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Instantiated clock gates stay even where their enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == trk_clock_gate"]

synthesize -stages $out_dir/stages

# RESULTS
report_results > $out_dir/results.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage > $out_dir/cell_usage.txt
write_netlist -flat -paths $out_dir/$top.v
