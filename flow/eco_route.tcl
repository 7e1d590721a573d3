# ROUTED ECO, SECOND PASS (make -f flow/flow.mk eco-route), after flow/eco.tcl on 6_1_fill.odb
# flow/eco.tcl repairs on wire-load estimates (its repair_design warns EST-0027) and then routes every signal
# net again. On the strip that left two kinds of miss that only the routed database shows (run signoff-strip-2,
# runs/release-1.rst):
# - all 40 slew pins over 320 ps sit on one net, net35774: 113 sinks on one BUFx24 (wire35795), up to 360.1 ps
#   at FF with extracted parasitics. The wire-load estimate saw none of it.
# - 19 router markers: net _07267_ runs on the M2 track that lies on the notch's south wall, whose vias reach
#   14 nm into the M3 routing obstruction above it (2), and 8 nets put M4-M5 vias on the first M5 track east of
#   the list macros, 17 nm from their M4 obstruction (17).
# This pass works on the routed database as it is. Nets with a slew miss at either corner are split by copying
# their buffer, as flow/eco_clock_slew.tcl does for clock nets, and setup and hold misses left by flow/eco.tcl's
# full reroute are repaired on the extracted parasitics. The wall's M2 track gets an obstruction of its
# own, so that no route lies on it, and a narrow slot between two macros that holds a marker is closed below the
# macros' top obstructed layer. Only the nets that change, that carry a router marker or that run in a closed
# slot lose their wires and get new guides. Every other net starts from its own wires, which the detailed
# router's first pass leaves alone (its incremental mode skips nets that are routed), but its later passes may rip
# up and route again any net near a marker: on the strip the routing of 503 nets changed, 491 of them outside the
# 14 that the pass routed again (run strip-8). The stage leaves a clean database as it is. Its extraction runs in
# a session of its own (flow/eco_route_extract.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(QUAY_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_*}]
# The flow bars every scan flop (SDF*), and every flop became an SDFHx1 in the scan swap (flow/scan_swap.tcl). The
# stages that apply the list (placement, tree, global route) therefore never size one; the placement's timing
# repair applies no dont-use list and sizes some (139 SDFHx2 and SDFHx4 in run signoff-12's base). On the routed
# netlist every flop is already a scan flop, so the ECO may size them within SDFH, the only way to shorten a
# launching flop's clock-to-output: the sorter's
# queue_read_pointer[1] (SDFHx1) drives 18.4 fF of its read multiplexer's buffer tree at a 181 ps slew, 139.5 ps
# at SS after global route (run signoff-12), and leads the paths that missed most after routing (run signoff-11).
unset_dont_use [get_lib_cells {SDFH*}]

proc extract_both_corners {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# ROUTER MARKERS
# The newest router report of this variant names the nets in each marker ("net:NAME" among its sources). The
# names are taken as written there: a bus bit's brackets carry backslashes, as in the database's own names.
proc router_report {} {
    set newest ""
    foreach name {5_route_drc.rpt eco_route_drc.rpt eco_reroute_drc.rpt} {
        set path $::env(REPORTS_DIR)/$name
        if {[file exists $path] && ($newest eq "" || [file mtime $path] >= [file mtime $newest])} {
            set newest $path
        }
    }
    if {$newest eq ""} {
        error "eco-route: no router report in $::env(REPORTS_DIR)"
    }
    return $newest
}
proc marker_nets {report} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set nets [dict create]
    set boxes {}
    set markers 0
    foreach line [split $text \n] {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
        if {[string match "*srcs:*" $line]} {
            foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
                if {$name ni {VDD VSS}} {
                    dict incr nets $name
                }
            }
        }
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [list $x0 $y0 $x1 $y1]
        }
    }
    if {[llength $boxes] != $markers} {
        error "eco-route: $report has $markers markers but [llength $boxes] boxes"
    }
    return [list $markers $nets $boxes]
}
set report [router_report]
lassign [marker_nets $report] markers marked marker_boxes
puts "router report [file tail $report]: $markers markers on nets [dict keys $marked]"

