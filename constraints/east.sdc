# DRIVE AND LOAD
set east_inputs [get_ports -filter "direction == input" {axs_* axm_* db_* pf_*}]
set east_outputs [get_ports -filter "direction == output" {axs_* axm_* db_* pf_*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $east_inputs [get_ports {fclk frst_n}]]
set_load 10 $east_outputs

# AXI AND DOORBELL PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $east_clock]
set_input_delay {*}$outside -max $east_budget $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max $east_budget $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# FABRIC RESET
# frst_n is asserted with no relation to fclk and enters through reset
# synchronizers, so only its wire delay is bounded and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_ports frst_n]
set_false_path -hold -from [get_ports frst_n]
