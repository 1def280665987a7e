# MODE
set mode gen4
set hclk_source pclk4
set east_clock fclk
set east_budget 625
set west_load 5
set test_share 0.2
set constraints [file dirname [info script]]

# DESELECTED CLOCK PATHS
# Only the pclk5 gate and the test clock are held off. The pclk4 gate's enable
# stays free, because the timer passes no rising edge through an ICG whose
# enable is held at 1, and the registers behind it would go untimed.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical *u_icg_pclk5] -filter "name == ENA"]

# CLOCKS AND INTERFACES
source $constraints/clocks.sdc
source $constraints/west.sdc
source $constraints/east.sdc
source $constraints/test.sdc
source $constraints/crossings.sdc
