source [file join [file dirname [info script]] settings.tcl]

set views_dir $results_dir/views
file mkdir $views_dir

# LAYOUT
read_physical
read_def $results_dir/final.def

# VIA RESISTANCE
# Neither the tech LEF nor the extraction rules give the cuts a resistance,
# so every via would count as 0 ohms. Each cut takes the platform's figure
# from setRC.tcl in ohms, and V9, which has none there, takes V8's.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
# The rules have one process corner, so the slow and fast SPEF are the same.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

set spef_file $views_dir/${design_name}_slow.spef
write_spef $spef_file
if {![file exists $spef_file] || [file size $spef_file] == 0} {
  error "extraction wrote no SPEF"
}
file copy -force $spef_file $views_dir/${design_name}_fast.spef
puts "SPEF: [file size $spef_file] bytes"
