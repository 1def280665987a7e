source [file join [file dirname [info script]] settings.tcl]

set stage $::env(LAYOUT_STAGE)
set mode $::env(LAYOUT_MODE)
set corner $::env(LAYOUT_CORNER)
set report_file $results_dir/${stage}_${mode}_$corner.rpt

# One corner a session, because a generated clock's latency mixes the
# corners when both are loaded.
if {$corner eq "fast"} {
  read_fast_libraries
} else {
  read_libraries
}
read_db $results_dir/$stage.odb
set ::clock_tree_built [expr {![string match {[23]_*} $stage]}]
read_sdc $constraints_dir/$mode.sdc
set_wire_values

# Routed layouts are extracted, global routes and placements estimated.
# A routed layout's extraction is written to a parasitics file and read
# back, as sign-off does. Kept in the session as extracted, it read hold at
# the SRAM pins up to 17 ps worse than sign-off does.
if {$stage eq "final"} {
  set parasitics extracted
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results_dir/${stage}_${mode}_$corner.spef
  read_spef $results_dir/${stage}_${mode}_$corner.spef
} elseif {[string match 5_* $stage]} {
  set parasitics "global routes"
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  set parasitics placement
  estimate_parasitics -placement
}

# SLACK
set report [open $report_file w]
puts $report "Mode $mode, stage $stage, $corner corner, parasitics from $parasitics, derates and uncertainties of the constraints"
close $report
report_worst_slack -max -digits 1 >> $report_file
report_tns -max -digits 1 >> $report_file
report_worst_slack -min -digits 1 >> $report_file
report_tns -min -digits 1 >> $report_file
report_checks -path_delay max -format slack_only -digits 1 >> $report_file
report_checks -path_delay min -format slack_only -digits 1 >> $report_file
puts [exec cat $report_file]

# PATHS
# Failing endpoints first, then the worst path of every group
report_checks -path_delay max -slack_max 0 -group_path_count 40 -format end -digits 1 >> $report_file
report_checks -path_delay min -slack_max 0 -group_path_count 40 -format end -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_clock_properties >> $report_file

# CLOCK TREE
if {$::clock_tree_built} {
  report_clock_latency -digits 1 >> $report_file
  report_clock_skew -digits 1 >> $report_file
  foreach pin [get_pins -hierarchical */u_macro/clk] {
    report_checks -from $pin -path_delay max -format full_clock_expanded -digits 1 >> $report_file
  }
}
