# TIMING ECO ON THE ROUTED DATABASE (make -f flow/flow.mk eco)
# The last setup and hold misses are repaired with extracted parasitics on 6_1_fill.odb, the changed nets are
# routed again, and the result replaces 6_1_fill.odb, from which the final report and the GDS are made again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
source $::env(QUAY_SDC)
set_propagated_clock [all_clocks]
# The flow's cell list and the same delay cells as the main flow (flow/cts_post.tcl). load_design sets no
# dont-use cells: the flow's own steps each call set_dont_use. Without it, runs eco-3 and eco-4 could use every
# cell of the library, and all their hold buffers were HB4xp67 (140 to 200 ps each at SS), two of them on one
# setup path to a macro, which then missed setup by 19.0 and 12.9 ps after routing (runs/eco-3.rst, eco-4.rst).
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

# PARASITICS
# The platform has one set of extraction rules, so both corners read the same SPEF.
proc extract_both_corners {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
extract_both_corners $::env(RESULTS_DIR)/eco_before.spef
puts "before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "slew misses $slew_misses, capacitance misses $cap_misses"
source $::env(PROJECT_ROOT)/flow/eco_clock_slew.tcl
set slow_clock_nets [slow_clock_nets $clock_slew_bound]
puts "clock nets with a sink over $clock_slew_bound ps at the slow corner: [dict size $slow_clock_nets]"
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && $slew_misses == 0 && $cap_misses == 0
        && [dict size $slow_clock_nets] == 0} {
    puts "eco: nothing to repair, the routed database is kept"
    exit 0
}

# The pins and places of every net, to find the nets that the repair touches.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# REPAIR
remove_fillers
set before [net_signatures]
set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] "[$inst getLocation] [[$inst getMaster] getName]"
}
global_route -start_incremental

# Every input port drives a buffer (sign-off's electrical check). The second stitching of the chains once left
# a scan_in port on a flop's SI alone (run signoff-1), so a port none of whose sinks is a buffer or a hold
# buffer gets one. Clock ports are left alone: their buffer is the tree's root.
# Names carry no brackets: a bracket in an instance or net name made here is escaped by write_spef and is then
# not found by read_spef, which left 190 port nets without parasitics in run eco-3.
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
        continue
    }
    set net [$bterm getNet]
    set sinks [$net getITerms]
    if {[llength $sinks] == 0} {
        continue
    }
    set buffered 0
    foreach sink $sinks {
        if {[regexp {^(BUF|HB)} [[[$sink getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {$buffered} {
        continue
    }
    set port_name [string map {[ _ ] _} [$bterm getName]]
    set buffer [odb::dbInst_create $block $port_master "eco_port_buffer_$port_name"]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "eco_port_net_$port_name"]
    foreach sink $sinks {
        $sink disconnect
        $sink connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    puts "input buffer added on [$bterm getName]"
}

# Clock leaf nets whose routed wire makes their sinks' edges too slow (flow/eco_clock_slew.tcl).
puts "clock nets split for slew: [split_clock_nets $slow_clock_nets]"

# scan_en left the flow unbuffered, because placement repair saw it held at 0 by func.sdc. repair_design now
# builds its tree and mends every other slew and capacitance miss. Every signal wire is routed again below, so
# a net's slew changes a little after the repair: run signoff-6, whose repair had no margin, found 19 pins up to
# 324.9 ps against the 320 ps limit at FF after the reroute. The repair therefore keeps 10% of the slew and
# capacitance limits in hand.
repair_design -slew_margin 10 -cap_margin 10 -verbose
# Every signal wire is routed again below, so each net's delay changes a little; the margins leave room for it.
repair_timing -setup -hold -setup_margin 10 -hold_margin 10 -max_buffer_percent 10 -verbose

# Cells that the repair left alone are locked while the new and resized ones are legalised, so that their
# neighbours keep their places and wires. A cell that finds no legal site frees the locked cells within a small
# window around it, and the window grows on each try.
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
puts "cells new or resized: [llength $changed], locked: [dict size $locked]"
set dbu [$block getDbUnitsPerMicron]
set legal 0
foreach window {2 4 8 16} {
    set report $::env(REPORTS_DIR)/eco_placement_failures.rpt
    file delete -force $report
    if {![catch {detailed_placement -report_file_name $report} message]} {
        set legal 1
        break
    }
    puts "legalisation failed: $message"
    set failed {}
    if {[file exists $report]} {
        set text [read [set handle [open $report]]]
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
    error "eco: legalisation failed with every window"
}
set after [net_signatures]
set rerouted 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        incr rerouted
    }
}
puts "nets changed by the ECO: $rerouted"
global_route -end_incremental

# The detailed router takes every net that has a guide, and after the incremental global route every net has
# one, so wires left in place would meet their own new copies (847,096 markers in the first pass of eco-2).
# Every signal wire goes, and the router works from the updated guides.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# DETAILED ROUTE AND FILL
# The strip's router stops after DETAILED_ROUTE_END_ITERATION iterations, as in its main flow (flow/config.mk).
set route_args {}
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) ne ""} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written before the extraction below. extract_parasitics rewrites every wire in order, and
# drops the router's patch rectangles on the way: pass 4's routed database has 106,844 of them in its DEF, and
# none once extracted. Run eco-3, written after its extraction, went to sign-off with 14,215 M2 min-area
# markers, and with 9 short wire ends that the GDS writer drew 6 nm shorter than the database (runs/eco-3.rst).
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

extract_both_corners $::env(RESULTS_DIR)/eco_after.spef
puts "after the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"
puts "clock nets with a sink over $clock_slew_bound ps at the slow corner: [dict size [slow_clock_nets $clock_slew_bound]]"
report_check_types -max_slew -max_capacitance -violators