# The SPEF of this database comes from a session of its own (flow/eco_route_extract.tcl).
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_route_before.spef
}
puts "before the routed ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

# SLEW MISSES BY NET
# report_check_types lists the violating pins of both corners; each pin is taken back to its net.
# The pins that report_check_types lists over the slew or capacitance limit at either corner, taken back to their
# nets. The nets are keyed by their database names, which keep the backslashes of bus bits that STA's names drop.
proc slow_signal_nets {} {
    set file [file join $::env(RESULTS_DIR) eco_route_slew.rpt]
    report_check_types -max_slew -max_capacitance -violators > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    set nets [dict create]
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
            set pin [get_pins -quiet $pin_name]
            if {$pin eq ""} {
                set pin [get_ports -quiet $pin_name]
            }
            if {$pin eq ""} {
                error "eco-route: slew report names $pin_name, which is neither a pin nor a port"
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                set db_net [sta::sta_to_db_net $net]
                if {$db_net eq "NULL"} {
                    error "eco-route: net [get_full_name $net] of $pin_name is not in the database"
                }
                dict incr nets [$db_net getName]
            }
        }
    }
    return $nets
}
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
set slow_nets [slow_signal_nets]
puts "slew misses $slew_misses, capacitance misses $cap_misses, on nets $slow_nets"
# PORT REGISTERS' CLOCKS
# Sign-off wants each register on a port path clocked within 5% of the period of the clock's mean arrival. A port
# register here is a clk_core register that a budgeted input reaches, or whose output reaches a budgeted output,
# through gates alone (the walk below). The strip's tree of run signoff-12 fed one leaf buffer, clkbuf_leaf_24_clk_core_regs at the notch's
# elbow, from a branch buffer 75 um south of it: its input slew was 189 ps at SS and its 21 registers came about
# 50 ps after the mean, queue_write_pointer[3] among them, which sign-off counts as a port register. A port
# register more than port_clock_bound after or before the mean of all clk_core registers at the slow corner is
# moved to the leaf clock net, within port_clock_reach of it and ungated, whose registers' mean arrival lies
# nearest the mean. Arrivals are in the libraries' unit, ps. Both leaf nets are then routed again; the timing repair below sees the move.
set port_clock_bound 40.0
set port_clock_reach 25.0
proc clock_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        return ""
    }
    return $arrival
}
proc port_clock_plan {} {
    global port_clock_bound port_clock_reach
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    # The netlist is walked from the ports whose budgets count from the mean arrival (scan_in and scan_out
    # included, which func times) through gates alone: forward from the inputs, backward from the outputs. A
    # sequential cell or a macro ends a walk, and a register there is a port register. rst_n and the vox_ ports
    # are bounded without clock latency (constraints/reset.sdc, crossings.sdc), and scan_en is held by case
    # analysis, so they start no walk.
    set port_regs [dict create]
    set seen [dict create]
    set forward {}
    set backward {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^(clk_|rst_n|vox_|scan_en)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            lappend forward [$bterm getNet]
        } else {
            lappend backward [$bterm getNet]
        }
    }
    while {[llength $forward] > 0} {
        set net [lindex $forward end]
        set forward [lrange $forward 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^(SDF|DFF|ASDF)} [$master getName]]} {
                dict set port_regs [$inst getName] 1
                continue
            }
            if {[$master isBlock] || [regexp {^(ICG|DLL|DHL)} [$master getName]] || [dict exists $seen F[$inst getName]]} {
                continue
            }
            dict set seen F[$inst getName] 1
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend forward [$out getNet]
                }
            }
        }
    }
    while {[llength $backward] > 0} {
        set net [lindex $backward end]
        set backward [lrange $backward 0 end-1]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[regexp {^(SDF|DFF|ASDF)} [$master getName]]} {
            dict set port_regs [$inst getName] 1
            continue
        }
        if {[$master isBlock] || [regexp {^(ICG|DLL|DHL)} [$master getName]] || [dict exists $seen B[$inst getName]]} {
            continue
        }
        dict set seen B[$inst getName] 1
        foreach in [$inst getITerms] {
            if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
                lappend backward [$in getNet]
            }
        }
    }
    # Every clk_core register's arrival, and each leaf net's registers.
    set sum 0.0
    set count 0
    set leaf_sum [dict create]
    set leaf_count [dict create]
    set reg_pins [dict create]
    foreach pin [all_registers -clock_pins -clock clk_core] {
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} {
            continue
        }
        set sum [expr {$sum + $arrival}]
        incr count
        set db_pin [sta::sta_to_db_pin $pin]
        set net [$db_pin getNet]
        dict set reg_pins [[$db_pin getInst] getName] [list $db_pin $arrival]
        # Only the ungated leaves of the register tree take part, so a moved register keeps its clock.
        if {$net eq "NULL" || ![regexp {^clknet_leaf_[0-9]+_clk_core_regs$} [$net getName]]} {
            continue
        }
        set leaf [$net getName]
        if {![dict exists $leaf_sum $leaf]} {
            dict set leaf_sum $leaf 0.0
        }
        dict set leaf_sum $leaf [expr {[dict get $leaf_sum $leaf] + $arrival}]
        dict incr leaf_count $leaf
    }
    if {$count == 0} {
        error "eco-route: no clk_core register has a clock arrival"
    }
    set mean [expr {$sum / $count}]
    puts [format "port registers: %d, clk_core registers %d, mean arrival %.1f ps at the slow corner" \
        [dict size $port_regs] $count $mean]
    set moves {}
    dict for {name -} $port_regs {
        if {![dict exists $reg_pins $name]} {
            continue
        }
        lassign [dict get $reg_pins $name] db_pin arrival
        if {abs($arrival - $mean) <= $port_clock_bound} {
            continue
        }
        set net [$db_pin getNet]
        if {![dict exists $leaf_count [$net getName]]} {
            puts [format "eco-route: port register %s at %+.1f ps from the mean is not on an ungated leaf, and stays" \
                $name [expr {$arrival - $mean}]]
            continue
        }
        lassign [[$db_pin getInst] getLocation] x y
        set best ""
        set best_gap 1e9
        dict for {leaf n} $leaf_count {
            if {$leaf eq [$net getName]} {
                continue
            }
            set driver [[$block findNet $leaf] getFirstOutput]
            lassign [[$driver getInst] getLocation] dx dy
            if {hypot($dx - $x, $dy - $y) > $port_clock_reach * $dbu} {
                continue
            }
            set gap [expr {abs([dict get $leaf_sum $leaf] / $n - $mean)}]
            if {$gap < $best_gap} {
                set best $leaf
                set best_gap $gap
            }
        }
        if {$best eq "" || $best_gap > $port_clock_bound / 2} {
            puts [format "eco-route: port register %s at %+.1f ps from the mean has no leaf net within %.0f um\
                closer than %.1f ps, and stays" $name [expr {$arrival - $mean}] $port_clock_reach \
                [expr {$port_clock_bound / 2}]]
            continue
        }
        puts [format "eco-route: port register %s at %+.1f ps from the mean moves from %s to %s (its registers\
            %+.1f ps from the mean)" $name [expr {$arrival - $mean}] [$net getName] $best \
            [expr {[dict get $leaf_sum $best] / [dict get $leaf_count $best] - $mean}]]
        lappend moves [list $db_pin $best]
    }
    return $moves
}
set clock_moves [port_clock_plan]
set setup_worst [sta::worst_slack_cmd max]
set hold_worst [sta::worst_slack_cmd min]
if {$markers == 0 && $slew_misses == 0 && $cap_misses == 0 && $setup_worst >= 0 && $hold_worst >= 0
        && [llength $clock_moves] == 0} {
    puts "eco-route: nothing to repair, the routed database is kept"
    exit 0
}

