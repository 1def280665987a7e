source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco2_place.tcl]

# Hold of the change in one mode at the fast corner, one corner a session as
# sign-off times them
set mode $::env(LAYOUT_MODE)
set from_stage $::env(LAYOUT_FROM)
set to_stage $::env(LAYOUT_TO)
set patch_file $::env(LAYOUT_ECO_PATCH)
source $::env(LAYOUT_ECO_SETTINGS)

set_thread_count $route_threads
read_fast_libraries
read_db $results_dir/$from_stage.odb
set ::clock_tree_built 1
read_sdc $constraints_dir/$mode.sdc
set_wire_values
set block [ord::get_db_block]
load_records
set targets [dict create]
set roles [dict create]
set spares [free_spares]

proc pin_name {iterm} {
  return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc pin_slack {iterm} {
  set slack [get_property [get_pins [pin_name $iterm]] slack_min]
  expr {[string is double -strict $slack] ? $slack : 1e9}
}

# PINS OF THE CHANGE
# Paths that end at a new register or a moved load pin, and the scan links
# that leave a new register, each timed at its end pin. Delay cells go in
# front of the pin where the change begins on that path: the end pin itself,
# or on a scan link the first pin on the new register's QN net. Each of
# these is a new cell's pin or sits on a new net, so no cell or net of the
# layout outside the change is touched.
set ends [dict create]
dict for {name fields} $cells_added {
  if {[lindex $fields 4] ne "register"} {
    continue
  }
  set inst [find_inst $name]
  foreach pin {D SI} {
    dict set ends [find_pin $inst $pin] [find_pin $inst $pin]
  }
  lassign [scan_load $inst] kind load found
  if {$kind eq "port"} {
    puts "$name drives $found without a port buffer, so that link is not mended"
  } elseif {![dict exists $ends $load]} {
    dict set ends $load [link_start $load]
  }
}
foreach line [read_list $patch_file] {
  if {[lindex $line 0] eq "load"} {
    set iterm [find_pin [find_inst [lindex $line 1]] [lindex $line 2]]
    dict set ends $iterm $iterm
  }
}
dict for {end iterm} $ends {
  set net_name [plain_name [$iterm getNet]]
  if {![dict exists $cells_added [plain_name [$iterm getInst]]] &&
      !([dict exists $touched $net_name] && [dict get $touched $net_name] eq "new")} {
    error "[pin_name $iterm] is a pin of the layout on a net of the layout"
  }
}

# DELAY CELLS
# A free spare buffer near the pin serves first, a new delay cell otherwise.
set delay_count 0
proc insert_delay {iterm} {
  set name ${::eco_name}_hold_${::mode}_[incr ::delay_count]
  set point [centre [$iterm getInst]]
  set spare [take_spare [cell_kind $::eco_delay_cell] $point {A Y}]
  if {$spare ne ""} {
    set inst $spare
    lappend ::spares_used [list [plain_name $spare] $name [[$spare getMaster] getName]]
  } else {
    set inst [odb::dbInst_create $::block [find_master $::eco_delay_cell] $name]
    dict set ::targets $inst $point
    dict set ::roles $inst hold
    lappend ::placing $inst
  }
  set output [new_net ${name}_out]
  connect_pin [find_pin $inst A] [$iterm getNet]
  connect_pin [find_pin $inst Y] $output
  connect_pin $iterm $output
}

# REPAIR
# Delay cells are added in front of each pin until its estimated slack
# reaches the margin, then placed and routed globally, and the pins timed
# again on the new routes.
estimate_parasitics -global_routing
set before [dict create]
dict for {end iterm} $ends {
  dict set before [pin_name $end] [pin_slack $end]
}
report_worst_slack -min -digits 1
set added [dict create]
for {set pass 1} {$pass <= $eco_hold_passes} {incr pass} {
  set short [dict filter $ends script {end iterm} {expr {[pin_slack $end] < $eco_hold_margin}}]
  if {[dict size $short] == 0} {
    break
  }
  set_routing_layers -signal $eco_signal_layers -clock $clock_layers
  global_route -start_incremental
  set placing {}
  set inserted 0
  dict for {end iterm} $short {
    set count 0
    while {[pin_slack $end] < $eco_hold_margin && $count < $eco_delay_cells} {
      insert_delay $iterm
      incr count
      dict incr added [pin_name $end]
    }
    incr inserted $count
  }
  place_new_cells $placing hold_${mode}_$pass
  global_route -end_incremental
  set_routing_layers -signal $signal_layers -clock $clock_layers
  put_back_wires
  estimate_parasitics -global_routing
  puts "hold pass $pass in $mode: $inserted delay cells at [dict size $short] pins"
}

# REPORT
set lines [read_list $results_dir/eco_hold.txt]
set failing {}
puts "hold of the change in $mode, fast corner, global routes (ps):"
dict for {end iterm} $ends {
  set name [pin_name $end]
  set after [pin_slack $end]
  set cells [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
  set line [list $mode $name [format %.1f [dict get $before $name]] [format %.1f $after] $cells]
  lappend lines $line
  puts "  [join $line]"
  if {$after < 0} {
    lappend failing $name
  }
}
report_worst_slack -min -digits 1
write_list $results_dir/eco_hold.txt "mode pin slack_before slack_after delay_cells (ps, fast corner, global routes)" $lines
if {[llength $failing]} {
  error "hold fails in $mode after $eco_delay_cells delay cells at [join $failing]"
}

save_records
write_db $results_dir/$to_stage.odb
