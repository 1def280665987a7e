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
