# DRIVE AND LOAD
set test_inputs [get_ports {scan_in* scan_en test_mode}]
set test_outputs [get_ports scan_out*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $test_inputs [get_ports {tclk por_n}]]
set_load 10 $test_outputs

# SCAN AND TEST PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival hclk]
set test_budget [expr {$test_share * $hclk_period}]
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test_budget $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# POWER-ON RESET
# por_n is asserted with no relation to any clock and enters through reset
# synchronizers and the clock mux flops, so only its wire delay is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_ports por_n]
set_false_path -hold -from [get_ports por_n]
