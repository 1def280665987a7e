# Scan flops of one clock tree, found by following the root net through
# buffers, inverters and, unless told not to, clock gates to the register
# clock pins
proc clock_tree_flops {block root_net {through_gates 1}} {
  set flops {}
  set pending [list $root_net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] || ($through_gates && [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

# Instance names of the flat netlist escape their hierarchy separators
proc root_net {block inst_name} {
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $inst_name} {
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} {
        error "[$inst getName] drives no net"
      }
      return $net
    }
  }
  error "no clock root $inst_name"
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]
}

# Order a group of flops along a path that snakes across bands running
# west to east, north band first, so neighbours in a chain stand close.
proc snake_order {flops band_dbu} {
  set keyed {}
  foreach inst $flops {
    lassign [location $inst] x y
    lappend keyed [list [expr {-int($y / 2 / $band_dbu)}] $x $inst]
  }
  set ordered {}
  set band_index 0
  set bands [dict create]
  foreach item [lsort -integer -index 0 $keyed] {
    dict lappend bands [lindex $item 0] $item
  }
  foreach band [lsort -integer [dict keys $bands]] {
    set items [lsort -integer -index 1 [dict get $bands $band]]
    if {$band_index % 2} {
      set items [lreverse $items]
    }
    foreach item $items {
      lappend ordered [lindex $item 2]
    }
    incr band_index
  }
  return $ordered
}

