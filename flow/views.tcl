source [file join [file dirname [info script]] settings.tcl]

# Hand-off views of the routed block in gen5. Each corner's timing model is
# written in a session of its own, because with both corners loaded the
# fast model takes the slow clock-to-output. The slow session also writes
# the corner-free views.
set corner $::env(LAYOUT_CORNER)
set mode gen5
set views_dir $results_dir/views
set spef_file $views_dir/$design_name.spef
file mkdir $views_dir

proc check_view {file} {
  if {![file exists $file] || [file size $file] == 0} {
    error "view $file is missing or empty"
  }
  puts "View [file tail $file]: [file size $file] bytes"
}

# CONSTRAINTS FOR THE MODELS
# The models are timed from a copy of the constraints without
# set_driving_cell, so that no port's driving cell, the clock ports' above
# all, enters the arcs. The mode file sources its neighbours from its own
# folder, so the whole set is copied.
set model_constraints $views_dir/model_constraints_$corner
file mkdir $model_constraints
set dropped 0
foreach sdc [glob $constraints_dir/*.sdc] {
  set input [open $sdc]
  set output [open $model_constraints/[file tail $sdc] w]
  foreach line [split [read -nonewline $input] \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      incr dropped
      continue
    }
    puts $output $line
  }
  close $input
  close $output
}
if {$dropped == 0} {
  error "no set_driving_cell found in $constraints_dir"
}
puts "Model constraints: $dropped set_driving_cell lines left out"

# DATABASE
if {$corner eq "fast"} {
  read_fast_libraries
} else {
  read_libraries
}
read_db $results_dir/final.odb
set ::clock_tree_built 1
read_sdc $model_constraints/$mode.sdc
set_wire_values

# PARASITICS
# The extraction rules have one process corner, so the fast session reads
# the slow session's SPEF.
if {$corner eq "slow"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
  check_view $spef_file
}
read_spef $spef_file

# TIMING MODEL
set model_file $views_dir/${design_name}_${mode}_$corner.lib
write_timing_model -library_name ${design_name}_${mode}_$corner $model_file
check_view $model_file

# ABSTRACT, NETLIST, LAYOUT AND MODE CONSTRAINTS
if {$corner eq "slow"} {
  set lef_file $views_dir/$design_name.lef
  write_abstract_lef $lef_file
  check_view $lef_file

  set spacer_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      lappend spacer_masters [$master getName]
    }
  }
  set spacer_masters [lsort -unique $spacer_masters]
  puts "Left out of the netlist: $spacer_masters"
  set verilog_file $views_dir/$design_name.v
  write_verilog -remove_cells $spacer_masters $verilog_file
  check_view $verilog_file

  set gds_file $views_dir/$design_name.gds
  file copy -force $results_dir/final.gds $gds_file
  check_view $gds_file

  set sdc_dir $views_dir/constraints
  file mkdir $sdc_dir
  foreach sdc [glob $constraints_dir/*.sdc] {
    file copy -force $sdc $sdc_dir
  }
  foreach mode_name {gen5 gen4 shift} {
    check_view $sdc_dir/$mode_name.sdc
  }
}
