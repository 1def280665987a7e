source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

read_corner_libraries
read_db $results_dir/3_place.odb
read_sdc $constraints_dir/gen5.sdc
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SRAM CLOCKS
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers, so their clock pins are taken off until the
# register tree stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm $macro_clock_pin]
    lappend macro_clocks $inst [$pin getNet]
    $pin disconnect
  }
}

# TREES
# One tree from the OR3 of the hclk mux and one from the OR2 of the fclk
# mux, in SLVT, on M5 and M6 at double width and spacing.
set hclk_net [root_net $block $hclk_root_cell]
set fclk_net [root_net $block $fclk_root_cell]
set ndr_layers [string map {- :} $clock_layers]
create_ndr -name $clock_ndr -width [list $ndr_layers *2] -spacing [list $ndr_layers *2]
set_cts_config -root_buf $clock_root_buffer -buf_list $clock_buffers
clock_tree_synthesis -clk_nets [list [$hclk_net getName] [$fclk_net getName]] -apply_ndr none {*}[cts_options]
assign_ndr -ndr $clock_ndr -all_clocks

# Each macro gets a buffer of its own beside its clock pin, fed from the net
# that drives the leaf buffer nearest the pin, so it stands at the same depth
# as the registers. On a leaf net itself the macro's load and wire made it
# the latest sink of the tree.
set leaf_drivers {}
foreach inst [clock_tree_flops $block $hclk_net] {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaf_drivers [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}
foreach {inst old_net} $macro_clocks {
  set pin [$inst findITerm $macro_clock_pin]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  dict for {name driver} $leaf_drivers {
    set box [$driver getBBox]
    set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  $pin connect $parent
  set macro_name [string map {\\ {} / _} [$inst getName]]
  set load [get_pins -hierarchical "[string map {\\ {}} [$inst getName]]/$macro_clock_pin"]
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins $load \
    -location [list [expr {$pin_x / double($dbu) - 2.0}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name ${macro_name}_clkbuf -net_name ${macro_name}_clk
  puts [format "%s clock buffered from %s" [$inst getName] [$parent getName]]
}
estimate_parasitics -placement
detailed_placement

# TIMING ON THE TREE
# The port budgets follow the mean arrival of the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $constraints_dir/gen5.sdc
set_wire_values
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# REPAIR
# Setup at the slow corner, then hold at the slow and fast corners
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $results_dir/4_1_cts.odb
write_def $results_dir/4_1_cts.def