# The pins, places and cells of every net, to find the nets that the pass touches. A resized cell keeps its place
# but not its pin shapes, so its nets are routed again too.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

remove_fillers
set before [net_signatures]
set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] "[$inst getLocation] [[$inst getMaster] getName]"
}
# THE WALL'S M2 TRACK
# The notch obstruction starts at the south wall on M3 and up, and one site higher on M1 and M2, so that the
# rails of the row below keep their clearance (flow/floorplan.tcl). The M2 track on the wall line itself is
# therefore open, though half of a wire on it lies in the notch and any via on it reaches into the M3 obstruction.
# No row or rail lies on that line inside the notch's span, so the track is closed there: an M2 obstruction from
# half a wire width below the wall up to the existing one, starting one M2 spacing east of the wall.
set die [$block getDieArea]
set notch ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M3" && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set notch $box
    }
}
if {$notch eq ""} {
    error "eco-route: no M3 notch obstruction reaching the die's north-east corner"
}
set m2 [$tech findLayer M2]
set m2_bottom ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M2" && [$box xMin] == [$notch xMin] && [$box yMax] == [$die yMax]} {
        set m2_bottom [$box yMin]
    }
}
if {$m2_bottom eq ""} {
    error "eco-route: no M2 notch obstruction"
}
set band_x [expr {[$notch xMin] + [$m2 getSpacing]}]
set band_y [expr {[$notch yMin] - [$m2 getWidth] / 2}]
odb::dbObstruction_create $block $m2 $band_x $band_y [$die xMax] $m2_bottom
puts [format "wall track: M2 obstruction (%.3f %.3f) to (%.3f %.3f)" [expr {double($band_x) / $dbu}] \
    [expr {double($band_y) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double($m2_bottom) / $dbu}]]

