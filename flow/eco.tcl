source [file join [file dirname [info script]] settings.tcl]

# Metal fix on the routed base layout: the patch list of flow/eco_derive.py
# is made of spare gates and moved load pins. No cell is added, removed,
# moved or resized, and only the nets whose pins change are routed again.
set base_dir $::env(LAYOUT_BASE)
set patch_file $::env(LAYOUT_ECO_PATCH)
source $::env(LAYOUT_ECO_SETTINGS)

set_thread_count $route_threads
read_libraries
read_db $base_dir/final.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# PATCH LIST
set gates {}
set loads {}
set handle [open $patch_file]
while {[gets $handle line] >= 0} {
  set words [split [string trim $line]]
  switch -- [lindex $words 0] {
    gate { lappend gates [lrange $words 1 end] }
    load { lappend loads [lrange $words 1 end] }
    "" {}
    default { error "unread patch line: $line" }
  }
}
close $handle
puts "patch: [llength $gates] gates, [llength $loads] load pins"

proc object_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the layout"
  }
  return $net
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [object_centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [object_centre $bterm]
  }
  error "net [$net getName] has no driver"
}

# SPARES
# A spare is free while its output is on no net. Ties are found by name, one
# tie net for each tie cell.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# A test can mark spares as taken (LAYOUT_ECO_TAKEN, name patterns), to
# show the choice moving on to the next cluster.
set taken [expr {[info exists ::env(LAYOUT_ECO_TAKEN)] ? $::env(LAYOUT_ECO_TAKEN) : {}}]
proc is_taken {name} {
  foreach pattern $::taken {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set spares {}
set tie_nets {}
set tie_points {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {[string match *_tie_* $name]} {
    lappend tie_nets [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend tie_points [list [$iterm getNet] [object_centre $inst]]
      }
    }
  } elseif {[spare_is_free $inst] && ![is_taken $name]} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}

proc nearest {candidates point} {
  lassign $point x y
  set best ""
  foreach candidate $candidates {
    lassign [object_centre $candidate] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

proc nearest_tie {point} {
  lassign $point x y
  set best ""
  foreach entry $::tie_points {
    lassign $entry net centre
    lassign $centre cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Nets named in the list by their patch names, bound as they are made
set bound [dict create]
set placed [dict create]
proc patch_net {name point} {
  if {$name eq "1'b0"} {
    return [nearest_tie $point]
  }
  if {[dict exists $::bound $name]} {
    return [dict get $::bound $name]
  }
  return [find_net $name]
}

# Nets whose pins change, and of those the ones that lose a pin
set touched [dict create]
set rerouted [dict create]
proc touch {net lost} {
  dict set ::touched [$net getName] $net
  if {$lost} {
    dict set ::rerouted [$net getName] $net
  }
}

proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    touch $old 1
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  touch $net 0
}

# The global router follows the edits from here. Its guides for new nets keep
# to the lower layers.
set_routing_layers -signal $eco_signal_layers -clock $clock_layers
global_route -start_incremental

# CONNECT
# Each gate takes the nearest free spare of its master to the middle of the
# pins that it will join.
set used {}
set report {}
foreach gate $gates {
  lassign $gate patch_name master output
  set connections [lrange $gate 3 end]
  set points {}
  foreach connection $connections {
    lassign [split $connection =] pin net_name
    if {$net_name ne "1'b0"} {
      if {[dict exists $bound $net_name]} {
        lappend points [dict get $placed $net_name]
      } else {
        lappend points [driver_point [find_net $net_name]]
      }
    }
  }
  foreach load $loads {
    lassign $load inst_name pin net_name
    if {$net_name eq $output} {
      lappend points [object_centre [$block findInst $inst_name]]
    }
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set target [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]

  if {![dict exists $spares $master] || [llength [dict get $spares $master]] == 0} {
    error "no free spare $master is left"
  }
  lassign [nearest [dict get $spares $master] $target] spare distance
  dict set spares $master [lsearch -all -inline -not -exact [dict get $spares $master] $spare]
  $spare setDoNotTouch 0

  foreach connection $connections {
    lassign [split $connection =] pin net_name
    set iterm [$spare findITerm $pin]
    if {$net_name eq "1'b0"} {
      continue
    }
    move_pin $iterm [patch_net $net_name $target]
  }
  set net [odb::dbNet_create $block ${eco_name}_[$spare getName]]
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  touch $net 1
  $spare setDoNotTouch 1
  dict set bound $output $net
  dict set placed $output [object_centre $spare]
  lappend used [list [$spare getName] $patch_name $master]
  lappend report [format "%s %s as %s, %.1f um from the middle of its pins" [$spare getName] $master $patch_name \
    [expr {$distance / double($units)}]]
}

# LOADS
set freed {}
foreach load $loads {
  lassign $load inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "instance $inst_name is not in the layout"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  move_pin $iterm [patch_net $net_name [object_centre $inst]]
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    lappend freed [$old getName]
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# A gate whose output lost its last load stays, its inputs on their nets.
puts "spares used:"
foreach line $report {
  puts "  $line"
}
puts "gates freed: [expr {[llength $freed] ? [join $freed] : "none"}]"

# ROUTE
# The global router takes the wires off every net whose pins changed and
# keeps its global route of the base. A net that only gains a pin keeps its
# wire and gets a branch. The router keeps the layers of the base, because it
# routes anew any net with wire above its top layer.
global_route -end_incremental
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $results_dir/final_drc.rpt -verbose 1
puts "Antenna violations: [check_antennas -report_file $results_dir/final_antenna.rpt]"

# RESULTS
set handle [open $results_dir/eco_nets.txt w]
dict for {name net} $touched {
  if {[string match ${eco_name}_* $name]} {
    set change new
  } elseif {[dict exists $rerouted $name]} {
    set change lost_pin
  } else {
    set change gained_pin
  }
  puts $handle "$name $change"
}
close $handle
set handle [open $results_dir/eco_spares.txt w]
puts $handle "# spare patch-gate master"
foreach entry $used {
  puts $handle [join $entry]
}
close $handle
puts "nets with changed pins: [dict size $touched]"

write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v
