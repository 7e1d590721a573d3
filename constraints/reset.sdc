# RESET
# rst_n gets a nominal delay of 0 on both clocks only so that it has one. The bound below replaces the
# clocked check.
set_input_delay 0 -clock clk_core [get_ports rst_n]
set_input_delay 0 -clock clk_sys -add_delay [get_ports rst_n]
# rst_n is asynchronous to both clocks and enters a reset synchronizer in each domain. The bound keeps the
# route to both first stages short.
set_max_delay 900 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizers absorb any arrival time, so rst_n has no hold relation.
set_false_path -hold -from [get_ports rst_n]
