# write_timing_model counts an input's driving cell into every arc of that input, so the func constraints are
# read with set_driving_cell made a no-op.
rename set_driving_cell block_set_driving_cell
proc set_driving_cell {args} {}
source constraints/func.sdc
rename set_driving_cell {}
rename block_set_driving_cell set_driving_cell

# The top adds its own uncertainty to every check against the model.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
