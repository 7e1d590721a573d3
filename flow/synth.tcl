yosys -import

set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# LIBRARIES
set liberty_args {}
set logic_liberty_args {}
foreach library $::env(LIB_FILES) {
    lappend liberty_args -liberty $library
}
# Logic is mapped to LVT alone. SLVT is left to timing repair, which keeps it under the 35% share, and RVT is
# loaded only for the clock gate cell.
foreach library $::env(LIB_FILES) {
    if {[string match *_LVT_* [file tail $library]] || [string match *fakeram* $library]} {
        lappend logic_liberty_args -liberty $library
    }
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

# CLOCK GATES
# Each group of flops that shares an enable and has no reset gets an ICG. Flops with a synchronous reset are
# left alone, so every register that must reach its reset value sees every clock edge. The test enable of
# each new gate is joined to scan_en, as in the RTL's own clock_gate wrapper.
# The port registers of both streams stay on the free-running clock (DR-8), so their skew to the port is the
# tree's own and not a gate's.
select -set port_flops w:u_head_input.port_* w:u_box_output.out_* %u %ci1 c:u_head_input.port_* %u c:u_box_output.out_* %u t:\$_*DFF* %i
select -assert-min 200 @port_flops
# clockgate gates nothing on a partial selection, so the port registers lose their enables to a feedback
# multiplexer first, which leaves clockgate nothing to take there.
dffunmap -ce-only @port_flops
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -min_net_size 4
tee -q -o $results/clock_gates.txt select -list t:ICGx1_ASAP7_75t_R
set gate_file [open $results/clock_gates.txt r]
set gates [split [string trim [read $gate_file]] "\n"]
close $gate_file
set joined 0
yosys cd $top
foreach gate $gates {
    set name [string range $gate [string length "$top/"] end]
    if {[string match *.u_cell $name]} {
        continue
    }
    connect -port $name SE scan_en
    incr joined
}
yosys cd ..
if {$joined == 0} {
    error "clockgate made no clock gates"
}
puts "clock gates: [llength $gates], test enables joined: $joined"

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
    {*}$logic_liberty_args {*}$dont_use_args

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
