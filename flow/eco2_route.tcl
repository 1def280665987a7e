source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco2_place.tcl]

set from_stage $::env(LAYOUT_FROM)
source $::env(LAYOUT_ECO_SETTINGS)

set_thread_count $route_threads
read_libraries
read_db $results_dir/$from_stage.odb
set block [ord::get_db_block]
load_records

# LAYERS
# Every signal net keeps to the layers that it reaches already, and at
# least to those of the new guides, so the router can lift neither a net
# of the change nor a neighbour that makes way onto upper layers. A net
# held below its own wire would have that wire moved down. Clock nets keep
# their own layers and rule.
proc top_level {net} {
  set top 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $top
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    set top [expr {max($top, [$layer getRoutingLevel])}]
  }
  return $top
}

set tech [[ord::get_db] getTech]
lassign [split $eco_signal_layers -] eco_bottom eco_top
set eco_level [[$tech findLayer $eco_top] getRoutingLevel]
set ranges [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
    set top [$tech findRoutingLayer [expr {max($eco_level, [top_level $net])}]]
    dict lappend ranges $eco_bottom-[$top getName] [plain_name $net]
  }
}
dict for {range nets} $ranges {
  keep_net_layers $nets $range
  puts "signal nets kept to $range: [llength $nets]"
}

# DETAILED ROUTE
# The route of a change can stop on a pin without an access point on a net
# that the change did not touch (DRT-1231). The wires of the nets named in
# that message are taken off, and the route runs once more.
set_routing_layers -signal $signal_layers -clock $clock_layers
set route_options [list -output_drc $results_dir/final_drc.rpt -verbose 1]
if {[catch {detailed_route {*}$route_options} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set stuck {}
  foreach word [regexp -all -inline {\S+} $message] {
    set word [string trimright $word ".,;:)"]
    set slash [string last / $word]
    if {$slash <= 0} {
      continue
    }
    set owner [string range $word 0 [expr {$slash - 1}]]
    set pin [string range $word [expr {$slash + 1}] end]
    set net "NULL"
    if {$owner eq "PIN" && [$block findBTerm $pin] ne "NULL"} {
      set net [[$block findBTerm $pin] getNet]
    } elseif {[$block findInst $owner] ne "NULL" && [[$block findInst $owner] findITerm $pin] ne "NULL"} {
      set net [[[$block findInst $owner] findITerm $pin] getNet]
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      lappend stuck $net
    }
  }
  if {[llength $stuck] == 0} {
    error "no pin of the layout found in: $message"
  }
  foreach net [lsort -unique $stuck] {
    puts "wire of [plain_name $net] taken off for a second route"
    odb::dbWire_destroy [$net getWire]
    touch $net rerouted
  }
  detailed_route {*}$route_options
}
set handle [open $results_dir/final_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
if {$violations || [file size $results_dir/final_drc.rpt]} {
  error "detailed route leaves $violations violations, listed in $results_dir/final_drc.rpt"
}
puts "Antenna violations: [check_antennas -report_file $results_dir/final_antenna.rpt]"
check_placement -verbose

# RESULTS
save_records
puts "nets with changed pins: [dict size $touched], new cells: [dict size $cells_added],\
  fillers removed for good: [llength $fillers_removed]"
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v
