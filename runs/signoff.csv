name,figure,value
quay_nms-base,bench_decide_cycles,30039
quay_nms-base,bench_input_stall_cycles,0
quay_nms-base,cell_area_um2,9321.61
quay_nms-base,core_area_um2,39489.6
quay_nms-base,die_area_um2,40352.8
quay_nms-base,excepted_endpoints,524
quay_nms-base,exceptions,13
quay_nms-base,hold_slack_ns,0.00832
quay_nms-base,max_delays_ns,0.9
quay_nms-base,period_ns,0.909
quay_nms-base,power_mw,145.116
quay_nms-base,setup_slack_ns,0.006732
quay_nms-base,synth_cells,54178
quay_nms-base,timed_endpoints,44556
quay_nms-base,wire_length_um,429602
quay_nms-strip,bench_decide_cycles,30039
quay_nms-strip,bench_input_stall_cycles,0
quay_nms-strip,cell_area_um2,9186.86
quay_nms-strip,core_area_um2,39489.6
quay_nms-strip,die_area_um2,40352.8
quay_nms-strip,excepted_endpoints,524
quay_nms-strip,exceptions,13
quay_nms-strip,hold_slack_ns,0.005071
quay_nms-strip,max_delays_ns,0.9
quay_nms-strip,period_ns,0.909
quay_nms-strip,power_mw,144.949
quay_nms-strip,setup_slack_ns,0.003379
quay_nms-strip,synth_cells,54178
quay_nms-strip,timed_endpoints,44556
quay_nms-strip,wire_length_um,446619
