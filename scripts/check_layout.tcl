read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set PROJECT_ROOT [file normalize [file join [file dirname [info script]] ..]]
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "base"}]
if {$variant eq "strip"} {
    source $PROJECT_ROOT/flow/strip_outline.tcl
} else {
    source $PROJECT_ROOT/flow/outline.tcl
}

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

# INSTANCES BY KIND
# Taps, endcaps, fill and decap are not logic, so they count neither for utilisation nor for the Vt mix.
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST ENDCAP}} {
        lappend cells $inst
    }
}
proc master_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

# KEEP-OUT
# In the strip variant the voxelizer also takes the strip west of the notch, along its full height.
set keep_out_x $notch_x
if {$variant eq "strip"} {
    set keep_out_x $strip_wall
    verdict [expr {$strip_width >= $die_width / 20.0 - 0.001}] \
        [format "strip %.2f um wide, at least W/20 = %.3f um" $strip_width [expr {$die_width / 20.0}]]
}
set keep_out [list $keep_out_x $notch_y $die_width $die_height]
puts [format "%s: die %.2f x %.2f um, keep-out from (%.2f, %.2f), %d cells, %d macros" \
    $variant $die_width $die_height $keep_out_x $notch_y [llength $cells] [llength $macros]]

# UTILISATION OVER THE L
# The L and the macros are counted as in check_floorplan.tcl. The 50% target binds the scan-inserted netlist,
# which check_floorplan.tcl holds; the placed and routed figures are reported here for comparison.
set l_area [expr {$die_width * $die_height - ($die_width - $keep_out_x) * ($die_height - $notch_y)}]
set free_area [expr {$l_area - [master_area $macros]}]
set cell_area [master_area $cells]
verdict [expr {$free_area > 0 && $cell_area > 0}] [format "cells %.1f um2 over the free L of %.1f um2: %.1f%%" \
    $cell_area $free_area [expr {100.0 * $cell_area / max(1e-9, $free_area)}]]

# The strip's 54% binds the frozen scan-inserted netlist, which the base's first floorplan database holds.
if {$variant eq "strip"} {
    set netlist_odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : \
        [file join [file dirname $::env(LAYOUT_ODB)] 2_1_floorplan.odb]}]
    if {[file exists $netlist_odb]} {
        set netlist_db [odb::dbDatabase_create]
        odb::read_db $netlist_db $netlist_odb
        set netlist_cells {}
        foreach inst [[[$netlist_db getChip] getBlock] getInsts] {
            if {![[$inst getMaster] isBlock]} {
                lappend netlist_cells $inst
            }
        }
        set netlist_area [master_area $netlist_cells]
        set utilisation [expr {100.0 * $netlist_area / $free_area}]
        # The width is rounded up to the strap pitch, which can add at most one point to the 54%.
        verdict [expr {$utilisation >= 54.0 && $utilisation <= 55.0}] [format \
            "scan-inserted netlist %.1f um2 is %.1f%% of the free L with the strip (target 54%%, at most 55%%)" \
            $netlist_area $utilisation]
        odb::dbDatabase_destroy $netlist_db
    } else {
        verdict 0 "scan-inserted netlist $netlist_odb not found, so the 54% target is unchecked"
    }
}

# VT MIX
set slvt_cells {}
foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
        lappend slvt_cells $inst
    }
}
set slvt_share [expr {100.0 * [llength $slvt_cells] / max(1, [llength $cells])}]
set slvt_area [master_area $slvt_cells]
verdict [expr {[llength $cells] > 0 && $slvt_share <= 35.0}] [format "SLVT cells %d of %d (%.1f%%, at most 35%%)" \
    [llength $slvt_cells] [llength $cells] $slvt_share] layout_slvt
puts [format "note  SLVT area %.1f of %.1f um2 (%.1f%%)" $slvt_area $cell_area [expr {100.0 * $slvt_area / max(1e-9, $cell_area)}]]

# NOTCH
# The last row below the south wall has its rail centred on the wall, and the flow's M1 and M2 blockages start
# 0.054 um above the wall to keep it. Shapes on M1, V1 and M2 may therefore reach that far into the keep-out.
# Every other shape, and every instance, must stay out of it entirely.
set rail_clearance 0.054
set rail_layers {M1 V1 M2}
proc intrudes {box layers} {
    global keep_out rail_clearance rail_layers
    lassign $keep_out x1 y1 x2 y2
    set allowed [expr {[llength $layers] > 0}]
    foreach layer $layers {
        if {$layer ni $rail_layers} {
            set allowed 0
        }
    }
    if {$allowed} {
        set y1 [expr {$y1 + $rail_clearance}]
    }
    lassign $box left bottom right top
    return [expr {$left < $x2 - 0.001 && $right > $x1 + 0.001 && $bottom < $y2 - 0.001 && $top > $y1 + 0.001}]
}
proc shape_box {shape} {
    return [list [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]]
}
# A via counts with its bottom, cut and top layers.
proc via_layers {via} {
    set bottom [$via getBottomLayer]
    set top [$via getTopLayer]
    set layers [list [$bottom getName] [$top getName]]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT" && [$layer getLowerLayer] eq $bottom} {
            lappend layers [$layer getName]
        }
    }
    return $layers
}

