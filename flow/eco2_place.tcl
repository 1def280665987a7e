# NAMES
# The flat netlist escapes the hierarchy separators and brackets of its
# names. Lists and reports give them plain, as the chain list does.
proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc escaped {name} {
  string map {/ \\/ [ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name is not in the layout"
  }
  return $inst
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "master $name is not in the libraries"
  }
  return $master
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {value} {
  expr {$value / double([$::block getDbUnitsPerMicron])}
}

proc is_filler {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

# Function of a master without drive strength and threshold, such as NAND2
# for NAND2xp5_ASAP7_75t_SL
proc cell_kind {master_name} {
  if {![regexp {^([A-Z0-9]+?)x(p?[0-9])} $master_name -> kind]} {
    error "no function in the master name $master_name"
  }
  return $kind
}

# RECORDS
# Each session of the stage reads the lists of the one before and writes
# them again: added cells, changed nets, used spares and fillers removed for
# good.
proc read_list {file} {
  set lines {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {$line ne "" && ![string match #* $line]} {
      lappend lines [regexp -all -inline {\S+} $line]
    }
  }
  close $handle
  return $lines
}

proc write_list {file header lines} {
  set handle [open $file w]
  puts $handle "# $header"
  foreach line $lines {
    puts $handle [join $line]
  }
  close $handle
}

proc load_records {} {
  set ::cells_added [dict create]
  foreach line [read_list $::results_dir/eco_cells.txt] {
    dict set ::cells_added [lindex $line 0] [lrange $line 1 end]
  }
  set ::touched [dict create]
  foreach line [read_list $::results_dir/eco_nets.txt] {
    dict set ::touched [lindex $line 0] [lindex $line 1]
  }
  set ::spares_used [read_list $::results_dir/eco_spares.txt]
  set ::fillers_removed [read_list $::results_dir/eco_removed.txt]
}

proc save_records {} {
  set lines {}
  dict for {name fields} $::cells_added {
    lappend lines [concat [list $name] $fields]
  }
  write_list $::results_dir/eco_cells.txt "cell master x y displacement role (um)" $lines
  set lines {}
  dict for {name change} $::touched {
    lappend lines [list $name $change]
  }
  write_list $::results_dir/eco_nets.txt "net change" $lines
  write_list $::results_dir/eco_spares.txt "spare patch-gate master" $::spares_used
  write_list $::results_dir/eco_removed.txt "filler master x y (um)" $::fillers_removed
}

# CONNECTIONS
# Each net whose pins change is listed with the change. A clock net that
# gains a pin is named apart, because it alone may change on the clock
# layers.
proc touch {net change} {
  set name [plain_name $net]
  set rank {gained_pin 0 gained_sink 1 rerouted 2 lost_pin 3 new 4}
  if {$change eq "gained_pin" && [$net getSigType] eq "CLOCK"} {
    set change gained_sink
  }
  if {![dict exists $::touched $name] || [dict get $rank $change] > [dict get $rank [dict get $::touched $name]]} {
    dict set ::touched $name $change
  }
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name is in the layout already"
  }
  set net [odb::dbNet_create $::block [escaped $name]]
  touch $net new
  return $net
}

# The incremental global route takes the wires off nets whose pins change,
# also off some that only gain a pin, and the router then routes them anew,
# trunk and all. Such a wire is therefore detached at the first change of
# its net and put back after the global route: the router then only trims
# the branches that led to lost pins and adds the new ones.
set kept_wires [dict create]
proc keep_wire {net} {
  if {![dict exists $::kept_wires $net] && [$net getWire] ne "NULL"} {
    set wire [$net getWire]
    $wire detach
    dict set ::kept_wires $net $wire
  }
}

proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [plain_name $net] has no driver"
}

# A net left with no load loses its wire.
proc put_back_wires {} {
  set dropped {}
  dict for {net wire} $::kept_wires {
    $wire attach $net
    if {[sinks $net] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbWire_destroy $wire
      lappend dropped [plain_name $net]
    }
  }
  puts "wires kept through the global route: [dict size $::kept_wires], dropped with their last load:\
    [expr {[llength $dropped] ? [join $dropped] : "none"}]"
  set ::kept_wires [dict create]
}

# Spares, tie nets and the clock port nets are dont_touch, which bars any
# change of their pins, so the mark is lifted around the edit.
proc connect_pin {iterm net} {
  set inst [$iterm getInst]
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    keep_wire $old
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
    touch $old lost_pin
  }
  keep_wire $net
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  $inst setDoNotTouch $inst_held
  touch $net gained_pin
}