proc is_first_stage {inst} {
  regexp {(^|/)stage1(\[|\$|$)} [string map {\\ {}} [$inst getName]]
}

# A synchronizer's first stage never ends a segment, so the flop nearest the
# end that is not one takes the last place.
proc last_not_first_stage {chain} {
  if {[is_first_stage [lindex $chain end]]} {
    for {set k [expr {[llength $chain] - 2}]} {$k >= 0} {incr k -1} {
      if {![is_first_stage [lindex $chain $k]]} {
        return [concat [lreplace $chain $k $k] [list [lindex $chain $k]]]
      }
    }
  }
  return $chain
}

# Flops cut into strips of the given counts from west to east, each strip
# walked as a snake.
proc strip_segments {flops sizes band_dbu} {
  set by_x {}
  foreach inst $flops {
    lappend by_x [list [lindex [location $inst] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set segments {}
  set first 0
  foreach size $sizes {
    set strip {}
    foreach item [lrange $by_x $first [expr {$first + $size - 1}]] {
      lappend strip [lindex $item 1]
    }
    incr first $size
    lappend segments [last_not_first_stage [snake_order $strip $band_dbu]]
  }
  return $segments
}

proc distance {a b} {
  lassign [location $a] ax ay
  lassign [location $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Chains of equal length, one flop apart at most. The hclk and fclk trees
# each fill whole chains, and what is left of both shares one mixed chain:
# its fclk segment comes first, from the westmost fclk flops, and a lockup
# latch on the fclk leaf of that segment's last flop passes it to the hclk
# flops nearest to it.
proc stitch_scan_chains {block chain_count hclk_root fclk_root lockup_cell chain_file} {
  set dbu [$block getDefUnits]
  set band_dbu [expr {int(10.0 * $dbu)}]

  set hclk_flops [clock_tree_flops $block [root_net $block $hclk_root]]
  set fclk_flops [clock_tree_flops $block [root_net $block $fclk_root]]
  set all_scan 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr all_scan
    }
  }
  set hclk_count [llength $hclk_flops]
  set fclk_count [llength $fclk_flops]
  if {$hclk_count + $fclk_count != $all_scan} {
    error "clock trees reach $hclk_count + $fclk_count scan flops of $all_scan"
  }

  # LENGTHS
  set sizes {}
  for {set i 0} {$i < $chain_count} {incr i} {
    lappend sizes [expr {($i + 1) * $all_scan / $chain_count - $i * $all_scan / $chain_count}]
  }
  set hclk_chains [expr {$hclk_count * $chain_count / $all_scan}]
  set fclk_chains [expr {$fclk_count * $chain_count / $all_scan}]
  set hclk_sizes [lrange $sizes 0 [expr {$hclk_chains - 1}]]
  set fclk_sizes [lrange $sizes $hclk_chains [expr {$hclk_chains + $fclk_chains - 1}]]
  set hclk_left [expr {$hclk_count - [tcl::mathop::+ 0 {*}$hclk_sizes]}]
  set fclk_left [expr {$fclk_count - [tcl::mathop::+ 0 {*}$fclk_sizes]}]
  if {$hclk_chains + $fclk_chains == $chain_count} {
    if {$hclk_left || $fclk_left} {
      error "whole chains leave $hclk_left hclk and $fclk_left fclk flops"
    }
  } elseif {$hclk_chains + $fclk_chains != $chain_count - 1 || $hclk_left <= 0 || $fclk_left <= 0} {
    error "no single mixed chain holds $hclk_left hclk and $fclk_left fclk flops"
  }

  # SEGMENTS
  set fclk_by_x {}
  foreach inst $fclk_flops {
    lappend fclk_by_x [list [lindex [location $inst] 0] $inst]
  }
  set fclk_by_x [lsort -integer -index 0 $fclk_by_x]
  set fclk_mixed {}
  foreach item [lrange $fclk_by_x 0 [expr {$fclk_left - 1}]] {
    lappend fclk_mixed [lindex $item 1]
  }
  set fclk_whole {}
  foreach item [lrange $fclk_by_x $fclk_left end] {
    lappend fclk_whole [lindex $item 1]
  }

  set chains {}
  if {$fclk_left} {
    set fclk_segment [last_not_first_stage [snake_order $fclk_mixed $band_dbu]]
    set fclk_end [lindex $fclk_segment end]
    set hclk_by_distance {}
    foreach inst $hclk_flops {
      lappend hclk_by_distance [list [distance $inst $fclk_end] $inst]
    }
    set hclk_by_distance [lsort -integer -index 0 $hclk_by_distance]
    set hclk_mixed {}
    foreach item [lrange $hclk_by_distance 0 [expr {$hclk_left - 1}]] {
      lappend hclk_mixed [lindex $item 1]
    }
    set hclk_whole {}
    foreach item [lrange $hclk_by_distance $hclk_left end] {
      lappend hclk_whole [lindex $item 1]
    }
    set hclk_segment [last_not_first_stage [snake_order $hclk_mixed $band_dbu]]
    if {[distance [lindex $hclk_segment end] $fclk_end] < [distance [lindex $hclk_segment 0] $fclk_end]} {
      set hclk_segment [last_not_first_stage [lreverse $hclk_segment]]
    }
    lappend chains [list fclk+hclk [concat $fclk_segment [list lockup] $hclk_segment]]
  } else {
    set hclk_whole $hclk_flops
  }
  foreach segment [strip_segments $hclk_whole $hclk_sizes $band_dbu] {
    lappend chains [list hclk $segment]
  }
  foreach segment [strip_segments $fclk_whole $fclk_sizes $band_dbu] {
    lappend chains [list fclk $segment]
  }

  # PORTS
  # Chains are matched to port pairs by the x of their centre and of scan_in.
  set placed {}
  foreach chain $chains {
    lassign $chain tree members
    set sum_x 0
    set count 0
    foreach inst $members {
      if {$inst ne "lockup"} {
        incr sum_x [lindex [location $inst] 0]
        incr count
      }
    }
    lappend placed [list [expr {$sum_x / $count}] $tree $members]
  }
  set ports {}
  for {set i 0} {$i < $chain_count} {incr i} {
    set box [[lindex [[$block findBTerm "scan_in\[$i\]"] getBPins] 0] getBBox]
    lappend ports [list [$box xMin] $i]
  }
  set ports [lsort -integer -index 0 $ports]
  set placed [lsort -integer -index 0 $placed]

  # CONNECT
  # scan_out was tied low by a buffer until now. That buffer goes, and the
  # port takes the last flop's output.
  set report [open $chain_file w]
  puts $report "# chain scan_in scan_out clock_tree flops, then one flop a line from scan_in to scan_out; 'lockup NAME' marks the latch between the trees of a mixed chain"
  foreach port $ports chain $placed {
    set index [lindex $port 1]
    lassign $chain centre tree members
    set net [port_net $block "scan_in\[$index\]"]
    set previous ""
    set lines {}
    set flop_count 0
    foreach inst $members {
      if {$inst eq "lockup"} {
        # LOCKUP LATCH
        # Transparent while the fclk leaf is low, it holds the fclk segment's
        # last bit through the high phase, so the first hclk flop keeps half
        # a period of hold against the skew between the trees.
        set master [[ord::get_db] findMaster $lockup_cell]
        set latch [odb::dbInst_create $block $master scan_lockup_latch]
        $latch setLocation {*}[$previous getLocation]
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set net [odb::dbNet_create $block scan_lockup_q]
        [$latch findITerm Q] connect $net
        lappend lines "lockup scan_lockup_latch"
        continue
      }
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [output_net $block $inst]
      set previous $inst
      lappend lines [string map {\\ {}} [$inst getName]]
      incr flop_count
    }
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
            odb::dbInst_destroy $driver
          }
        }
      }
      if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
    $out_port connect $net
    puts $report "chain $index scan_in\[$index\] scan_out\[$index\] $tree $flop_count"
    puts $report [join $lines \n]
    puts [format "Scan chain %2d: %-9s %5d flops" $index $tree $flop_count]
  }
  close $report
  puts "Scan chains: $hclk_count hclk and $fclk_count fclk flops, $hclk_chains hclk chains, $fclk_chains fclk chains, [expr {$chain_count - $hclk_chains - $fclk_chains}] mixed"
}
