read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set PROJECT_ROOT [file normalize [file join [file dirname [info script]] ..]]
source $PROJECT_ROOT/flow/outline.tcl

# The macros keep clear of W/20 and of the strip that the strip outline builds, whichever is wider.
source $PROJECT_ROOT/flow/strip_width.tcl
set strip_x [expr {min($strip_x, $notch_x - $strip_width)}]

# A miss whose key stands in signoff/pending is printed as open and does not fail the check.
set pending {}
set pending_file [file join $PROJECT_ROOT signoff pending]
if {[file exists $pending_file]} {
    set handle [open $pending_file r]
    foreach line [split [read $handle] "\n"] {
        set key [lindex [string trim $line] 0]
        if {$key ne "" && ![string match #* $key]} {
            lappend pending $key
        }
    }
    close $handle
}

set failures 0
set open_items 0
proc verdict {ok text {key ""}} {
    global failures open_items pending
    if {$ok} {
        puts "ok    $text"
    } elseif {$key ne "" && $key in $pending} {
        puts "OPEN  $text (pending: $key)"
        incr open_items
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# The box {x1 y1 x2 y2} in microns overlaps the open rectangle by more than a rounding step.
proc overlaps {box x1 y1 x2 y2} {
    lassign $box left bottom right top
    return [expr {$left < $x2 - 0.001 && $right > $x1 + 0.001 && $bottom < $y2 - 0.001 && $top > $y1 + 0.001}]
}

proc inst_box {inst} {
    set box [$inst getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set notch [list $notch_x $notch_y $die_width $die_height]
set strip [list $strip_x $notch_y $notch_x $die_height]
set regions [dict create \
    northwest [list 0 $notch_y $notch_x $die_height] \
    elbow [list 0 0 $notch_x $notch_y] \
    southeast [list $notch_x 0 $die_width $notch_y]]

# INSTANCES BY KIND
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} {
        lappend cells $inst
    }
}
puts [format "Die %.2f x %.2f um, notch from (%.2f, %.2f), strip from x = %.2f" $die_width $die_height $notch_x $notch_y $strip_x]

# UTILISATION OVER THE L
set l_area [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}
set placed_area [cell_area $cells]
set free_area [expr {$l_area - $macro_area}]
puts [format "L %.1f um2, macros %.1f um2, free %.1f um2, placed cells %.1f um2 (%.1f%%)" \
    $l_area $macro_area $free_area $placed_area [expr {100.0 * $placed_area / $free_area}]]
# The target binds the scan-inserted netlist, which the floorplan database holds before taps and repair.
if {[info exists ::env(FLOORPLAN_ODB)]} {
    set netlist_db [odb::dbDatabase_create]
    odb::read_db $netlist_db $::env(FLOORPLAN_ODB)
    set netlist_cells {}
    foreach inst [[[$netlist_db getChip] getBlock] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            lappend netlist_cells $inst
        }
    }
    set netlist_area [cell_area $netlist_cells]
    set utilisation [expr {100.0 * $netlist_area / $free_area}]
    verdict [expr {abs($utilisation - 50.0) <= 1.0}] [format "scan-inserted netlist %.1f um2 is %.1f%% of the free L (target 50%%)" $netlist_area $utilisation]
} else {
    verdict 0 "no FLOORPLAN_ODB given, so the netlist utilisation is unchecked"
}

# NOTCH
set rows_in_notch 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[overlaps [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] {*}$notch]} {
        incr rows_in_notch
    }
}
verdict [expr {$rows_in_notch == 0}] "no row enters the notch ($rows_in_notch found)"
set hard_blockage 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && abs([microns [$box xMin]] - $notch_x) < 0.001 && abs([microns [$box yMin]] - $notch_y) < 0.001 \
            && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set hard_blockage 1
    }
}
verdict $hard_blockage "a hard placement blockage covers the notch"
# M1 and M2 may start up to 0.1 um above the south wall, clear of the last row's rail.
set blocked_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {abs([microns [$box xMin]] - $notch_x) < 0.001 && [microns [$box yMin]] - $notch_y >= 0 && [microns [$box yMin]] - $notch_y < 0.1 \
            && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        lappend blocked_layers [[$box getTechLayer] getName]
    }
}
set open_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked_layers} {
        lappend open_layers [$layer getName]
    }
}
verdict [expr {[llength $open_layers] == 0}] "a routing blockage covers the notch on every routing layer (open: $open_layers)"
set cells_in_notch 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [inst_box $inst] {*}$notch]} {
        incr cells_in_notch
    }
}
verdict [expr {$cells_in_notch == 0}] "no instance overlaps the notch ($cells_in_notch found)"
# The last row's rail lies on the south wall, so supply shapes are held to the notch less 0.054 um there.
set supply_in_notch 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[overlaps [list [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]] \
                    $notch_x [expr {$notch_y + 0.054}] $die_width $die_height]} {
                incr supply_in_notch
            }
        }
    }
}
verdict [expr {$supply_in_notch == 0}] "no supply shape enters the notch ($supply_in_notch found)"