# A command of the layout tool's own keeps the new nets on the lower layers,
# where the router would otherwise lift long ones to M7. It comes from the
# tool's hook file of the ECO stages.
if {[info exists ::env(LAYOUT_ECO_HOOKS)]} {
  source $::env(LAYOUT_ECO_HOOKS)
}
if {[info procs keep_net_layers] eq ""} {
  proc keep_net_layers {nets layers} {
    error "keeping nets to their layers needs the layout tool's hook file"
  }
}

proc find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[[$inst getMaster] getName] [plain_name $inst] has no pin $pin"
  }
  return $iterm
}

# SCAN
# The scan input that a flop's QN reaches through repeaters: the next flop's
# SI, a lockup latch's D or the scan_out port, at its buffer if it has one
proc scan_load {inst} {
  set found {}
  set pending [list [[find_pin $inst QN] getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDF* $master]} {
        lappend found [list flop $iterm [plain_name $load]]
      } elseif {$pin eq "D" && [string match DLL* $master]} {
        lappend found [list latch $iterm "lockup [plain_name $load]"]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set output [[find_pin $load Y] getNet]
        set ports [lsearch -all -inline -glob [lmap bterm [$output getBTerms] {$bterm getName}] scan_out*]
        if {[llength $ports]} {
          lappend found [list port_buffer $iterm [lindex $ports 0]]
        } else {
          lappend pending $output
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "[plain_name $inst] reaches [llength $found] scan inputs: [lmap entry $found {lindex $entry 2}]"
  }
  return [lindex $found 0]
}

# The pin where the link from a flop to its scan load stops serving anything
# else: going back from the load, past repeaters that drive that link alone
proc link_start {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {[sinks $net] != 1 || [llength [$net getBTerms]]} {
      return $iterm
    }
    set driver [driver_of $net]
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return $iterm
    }
    set iterm [find_pin $driver A]
  }
}

# SPARES
# A spare is free while its output is on no net.
proc free_spares {} {
  set spares [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tie_* $name]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {$free} {
      dict lappend spares [cell_kind [[$inst getMaster] getName]] $inst
    }
  }
  return $spares
}

# Nearest free spare of the function within the radius of a point, taken
# from the pool, or "" if there is none. It must have every pin named.
proc take_spare {kind point pins} {
  if {![dict exists $::spares $kind]} {
    return ""
  }
  lassign $point x y
  set reach [expr {$::eco_spare_radius * [$::block getDbUnitsPerMicron]}]
  set best ""
  foreach spare [dict get $::spares $kind] {
    lassign [centre $spare] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    return ""
  }
  foreach pin $pins {
    find_pin $best $pin
  }
  dict set ::spares $kind [lsearch -all -inline -not -exact [dict get $::spares $kind] $best]
  return $best
}

