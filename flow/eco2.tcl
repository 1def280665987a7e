source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco2_place.tcl]

set base_dir $::env(LAYOUT_BASE)
set patch_file $::env(LAYOUT_ECO_PATCH)
set chain_file $::env(LAYOUT_CHAINS)
source $::env(LAYOUT_ECO_SETTINGS)

set_thread_count $route_threads
read_libraries
read_db $base_dir/final.odb
set ::clock_tree_built 1
read_sdc $constraints_dir/gen5.sdc
set_wire_values
set block [ord::get_db_block]

set cells_added [dict create]
set touched [dict create]
set spares_used [read_list $base_dir/eco_spares.txt]
set fillers_removed {}
set targets [dict create]
set roles [dict create]

# PATCH LIST
set registers {}
set logic {}
set port_buffers {}
set loads {}
set handle [open $patch_file]
while {[gets $handle line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -glob -- [lindex $words 0] {
    register { lappend registers [lrange $words 1 end] }
    cell { lappend logic [lrange $words 1 end] }
    port_buffer { lappend port_buffers [lrange $words 1 end] }
    load { lappend loads [lrange $words 1 end] }
    "" - #* {}
    default { error "unread patch line: $line" }
  }
}
close $handle
puts "patch: [llength $registers] registers, [llength $logic] cells, [llength $port_buffers] port buffers,\
  [llength $loads] load pins"

proc pin_nets {words} {
  set pins [dict create]
  foreach word $words {
    if {![regexp {^([^=]+)=(.+)$} $word -> pin net]} {
      error "no PIN=NET in '$word'"
    }
    dict set pins $pin $net
  }
  return $pins
}

# New nets of the patch start with the ECO's name and are made where first
# named. Every other name must be a net of the layout.
set made_nets [dict create]
proc patch_net {name} {
  if {[string match ${::eco_name}_* $name]} {
    if {![dict exists $::made_nets $name]} {
      dict set ::made_nets $name [new_net $name]
    }
    return [dict get $::made_nets $name]
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the layout"
  }
  return $net
}

# CLOCK LEAVES
proc leaf_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Each leaf that takes a new register, with its sinks and worst sink slew on
# the global routes of the base
estimate_parasitics -global_routing
set leaves [dict create]
foreach register $registers {
  set leaf [[find_pin [find_inst [lindex $register 2]] CLK] getNet]
  if {$leaf eq "NULL"} {
    error "anchor [lindex $register 2] has no clock"
  }
  dict set leaves [plain_name $leaf] [list [sinks $leaf] [leaf_slew $leaf]]
}

# The global router follows the edits from here. Its guides for new nets keep
# to the lower layers.
set_routing_layers -signal $eco_signal_layers -clock $clock_layers
global_route -start_incremental

# REGISTERS AND PORT BUFFERS
# A register goes beside its anchor, a port buffer beside its port's pin.
set register_insts {}
foreach register $registers {
  lassign $register name master_name anchor_name
  if {[$block findInst $name] ne "NULL"} {
    error "register $name is in the layout already"
  }
  set inst [odb::dbInst_create $block [find_master $master_name] [escaped $name]]
  dict set targets $inst [centre [find_inst $anchor_name]]
  dict set roles $inst register
  lappend register_insts $inst
}
set buffer_insts {}
foreach buffer $port_buffers {
  lassign $buffer name master_name port_name
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "port $port_name is not in the layout"
  }
  set inst [odb::dbInst_create $block [find_master $master_name] [escaped $name]]
  dict set targets $inst [centre [lindex [$bterm getBPins] 0]]
  dict set roles $inst port_buffer
  lappend buffer_insts $inst
}
place_new_cells [concat $register_insts $buffer_insts] registers

foreach buffer $port_buffers inst $buffer_insts {
  dict for {pin net_name} [pin_nets [lrange $buffer 3 end]] {
    connect_pin [find_pin $inst $pin] [patch_net $net_name]
  }
}
foreach register $registers inst $register_insts {
  set anchor [find_inst [lindex $register 2]]
  dict for {pin net_name} [pin_nets [lrange $register 3 end]] {
    connect_pin [find_pin $inst $pin] [patch_net $net_name]
  }
  connect_pin [find_pin $inst SE] [[find_pin $anchor SE] getNet]
}

