# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 2.0 [all_outputs]
set_load 4.0 [get_ports {m_box_tdata[*] m_box_tvalid m_box_tlast m_box_tuser}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram views are typical only, so their delay arcs carry 10% in total. A derate on a library cell replaces
# the global one, so this is in place of the 5%, and the macros' setup and hold checks carry no derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]
