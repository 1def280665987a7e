source [file join [file dirname [info script]] settings.tcl]

# The fclk port buffer stands at the east edge and the fclk mux at the centre
# of the fclk sinks, 200 um away. The mux's two synchronizer flops hang on that
# wire, which the tree builder leaves alone, and their clock pins saw 164 ps of
# slew at TT against 60. A buffer beside the mux drives them. The ICG stays on
# the wire, since a buffer ahead of it added 52 ps to the fclk insertion.
set from_stage $::env(LAYOUT_FROM)
set to_stage $::env(LAYOUT_TO)

set_thread_count $route_threads
read_libraries
read_db $results_dir/$from_stage.odb
set ::clock_tree_built 1
read_sdc $constraints_dir/gen5.sdc
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set stage1 [$block findInst u_fclk_mux/u_fclk_stage1]
set port_net [[$stage1 findITerm CLK] getNet]
set loads {}
set sum_x 0
set sum_y 0
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} { continue }
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} { continue }
  lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
  set box [$inst getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set units [$block getDbUnitsPerMicron]
set x [expr {$sum_x / [llength $loads] / $units}]
set y [expr {$sum_y / [llength $loads] / $units}]
puts "fclk mux clock loads on [$port_net getName]: $loads, centre $x $y um"

# BUFFER
remove_fillers
global_route -start_incremental
set buffer [insert_buffer -buffer_cell $clock_port_buffer -load_pins $loads \
  -location [list $x $y] -buffer_name fclk_mux_clock_buffer -net_name fclk_mux_clock]
if {[catch {$buffer getName}]} { set buffer [$block findInst $buffer] }
set buffer_net [[$buffer findITerm Y] getNet]
$buffer_net setSigType CLOCK
set ndr [$block findNonDefaultRule $clock_ndr]
if {$ndr ne "NULL"} { $buffer_net setNonDefaultRule $ndr }

# Only the new buffer may move when it is legalized.
$buffer setPlacementStatus PLACED
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] ne [$buffer getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
puts "buffer [$buffer getName] was [$buffer getPlacementStatus]"
puts "buffer [$buffer getName] at [$buffer getLocation]"

# ROUTE
foreach net [list $port_net $buffer_net] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $results_dir/${to_stage}_drc.rpt -verbose 1

filler_placement $routed_filler_cells
global_connect
check_placement -verbose

write_db $results_dir/$to_stage.odb
write_def $results_dir/$to_stage.def
write_verilog $results_dir/$to_stage.v
