source [file join [file dirname [info script]] settings.tcl]

# Hold in one more mode, on a layout whose tree and gen5 repair stand
set mode $::env(LAYOUT_MODE)
set from_stage $::env(LAYOUT_FROM)
set to_stage $::env(LAYOUT_TO)

read_corner_libraries
read_db $results_dir/$from_stage.odb
set ::clock_tree_built 1
read_sdc $constraints_dir/$mode.sdc
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# HOLD REPAIR
# The scan paths (shift) and the pclk4 side of the mux (gen4) get their own
# pass at the slow and fast corners. Setup stays with the gen5 repair.
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

write_db $results_dir/$to_stage.odb
write_def $results_dir/$to_stage.def