# SLOTS BETWEEN MACROS
# Two macros that stand less than 1 um apart with no signal pin on their facing edges leave a slot that no pin
# needs. On the strip the router ran 15 nets up the 0.54 um slot between the list macros' east edges and the
# first store macro's west edge (mirrored, so its pins face east), on M3 for up to 36 um each, and every one of
# the 17 markers left after the first try of this pass is a via at the slot's edge whose M4 lies 17 nm from the
# list macro's M4 obstruction (run strip-8). A slot that holds a router marker is closed on the layers that the
# two macros obstruct, and every net with a wire or via there is routed again with new guides, over the macros.
# The slots are found along x only; the strip's markers all lie in such a slot.
proc macro_obstructed_layers {master} {
    set layers {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $layers} {
            lappend layers [$layer getName]
        }
    }
    return $layers
}
proc signal_pin_on_edge {inst edge_x} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set box [$iterm getBBox]
        if {[$box xMin] <= $edge_x + 50 && [$box xMax] >= $edge_x - 50} {
            return 1
        }
    }
    return 0
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set slots {}
foreach west $macros {
    set wbox [$west getBBox]
    foreach east $macros {
        set ebox [$east getBBox]
        set gap [expr {[$ebox xMin] - [$wbox xMax]}]
        set y0 [expr {max([$wbox yMin], [$ebox yMin])}]
        set y1 [expr {min([$wbox yMax], [$ebox yMax])}]
        if {$gap <= 0 || $gap >= $dbu || $y1 <= $y0} {
            continue
        }
        if {[signal_pin_on_edge $west [$wbox xMax]] || [signal_pin_on_edge $east [$ebox xMin]]} {
            continue
        }
        set held 0
        foreach box $marker_boxes {
            lassign [lmap v $box {expr {round($v * $dbu)}}] mx0 my0 mx1 my1
            if {$mx1 >= [$wbox xMax] - 50 && $mx0 <= [$ebox xMin] + 50 && $my1 >= $y0 && $my0 <= $y1} {
                incr held
            }
        }
        puts [format "slot between %s and %s: x %.3f to %.3f, y %.3f to %.3f, %d markers" [$west getName] \
            [$east getName] [expr {double([$wbox xMax]) / $dbu}] [expr {double([$ebox xMin]) / $dbu}] \
            [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}] $held]
        if {$held == 0} {
            continue
        }
        set layers [macro_obstructed_layers [$west getMaster]]
        foreach layer [macro_obstructed_layers [$east getMaster]] {
            if {$layer ni $layers} {
                lappend layers $layer
            }
        }
        foreach layer $layers {
            odb::dbObstruction_create $block [$tech findLayer $layer] [$wbox xMax] $y0 [$ebox xMin] $y1
        }
        lappend slots [list [$wbox xMax] $y0 [$ebox xMin] $y1 $layers]
        puts "slot closed on [join $layers {, }]"
    }
}
set slot_nets {}
if {[llength $slots] > 0} {
    set layers {}
    set boxes {}
    foreach slot $slots {
        lassign $slot x0 y0 x1 y1 slot_layers
        lappend boxes "$x0,$y0,$x1,$y1"
        foreach layer $slot_layers {
            if {$layer ni $layers} {
                lappend layers $layer
            }
        }
    }
    set def $::env(RESULTS_DIR)/eco_route_slots.def
    write_def $def
    set slot_nets [split [string trim [exec python3 $::env(PROJECT_ROOT)/flow/slot_nets.py $def [join $layers ,] \
        {*}$boxes]] \n]
    file delete $def
    foreach name $slot_nets {
        dict incr marked $name
    }
    puts "nets with wires or vias in the closed slots: [llength $slot_nets] ([join $slot_nets { }])"
}

