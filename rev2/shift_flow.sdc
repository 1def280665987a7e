# MODE
set mode shift
set hclk_source tclk
set east_clock tclk
set east_budget 4000
set west_load 10
set test_share 0.4
set constraints [file dirname [info script]]

# SCAN SHIFT
# Shift holds test_mode high and every scan flop's scan enable high, so every
# register shifts on tclk. The layout tool's timer passes no clock edge
# through a clock gate whose test enable is held high, so scan_en stays free
# at the port and at the gates, and every gated register stays timed in the
# flow's shift sessions. The rate and fabric gates are held off as the clock
# mux holds them in test.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical {*u_icg_pclk5 *u_icg_pclk4 *u_icg_fclk}] -filter "name == ENA"]

# CLOCKS AND INTERFACES
source $constraints/clocks.sdc
source $constraints/west.sdc
source $constraints/east.sdc
source $constraints/test.sdc
source $constraints/crossings.sdc
