source [file join [file dirname [info script]] settings.tcl]

set stage $::env(LAYOUT_STAGE)
set mode $::env(LAYOUT_MODE)
set report_file $results_dir/${stage}_${mode}_check.rpt

read_libraries
read_db $results_dir/$stage.odb
set ::clock_tree_built [expr {![string match {[23]_*} $stage]}]
read_sdc $constraints_dir/$mode.sdc

# CONSTRAINTS
# Input and output delays are left out: the resets, rate_gen5 and the
# scan clock are bounded by set_max_delay or stopped by case analysis.
check_setup -verbose -no_clock -multiple_clock -unconstrained_endpoints -loops -generated_clocks > $report_file
set failures [string trim [exec cat $report_file]]

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    append failures "\nmacro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    append failures "\nmacro [$inst getName] lies outside the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      append failures "\nmacros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$term getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  append failures "\n$open_supplies supply pins are on no net"
}

set report [open $report_file w]
puts $report "Constraint and layout check of $stage in $mode: [llength $macros] macros"
puts $report [string trim $failures]
close $report
puts [exec cat $report_file]
if {[string trim $failures] ne ""} {
  error "constraint and layout check of $stage in $mode failed"
}
