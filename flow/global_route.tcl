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
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
clear_overflow
global_route -verbose -congestion_iterations 100 -congestion_report_file $results_dir/5_1_grt_congestion.rpt
route_again_without_timing
check_overflow
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON ROUTES
# Setup repair keeps the hold buffers of the other modes, which it can't see
# from gen5: taking those off pf_flush_req broke hold in shift.
global_route -start_incremental
repair_design
repair_timing -setup -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
clear_overflow
global_route -end_incremental

# An incremental update that leaves overflow is routed again in full.
if {[overflow_edges]} {
  clear_overflow
  global_route -congestion_iterations 100
}
route_again_without_timing
check_overflow
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

write_db $results_dir/5_1_grt.odb
write_def $results_dir/5_1_grt.def
