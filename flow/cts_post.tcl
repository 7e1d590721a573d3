# MACRO CLOCK PINS
# Each macro clock pin joins the leaf net of its own clock whose sinks lie nearest to the pin, so the macro
# is clocked together with the registers around it. Leaf nets behind clock gates are not used.
set block [ord::get_db_block]
proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set joined 0
foreach entry $::macro_clock_pins {
    lassign $entry iterm root
    lassign [pin_center $iterm] pin_x pin_y
    set best ""
    set best_distance -1
    foreach net [$block getNets] {
        if {![string match "clknet_leaf_*_$root" [$net getName]]} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set sinks 0
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal]} {
                lassign [pin_center $sink] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr sinks
            }
        }
        if {$sinks == 0} {
            continue
        }
        set distance [expr {abs($sum_x / $sinks - $pin_x) + abs($sum_y / $sinks - $pin_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf net of $root for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect $best
    incr joined
}
puts "macro clock pins joined to the register tree: $joined"

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean arrival of the built tree, so the SDC is read again now.
set ::clock_tree_built 1
source $::env(QUAY_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