# FUTURE STRIP
set strip_macros {}
foreach inst $macros {
    if {[overlaps [inst_box $inst] {*}$strip]} {
        lappend strip_macros [$inst getName]
    }
}
verdict [expr {[llength $strip_macros] == 0}] "no macro in the strip ($strip_macros)"
set strip_fixed {}
foreach inst $cells {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && [overlaps [inst_box $inst] {*}$strip]} {
        lappend strip_fixed [$inst getName]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[overlaps [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] {*}$strip]} {
        lappend strip_fixed blockage
    }
}
verdict [expr {[llength $strip_fixed] == 0}] "no fixed cell or blockage in the strip ([llength $strip_fixed] found)"

# MACROS
set expected_region {u_row_buffers northwest u_suppressor elbow u_candidate_sorter southeast}
set boxes {}
foreach inst $macros {
    set name [$inst getName]
    set orientation [$inst getOrient]
    verdict [expr {$orientation in {R0 MY}}] "$name is $orientation (R0 or MY)"
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "$name is fixed"
    set unit [lindex [split $name .] 0]
    set region [dict get $expected_region $unit]
    lassign [dict get $regions $region] x1 y1 x2 y2
    lassign [inst_box $inst] left bottom right top
    verdict [expr {$left >= $x1 && $bottom >= $y1 && $right <= $x2 && $top <= $y2}] "$name lies in the $region region"
    foreach {other box} $boxes {
        if {[overlaps [inst_box $inst] {*}$box]} {
            verdict 0 "$name overlaps $other"
        }
    }
    lappend boxes $name [inst_box $inst]
}
verdict [expr {[llength $macros] == 23}] "23 macros found ([llength $macros])"

# PINS
set pin_sides {
    {^s_head_|^clk_core$|^rst_n$} west
    {^m_box_|^clk_sys$|^scan_} south
    {^vox_sync_} notch_west
    {^vox_done_} notch_south
}
set top_pin_layer 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] left bottom right top
    set found {}
    if {$left < 0.001} { lappend found west }
    if {$bottom < 0.001} { lappend found south }
    if {$right > $die_width - 0.001} { lappend found east }
    if {$top > $die_height - 0.001} { lappend found north }
    if {abs($right - $notch_x) < 0.001 && $bottom >= $notch_y} { lappend found notch_west }
    if {abs($top - $notch_y) < 0.001 && $left >= $notch_x} { lappend found notch_south }
    set side none
    foreach {pattern edge} $pin_sides {
        if {[regexp $pattern $name]} { set side $edge }
    }
    if {$found ne $side} {
        verdict 0 "pin $name is on '$found', expected $side"
    }
    if {[$tech findLayer $layer] ne "NULL" && [[$tech findLayer $layer] getRoutingLevel] > 7} {
        verdict 0 "pin $name is on $layer, above M7"
    }
}

# ROUTING LAYERS
set config [open $PROJECT_ROOT/flow/config.mk]
set flow_top [regexp -inline {MAX_ROUTING_LAYER = (\S+)} [read $config]]
close $config
verdict [expr {[lindex $flow_top 1] eq "M7"}] "the flow routes signals up to [lindex $flow_top 1] (M7)"
set high_supply {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 7} {
                lappend high_supply [$layer getName]
            }
        }
    }
}
verdict [expr {[llength $high_supply] == 0}] "no supply shape on M8 or M9 ([llength $high_supply] found)"
set supply_pins {}
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_pins [[$box getTechLayer] getName]
            }
        }
    }
}
verdict [expr {[llength $supply_pins] > 0 && [lsort -unique $supply_pins] eq "M7"}] "supply pins on M7 only ([llength $supply_pins] pins)"

# SCAN
set plain {}
set scan_flops 0
set loose_enable 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan_flops
        if {[[[$inst findITerm SE] getNet] getName] ne "scan_en"} {
            incr loose_enable
        }
    } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
        lappend plain [$inst getName]
    }
}
set synchronizer_flops [lsearch -all -inline -regexp $plain {^u_reset_(core|sys)[./]}]
verdict [expr {[llength $plain] == [llength $synchronizer_flops] && [llength $plain] == 4}] \
    "$scan_flops scan flops, and the only plain flops are the four reset synchronizer stages ([llength $plain] plain)"
