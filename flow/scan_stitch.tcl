# Scan flops of one clock tree, found by following the root net through
# buffers and inverters to the register clock pins
proc clock_tree_flops {block root_net} {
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
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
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

# Chains of one clock tree: the flops are cut into strips of equal count
# from west to east, and each strip is walked as a snake.
proc domain_chains {flops chains band_dbu} {
  set by_x {}
  foreach inst $flops {
    lappend by_x [list [lindex [location $inst] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set count [llength $by_x]
  set result {}
  for {set i 0} {$i < $chains} {incr i} {
    set first [expr {$i * $count / $chains}]
    set last [expr {($i + 1) * $count / $chains - 1}]
    set strip {}
    foreach item [lrange $by_x $first $last] {
      lappend strip [lindex $item 1]
    }
    set chain [snake_order $strip $band_dbu]

    # A synchronizer's first stage never ends a chain, so the flop nearest
    # the end that is not one takes the last place.
    if {[is_first_stage [lindex $chain end]]} {
      for {set k [expr {[llength $chain] - 2}]} {$k >= 0} {incr k -1} {
        if {![is_first_stage [lindex $chain $k]]} {
          set chain [concat [lreplace $chain $k $k] [list [lindex $chain $k]]]
          break
        }
      }
    }
    lappend result $chain
  }
  return $result
}

# Chains are shared between the two trees in proportion to their flops,
# then matched to port pairs by the x of their centre and of scan_in.
proc stitch_scan_chains {block chain_count hclk_root fclk_root chain_file} {
  set dbu [$block getDefUnits]
  set band_dbu [expr {int(10.0 * $dbu)}]

  set domain_flops [dict create \
    hclk [clock_tree_flops $block [root_net $block $hclk_root]] \
    fclk [clock_tree_flops $block [root_net $block $fclk_root]]]
  set all_scan 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr all_scan
    }
  }
  set hclk_count [llength [dict get $domain_flops hclk]]
  set fclk_count [llength [dict get $domain_flops fclk]]
  if {$hclk_count + $fclk_count != $all_scan} {
    error "clock trees reach $hclk_count + $fclk_count scan flops of $all_scan"
  }
  set hclk_chains [expr {round(double($chain_count) * $hclk_count / $all_scan)}]
  set hclk_chains [expr {max(1, min($chain_count - 1, $hclk_chains))}]
  set chain_domains [dict create hclk $hclk_chains fclk [expr {$chain_count - $hclk_chains}]]

  set chains {}
  dict for {domain count} $chain_domains {
    foreach chain [domain_chains [dict get $domain_flops $domain] $count $band_dbu] {
      set sum_x 0
      foreach inst $chain {
        incr sum_x [lindex [location $inst] 0]
      }
      lappend chains [list [expr {$sum_x / [llength $chain]}] $domain $chain]
    }
  }
  set ports {}
  for {set i 0} {$i < $chain_count} {incr i} {
    set box [[lindex [[$block findBTerm "scan_in\[$i\]"] getBPins] 0] getBBox]
    lappend ports [list [$box xMin] $i]
  }
  set ports [lsort -integer -index 0 $ports]
  set chains [lsort -integer -index 0 $chains]

  # CONNECT
  # scan_out was tied low by a buffer until now. That buffer goes, and the
  # port takes the last flop's output.
  set report [open $chain_file w]
  puts $report "# chain scan_in scan_out clock_tree flops, then one flop a line from scan_in to scan_out"
  foreach port $ports chain $chains {
    set index [lindex $port 1]
    lassign $chain centre domain flops
    set net [port_net $block "scan_in\[$index\]"]
    foreach inst $flops {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [output_net $block $inst]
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
    puts $report "chain $index scan_in\[$index\] scan_out\[$index\] $domain [llength $flops]"
    foreach inst $flops {
      puts $report [string map {\\ {}} [$inst getName]]
    }
    puts [format "Scan chain %2d: %-4s %5d flops" $index $domain [llength $flops]]
  }
  close $report
  puts "Scan chains: $hclk_count hclk flops in $hclk_chains chains, $fclk_count fclk flops in [dict get $chain_domains fclk]"
}
