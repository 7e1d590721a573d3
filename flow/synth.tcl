yosys -import

set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# LIBRARIES
set liberty_args {}
foreach library $::env(LIB_FILES) {
    lappend liberty_args -liberty $library
}
set dont_use_args {}
foreach pattern $::env(DONT_USE_CELLS) {
    lappend dont_use_args -dont_use $pattern
}
read_liberty -overwrite -setattr liberty_cell -lib {*}$::env(LIB_FILES)

# ELABORATION
read_rtlil $results/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $top

# GENERIC SYNTHESIS
# Booth multipliers and the Kogge-Stone carry map keep each 16x16 product inside one 909 ps stage.
synth -top $top -flatten -booth -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
renames -wire
opt -purge

# FLIP-FLOPS
# Flops come only from the LVT library. DFFHQx4 is on the dont-use list, so every flop is a DFFHQN with a
# direct SDFH twin for the scan swap after floorplan.
set flop_library [lsearch -inline -glob $::env(LIB_FILES) *SEQ_LVT_SS*]
dfflibmap -liberty $flop_library {*}$dont_use_args
opt

# LOGIC MAPPING
setundef -zero
set constraints_file $::env(OBJECTS_DIR)/abc.constr
set constraints [open $constraints_file w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
abc -script $::env(SCRIPTS_DIR)/abc_speed.script -D $::env(ABC_CLOCK_PERIOD_IN_PS) -constr $constraints_file \
    {*}$liberty_args {*}$dont_use_args

# CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS AND NETLIST
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $results/1_2_yosys.v
