source [file join [file dirname [info script]] settings.tcl]

# NETLIST
read_physical
read_libraries
read_verilog $netlist_file
link_design $design_name
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CORE SIZE
# Plain flops are counted at the area of their scan twins, which they become
# before placement.
source [file join [file dirname [info script]] scan_swap.tcl]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
# A netlist of macros alone is sized by the first estimate of the outline
if {[info exists ::env(LAYOUT_CORE_HEIGHT)]} {
  set core_height $::env(LAYOUT_CORE_HEIGHT)
}
set rows [expr {int(ceil($core_height / $row_height))}]
set sites [expr {int(ceil($aspect_ratio * $rows * $row_height / $site_width))}]
puts [format "Cells %.1f um2 with scan flops, macros %.1f um2, core %d rows of %d sites" \
  $cell_area $macro_area $rows $sites]

initialize_floorplan -site $site_name -rows $rows -sites $sites -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACRO ROW
# The four data macros stand along the south edge in bank order, with the
# byte-valid macros of banks 0/1 and 2/3 stacked in one column each. Every
# macro keeps its pins on the west edge, facing a channel of its bank logic.
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {u_bank([0-3])\W+u_(data|valid)\W+u_macro$} [$inst getName] -> bank kind]} {
    continue
  }
  if {($kind eq "data" && $master_name ne $data_macro) || ($kind eq "valid" && $master_name ne $valid_macro)} {
    error "macro [$inst getName] is a $master_name"
  }
  set macro($kind,$bank) [$inst getName]
}
foreach kind {data valid} {
  foreach bank {0 1 2 3} {
    if {![info exists macro($kind,$bank)]} {
      error "no $kind macro found for bank $bank"
    }
  }
}

set macro_row_width [expr {4 * $data_macro_width + 2 * $valid_macro_width}]
set inner_channels [expr {3 * $data_channel + 2 * $valid_channel}]
set end_column [expr {($core_ux - $core_lx - $macro_row_width - $inner_channels) / 2.0}]
if {$end_column < $data_channel} {
  error [format "end columns of %.1f um are narrower than a channel" $end_column]
}

# West to east: column, D0, V0/V1, D1, D2, V2/V3, D3, column. Each
# macro's channel lies west of it.
set macro_pitch [expr {8 * $site_width}]
set x [expr {$core_lx + $end_column - $data_channel}]
foreach {kind banks} {data 0 valid {0 1} data 1 data 2 valid {2 3} data 3} {
  set channel [expr {$kind eq "data" ? $data_channel : $valid_channel}]
  set x [expr {$core_lx + round(($x + $channel - $core_lx) / $macro_pitch) * $macro_pitch}]
  set y $core_ly
  set orientation R0
  foreach bank $banks {
    place_macro -macro_name $macro($kind,$bank) -location [list $x $y] -orientation $orientation

    # A mirrored macro snaps from its top edge so that its pins stay on the
    # M4 tracks, 24 nm above the macro below. It is lifted by whole track
    # pitches until the two obstructions keep the spacing of wide M4.
    set inst [$block findInst $macro($kind,$bank)]
    set gap [expr {[[$inst getBBox] yMin] - round($y * $dbu)}]
    if {$gap > 0} {
      $inst setPlacementStatus PLACED
      while {$gap < round($macro_stack_spacing * $dbu)} {
        lassign [$inst getLocation] location_x location_y
        $inst setLocation $location_x [expr {$location_y + round($macro_pin_pitch * $dbu)}]
        set gap [expr {[[$inst getBBox] yMin] - round($y * $dbu)}]
      }
    }
    set y [expr {$y + $valid_macro_height}]

    # The upper macro of a stacked pair is mirrored about its x axis. Its
    # lowest pin (rd_out[0]) lies 48 nm from its bottom edge, and against the
    # lower macro the router could reach it only by a short.
    set orientation MX
  }
  set width [expr {$kind eq "data" ? $data_macro_width : $valid_macro_width}]
  set x [expr {$x + $width}]
}
foreach name [array names macro] {
  set inst [$block findInst $macro($name)]
  $inst setPlacementStatus FIRM
  puts [format "%-34s %-18s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[lindex [$inst getLocation] 0] / double($dbu)}] \
    [expr {[lindex [$inst getLocation] 1] / double($dbu)}] [$inst getOrient]]
}

# PIN EDGE BLOCKAGES
# Every net of a macro enters at its west edge, and routes to the byte-valid
# column of bank 3 turn round its top. Soft blockages keep the placer's cells
# out of a band in front of the pins and above each column, so those routes
# find tracks. Repair buffers may still stand there.
foreach name [array names macro] {
  set box [[$block findInst $macro($name)] getBBox]
  foreach area [list \
    [list [expr {[$box xMin] - round($pin_edge_band * $dbu)}] [$box yMin] [$box xMin] [$box yMax]] \
    [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + round($macro_top_band * $dbu)}]]] {
    set blockage [odb::dbBlockage_create $block {*}$area]
    $blockage setSoft
  }
}

# TAPS
set tap_master [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getName]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

