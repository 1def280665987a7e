# PORT CLOCKS
create_clock -name pclk5 -period 1000 [get_ports pclk5]
create_clock -name pclk4 -period 2000 [get_ports pclk4]
create_clock -name fclk -period 1250 [get_ports fclk]
if {$mode eq "shift"} {
  create_clock -name tclk -period 10000 [get_ports tclk]
}

# HOST CLOCK
# hclk is defined on the clock mux output, with the port clock that the mode lets through as its source.
set hclk_root [get_pins -of_objects [get_cells -hierarchical *u_or_hclk] -filter "direction == output"]
create_generated_clock -name hclk -source [get_ports $hclk_source] -divide_by 1 $hclk_root
set hclk_period [get_property [get_clocks $hclk_source] period]

# UNCERTAINTY
if {$mode eq "shift"} {
  set_clock_uncertainty -setup 300 [all_clocks]
} else {
  set_clock_uncertainty -setup 30 [get_clocks pclk5]
  set_clock_uncertainty -setup 60 [get_clocks pclk4]
  set_clock_uncertainty -setup 37.5 [get_clocks fclk]
  set_clock_uncertainty -setup [expr {0.03 * $hclk_period}] [get_clocks hclk]
}
set_clock_uncertainty -hold 10 [all_clocks]

# PULSE WIDTH
# A rate switch must never leave a high or low phase under 450 ps on hclk.
set_min_pulse_width 450 [get_clocks hclk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views have one corner only, so they take twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram7_256x32}]

# After the clock tree the latencies are measured.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
