# REPAIR WITH GLOBAL-ROUTE PARASITICS (POST_GLOBAL_ROUTE_TCL)
# The repair after the tree sees placement parasitics. In pass 3 global routing then read -31.7 ps of setup at
# SS and -12.7 ps of hold at FF on 8 and 17 endpoints, and the routed layout -27.2 and -12.4 ps, so the estimate
# from global routing is close. The few misses, and slow edges behind hold buffers, are repaired here, and only
# the nets that the repair changes are routed again before the detailed router starts.
# The margin is GRT_REPAIR_MARGIN (ps, flow/config.mk). Pass 4 of the base was repaired here at 5 ps and lost
# 11.2 ps of setup (+5.1 to -6.1 ps, SS) and 12.2 ps of hold (+5.05 to -7.2 ps, FF) to detailed routing and
# extraction; its last misses go to the ECO stage. Run strip-3 took that loss as the margin (15 ps) on the strip:
# hold repair then met 494 endpoints (57 at 5 ps), and global routing read -80.9 ps of setup on the sorter's
# macro write data, behind a new hold buffer and a stretched wire (runs/strip-3.rst). Both outlines keep 5 ps
# here and close by ECO.
set grt_margin [expr {[info exists ::env(GRT_REPAIR_MARGIN)] ? $::env(GRT_REPAIR_MARGIN) : 5}]
set ::clock_tree_built 1
source $::env(QUAY_SDC)
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_*}]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design -verbose
repair_timing -setup -hold -setup_margin $grt_margin -hold_margin $grt_margin -max_buffer_percent 5 -verbose
detailed_placement
check_placement
global_route -end_incremental -allow_congestion

# Routing only the repaired nets can leave overflow that the first route had removed: run cts-9 met timing here
# and stopped with GRT-0116. Every net is routed again with the stage's congestion iterations, which takes under
# a minute, and the stage still stops if overflow remains.
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair.rpt \
    -congestion_report_iter_step 5 -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