# PINS
# West: request stream at the north, clocks and rate in the middle,
# completion stream below, all in front of the west logic column.
set die [$block getDieArea]
set die_height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
proc edge_span {edge length from to} {
  format "%s:%.3f-%.3f" $edge [expr {$from * $length}] [expr {$to * $length}]
}

set_io_pin_constraint -region [edge_span left $die_height 0.58 0.98] -pin_names [get_ports tl_rq_*]
set_io_pin_constraint -region [edge_span left $die_height 0.50 0.58] \
  -pin_names [get_ports {pclk5 pclk4 rate_gen5 hrst_n}]
set_io_pin_constraint -region [edge_span left $die_height 0.03 0.50] -pin_names [get_ports tl_cpl_*]

# East: AW, W, AR and doorbell at the north, R, B, write manager and
# flush handshake at the south, beside the east column.
set_io_pin_constraint -region [edge_span right $die_height 0.62 0.98] \
  -pin_names [get_ports {axs_aw* axs_w* axs_ar* db_*}]
set_io_pin_constraint -region [edge_span right $die_height 0.58 0.62] -pin_names [get_ports {fclk frst_n}]
set_io_pin_constraint -region [edge_span right $die_height 0.02 0.58] \
  -pin_names [get_ports {axs_r* axs_b* axm_* pf_*}]

# North: test and power-on reset
set_io_pin_constraint -region [edge_span top $die_width 0.30 0.70] \
  -pin_names [get_ports {por_n tclk test_mode scan_*}]

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

# PIN ORDER
# A layout that keeps an earlier layout's pin order takes the places that the
# pin placer chose on each edge, and gives them to the pins in that order.
if {[info exists ::env(LAYOUT_PIN_ORDER)]} {
  set order {}
  set order_file [open $::env(LAYOUT_PIN_ORDER)]
  foreach line [split [read $order_file] \n] {
    if {[llength $line] == 2 && ![string match "#*" $line]} {
      dict lappend order [lindex $line 0] [lindex $line 1]
    }
  }
  close $order_file

  set die_box [$block getDieArea]
  set slots {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] != 1} {
      continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
      west [expr {$x - [$die_box xMin]}] east [expr {[$die_box xMax] - $x}] \
      south [expr {$y - [$die_box yMin]}] north [expr {[$die_box yMax] - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    set along [expr {$edge in {west east} ? $y : $x}]
    dict lappend slots $edge [list $along [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]]
  }
  dict for {edge names} $order {
    set edge_slots [lsort -integer -index 0 [dict get $slots $edge]]
    if {[llength $edge_slots] != [llength $names]} {
      error "$edge edge: [llength $edge_slots] pins placed, [llength $names] in $::env(LAYOUT_PIN_ORDER)"
    }
    set placed {}
    foreach slot $edge_slots {
      dict set placed [lindex $slot 6] 1
    }
    foreach name $names slot $edge_slots {
      if {![dict exists $placed $name]} {
        error "pin $name is not on the $edge edge"
      }
      set bterm [$block findBTerm $name]
      odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
      set bpin [odb::dbBPin_create $bterm]
      lassign $slot along layer x_min y_min x_max y_max
      odb::dbBox_create $bpin $layer $x_min $y_min $x_max $y_max
      $bpin setPlacementStatus PLACED
    }
    puts "$edge edge: [llength $names] pins in the order of $::env(LAYOUT_PIN_ORDER)"
  }
}

# PIN PLACES
# A layout that replaces an earlier one in the same outline takes that
# layout's pin shapes, each on its layer and at its place in DEF units.
if {[info exists ::env(LAYOUT_PIN_PLACES)]} {
  set tech [ord::get_db_tech]
  set places_file [open $::env(LAYOUT_PIN_PLACES)]
  set moved 0
  set seen {}
  foreach line [split [read $places_file] \n] {
    if {[llength $line] != 6 || [string match "#*" $line]} {
      continue
    }
    lassign $line name layer_name x_min y_min x_max y_max
    if {[dict exists $seen $name]} {
      error "pin $name stands twice in $::env(LAYOUT_PIN_PLACES)"
    }
    dict set seen $name 1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin $name of $::env(LAYOUT_PIN_PLACES) is not a port of the netlist"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "pin $name: no layer $layer_name"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x_min $y_min $x_max $y_max
    $bpin setPlacementStatus PLACED
    incr moved
  }
  close $places_file
  set signal_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$moved != $signal_pins} {
    error "$moved pins placed from $::env(LAYOUT_PIN_PLACES), the netlist has $signal_pins"
  }
  puts "$moved pins at the places of $::env(LAYOUT_PIN_PLACES)"
}

# SCAN FLOPS AND CLOCK GATES
# The rebuilt flops come after the grid, so their supply pins are joined here
swap_scan_flops $block
source [file join [file dirname [info script]] clock_gates.tcl]
connect_gate_test_enables $block [inferred_clock_gates $block]
global_connect

# OUTPUT
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um (%.0f um2), utilization %.1f%%" \
  $die_width $die_height [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] \
  $core_area [expr {100.0 * $placed_area / $core_area}]]

write_db $results_dir/2_floorplan.odb
write_def $results_dir/2_floorplan.def
