set clock_mux_instances [list [file dirname $hclk_root_cell] [file dirname $fclk_root_cell]]

# Clock gates that synthesis inferred, that is every integrated clock gate
# outside the clock muxes
proc inferred_clock_gates {block} {
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set in_mux 0
    foreach mux $::clock_mux_instances {
      if {[string match $mux/* [string map {\\ {}} [$inst getName]]]} {
        set in_mux 1
      }
    }
    if {!$in_mux} {
      lappend gates $inst
    }
  }
  return $gates
}

# Every inferred gate takes its test enable from scan_en, so that every
# register behind it shifts. A tie cell left without loads is removed.
proc connect_gate_test_enables {block gates} {
  set scan_enable [[$block findBTerm scan_en] getNet]
  foreach gate $gates {
    set test_enable [$gate findITerm SE]
    set old_net [$test_enable getNet]
    $test_enable disconnect
    $test_enable connect $scan_enable
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      set driver [[lindex [$old_net getITerms] 0] getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
      }
    }
  }
  puts "Clock gates: [llength $gates] test enables on scan_en"
}

# The gated clock net of each gate
proc gated_clock_nets {gates} {
  set nets {}
  foreach gate $gates {
    lappend nets [[$gate findITerm GCLK] getNet]
  }
  return $nets
}

# Each gate goes to the middle of the clock pins that it drives, so that its
# output net stays short and the placer's legalization finds it a site there.
proc place_clock_gates {gates} {
  set moved 0
  foreach gate $gates {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count == 0} {
      error "clock gate [$gate getName] drives no clock pin"
    }
    $gate setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    $gate setPlacementStatus PLACED
    incr moved
  }
  puts "Clock gates: $moved placed among their registers"
}

# A gate's clock pin loads its leaf net four times as much as a flop's, and
# a gate may drive several leaf buffers across its registers, so a few of
# these pins pass the slew limit. The driver of each such pin takes the next
# larger cell, the tree buffers from the given list and the gates the given
# strong gate. Where the driver is already the largest, each far pin gets a
# buffer of its own beside it. Slew is read at the slow corner.
proc repair_gate_slew {gates buffers strong_gate limit_ps rounds} {
  set strong [[ord::get_db] findMaster $strong_gate]
  set dbu [[ord::get_db_block] getDefUnits]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set resized {}
    set far {}
    foreach gate $gates {
      set pins [list [$gate findITerm CLK]]
      foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend pins $iterm
        }
      }
      foreach iterm $pins {
        set pin [get_pins [string map {\\ {}} [$iterm getName /]]]
        set slew [get_property $pin slew_max_rise]
        if {$slew <= $limit_ps} {
          continue
        }
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq ""} {
          continue
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
          set next [expr {$master eq $strong_gate ? "NULL" : $strong}]
        } else {
          set index [lsearch $buffers $master]
          set next [expr {$index >= 0 && $index + 1 < [llength $buffers] ? [[ord::get_db] findMaster [lindex $buffers [expr {$index + 1}]]] : "NULL"}]
        }
        if {$next eq "NULL"} {
          dict lappend far [$driver getName] $pin
          puts "gate slew: [$iterm getName /] [format %.1f $slew] ps, driver [$driver getName] ($master) at its largest"
        } elseif {![dict exists $resized [$driver getName]]} {
          puts "gate slew: [$iterm getName /] [format %.1f $slew] ps, [$driver getName] $master to [$next getName]"
          $driver swapMaster $next
          dict set resized [$driver getName] 1
        }
      }
    }
    set inserted 0
    dict for {driver loads} $far {
      foreach load $loads {
        lassign [[[sta::sta_to_db_pin $load] getInst] getLocation] x y
        insert_buffer -buffer_cell [lindex $buffers 0] -load_pins [list $load] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name gate_slew_buf -net_name gate_slew_net
        incr inserted
      }
    }
    puts "Gate slew round $round: [dict size $resized] drivers resized, $inserted buffers inserted"
    if {[dict size $resized] == 0 && $inserted == 0} {
      break
    }
  }
}
