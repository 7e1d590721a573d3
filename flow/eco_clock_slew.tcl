# CLOCK LEAF NETS WITH SLOW EDGES AFTER ROUTING (sourced by flow/eco.tcl, with extracted parasitics loaded)
# flow/clock_slew.tcl splits slow leaf nets after the tree, judged on placement parasitics. On the strip the
# routed leaf wires came out longer than that estimate: run signoff-strip-1 found 26 register clock pins over the
# 60 ps limit at TT (up to 91.1 ps), all on four leaf nets of 12 to 15 sinks spread over 38 to 48 um, each driven
# by a BUFx24 whose own input slew was 12 ps (runs/strip-7.rst). The drive is not the cause; the wire is.
#
# Each clock net with a sink over the bound at the slow corner is cut in two halves by place, along the longer
# side of its sinks' box. Its driver, if a buffer, is copied: the copy hangs on the same net as the driver and
# drives one half, and the driver moves to the other half's centre, so both halves keep the tree's depth and no
# sink's clock gets a stage later. Every signal wire is routed again by the ECO, the new net too. A net driven by
# anything but a buffer (a clock gate) is reported and left alone, and its pins stay visible to sign-off.
# The bound is taken at the slow corner, whose slew is above the typical corner's on every clock pin read
# (signoff-strip-1), so no pin over 60 ps at TT escapes it. The base's routed clock pins reach 57.6 ps at SS
# (signoff-7), under the bound, so this step leaves the base unchanged.
set clock_slew_bound 60.0

proc eco_clock_pins {} {
    return [concat [all_registers -clock_pins] [get_pins -quiet -hierarchical */clk] \
        [get_pins -quiet -hierarchical */rclk] [get_pins -quiet -hierarchical */wclk]]
}

# slow_clock_nets BOUND: the clock nets with a sink pin whose slew is over BOUND ps, as a dict name -> net.
proc slow_clock_nets {bound} {
    set nets [dict create]
    foreach pin [eco_clock_pins] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $bound} {
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {$net ne "NULL"} {
                dict set nets [$net getName] $net
            }
        }
    }
    return $nets
}

proc eco_iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# split_clock_nets NETS: copies each net's buffer and gives each copy half of the sinks. Returns the count split.
proc split_clock_nets {nets} {
    set block [ord::get_db_block]
    set split 0
    dict for {name net} $nets {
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
            puts "eco clock slew: $name left alone (no driver or one sink)"
            continue
        }
        set driver_inst [$driver getInst]
        set master [$driver_inst getMaster]
        set input [$driver_inst findITerm A]
        if {![regexp {^BUF} [$master getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
            puts "eco clock slew: $name left alone (driven by [$master getName])"
            continue
        }
        set placed {}
        foreach sink $sinks {
            lassign [eco_iterm_center $sink] x y
            lappend placed [list $x $y $sink]
        }
        set xs [lmap entry $placed {lindex $entry 0}]
        set ys [lmap entry $placed {lindex $entry 1}]
        set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set placed [lsort -real -index [expr {$span_x >= $span_y ? 0 : 1}] $placed]
        set middle [expr {[llength $placed] / 2}]
        set halves [list [lrange $placed 0 [expr {$middle - 1}]] [lrange $placed $middle end]]
        set centres {}
        foreach half $halves {
            set sum_x 0.0
            set sum_y 0.0
            foreach entry $half {
                set sum_x [expr {$sum_x + [lindex $entry 0]}]
                set sum_y [expr {$sum_y + [lindex $entry 1]}]
            }
            lappend centres [list [expr {int($sum_x / [llength $half])}] [expr {int($sum_y / [llength $half])}]]
        }
        set copy [odb::dbInst_create $block $master "eco_clkbuf_split_$split"]
        set output [odb::dbNet_create $block "eco_clknet_split_$split"]
        $output setSigType CLOCK
        [$copy findITerm A] connect [$input getNet]
        [$copy findITerm Y] connect $output
        foreach entry [lindex $halves 1] {
            set sink [lindex $entry 2]
            $sink disconnect
            $sink connect $output
        }
        $copy setLocation {*}[lindex $centres 1]
        $copy setPlacementStatus PLACED
        $driver_inst setLocation {*}[lindex $centres 0]
        $driver_inst setPlacementStatus PLACED
        puts [format "eco clock slew: %s (%s, %d sinks) split, %s drives %d sinks" $name [$master getName] \
            [llength $sinks] [$copy getName] [llength [lindex $halves 1]]]
        incr split
    }
    return $split
}
