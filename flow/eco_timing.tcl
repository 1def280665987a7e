source [file join [file dirname [info script]] settings.tcl]

# Setup and hold of the registers that the metal fix changes, on the layout
# in results_dir with the extraction of its final timing report. The same
# endpoints are read on the base and on the fix layout.
set mode $::env(LAYOUT_MODE)
set corner $::env(LAYOUT_CORNER)
set endpoints_file $::env(LAYOUT_ECO_ENDPOINTS)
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

set pins {}
set handle [open $endpoints_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*next (\S+) } $line -> instance]} {
    lappend pins [get_pins "$instance/D"]
  }
}
close $handle

set report [open $report_file w]
puts $report "Mode $mode, $corner corner, [llength $pins] endpoints of the metal fix, layout $results_dir"
close $report
report_checks -to $pins -path_delay max -group_path_count 40 -format end -digits 1 >> $report_file
report_checks -to $pins -path_delay min -group_path_count 40 -format end -digits 1 >> $report_file
report_checks -to $pins -path_delay min -group_path_count 1 -fields {slew cap} -digits 1 >> $report_file

# Paths through the nets that the fix made, on the fix layout
set new_nets [get_nets -quiet eco*_spare_*]
if {[llength $new_nets] > 0} {
  set report [open $report_file a]
  puts $report "Through the [llength $new_nets] new nets"
  close $report
  report_checks -through $new_nets -path_delay max -format end -group_path_count 10 -digits 1 >> $report_file
  report_checks -through $new_nets -path_delay min -format end -group_path_count 10 -digits 1 >> $report_file
  report_checks -through $new_nets -path_delay min -fields {slew cap} -digits 1 >> $report_file
}
