source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $results_dir/2_floorplan.odb
read_sdc $constraints_dir/gen5.sdc
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
# The layout stands near its ceiling of 100,000 cells. Timed placement keeps
# none of its own buffering (11,000 buffers that repair did not need), and
# the tool's options let setup repair give slack beyond the target back as
# area.
place_options
global_placement -timing_driven -routability_driven -keep_resize_below_overflow 0 -density $place_density

# CLOCK GATES
source [file join [file dirname [info script]] clock_gates.tcl]
set clock_gates [inferred_clock_gates [ord::get_db_block]]
place_clock_gates $clock_gates

# SCAN CHAINS
# Stitched by location on the first placement, with one mixed chain whose
# lockup latch passes from the fclk tree to the hclk tree
source [file join [file dirname [info script]] scan_stitch.tcl]
stitch_scan_chains [ord::get_db_block] $scan_chains $hclk_root_cell $fclk_root_cell $scan_lockup_cell \
  $results_dir/scan_chains.txt
write_db $results_dir/3_1_global.odb
write_def $results_dir/3_1_global.def

# SPARE CELLS
source [file join [file dirname [info script]] spare_cells.tcl]
place_spare_cells [ord::get_db_block]

# PORT BUFFERS
# Every port that switches gets a buffer of its own at its pin. buffer_ports
# leaves the clock ports out, so those get one by hand, in SLVT like the
# trees behind them.
buffer_ports
foreach port $clock_ports {
  insert_buffer -buffer_cell $clock_port_buffer -net $port -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# ELECTRICAL REPAIR
# scan_en reaches every flop. The fanout limit gives it a buffer tree, and
# -case_ports does so also where a mode holds the port constant.
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design -case_ports

# SETUP REPAIR
# gen5 binds setup, so its constraints drive the repair at the slow corner.
repair_timing -setup -repair_tns 100
report_worst_slack -max -digits 1
report_tns -max -digits 1

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

# Repair buffers join the supply nets
global_connect

write_db $results_dir/3_place.odb
write_def $results_dir/3_place.def
write_verilog $results_dir/3_place.v

# CONGESTION
# A global route of the placed design, kept out of the saved database
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -allow_congestion -verbose -congestion_report_file $results_dir/3_place_congestion.rpt
