# SCAN CHAINS, STITCHED BY LOCATION (POST_GLOBAL_PLACE_TCL)
# After global placement every scan flop has a place, so the chains follow it: chains 0 to 6 take the clk_core
# flops and chain 7 the clk_sys flops, and no chain mixes the two clocks. Inside a clock the flops are ordered
# along a serpentine over rows of the die, and the clk_core order is cut into seven chains of near equal length.
# Each chain starts at its scan_in port and ends at its scan_out port, whose tie cell is removed. SDFHx1 has
# only QN, so each flop inverts the shifted data. A synchronizer's first stage is never the last flop of a chain.
# The chain list is written to $RESULTS_DIR/scan_chains.txt, one line a flop: chain, position, instance.
set block [ord::get_db_block]
set band [expr {10.0 * [$block getDbUnitsPerMicron]}]

# The clock domain of a flop: its clock net, traced back through clock gates and buffers to a port.
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set flops {clk_core {} clk_sys {}}
set roots {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set key [$clock_net getName]
    if {![dict exists $roots $key]} {
        dict set roots $key [clock_root $clock_net]
    }
    set root [dict get $roots $key]
    if {![dict exists $flops $root]} {
        error "scan flop [$inst getName] on clock net $key has no known clock port (traced to '$root')"
    }
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    # Serpentine: even bands left to right, odd bands right to left.
    set key_x [expr {$row % 2 ? -$x : $x}]
    dict lappend flops $root [list $row $key_x $inst]
}

# lsort is stable, so sorting by x and then by band gives band order with x order inside each band.
proc ordered {entries} {
    set by_x [lsort -real -index 1 $entries]
    return [lmap entry [lsort -integer -index 0 $by_x] {lindex $entry 2}]
}

set core_order [ordered [dict get $flops clk_core]]
set sys_order [ordered [dict get $flops clk_sys]]
set core_chains 7
set chains {}
set total [llength $core_order]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {($total * $chain) / $core_chains}]
    set last [expr {($total * ($chain + 1)) / $core_chains - 1}]
    lappend chains [lrange $core_order $first $last]
}
lappend chains $sys_order

# A chain that would end on a synchronizer's first stage ends on the nearest flop before it that is not one.
proc is_first_stage {inst} {
    return [regexp {(^|[./])stage1(\$|$)} [$inst getName]]
}

set list_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $list_file "# Scan chains stitched by flow/scan_stitch.tcl: chain position instance (position 0 is next to scan_in)."
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    if {[llength $members] < 2} {
        error "scan chain $chain has [llength $members] flops"
    }
    set last [expr {[llength $members] - 1}]
    while {$last >= 0 && [is_first_stage [lindex $members $last]]} {
        incr last -1
    }
    if {$last < 0} {
        error "scan chain $chain holds only synchronizer first stages"
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
    set scan_in [$block findNet "scan_in\[$chain\]"]
    set scan_out [$block findNet "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan ports of chain $chain not found"
    }
    # The scan_out port is tied low by the RTL until now: remove the tie cell.
    foreach iterm [$scan_out getITerms] {
        set tie [$iterm getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
            error "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
    }
    set previous $scan_in
    set position 0
    foreach inst $members {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $list_file "$chain $position [$inst getName]"
        incr position
    }
    # The last flop's QN drives scan_out through a buffer of its own, so the port load stays off the flop's net.
    set last [lindex $members end]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    lassign [$last getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $scan_out
    puts "scan chain $chain: [llength $members] flops, [[lindex $members 0] getName] to [$last getName]"
}
close $list_file