# CLOCK
# Each register takes its anchor's leaf, unless that leaf is split: its new
# registers then hang on a buffer of the leaf buffer's master, driven from
# the leaf buffer's input net, so they stay at the depth of the leaf.
set by_leaf [dict create]
foreach register $registers inst $register_insts {
  dict lappend by_leaf [plain_name [[find_pin [find_inst [lindex $register 2]] CLK] getNet]] $inst
}
set clock_buffers {}
dict for {leaf_name members} $by_leaf {
  set leaf [$block findNet $leaf_name]
  if {[sinks $leaf] + [llength $members] > $eco_leaf_fanout || $leaf_name in $eco_split_leaves} {
    set driver [driver_of $leaf]
    set number [llength $clock_buffers]
    set buffer [odb::dbInst_create $block [$driver getMaster] ${eco_name}_clkbuf_$number]
    set net [new_net ${eco_name}_clk_$number]
    $net setSigType CLOCK
    $net setNonDefaultRule [$leaf getNonDefaultRule]
    connect_pin [find_pin $buffer A] [[find_pin $driver A] getNet]
    connect_pin [find_pin $buffer Y] $net
    set x 0
    set y 0
    foreach inst $members {
      lassign [centre $inst] cx cy
      incr x $cx
      incr y $cy
    }
    dict set targets $buffer [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    dict set roles $buffer clock
    lappend clock_buffers $buffer
    puts "$leaf_name split: [llength $members] new sinks on [plain_name $net] from [plain_name $buffer]"
    set leaf $net
    dict set leaves [plain_name $net] [list 0 0.0]
  }
  foreach inst $members {
    connect_pin [find_pin $inst CLK] $leaf
  }
}

# SCAN CHAINS
set chain_members [dict create]
set chain_heads [dict create]
set chain_comment ""
set handle [open $chain_file]
while {[gets $handle line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[string match #* $line]} {
    set chain_comment $line
  } elseif {[lindex $words 0] eq "chain"} {
    set index [lindex $words 1]
    dict set chain_heads $index [lrange $words 0 4]
    dict set chain_members $index {}
  } elseif {[llength $words]} {
    dict lappend chain_members $index $line
  }
}
close $handle

proc chain_position {name} {
  dict for {index members} $::chain_members {
    set position [lsearch -exact $members $name]
    if {$position >= 0} {
      return [list $index $position]
    }
  }
  error "$name is in no chain of $::chain_file"
}

# Each register joins its chain right after its anchor, or after the new
# registers already placed there, so a group keeps the order of the patch.
# Where the link to the next element is a plain net, the register takes
# that net on its SI and the next element takes its QN. Where the link ends
# in repeaters of its own (hold buffers, or the way to a scan_out port
# buffer), the register goes in front of them, so they keep serving the
# element they were made for and the wire does not run there and back.
set tails [dict create]
foreach register $registers inst $register_insts {
  lassign $register name master_name anchor_name
  set after [expr {[dict exists $tails $anchor_name] ? [dict get $tails $anchor_name] : $anchor_name}]
  lassign [chain_position $after] index position
  set members [dict get $chain_members $index]
  set expected [lindex $members [expr {$position + 1}]]
  lassign [scan_load [find_inst $after]] kind load found
  if {$kind in {port port_buffer}} {
    if {$expected ne "" || $found ne "scan_out\[$index\]"} {
      error "$after drives $found, and chain $index goes on to '$expected'"
    }
  } elseif {$found ne $expected} {
    error "$after drives the scan input of '$found', and chain $index goes on to '$expected'"
  }
  set qn [[find_pin $inst QN] getNet]
  if {$qn eq "NULL"} {
    error "register $name has no QN net"
  }
  if {$kind eq "port"} {
    set link [$load getNet]
    connect_pin [find_pin $inst SI] $link
    $load disconnect
    $load connect $qn
    touch $link lost_pin
  } else {
    set start [link_start $load]
    connect_pin [find_pin $inst SI] [$start getNet]
    connect_pin $start $qn
  }
  dict set chain_members $index [linsert $members [expr {$position + 1}] $name]
  dict set tails $anchor_name $name
  puts "$name joins chain $index after $after, ahead of [expr {$expected eq "" ? $found : $expected}]"
}

set handle [open $results_dir/scan_chains.txt w]
puts $handle $chain_comment
dict for {index members} $chain_members {
  set flops [llength [lsearch -all -not -glob $members {lockup *}]]
  puts $handle "[join [dict get $chain_heads $index]] $flops"
  puts $handle [join $members \n]
}
close $handle
set lengths [lmap {index members} $chain_members {llength [lsearch -all -not -glob $members {lockup *}]}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan chains: $shortest to $longest flops"
if {$longest > 1.05 * $shortest} {
  error "scan chains of $shortest to $longest flops are more than 5% apart"
}

# LOGIC
# A cell's target is the middle of the pins that it joins: the driver of
# each input net and the loads of its output. Targets of cells that join
# each other are settled in a few rounds.
set logic_drivers [dict create]
set logic_loads [dict create]
foreach cell $logic {
  lassign $cell name master_name
  set master [find_master $master_name]
  dict for {pin net_name} [pin_nets [lrange $cell 2 end]] {
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "$master_name of $name has no pin $pin"
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      dict set logic_drivers $net_name $name
    } else {
      dict lappend logic_loads $net_name $name
    }
  }
}

proc pin_points {net_name output positions} {
  set points {}
  set net [$::block findNet $net_name]
  if {$output} {
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend points [centre [$iterm getInst]]
        }
      }
    }
    foreach load $::loads {
      if {[lindex $load 2] eq $net_name} {
        lappend points [centre [find_inst [lindex $load 0]]]
      }
    }
    if {[dict exists $::logic_loads $net_name]} {
      foreach other [dict get $::logic_loads $net_name] {
        if {[dict exists $positions $other]} {
          lappend points [dict get $positions $other]
        }
      }
    }
    return $points
  }
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [list [centre [$iterm getInst]]]
      }
    }
    foreach bterm [$net getBTerms] {
      return [list [centre [lindex [$bterm getBPins] 0]]]
    }
  }
  if {[dict exists $::logic_drivers $net_name] && [dict exists $positions [dict get $::logic_drivers $net_name]]} {
    return [list [dict get $positions [dict get $::logic_drivers $net_name]]]
  }
  return {}
}

