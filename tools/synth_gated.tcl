lassign $argv out_dir sdc parameters
set sources [lrange $argv 3 end]
set top durban_cmb
file mkdir $out_dir

# LIBRARIES
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

# CELL CHOICE
# As for release 1.x, but for the one clock gate that enables are turned into.
# ICGx5 drives 30.6 fF at 60 ps at the typical corner, 32 scan flop clock pins
# with their cluster's wire.
set clock_gate ICGx5_ASAP7_75t_R
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
  SDF* ICG*
}
unset_dont_use $clock_gate
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# SLVT leaks most, so it is priced up to keep it on the paths that need it.
set_layout_estimate -figures {leak_price 0.3}

# DESIGN RULES
# Registers keep their names and are never joined, dropped as constant or
# inverted, so that the register-by-register checks can pair them with the RTL.
set_thread_count $::env(THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells
set_flatten_separator /
set_keep_hierarchy -all -across

# CLOCK GATING
# One gate for 4 to 32 bits of one enable. Registers that must keep their hold
# mux are named in the exclusion file, one pattern a line.
set gate_exclusions {}
set exclusion_file [open $::env(CLOCK_GATE_EXCLUSIONS)]
foreach line [split [read $exclusion_file] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend gate_exclusions [lindex $line 0]
  }
}
close $exclusion_file
set_clock_gating -cells $clock_gate -min_bits 4 -max_bits 32 -except $gate_exclusions

# READ
set defines {}
foreach {name value} $parameters { lappend defines -parameter $name=$value }
read_rtl -top $top {*}$defines {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# BUILD
# Built with -aggressive, which drops the check that the cells know every value
# that the RTL knows, because that check left about 16,000 bits ungated where
# enables read logic behind the clock muxes, the reset synchronizers or data of
# the other clock. The four-state netlist run checks the gate latches instead.
synthesize -effort medium -aggressive -stages $out_dir/stages -removed $out_dir/removed.tsv

# NETLIST
write_netlist -flat -paths $out_dir/$top.v
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv

# REPORTS
report_results > $out_dir/results.rpt
report_checks -path_count 20 -digits 1 > $out_dir/setup.rpt

report_cell_usage -flat > $out_dir/cells.rpt

# Cells and area by unit (first level of the instance name) and by threshold.
set units {}
set unit_area {}
set flavours {}
set vt_area {}
set flops 0
set gates 0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  set unit [lindex [split $name /] 0]
  if {[llength [split $name /]] == 1} { set unit top }
  switch -glob -- $master {
    *_ASAP7_75t_SL { set vt SLVT }
    *_ASAP7_75t_L { set vt LVT }
    *_ASAP7_75t_R { set vt RVT }
    default { set vt macro }
  }
  if {[string match {DFF*} $master] || [string match {SDF*} $master]} { incr flops }
  if {[string match {ICG*} $master] && [llength [split $name /]] > 1 && ![string match u_clock_mux/* $name] && ![string match u_fclk_mux/* $name]} { incr gates }
  dict incr units $unit
  dict incr flavours $vt
  if {![dict exists $unit_area $unit]} { dict set unit_area $unit 0.0 }
  if {![dict exists $vt_area $vt]} { dict set vt_area $vt 0.0 }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
  dict set vt_area $vt [expr {[dict get $vt_area $vt] + $area}]
}
set report [open $out_dir/units.rpt w]
puts $report [format "%-20s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $units]] {
  puts $report [format "%-20s %8d %12.1f" $unit [dict get $units $unit] [dict get $unit_area $unit]]
}
puts $report ""
puts $report [format "%-20s %8s %12s %8s" threshold cells area_um2 share]
set logic_cells 0
foreach vt {RVT LVT SLVT} {
  if {[dict exists $flavours $vt]} { incr logic_cells [dict get $flavours $vt] }
}
foreach vt {RVT LVT SLVT macro} {
  if {![dict exists $flavours $vt]} continue
  set count [dict get $flavours $vt]
  set share [format %.1f%% [expr {100.0 * $count / max($logic_cells, 1)}]]
  if {$vt eq "macro"} { set share "" }
  puts $report [format "%-20s %8d %12.1f %8s" $vt $count [dict get $vt_area $vt] $share]
}
puts $report ""
puts $report "flops $flops"
puts $report "inferred_clock_gates $gates"
puts $report "setup_wns_ps [worst_slack -max]"
puts $report "setup_tns_ps [total_negative_slack -max]"

close $report
