set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set result_file $::env(VIEWS_RESULT)
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? "$::env(FLOW_HOME)/platforms/asap7" : "/opt/orfs/flow/platforms/asap7"}]
set design_name durban_cmb

# LIBRARIES
# The kit's views as shipped. The cell libraries go first because the first
# library read sets the units (ps, fF).
set corner_code [dict get {slow SS typical TT fast FF} $corner]
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libraries [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_code}_nldm_*.lib.gz]] 0]
  }
  lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner_code}_nldm_220123.lib
}
lappend libraries $platform_dir/lib/NLDM/fakeram7_256x256.lib $platform_dir/lib/NLDM/fakeram7_256x32.lib
foreach library $libraries {
  read_liberty $library
}

# HAND-OFF VIEWS
read_verilog $views_dir/$design_name.v
link_design $design_name
# The extraction has one corner, so the typical session reads the slow SPEF.
read_spef $views_dir/${design_name}_[expr {$corner eq "fast" ? "fast" : "slow"}].spef
read_sdc $views_dir/${design_name}_${mode}_$corner.sdc
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# RESULTS
# One line for each endpoint and side, its worst slack in ns and the start of
# that path, then the worst of each side, the clocks and the ports that
# check_setup finds without an input or output delay.
set output [open $result_file.part w]
proc ns {value} {
  format %.6f [expr {$value * 1e9}]
}
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
  foreach end $ends {
    set pin [$end pin]
    set port [expr {[$pin is_top_level_port] ? 1 : 0}]
    set start [get_full_name [get_property $end startpoint]]
    puts $output [join [list slack $side [$end check_role] $port [ns [$end slack]] [get_full_name $pin] $start] \t]
  }
  puts $output [join [list worst $side [ns [sta::worst_slack_cmd $side]] [llength $ends]] \t]
}

# A generated clock's period is known once timing has run.
foreach clock [all_clocks] {
  set sources [lmap pin [$clock sources] { get_full_name $pin }]
  puts $output [join [list clock [get_name $clock] [ns [$clock period]] {*}[lsort $sources]] \t]
}

with_output_to_variable problems {
  check_setup -verbose -no_input_delay -no_output_delay
}
foreach line [split $problems \n] {
  if {[string trim $line] ne ""} {
    puts $output [join [list setup_check [string trim $line]] \t]
  }
}
puts $output end
close $output
file rename -force $result_file.part $result_file
