set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)

read_db $::env(VIEW_ODB)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}

# PARASITICS
# The platform's RC file gives the via resistances that extraction reads. ASAP7 has one rule set, so every
# corner gets the same extraction and the corners differ in their cells only.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/quay_nms_$corner.spef
read_spef $out/quay_nms_$corner.spef

# CONSTRAINTS
set ::clock_tree_built 1
source scripts/views/model_func.sdc
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name quay_nms_$corner -cell_name quay_nms $out/quay_nms_$corner.lib

# CLOCK ARRIVAL AND BOUNDARY PATHS
foreach clock {clk_core clk_sys} {
    puts [format "mean arrival %s %s %.1f ps" $corner $clock [mean_clock_arrival $clock]]
}
report_checks -path_delay max -from [get_ports {s_head_tdata[0]}] -format end
report_checks -path_delay min -from [get_ports {s_head_tdata[0]}] -format end
report_checks -path_delay max -to [get_ports {m_box_tdata[0]}] -format end
report_checks -path_delay min -to [get_ports {m_box_tdata[0]}] -format end
puts "timing_views: $corner complete"
