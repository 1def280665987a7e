proc inside_macro {x y macros margin} {
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return $box
    }
  }
  return ""
}

# A grid point on a macro moves to the nearest free point beside it.
proc spare_site {x y macros margin core} {
  lassign $core core_x0 core_y0 core_x1 core_y1
  set box [inside_macro $x $y $macros $margin]
  if {$box eq ""} {
    return [list $x $y]
  }
  lassign $box x0 y0 x1 y1
  set best ""
  foreach candidate [list \
      [list [expr {$x0 - 2 * $margin}] $y] [list [expr {$x1 + 2 * $margin}] $y] \
      [list $x [expr {$y0 - 2 * $margin}]] [list $x [expr {$y1 + 2 * $margin}]]] {
    lassign $candidate cx cy
    if {$cx < $core_x0 || $cx > $core_x1 || $cy < $core_y0 || $cy > $core_y1} {
      continue
    }
    if {[inside_macro $cx $cy $macros $margin] ne ""} {
      continue
    }
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free row area near the spare point $x $y"
  }
  return $best
}

proc place_spare_cells {block} {
  set db [ord::get_db]
  set units [$block getDbUnitsPerMicron]
  set core_box [$block getCoreArea]
  set core [list [expr {[$core_box xMin] / double($units)}] [expr {[$core_box yMin] / double($units)}] \
    [expr {[$core_box xMax] / double($units)}] [expr {[$core_box yMax] / double($units)}]]
  lassign $core core_x0 core_y0 core_x1 core_y1

  # MACRO OUTLINES
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
        [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
    }
  }

  # CLUSTER CONTENTS
  set gates {}
  foreach {master_name count} $::spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cell $master_name is not in the library"
    }
    regsub {_ASAP7_75t_.*$} $master_name {} kind
    for {set n 0} {$n < $count} {incr n} {
      lappend gates $master [string tolower $kind]_$n
    }
  }
  set tie_master [$db findMaster $::spare_tie_cell]

  set pitch_x [expr {($core_x1 - $core_x0) / $::spare_columns}]
  set pitch_y [expr {($core_y1 - $core_y0) / $::spare_rows}]
  set cluster_width 6
  set step_x 1.08
  set created 0
  for {set column 0} {$column < $::spare_columns} {incr column} {
    for {set row 0} {$row < $::spare_rows} {incr row} {
      set prefix [format "spare_%02d_%02d" $column $row]
      set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
      set y [expr {$core_y0 + ($row + 0.5) * $pitch_y}]
      lassign [spare_site $x $y $macros $::macro_halo $core] x y

      # TIE CELLS
      set tie_nets {}
      set held {}
      for {set n 0} {$n < $::spare_ties} {incr n} {
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$n]
        set net [odb::dbNet_create $block ${prefix}_tie_${n}_lo]
        [$tie findITerm L] connect $net
        $tie setLocation [expr {round(($x + ($n - 1) * $step_x) * $units)}] \
          [expr {round(($y - $::row_height) * $units)}]
        $tie setPlacementStatus PLACED
        lappend tie_nets $net
        lappend held $tie
        incr created
      }

      # GATES
      set index 0
      set input 0
      foreach {master name} $gates {
        set inst [odb::dbInst_create $block $master ${prefix}_$name]
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            [$inst findITerm [$mterm getName]] connect [lindex $tie_nets [expr {$input % $::spare_ties}]]
            incr input
          }
        }
        set offset_x [expr {($index % $cluster_width - $cluster_width / 2) * $step_x}]
        set offset_y [expr {($index / $cluster_width) * $::row_height}]
        $inst setLocation [expr {round(($x + $offset_x) * $units)}] [expr {round(($y + $offset_y) * $units)}]
        $inst setPlacementStatus PLACED
        lappend held $inst
        incr index
        incr created
      }

      # Held once connected, since a held net takes no new pins
      foreach object [concat $held $tie_nets] {
        $object setDoNotTouch 1
      }
    }
  }
  puts [format "spare cells: %d in %d clusters, %.2f x %.2f um apart" $created \
    [expr {$::spare_columns * $::spare_rows}] $pitch_x $pitch_y]
}
