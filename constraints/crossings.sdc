# CLK_CORE TO CLK_SYS
# The output FIFO hands words and the write pointer to clk_sys. The pointer is Gray coded through two-flop
# synchronizers and a word is read only once the pointer shows it, so these paths are bounded, not timed per edge.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sys]
# Hold is meaningless between unrelated clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sys]

# CLK_SYS TO CLK_CORE
# The read pointer returns through the same kind of synchronizer.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_sys] -to [get_clocks clk_core]
# Hold is meaningless between unrelated clocks.
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks clk_core]

# VOXELIZER HANDSHAKE
set vox_inputs [get_ports {vox_sync_req vox_done_ack}]
set vox_outputs [get_ports {vox_sync_ack vox_done_req}]
# Both requests arrive from the voxelizer's own clock into two-flop synchronizers. The bound keeps the first
# stage close to its pin.
set_max_delay 900 -ignore_clock_latency -from $vox_inputs
# An asynchronous input has no hold relation to clk_core.
set_false_path -hold -from $vox_inputs
# Both outputs are sampled by the voxelizer through its own synchronizers, so only their wire is bounded.
set_max_delay 900 -ignore_clock_latency -to $vox_outputs
# The receiver is asynchronous, so no hold relation exists at these outputs.
set_false_path -hold -to $vox_outputs
