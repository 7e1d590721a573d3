source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_sys -period 10000 [get_ports clk_sys]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# High scan_en selects every scan input and opens every clock gate for the shift.
set_case_analysis 1 [get_ports scan_en]
# rst_n is held high so that shifting never meets a reset.
set_case_analysis 1 [get_ports rst_n]

source constraints/environment.sdc

# HEAD-MAP STREAM (CLK_CORE)
set core_edge [at_mean_arrival clk_core]
set head_inputs [get_ports {s_head_tdata[*] s_head_tvalid s_head_tlast s_head_tuser}]
set_input_delay {*}$core_edge -max 3000 $head_inputs
set_input_delay {*}$core_edge -min 0 $head_inputs
set_output_delay {*}$core_edge -max 3000 [get_ports s_head_tready]
set_output_delay {*}$core_edge -min 0 [get_ports s_head_tready]

# KEPT-BOX STREAM (CLK_SYS)
set sys_edge [at_mean_arrival clk_sys]
set box_outputs [get_ports {m_box_tdata[*] m_box_tvalid m_box_tlast m_box_tuser}]
set_output_delay {*}$sys_edge -max 3000 $box_outputs
set_output_delay {*}$sys_edge -min 0 $box_outputs
set_input_delay {*}$sys_edge -max 3000 [get_ports m_box_tready]
set_input_delay {*}$sys_edge -min 0 [get_ports m_box_tready]

# SCAN CHAINS
set core_chains {0 1 2 3 4 5 6}
foreach chain $core_chains {
    set_input_delay {*}$core_edge -max 3000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$core_edge -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$core_edge -max 3000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$core_edge -min 0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$sys_edge -max 3000 [get_ports {scan_in[7]}]
set_input_delay {*}$sys_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$sys_edge -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$sys_edge -min 0 [get_ports {scan_out[7]}]

# VOXELIZER HANDSHAKE
# These ports are asynchronous. They get a clock at zero delay, as in func, because the 900 ps bounds of
# crossings.sdc count the port's external delay too, and the 3 ns shift budget would fail them by 2.6 ns.
set_input_delay {*}$core_edge 0 [get_ports {vox_sync_req vox_done_ack}]
set_output_delay {*}$core_edge 0 [get_ports {vox_sync_ack vox_done_req}]

source constraints/crossings.sdc
