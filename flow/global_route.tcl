source [file join [file dirname [info script]] settings.tcl]

read_corner_libraries
read_db $results_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $constraints_dir/gen5.sdc
set_wire_values
set_dont_use $dont_use_cells

# GLOBAL ROUTE
# Signals on M2 to M7 and clocks on M5 and M6. A route with overflow stops
# the flow here, before detailed routing.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set congestion_file $results_dir/5_1_grt_congestion.rpt
file delete -force $congestion_file
global_route -verbose -congestion_iterations 100 -congestion_report_file $congestion_file
proc overflow_edges {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set count [regexp -all {violation type} [read $handle]]
  close $handle
  return $count
}
if {[overflow_edges $congestion_file]} {
  error "global route leaves [overflow_edges $congestion_file] gcell edges over capacity"
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON ROUTES
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
file delete -force $congestion_file
global_route -end_incremental
if {[overflow_edges $congestion_file]} {
  error "repairs leave [overflow_edges $congestion_file] gcell edges over capacity"
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

write_db $results_dir/5_1_grt.odb
write_def $results_dir/5_1_grt.def
write_guides $results_dir/5_1_grt.guide
