proc instance_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc port_buffer {block port} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    return [$iterm getInst]
  }
  error "port $port drives no buffer"
}

# A clock mux moves onto the line from its port buffers to the middle of its
# registers, at most clock_root_reach from the buffers. The placer had drawn
# both muxes to the test pins on the north edge, 200 um from the fclk pin.
proc move_clock_mux {block prefix ports root_cell} {
  set units [$block getDbUnitsPerMicron]

  # PORT BUFFERS
  set port_x 0.0
  set port_y 0.0
  foreach port $ports {
    lassign [location [port_buffer $block $port]] x y
    set port_x [expr {$port_x + $x / 2.0 / $units / [llength $ports]}]
    set port_y [expr {$port_y + $y / 2.0 / $units / [llength $ports]}]
  }

  # REGISTERS OF THE TREE
  set flops [clock_tree_flops $block [root_net $block $root_cell]]
  set sink_x 0.0
  set sink_y 0.0
  foreach inst $flops {
    lassign [location $inst] x y
    set sink_x [expr {$sink_x + $x / 2.0 / $units / [llength $flops]}]
    set sink_y [expr {$sink_y + $y / 2.0 / $units / [llength $flops]}]
  }

  # TARGET
  set span [expr {hypot($sink_x - $port_x, $sink_y - $port_y)}]
  set reach [expr {min($span, $::clock_root_reach)}]
  set target_x [expr {$port_x + ($sink_x - $port_x) * $reach / $span}]
  set target_y [expr {$port_y + ($sink_y - $port_y) * $reach / $span}]
  puts [format "%s: %d registers around %.1f %.1f, port buffers at %.1f %.1f, mux placed at %.1f %.1f" \
    $prefix [llength $flops] $sink_x $sink_y $port_x $port_y $target_x $target_y]

  # MUX CELLS
  set index 0
  foreach inst [$block getInsts] {
    if {![string match $prefix/* [instance_name $inst]]} {
      continue
    }
    set x [expr {$target_x + ($index % 4 - 2) * 1.08}]
    set y [expr {$target_y + ($index / 4) * $::row_height}]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    incr index
  }
}

# The test clock comes from the north edge, so each mux's test clock gate
# gets a buffer of its own beside it when it stands far from the pin.
proc buffer_test_clock {block prefix} {
  set units [$block getDbUnitsPerMicron]
  set gate [$block findInst [string map {/ \\/} $prefix/u_and_tclk]]
  if {$gate eq "NULL"} {
    error "no test clock gate in $prefix"
  }
  set net [[$gate findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [location $driver] driver_x driver_y
  lassign [location $gate] x y
  set reach [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 2.0 / $units}]
  puts [format "%s: test clock gate %.1f um from %s" $prefix $reach [$driver getName]]
  if {$reach < $::test_clock_reach} {
    return
  }
  set name [string map {/ _} $prefix]
  insert_buffer -buffer_cell $::test_clock_buffer -load_pins [list "[$gate getName]/A"] \
    -location [list [expr {$x / 2.0 / $units - 1.0}] [expr {$y / 2.0 / $units}]] \
    -buffer_name tclk_${name}_buffer -net_name tclk_${name}
}

# The test clock pin's buffer becomes a clock buffer and its wires clock
# nets, so that the shift clock reaches the east mux on the clock layers
# and not on a slow signal wire ahead of the fclk tree.
proc drive_test_clock {block} {
  set driver [port_buffer $block tclk]
  $driver swapMaster [[ord::get_db] findMaster $::clock_port_buffer]
  set nets [list [[$driver findITerm Y] getNet]]
  foreach prefix {u_clock_mux u_fclk_mux} {
    set gate [$block findInst [string map {/ \\/} $prefix/u_and_tclk]]
    lappend nets [[$gate findITerm A] getNet]
  }
  foreach net [lsort -unique $nets] {
    $net setSigType CLOCK
    $net setDoNotTouch 1
    puts "tclk: [$net getName] is a clock net that later repair leaves alone"
  }
  return [lsort -unique $nets]
}
