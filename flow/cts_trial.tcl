source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $results_dir/3_place.odb
set ::clock_tree_built 1
read_sdc $constraints_dir/gen5.sdc
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# TREE
# SLVT buffers throughout, because the insertion budget is tight. The roots
# are the hclk OR3 output and the fclk gate, where the generated clocks sit.
set_cts_config -root_buf $clock_root_buffer -buf_list $clock_buffers
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]
set block [ord::get_db_block]
set gates [inferred_clock_gates $block]
if {[llength $gates]} {
  # The nets behind the gates first, then the roots, as in the tree step
  set gated_nets {}
  foreach net [gated_clock_nets $gates] {
    lappend gated_nets [$net getName]
  }
  clock_tree_synthesis -clk_nets $gated_nets {*}[cts_options]
  clock_tree_synthesis -clk_nets [list [[root_net $block $hclk_root_cell] getName] [[root_net $block $fclk_root_cell] getName]] {*}[cts_options]
} else {
  clock_tree_synthesis {*}[cts_options]
}
estimate_parasitics -placement
detailed_placement
check_placement -verbose

write_db $results_dir/4_cts_trial.odb
write_def $results_dir/4_cts_trial.def

# INSERTION AND SKEW
report_clock_skew > $results_dir/4_cts_trial_skew.rpt
report_clock_latency > $results_dir/4_cts_trial_latency.rpt
