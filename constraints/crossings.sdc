# HOST AND FABRIC CLOCKS
# hclk and fclk are asynchronous. Every path between them ends in a Gray-pointer
# or level synchronizer, or is FIFO storage read behind a synchronized pointer,
# so its delay is bounded to the shorter period and hold is not checked.
set crossing_bound [expr {min($hclk_period, 1250)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks fclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks hclk]

# RATE CLOCKS
# The clock mux passes each side's gate enable to the other through a two-flop
# synchronizer, because pclk5 and pclk4 keep no fixed phase. Those paths are
# bounded to the pclk5 period and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk5] -to [get_clocks pclk4]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk4] -to [get_clocks pclk5]
set_false_path -hold -from [get_clocks pclk5] -to [get_clocks pclk4]
set_false_path -hold -from [get_clocks pclk4] -to [get_clocks pclk5]