# PLACEMENT
# Each new cell has a target (its centre in database units, in ::targets)
# and a role (in ::roles). Fillers within a window around each target give
# way, every other cell is locked, and the legalizer moves the new cells
# alone. The fillers that the new cells leave free come back with their
# names, and the gaps get plain fillers, because decap cells beside standing
# wires can break their spacing.
proc place_new_cells {cells label} {
  if {[llength $cells] == 0} {
    return
  }
  set block $::block
  set window [expr {round($::eco_clear_window * [$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set new [dict create]
  set windows {}
  foreach inst $cells {
    dict set new $inst 1
    lassign [dict get $::targets $inst] x y
    set master [$inst getMaster]
    set x [expr {max([$core xMin] + [$master getWidth] / 2, min([$core xMax] - [$master getWidth] / 2, $x))}]
    set y [expr {max([$core yMin] + [$master getHeight] / 2, min([$core yMax] - [$master getHeight] / 2, $y))}]
    dict set ::targets $inst [list $x $y]
    lappend windows [list [expr {$x - $window}] [expr {$y - $window}] [expr {$x + $window}] [expr {$y + $window}]]
  }

  # FILLERS OUT
  # Windows are found through tiles of twice their size.
  set tile [expr {2 * $window}]
  set tiles [dict create]
  foreach area $windows {
    lassign $area x0 y0 x1 y1
    for {set i [expr {$x0 / $tile}]} {$i <= $x1 / $tile} {incr i} {
      for {set j [expr {$y0 / $tile}]} {$j <= $y1 / $tile} {incr j} {
        dict lappend tiles $i,$j $area
      }
    }
  }
  set removed {}
  foreach inst [$block getInsts] {
    if {![is_filler $inst]} {
      continue
    }
    set box [$inst getBBox]
    set key [expr {[$box xMin] / $tile}],[expr {[$box yMin] / $tile}]
    if {![dict exists $tiles $key]} {
      continue
    }
    foreach area [dict get $tiles $key] {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend removed [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
          [$inst getPlacementStatus] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        odb::dbInst_destroy $inst
        break
      }
    }
  }

  # LEGALIZE
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $new $inst]} {
      lappend held $inst [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst $cells {
    lassign [dict get $::targets $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  set moved {}
  foreach {inst status location orient} $held {
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend moved [plain_name $inst]
    }
    $inst setPlacementStatus $status
  }
  if {[llength $moved]} {
    error "legalization moved [llength $moved] cells of the layout, first [lindex $moved 0]"
  }

  # DISPLACEMENT
  set boxes {}
  puts "$label: [llength $cells] cells placed"
  foreach inst $cells {
    lassign [dict get $::targets $inst] x y
    lassign [centre $inst] cx cy
    set distance [microns [expr {abs($cx - $x) + abs($cy - $y)}]]
    lassign [$inst getLocation] lx ly
    puts [format "  %-44s %-22s at (%.3f, %.3f), %.2f um from its target" [plain_name $inst] \
      [[$inst getMaster] getName] [microns $lx] [microns $ly] $distance]
    if {$distance > $::eco_max_displacement} {
      error "[plain_name $inst] lands [format %.2f $distance] um from its target"
    }
    dict set ::cells_added [plain_name $inst] [list [[$inst getMaster] getName] [format %.3f [microns $lx]] \
      [format %.3f [microns $ly]] [format %.2f $distance] [dict get $::roles $inst]]
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # FILLERS BACK
  set restored 0
  set gone 0
  foreach record $removed {
    lassign $record name master_name location orient status area
    lassign $area x0 y0 x1 y1
    set covered 0
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
        set covered 1
        break
      }
    }
    set plain [string map {\\ {}} $name]
    if {$covered} {
      incr gone
      if {[dict exists $::cells_added $plain]} {
        dict unset ::cells_added $plain
      } else {
        lappend ::fillers_removed [list $plain $master_name [format %.3f [microns [lindex $location 0]]] \
          [format %.3f [microns [lindex $location 1]]]]
      }
      continue
    }
    set inst [odb::dbInst_create $block [find_master $master_name] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    incr restored
  }
  set prefix ${::eco_name}_fill_${label}_
  filler_placement -prefix $prefix $::routed_filler_cells
  set added 0
  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      lassign [$inst getLocation] lx ly
      dict set ::cells_added [plain_name $inst] [list [[$inst getMaster] getName] [format %.3f [microns $lx]] \
        [format %.3f [microns $ly]] - filler]
      incr added
    }
  }
  global_connect
  puts "$label: fillers removed [llength $removed], put back $restored, gone for good $gone, new $added"
}
