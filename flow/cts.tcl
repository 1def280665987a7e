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

# CLOCK ROOTS
source [file join [file dirname [info script]] clock_root.tcl]
move_clock_mux $block u_clock_mux {pclk5 pclk4} $hclk_root_cell
move_clock_mux $block u_fclk_mux {fclk} $fclk_root_cell
buffer_test_clock $block u_clock_mux
buffer_test_clock $block u_fclk_mux
set test_clock_nets [drive_test_clock $block]
detailed_placement

# The moved muxes' test_mode and por_n wires have grown long
estimate_parasitics -placement
repair_design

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

# The nets behind the clock gates get their trees first, because the tree
# builder leaves a net that it is not given as it stands. Built in one call
# with the roots, the gated registers came about 80 ps after the others
# (trial cts-rev2-trial). Built first, their insertion is known when the roots'
# trees balance the gates against the ungated registers.
source [file join [file dirname [info script]] clock_gates.tcl]
set gated_nets {}
foreach net [gated_clock_nets [inferred_clock_gates $block]] {
  lappend gated_nets [$net getName]
}
set tree_options [cts_options]
if {[llength $gated_nets]} {
  lappend tree_options {*}[gated_tree_options]
  clock_tree_synthesis -clk_nets $gated_nets -apply_ndr none {*}$tree_options
}
clock_tree_synthesis -clk_nets [list [$hclk_net getName] [$fclk_net getName]] -apply_ndr none {*}$tree_options
assign_ndr -ndr $clock_ndr -all_clocks

# Each macro gets a buffer of its own beside its clock pin, fed from the net
# that drives the leaf buffer nearest the pin, so it stands at the same depth
# as the registers. On a leaf net itself the macro's load and wire made it
# the latest sink of the tree. Only leaves of ungated registers serve, since
# a macro behind a clock gate would miss the edges that the gate holds back.
set leaf_drivers {}
foreach inst [clock_tree_flops $block $hclk_net 0] {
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
# LOCKUP LATCH
# The tree builder may hang the latch on another leaf than the flop it
# follows, so it takes that flop's leaf net.
set latch [$block findInst scan_lockup_latch]
if {$latch ne "NULL"} {
  set chain_file [open $results_dir/scan_chains.txt]
  set previous ""
  set launch ""
  while {[gets $chain_file line] >= 0} {
    if {[lindex $line 0] eq "lockup"} {
      set launch $previous
    }
    set previous [lindex $line 0]
  }
  close $chain_file
  set launch_inst [$block findInst $launch]
  if {$launch_inst eq "NULL"} {
    error "no flop $launch ahead of the lockup latch"
  }
  set leaf [[$launch_inst findITerm CLK] getNet]
  set latch_clock [$latch findITerm CLK]
  if {[$latch_clock getNet] ne $leaf} {
    puts "lockup latch moved from [[$latch_clock getNet] getName] to [$leaf getName]"
    $latch_clock disconnect
    $latch_clock connect $leaf
  }
  puts "lockup latch clocked by [$leaf getName], the leaf of $launch"
}

# PORT NETS
# The clock muxes' synchronizer flops and gates hang on the buffered port
# nets ahead of the tree roots, where the tree builder leaves them. Repair
# once put a BUFx3 into the fclk port wire (110 ps more fclk insertion), and
# the router took it off the clock layers, so the nets are marked as clock
# nets and held.
foreach port $clock_ports {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set port_net [[[$iterm getInst] findITerm Y] getNet]
    $port_net setSigType CLOCK
    $port_net setDoNotTouch 1
    puts "$port: [$port_net getName] is a clock net that later repair leaves alone"
  }
}
foreach net $test_clock_nets {
  $net setNonDefaultRule [$block findNonDefaultRule $clock_ndr]
}

estimate_parasitics -placement
detailed_placement

# GATE SLEW
set clock_gates [inferred_clock_gates $block]
if {[llength $clock_gates]} {
  repair_gate_slew $clock_gates $clock_buffers $strong_clock_gate [expr {$gate_pin_slew * 1e3}] 3
  assign_ndr -ndr $clock_ndr -all_clocks
  detailed_placement
}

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
