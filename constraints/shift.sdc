# MODE
set mode shift
set hclk_source tclk
set east_clock tclk
set east_budget 4000
set west_load 10
set test_share 0.4
set constraints [file dirname [info script]]

# SCAN SHIFT
# Shift holds test_mode and scan_en high, so every register shifts on tclk.
# The rate and fabric gates are held off as the clock mux holds them in test.
set_case_analysis 1 [get_ports {test_mode scan_en}]
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical {*u_icg_pclk5 *u_icg_pclk4 *u_icg_fclk}] -filter "name == ENA"]

# CLOCKS AND INTERFACES
source $constraints/clocks.sdc
source $constraints/west.sdc
source $constraints/east.sdc
source $constraints/test.sdc
source $constraints/crossings.sdc
