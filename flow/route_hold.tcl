source [file join [file dirname [info script]] settings.tcl]

# Hold in one mode and corner on a routed stage, then the fillers again and
# the next stage. One corner a session, as sign-off times them.
set mode $::env(LAYOUT_MODE)
set corner $::env(LAYOUT_CORNER)
set from_stage $::env(LAYOUT_FROM)
set to_stage $::env(LAYOUT_TO)

set_thread_count $route_threads
if {$corner eq "fast"} {
  read_fast_libraries
} else {
  read_libraries
}
read_db $results_dir/$from_stage.odb
set ::clock_tree_built 1
read_sdc $constraints_dir/$mode.sdc
set_wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# HOLD ON EXTRACTED WIRES
# The repair that times the routed layout on its own extraction and routes
# what it changes is the router's own command, so it comes from the tool's
# hook. Fillers leave room for its buffers first.
remove_fillers
routed_repair

# FILL
# Decap cells beside standing wires can break their spacing, so the gaps
# get plain fillers now.
filler_placement $routed_filler_cells
global_connect
check_placement -verbose

# ANTENNAS
# The kit's LEF has no antenna rules and no diode cell, so anything found
# is mended by metal bridges and a second route.
set antenna_count [check_antennas -report_file $results_dir/${to_stage}_antenna.rpt]
puts "Antenna violations: $antenna_count"
if {$antenna_count > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $results_dir/${to_stage}_drc.rpt -verbose 1
  puts "Antenna violations after repair: [check_antennas]"
}

# The DEF is written before any extraction, which drops the router's patches.
write_db $results_dir/$to_stage.odb
write_def $results_dir/$to_stage.def
write_verilog $results_dir/$to_stage.v