global_route -start_incremental

# SPLIT SLOW SIGNAL NETS
# Each net with a slew miss and a buffer as driver is cut in two halves by place, along the longer side of its
# sinks' box; the buffer is copied onto the same input net and drives one half, and the driver moves to the
# other half's centre. Both halves keep the same depth of logic. A net driven by anything else is reported and
# left for sign-off to see.
proc eco_iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set split 0
dict for {name pins} $slow_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco-route: net $name is not in the database"
    }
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
        puts "eco-route: $name left alone (no cell driver or one sink)"
        continue
    }
    set driver_inst [$driver getInst]
    set master [$driver_inst getMaster]
    set input [$driver_inst findITerm A]
    if {![regexp {^BUF} [$master getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
        puts "eco-route: $name left alone (driven by [$master getName])"
        continue
    }
    set placed {}
    foreach sink $sinks {
        lassign [eco_iterm_centre $sink] x y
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
    # Names already taken by an earlier pass on the same database are skipped.
    set index 0
    while {[$block findInst "eco_route_split_$index"] ne "NULL"
            || [$block findNet "eco_route_split_net_$index"] ne "NULL"} {
        incr index
    }
    set copy [odb::dbInst_create $block $master "eco_route_split_$index"]
    set output [odb::dbNet_create $block "eco_route_split_net_$index"]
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
    puts [format "eco-route: %s (%s, %d sinks, %d slew pins) split, %s drives %d sinks" $name [$master getName] \
        [llength $sinks] $pins [$copy getName] [llength [lindex $halves 1]]]
    incr split
}
puts "slow signal nets split: $split"
foreach move $clock_moves {
    lassign $move db_pin leaf
    $db_pin disconnect
    $db_pin connect [$block findNet $leaf]
}
if {[llength $clock_moves] > 0} {
    set setup_worst [sta::worst_slack_cmd max]
    set hold_worst [sta::worst_slack_cmd min]
    puts [format "port register clocks moved: %d; setup %.2f ps, hold %.2f ps by estimate" [llength $clock_moves] \
        [expr {$setup_worst * 1e12}] [expr {$hold_worst * 1e12}]]
}

# SETUP AND HOLD ON THE EXTRACTED WIRES
# flow/eco.tcl repairs timing on wire-load estimates and then routes every signal net again, so its result can
# miss by what the new routes add: run signoff-11's ECO estimated +6.4 ps and read -17.07 ps on one endpoint once
# routed and extracted. This pass sees the routed database's own parasitics, and routes again only the nets that
# its repair changes, so every other path keeps the delay that the repair saw. The margins leave room for the
# new wires of the changed nets.
set timing_changes 0
if {$setup_worst < 0 || $hold_worst < 0} {
    repair_timing -setup -hold -setup_margin 3 -hold_margin 3 -max_buffer_percent 2 -verbose
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed_before $name]
                || [dict get $placed_before $name] ne "[$inst getLocation] [[$inst getMaster] getName]"} {
            incr timing_changes
        }
    }
    puts "timing repair on the extracted wires: $timing_changes cells new, resized or moved (splits included)"
    puts "after the repair, by its estimate for the changed nets"
    report_worst_slack -max
    report_worst_slack -min
}
if {$split == 0 && $markers == 0 && $timing_changes == 0 && [llength $clock_moves] == 0} {
    puts "eco-route: no net could be split, the timing repair changed no cell and the router left no marker, so\
        the routed database is kept"
    exit 0
}

