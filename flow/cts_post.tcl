# MACRO CLOCK PINS
# Each macro clock pin gets a clock buffer of its own beside the pin, fed from the register tree of its clock one
# level above the leaves (the nearest net of that level with room). The buffer keeps the pin's 25 fF and its wire
# off the tree's nets, and the macro is clocked a little before the registers around it, which gives its 50 ps
# hold requirement part of the margin that hold buffers would otherwise have to give. At most two macro buffers
# hang on one net: in pass 2 nine of them on one net two levels up slowed its edges, and every leaf below it then
# missed the slew bound however often its net was split. A pin whose clock has no such level is fed from the
# nearest leaf net.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set ::macro_taps [dict create]
proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc nearest_net {pattern pin_x pin_y} {
    global macro_taps
    set best ""
    set best_distance -1
    set best_place {}
    foreach net [[ord::get_db_block] getNets] {
        if {![string match $pattern [$net getName]]} {
            continue
        }
        if {[dict exists $macro_taps [$net getName]] && [dict get $macro_taps [$net getName]] >= 2} {
            continue
        }
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} {
                continue
            }
            lassign [pin_center $sink] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $net
                set best_distance $distance
                set best_place [list $x $y]
            }
        }
    }
    return [list $best $best_distance $best_place]
}

set dbu [$block getDbUnitsPerMicron]
set joined 0
foreach entry $::macro_clock_pins {
    lassign $entry iterm root
    set macro [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    lassign [pin_center $iterm] pin_x pin_y
    set best ""
    foreach pattern [list "clknet_4_*_${root}_regs" "clknet_3_*_${root}_regs" "clknet_leaf_*_${root}_regs" "clknet_leaf_*_${root}"] {
        lassign [nearest_net $pattern $pin_x $pin_y] best distance place
        if {$best ne ""} {
            break
        }
    }
    if {$best eq ""} {
        error "no register tree net of $root for [$macro getName]/$pin"
    }
    dict incr ::macro_taps [$best getName]

    # The buffer stands just outside the macro edge that holds the pin; detailed placement legalises it.
    set name "clkbuf_macro_${joined}_$root"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set box [$macro getBBox]
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
        set x [expr {[$box xMin] - [$buffer_master getWidth] - 2 * $dbu}]
    } else {
        set x [expr {[$box xMax] + 2 * $dbu}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "clknet_macro_${joined}_$root"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    puts [format "macro clock %s/%s: %s on %s, nearest sink %.1f um" [$macro getName] $pin $name \
        [$best getName] [expr {double($distance) / $dbu}]]
    incr joined
}
puts "macro clock pins joined to the register tree: $joined"
global_connect

source $::env(PROJECT_ROOT)/flow/scan_restitch.tcl
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean arrival of the built tree, so the SDC is read again now.
set ::clock_tree_built 1
source $::env(QUAY_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(PROJECT_ROOT)/flow/clock_slew.tcl
source $::env(PROJECT_ROOT)/flow/clock_balance.tcl

# REPAIR
# scan_en is held constant in the placement SDC, so the place stage leaves its 10,000 loads unbuffered. The flow
# SDC frees it, and repair_design builds its tree here before timing repair.
repair_design_helper

# The platform bars every cell with a fractional drive, the hold buffers among them. Hold repair may use the two
# smallest. With all four freed, pass 2 got 9,088 HB4xp67 (927 um2), mostly on scan steps, and 7,718 SI pins then
# had more than 50 ps of hold slack at FF in run signoff-1.
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_*}]

# A scan step joins neighbours on one leaf net, so nearly all of its clock path is common and detailed routing
# barely moves its hold slack. At the flow's 15 ps hold margin 3,700 of these steps each took a hold buffer in
# run cts-7, with 15 ps of slack already standing at FF. The scan inputs are therefore left out of the first
# repair and repaired afterwards to 5 ps, the margin of the global-route repair. The exception is removed before the second pass.
set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SI"]
set_false_path -hold -to $scan_inputs
repair_timing_helper -max_buffer_percent 30
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin 5 -max_buffer_percent 30 -verbose
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
