# REPAIR WITH GLOBAL-ROUTE PARASITICS (POST_GLOBAL_ROUTE_TCL)
# The repair after the tree sees placement parasitics. In pass 3 global routing then read -31.7 ps of setup at
# SS and -12.7 ps of hold at FF on 8 and 17 endpoints, and the routed layout -27.2 and -12.4 ps, so the estimate
# from global routing is close. The few misses, and slow edges behind hold buffers, are repaired here, and only
# the nets that the repair changes are routed again before the detailed router starts.
set ::clock_tree_built 1
source $::env(QUAY_SDC)
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_*}]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design -verbose
repair_timing -setup -hold -setup_margin 5 -hold_margin 5 -max_buffer_percent 5 -verbose
detailed_placement
check_placement
global_route -end_incremental
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