set positions [dict create]
for {set round 0} {$round < 10} {incr round} {
  foreach cell $logic {
    lassign $cell name master_name
    set master [find_master $master_name]
    set points {}
    dict for {pin net_name} [pin_nets [lrange $cell 2 end]] {
      set output [expr {[[$master findMTerm $pin] getIoType] eq "OUTPUT"}]
      lappend points {*}[pin_points $net_name $output $positions]
    }
    if {[llength $points]} {
      set x 0
      set y 0
      foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      dict set positions $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
}

# Where a free spare of the same function lies near the target, it stands
# in for the cell.
set spares [free_spares]
set logic_insts [dict create]
set new_logic {}
puts "spares used:"
foreach cell $logic {
  lassign $cell name master_name
  if {![dict exists $positions $name]} {
    error "cell $name joins no placed pin"
  }
  set target [dict get $positions $name]
  set spare [take_spare [cell_kind $master_name] $target [dict keys [pin_nets [lrange $cell 2 end]]]]
  if {$spare ne ""} {
    lappend spares_used [list [plain_name $spare] $name [[$spare getMaster] getName]]
    dict set logic_insts $name $spare
    lassign [centre $spare] sx sy
    puts [format "  %s %s as %s (%s), %.1f um from its target" [plain_name $spare] [[$spare getMaster] getName] \
      $name $master_name [microns [expr {abs($sx - [lindex $target 0]) + abs($sy - [lindex $target 1])}]]]
    continue
  }
  if {[$block findInst $name] ne "NULL"} {
    error "cell $name is in the layout already"
  }
  set inst [odb::dbInst_create $block [find_master $master_name] [escaped $name]]
  dict set targets $inst $target
  dict set roles $inst logic
  dict set logic_insts $name $inst
  lappend new_logic $inst
}
place_new_cells [concat $new_logic $clock_buffers] logic

foreach cell $logic {
  set inst [dict get $logic_insts [lindex $cell 0]]
  dict for {pin net_name} [pin_nets [lrange $cell 2 end]] {
    connect_pin [find_pin $inst $pin] [patch_net $net_name]
  }
}

# LOADS
# A gate whose output loses its last load stays, its inputs on their nets.
set freed {}
foreach load $loads {
  lassign $load inst_name pin net_name
  set iterm [find_pin [find_inst $inst_name] $pin]
  set old [$iterm getNet]
  connect_pin $iterm [patch_net $net_name]
  if {$old ne "NULL" && [sinks $old] == 0 && [llength [$old getBTerms]] == 0} {
    lappend freed [plain_name [driver_of $old]]
  }
}
puts "gates freed: [expr {[llength $freed] ? [join $freed] : "none"}]"

# GLOBAL ROUTE
global_route -end_incremental
set_routing_layers -signal $signal_layers -clock $clock_layers
put_back_wires

# CLOCK CHECK
# Fanout and worst sink slew of each leaf that gained sinks, against the
# bars of the settings, on the new global routes
estimate_parasitics -global_routing
set lines {}
set faults {}
dict for {leaf_name before} $leaves {
  set leaf [$block findNet $leaf_name]
  lassign $before sinks_before slew_before
  set added {}
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [dict exists $roles $inst]} {
      lappend added [plain_name $inst]
    }
  }
  if {[llength $added] == 0} {
    continue
  }
  set slew [leaf_slew $leaf]
  lappend lines [list $leaf_name [plain_name [driver_of $leaf]] $sinks_before [sinks $leaf] \
    [format %.1f $slew_before] [format %.1f $slew] {*}$added]
  if {[sinks $leaf] > $eco_leaf_fanout || $slew > $eco_leaf_slew} {
    lappend faults "$leaf_name: [sinks $leaf] sinks, [format %.1f $slew] ps"
  }
}
write_list $results_dir/eco_clock.txt \
  "leaf driver sinks_before sinks_after slew_before slew_after (ps, slow corner, global routes) new_sinks" $lines
puts "clock leaves that gained sinks:"
foreach line $lines {
  puts "  [join $line]"
}
if {[llength $faults]} {
  error "leaves over the bars of $eco_leaf_fanout sinks or $eco_leaf_slew ps, to be split by eco_split_leaves: [join $faults {; }]"
}

# RESULTS
save_records
write_list $results_dir/eco_hold.txt "mode pin slack_before slack_after delay_cells (ps, fast corner, global routes)" {}
puts "nets with changed pins: [dict size $touched]"
write_db $results_dir/${eco_name}_place.odb
