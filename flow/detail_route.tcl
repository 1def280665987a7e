source [file join [file dirname [info script]] settings.tcl]

set_thread_count $route_threads
read_libraries
read_db $results_dir/5_1_grt.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# FILL
# Every gap in the rows gets a filler before routing, so the router sees the
# decap cells' metal, and the new cells join the supplies.
filler_placement $filler_cells
global_connect
check_placement -verbose

# DETAILED ROUTE
# The guides are made again from the repaired placement, as the last
# global route of the previous stage made them.
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
clear_overflow
global_route -congestion_iterations 100 -congestion_report_file $results_dir/5_2_route_congestion.rpt
route_again_without_timing
check_overflow
detailed_route -output_drc $results_dir/5_2_route_drc.rpt -verbose 1
write_db $results_dir/5_2_route.odb
write_def $results_dir/5_2_route.def