proc count_and_names {names} {
    if {[llength $names] == 0} {
        return 0
    }
    return "[llength $names] ([join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? ", ..." : ""}])"
}

set found_instances {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [intrudes [shape_box [$inst getBBox]] {}]} {
        lappend found_instances [$inst getName]
    }
}
verdict [expr {[llength $found_instances] == 0}] "instances in the keep-out: [count_and_names $found_instances]" layout_notch

set found_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[intrudes [shape_box $box] [list [[$box getTechLayer] getName]]]} {
                lappend found_pins [$bterm getName]
            }
        }
    }
}
verdict [expr {[llength $found_pins] == 0}] "pin shapes in the keep-out: [count_and_names $found_pins]" layout_notch

set special_wires 0
set special_vias 0
set special_nets {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getBlockVia]
                }
                set layers [via_layers $via]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            if {[intrudes [shape_box $shape] $layers]} {
                if {[$shape isVia]} {
                    incr special_vias
                } else {
                    incr special_wires
                }
                lappend special_nets [$net getName]
            }
        }
    }
}
verdict [expr {$special_wires == 0 && $special_vias == 0}] \
    "special wires and vias in the keep-out: $special_wires and $special_vias, nets [count_and_names [lsort -unique $special_nets]]" layout_notch

set routed_nets 0
set signal_wires 0
set signal_vias 0
set signal_nets {}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed_nets
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [via_layers $via]
            } else {
                set layers [list [[$path_shape cget -layer] getName]]
            }
            if {[intrudes [shape_box $shape] $layers]} {
                if {[$shape isVia]} {
                    incr signal_vias
                } else {
                    incr signal_wires
                }
                lappend signal_nets [$net getName]
            }
        }
    }
}
verdict [expr {$signal_wires == 0 && $signal_vias == 0}] \
    "signal and clock wires and vias in the keep-out: $signal_wires and $signal_vias, nets [count_and_names [lsort -unique $signal_nets]]" layout_notch
if {$routed_nets == 0} {
    puts "note  no net has detailed routing, so only instances, pins and supply shapes were checked"
} else {
    puts "note  $routed_nets nets with detailed routing checked"
}

# STRIP WALL PINS AND REGION DENSITIES
# The vox_ pins follow the moved walls. The northwest arm ends at the strip wall, and each region's placed
# density counts every logic cell, hold buffers included, over the region less the union of the macros with
# their 1 um halo, as check_floorplan.tcl counts it.
if {$variant eq "strip"} {
    set misplaced {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match vox_* $name]} continue
        lassign [shape_box [$bterm getBBox]] left bottom right top
        if {[string match vox_sync_* $name]} {
            set on_wall [expr {abs($right - $strip_wall) < 0.001 && $bottom >= $notch_y}]
        } else {
            set on_wall [expr {abs($top - $notch_y) < 0.001 && $left >= $strip_wall}]
        }
        if {!$on_wall} {
            lappend misplaced $name
        }
    }
    verdict [expr {[llength $misplaced] == 0}] "vox_ pins on the moved notch walls (off: [count_and_names $misplaced])"

    set regions [dict create \
        northwest [list 0 $notch_y $strip_wall $die_height] \
        elbow [list 0 0 $notch_x $notch_y] \
        southeast [list $notch_x 0 $die_width $notch_y]]
    source $PROJECT_ROOT/scripts/union_area.tcl
    set halo_boxes {}
    foreach inst $macros {
        lassign [shape_box [$inst getBBox]] left bottom right top
        lappend halo_boxes [list [expr {$left - 1.0}] [expr {$bottom - 1.0}] [expr {$right + 1.0}] [expr {$top + 1.0}]]
    }
    dict for {region box} $regions {
        lassign $box x1 y1 x2 y2
        set free [expr {($x2 - $x1) * ($y2 - $y1) - [union_area $halo_boxes $x1 $y1 $x2 $y2]}]
        set logic 0.0
        foreach inst $cells {
            if {![$inst isPlaced]} continue
            lassign [shape_box [$inst getBBox]] left bottom right top
            set x [expr {($left + $right) / 2}]
            set y [expr {($bottom + $top) / 2}]
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                set logic [expr {$logic + ($right - $left) * ($top - $bottom)}]
            }
        }
        set density [expr {100.0 * $logic / $free}]
        verdict [expr {$density <= 60.0}] [format "%s density %.1f%% (%.1f of %.1f um2, at most 60%%)" \
            $region $density $logic $free] floorplan_density
    }
}

if {$failures > 0} {
    puts "check_layout: $failures failed, $open_items open"
    exit 1
}
puts "check_layout: passed, $open_items open"
