# SCAN CHAINS, STITCHED AGAIN ON THE BUILT TREE (POST_CTS_TCL)
# The chains from global placement follow location only, so neighbours on a chain often sit on clock branches
# that arrive up to 100 ps apart, and every such step needs several hold buffers. Once the tree is built the
# flops of each chain's clock are grouped by the leaf net that clocks them, the groups are ordered along a
# serpentine of their centres and the flops inside a group along a serpentine of their own places. Then only
# the steps between groups cross branches. The chains keep their number, clock, ports and near-equal lengths,
# and the rules of scan_stitch.tcl still hold. Buffers that placement repair put on the old SI nets are removed.
set block [ord::get_db_block]
set ::restitch_dbu [$block getDbUnitsPerMicron]

proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Serpentine order of {x y item} entries over bands of the given height in microns.
proc serpentine {entries band} {
    set keyed {}
    foreach entry $entries {
        lassign $entry x y item
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# GROUPS BY LEAF NET
set groups {clk_core {} clk_sys {}}
set roots {}
set leaf_members {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {![dict exists $roots [$leaf getName]]} {
        dict set roots [$leaf getName] [clock_root $leaf]
    }
    set root [dict get $roots [$leaf getName]]
    if {![dict exists $groups $root]} {
        error "scan flop [$inst getName] on clock net [$leaf getName] has no known clock port ('$root')"
    }
    lassign [$inst getLocation] x y
    dict lappend leaf_members [$leaf getName] [list $x $y $inst]
}
dict for {leaf members} $leaf_members {
    dict set groups [dict get $roots $leaf] $leaf $members
}

proc ordered_flops {leaf_groups} {
    set centres {}
    dict for {leaf members} $leaf_groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            set sum_x [expr {$sum_x + [lindex $member 0]}]
            set sum_y [expr {$sum_y + [lindex $member 1]}]
        }
        set count [llength $members]
        lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf]
    }
    set order {}
    foreach leaf [serpentine $centres [expr {30.0 * $::restitch_dbu}]] {
        lappend order {*}[serpentine [dict get $leaf_groups $leaf] [expr {5.0 * $::restitch_dbu}]]
    }
    return $order
}

set core_order [ordered_flops [dict get $groups clk_core]]
set sys_order [ordered_flops [dict get $groups clk_sys]]
set chains {}
set total [llength $core_order]
for {set chain 0} {$chain < 7} {incr chain} {
    lappend chains [lrange $core_order [expr {($total * $chain) / 7}] [expr {($total * ($chain + 1)) / 7 - 1}]]
}
lappend chains $sys_order

# STITCH
# Each chain starts behind its scan_in port's input buffer, which would otherwise lose its last load below.
proc chain_start {block chain} {
    set net [$block findNet "scan_in\[$chain\]"]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

set old_si_nets {}
foreach members $chains {
    foreach inst $members {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            dict set old_si_nets [[$si getNet] getName] 1
        }
        $si disconnect
    }
}
set list_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $list_file "# Scan chains stitched again on the clock tree by flow/scan_restitch.tcl: chain position instance."
set steps_across 0
for {set chain 0} {$chain < 8} {incr chain} {
    set members [lindex $chains $chain]
    set last [expr {[llength $members] - 1}]
    while {$last >= 0 && [regexp {(^|[./])stage1(\$|$)} [[lindex $members $last] getName]]} {
        incr last -1
    }
    if {$last < 0} {
        error "scan chain $chain holds only synchronizer first stages"
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
    set previous [chain_start $block $chain]
    set previous_leaf ""
    set position 0
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
            incr steps_across
        }
        set previous_leaf $leaf
        puts $list_file "$chain $position [$inst getName]"
        incr position
    }
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {$buffer eq "NULL"} {
        error "scan_out_buffer_$chain not found"
    }
    set input [$buffer findITerm A]
    dict set old_si_nets [[$input getNet] getName] 1
    $input disconnect
    $input connect $previous
    puts "scan chain $chain: [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
close $list_file
puts "scan steps between leaf nets: $steps_across"

# Repair buffers left driving nothing on the old SI paths go, back to their first driver.
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach net_name [dict keys $old_si_nets] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            dict unset old_si_nets $net_name
            continue
        }
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0} {
            dict unset old_si_nets $net_name
            continue
        }
        if {$driver ne "" && [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            set input_net [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            incr removed
            set changed 1
            if {$input_net ne "NULL"} {
                dict set old_si_nets [$input_net getName] 1
            }
        }
        dict unset old_si_nets $net_name
        set net [$block findNet $net_name]
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}
puts "buffers removed from the old SI paths: $removed"