# LEGALISATION (as in flow/eco.tcl)
# Cells that the pass left alone are locked while the new and moved ones are legalised. A cell that finds no
# legal site frees the locked cells within a small window around it, and the window grows on each try.
set locked [dict create]
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[dict exists $placed_before $name]
            && [dict get $placed_before $name] eq "[$inst getLocation] [[$inst getMaster] getName]"} {
        $inst setPlacementStatus LOCKED
        dict set locked $name $inst
    } else {
        lappend changed $inst
    }
}
puts "cells new or moved: [llength $changed], locked: [dict size $locked]"
set legal 0
foreach window {2 4 8 16} {
    set failures $::env(REPORTS_DIR)/eco_route_placement_failures.rpt
    file delete -force $failures
    if {![catch {detailed_placement -report_file_name $failures} message]} {
        set legal 1
        break
    }
    puts "legalisation failed: $message"
    set failed {}
    if {[file exists $failures]} {
        set text [read [set handle [open $failures]]]
        close $handle
        foreach inst $changed {
            if {[string first [$inst getName] $text] >= 0} {
                lappend failed $inst
            }
        }
    }
    if {[llength $failed] == 0} {
        set failed $changed
    }
    set freed 0
    set reach [expr {$window * $dbu}]
    foreach inst $failed {
        lassign [$inst getLocation] x y
        dict for {name other} $locked {
            lassign [$other getLocation] ox oy
            if {abs($ox - $x) <= $reach && abs($oy - $y) <= $reach} {
                $other setPlacementStatus PLACED
                dict unset locked $name
                incr freed
            }
        }
    }
    puts "cells that failed: [llength $failed], locked cells freed within $window um: $freed"
}
dict for {name inst} $locked {
    $inst setPlacementStatus PLACED
}
if {!$legal} {
    error "eco-route: legalisation failed with every window"
}

# NETS ROUTED AGAIN
# The nets whose pins or places changed, and the nets named in a router marker. A marked net gets new guides
# too: one of its pins is disconnected and connected again, which marks it for the incremental global route.
set after [net_signatures]
set reroute [dict create]
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        dict set reroute $name changed
    }
}
puts "nets changed by the pass: [dict size $reroute]"
dict for {name count} $marked {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco-route: marker net $name is not in the database"
    }
    if {[$net isSpecial]} {
        puts "eco-route: $name is a supply net and keeps its wires"
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] > 0} {
        set iterm [lindex $iterms 0]
        $iterm disconnect
        $iterm connect $net
    } else {
        puts "eco-route: $name has no cell pin, so it keeps its guides and is only routed again"
    }
    dict set reroute $name marked
}
global_route -end_incremental
foreach name [dict keys $reroute] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "nets routed again: [dict size $reroute] ([dict size $marked] for markers)"

