# CLOCK NETS WITH SLOW EDGES (POST_CTS_TCL, after the SDC and placement parasitics)
# The tree builder gives a small gated net's last buffer up to 19 registers spread over tens of microns, and
# their clock pins then see up to 150 ps of slew, where 60 ps is the limit at the typical corner. Each clock
# net whose worst sink slew at the slow corner exceeds the bound is split in two halves by place, each behind a
# new buffer at its centre fed from the net. The net's sinks then arrive one buffer later, which the balancing
# and repair that follow see. The split runs once: in this session the timer kept the old slews of the split
# nets' sinks, so a second search split the same sinks again (10, 19, 38 and 73 nets in four searches of pass 3).
set block [ord::get_db_block]
set split_bound 55.0
set split_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set split 0
set slow_nets {}
foreach pin [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical */clk] \
        [get_pins -quiet -hierarchical */rclk] [get_pins -quiet -hierarchical */wclk]] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $split_bound} {
        set db_pin [sta::sta_to_db_pin $pin]
        set net [$db_pin getNet]
        if {$net ne "NULL"} {
            dict set slow_nets [$net getName] $net
        }
    }
}

dict for {name net} $slow_nets {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {$driver eq "" || [llength $sinks] < 2} {
        continue
    }
    # Cut along the longer side of the sinks' box at the median, and give each half a buffer at its centre,
    # so both halves keep the same depth.
    set placed {}
    foreach sink $sinks {
        lassign [iterm_center $sink] x y
        lappend placed [list $x $y $sink]
    }
    set xs [lmap entry $placed {lindex $entry 0}]
    set ys [lmap entry $placed {lindex $entry 1}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set placed [lsort -real -index [expr {$span_x >= $span_y ? 0 : 1}] $placed]
    set middle [expr {[llength $placed] / 2}]
    foreach half [list [lrange $placed 0 [expr {$middle - 1}]] [lrange $placed $middle end]] {
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $half {
            set sum_x [expr {$sum_x + [lindex $entry 0]}]
            set sum_y [expr {$sum_y + [lindex $entry 1]}]
        }
        set buffer [odb::dbInst_create $block $split_master "clkbuf_split_${split}"]
        $buffer setLocation [expr {int($sum_x / [llength $half])}] [expr {int($sum_y / [llength $half])}]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block "clknet_split_${split}"]
        $output setSigType CLOCK
        foreach entry $half {
            set sink [lindex $entry 2]
            $sink disconnect
            $sink connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        incr split
    }
}
puts "clock nets over the bound: [dict size $slow_nets]"
global_connect
detailed_placement
estimate_parasitics -placement
puts "clock nets split for slew: $split"