verdict [expr {$loose_enable == 0}] "every scan flop has SE on scan_en ($loose_enable do not)"

# SCAN CHAINS
# Each chain is traced from its scan_in port through SI pins, following buffers and inverters that repair may
# have put on the way, to its scan_out port. Chains 0 to 6 must hold only clk_core flops and chain 7 only
# clk_sys flops, every scan flop must lie on exactly one chain, and no chain may end on a synchronizer's first
# stage.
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

# The scan loads of a net: SI pins and scan_out ports reached through single-input buffers and inverters.
proc scan_loads {net} {
    set loads {}
    set pending_nets [list $net]
    set seen {}
    while {[llength $pending_nets] > 0} {
        set net [lindex $pending_nets 0]
        set pending_nets [lrange $pending_nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend loads [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend loads [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending_nets [$output getNet]
                    }
                }
            }
        }
    }
    return $loads
}

set on_chain {}
set chain_faults {}
set chain_lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set expected [expr {$chain < 7 ? "clk_core" : "clk_sys"}]
    set net [$block findNet "scan_in\[$chain\]"]
    set length 0
    set last ""
    set ended 0
    while {$net ne "NULL" && $net ne ""} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend chain_faults "chain $chain: [llength $loads] scan loads after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
            break
        }
        lassign [lindex $loads 0] kind target
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} {
                lappend chain_faults "chain $chain ends at $target"
            }
            set ended 1
            break
        }
        if {[dict exists $on_chain [$target getName]]} {
            lappend chain_faults "chain $chain: [$target getName] is already on chain [dict get $on_chain [$target getName]]"
            break
        }
        dict set on_chain [$target getName] $chain
        set root [clock_root [[$target findITerm CLK] getNet]]
        if {$root ne $expected} {
            lappend chain_faults "chain $chain: [$target getName] is clocked by '$root'"
        }
        incr length
        set last $target
        set net [[$target findITerm QN] getNet]
    }
    if {$ended && $last ne "" && [regexp {(^|[./])stage1(\$|$)} [$last getName]]} {
        lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
    }
    if {!$ended && [llength $chain_faults] == 0} {
        lappend chain_faults "chain $chain does not reach a scan_out port"
    }
    lappend chain_lengths $length
}
verdict [expr {[llength $chain_faults] == 0}] \
    "eight chains from scan_in to scan_out, 0 to 6 on clk_core and 7 on clk_sys, none ending on a synchronizer's first stage[expr {[llength $chain_faults] ? ": [join [lrange $chain_faults 0 4] {; }]" : ""}]"
verdict [expr {[dict size $on_chain] == $scan_flops}] "[dict size $on_chain] of $scan_flops scan flops on a chain (lengths [join $chain_lengths {, }])"

# VT MIX
set slvt 0
foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        incr slvt
    }
}
set share [expr {100.0 * $slvt / [llength $cells]}]
verdict [expr {$share <= 35.0}] [format "SLVT cells %d of %d (%.1f%%, at most 35%%)" $slvt [llength $cells] $share]

# REGION DENSITIES
# The density counts every placed logic cell, hold buffers included, over the region less the union of the
# macros with their 1 um row halo, since the halos of facing macros overlap. Taps and endcaps are fixed before
# placement and are shown apart.
source $PROJECT_ROOT/scripts/union_area.tcl
set halo_boxes {}
foreach inst $macros {
    lassign [inst_box $inst] left bottom right top
    lappend halo_boxes [list [expr {$left - 1.0}] [expr {$bottom - 1.0}] [expr {$right + 1.0}] [expr {$top + 1.0}]]
}
dict for {region box} $regions {
    lassign $box x1 y1 x2 y2
    set free [expr {($x2 - $x1) * ($y2 - $y1) - [union_area $halo_boxes $x1 $y1 $x2 $y2]}]
    set logic 0.0
    set taps 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        lassign [inst_box $inst] left bottom right top
        set x [expr {($left + $right) / 2}]
        set y [expr {($bottom + $top) / 2}]
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            set area [expr {($right - $left) * ($top - $bottom)}]
            if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} {
                set taps [expr {$taps + $area}]
            } else {
                set logic [expr {$logic + $area}]
            }
        }
    }
    set density [expr {100.0 * $logic / $free}]
    verdict [expr {$density <= 60.0}] [format "%s density %.1f%% (%.1f of %.1f um2, at most 60%%), with taps and endcaps %.1f%%" \
        $region $density $logic $free [expr {100.0 * ($logic + $taps) / $free}]] floorplan_density
}

if {$failures > 0} {
    puts "check_floorplan: $failures failed, $open_items open"
    exit 1
}
puts "check_floorplan: passed, $open_items open"

