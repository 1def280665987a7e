source [file join [file dirname [info script]] settings.tcl]

# Setup and hold of the registers that the ECO changes and of the neighbours
# of the new registers, which exist on both layouts, then of every path
# through the new nets on the ECO layout.
set mode $::env(LAYOUT_MODE)
set corner $::env(LAYOUT_CORNER)
set patch_file $::env(LAYOUT_ECO_PATCH)
set report_file $::env(LAYOUT_ECO_REPORT)

if {$corner eq "fast"} {
  read_fast_libraries
} else {
  read_libraries
}
read_db $results_dir/final.odb
set ::clock_tree_built 1
read_sdc $constraints_dir/$mode.sdc
set_wire_values
read_spef $results_dir/final_${mode}_$corner.spef

# ENDPOINTS
set names {}
set handle [open $patch_file]
while {[gets $handle line] >= 0} {
  set words [split [string trim $line]]
  switch -- [lindex $words 0] {
    register { lappend names [lindex $words 3] }
    load { lappend names [lindex $words 1] }
  }
}
close $handle
set pins {}
foreach name [lsort -unique $names] {
  lappend pins [get_pins "$name/D"]
}

set report [open $report_file w]
puts $report "Mode $mode, $corner corner, [llength $pins] endpoints changed or beside a new register, layout $results_dir"
close $report
report_checks -to $pins -path_delay max -group_path_count 60 -format end -digits 1 >> $report_file
report_checks -to $pins -path_delay min -group_path_count 60 -format end -digits 1 >> $report_file

# NEW NETS
set new_nets [get_nets -quiet eco2_*]
if {[llength $new_nets] > 0} {
  set report [open $report_file a]
  puts $report "Through the [llength $new_nets] new nets"
  close $report
  report_checks -through $new_nets -path_delay max -format end -group_path_count 40 -digits 1 >> $report_file
  report_checks -through $new_nets -path_delay min -format end -group_path_count 40 -digits 1 >> $report_file
  report_checks -through $new_nets -path_delay min -fields {slew cap} -digits 1 >> $report_file
}