# DETAILED ROUTE AND FILL
set route_args {}
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) ne ""} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# The router can stop with DRT-1231 (a pin with no access point) on a pin whose net kept its wires: run eco-5 on
# a scan flop's SI, and run signoff-12's first try of this pass on u_fill_bitmap.bits[188]'s SE, with 7 nets routed
# again far from it. OpenROAD's error text carries only the message's number, but the stage's log, which the
# flow writes as the router runs (flow/flow.mk names it 6_0_eco_route.log), names the pin. On that error the
# named pins' nets lose their wires too and the router runs again, as the tools' notes for this kit advise; a
# try that names no new pin, or a fourth failure, ends the stage.
set route_log [file join $::env(LOG_DIR) 6_0_eco_route.log]
proc log_size {path} {
    if {[file exists $path]} {
        return [file size $path]
    }
    return 0
}
proc access_point_pins {path offset} {
    if {![file exists $path]} {
        return {}
    }
    set handle [open $path]
    seek $handle $offset
    set text [read $handle]
    close $handle
    set pins {}
    foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        if {$pin ni $pins} {
            lappend pins $pin
        }
    }
    return $pins
}
set access_nets {}
for {set try 1} {1} {incr try} {
    set offset [log_size $route_log]
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_reroute_drc.rpt -verbose 1 {*}$route_args} \
            message]} {
        break
    }
    # The log is written through a pipe: give it a moment to hold the router's last lines.
    after 5000
    set pins [access_point_pins $route_log $offset]
    set new_nets {}
    foreach pin $pins {
        set cut [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL"} {
            error "eco-route: DRT-1231 names $pin, whose cell is not in the database"
        }
        set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco-route: DRT-1231 names $pin, which has no net"
        }
        set net [$iterm getNet]
        if {[$net getName] ni $access_nets} {
            lappend access_nets [$net getName]
            lappend new_nets [$net getName]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    if {$try >= 4 || [llength $new_nets] == 0} {
        error "eco-route: detailed_route failed on try $try ($message; pins named: $pins)"
    }
    puts "eco-route: try $try stopped with DRT-1231 on $pins; the wires of [join $new_nets {, }] are removed and\
        the router runs again"
}
puts "eco-route: router tries: $try, nets routed again for DRT-1231: [llength $access_nets] ([join $access_nets { }])"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Written before the extraction, as in flow/eco.tcl (extraction drops the router's patch rectangles).
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

lassign [marker_nets $::env(REPORTS_DIR)/eco_reroute_drc.rpt] markers marked marker_boxes
puts "router markers after the pass: $markers on nets [dict keys $marked]"
extract_both_corners $::env(RESULTS_DIR)/eco_route_after.spef
puts "after the routed ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
set slew_left [sta::max_slew_violation_count]
set cap_left [sta::max_capacitance_violation_count]
puts "slew misses $slew_left, capacitance misses $cap_left"
report_check_types -max_slew -max_capacitance -violators
# What is left stays for sign-off to judge; the stage says so plainly rather than failing the build.
set setup_left [sta::worst_slack_cmd max]
set hold_left [sta::worst_slack_cmd min]
if {$markers > 0 || $slew_left > 0 || $cap_left > 0 || $setup_left < 0 || $hold_left < 0} {
    puts [format "eco-route: NOT CLEAN: %d router markers, %d slew and %d capacitance misses, setup %.2f ps and\
        hold %.2f ps remain" $markers $slew_left $cap_left [expr {$setup_left * 1e12}] [expr {$hold_left * 1e12}]]
}
