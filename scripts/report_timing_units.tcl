set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# SLOW CORNER
foreach library [lsort [glob $library_dir/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_*.lib*]] {
    read_liberty $library
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
    read_liberty $library_dir/$macro.lib
}
read_db $::env(PLACED_ODB)
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# SUMMARY
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# WORST PATHS BY UNIT
# A pin's unit is the first level of its instance name (u_suppressor, gen_clip[0]). A register at the top
# counts as top, and a port as port.
proc unit_of {pin} {
    set name [string map {\\ {}} $pin]
    if {[string first / $name] < 0} {
        return port
    }
    if {[regexp {^([^./]+(\[[0-9]+\])?)\.} $name -> unit]} {
        return $unit
    }
    return top
}
set worst {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [lindex [[$path_end path] pins] 0]]
    set end [get_full_name [$path_end pin]]
    lappend worst [list [expr {[$path_end slack] * 1e12}] $start $end]
}
set worst [lrange [lsort -real -index 0 $worst] 0 19]
puts [format "%8s  %-16s  %-16s  %s" slack_ps start_unit end_unit endpoint]
set pairs {}
foreach path $worst {
    lassign $path slack start end
    puts [format "%8.1f  %-16s  %-16s  %s" $slack [unit_of $start] [unit_of $end] $end]
    dict incr pairs "[unit_of $start] -> [unit_of $end]"
}
puts "worst 20 paths by unit pair:"
dict for {pair count} $pairs {
    puts "  $count  $pair"
}

# VT MIX
set counts {L 0 R 0 SL 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr counts $flavour
        incr total
    }
}
dict for {flavour count} $counts {
    puts [format "%-3s %7d cells  %5.1f%%" ${flavour}VT $count [expr {100.0 * $count / $total}]]
}
