# Scan twin of a plain flop master, or "" for every other cell. Flops with
# asynchronous set or reset (the clock mux and reset synchronizers) have no
# twin and stay as they are.
proc scan_twin {master} {
  if {![regexp {^DFF([HL])(QN?)(x[0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> edge output drive vt]} {
    return ""
  }
  set twin [[ord::get_db] findMaster SDF${edge}${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for [$master getName]"
  }
  return $twin
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

# Every plain flop is rebuilt as its muxed scan twin, with the same name and
# place. The scan enable goes to the scan_en port, and the scan input stays
# open until the chains are stitched. ASAP7 scan flops only have QN, so a
# flop with Q gets an inverter after it.
proc swap_scan_flops {block} {
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    $flop setLocation {*}$location
    if {$status ne "NONE"} {
      $flop setPlacementStatus $status
    }
    foreach pin {CLK D} {
      if {[dict exists $nets $pin]} {
        connect_pin $flop $pin [dict get $nets $pin]
      }
    }
    connect_pin $flop SE $scan_enable
    if {[dict exists $nets QN]} {
      connect_pin $flop QN [dict get $nets QN]
    } elseif {[dict exists $nets Q]} {
      set inverted_net [odb::dbNet_create $block ${name}_qn]
      connect_pin $flop QN $inverted_net
      set vt [lindex [split [$twin getName] _] end]
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_$vt] ${name}_q_inv]
      connect_pin $inverter A $inverted_net
      connect_pin $inverter Y [dict get $nets Q]
      incr inverted
    }
    incr swapped
  }
  puts "Scan swap: $swapped flops, $inverted with an output inverter"
  return $swapped
}
