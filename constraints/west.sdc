# DRIVE AND LOAD
set west_inputs [get_ports -filter "direction == input" tl_*]
set west_outputs [get_ports -filter "direction == output" tl_*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $west_inputs [get_ports {pclk5 pclk4 rate_gen5 hrst_n}]]
set_load $west_load $west_outputs

# REQUEST AND COMPLETION STREAMS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival hclk]
set west_budget [expr {0.4 * $hclk_period}]
set_input_delay {*}$outside -max $west_budget $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max $west_budget $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# RATE SELECT AND HOST RESET
# rate_gen5 and hrst_n change with no relation to any clock and enter through
# synchronizers, so only their wire delay is bounded and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rate_gen5 hrst_n}]
set_false_path -hold -from [get_ports {rate_gen5 hrst_n}]
