source scripts/views/keepout.tcl

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set keepout [keepout_boxes $block]
read_lef $::env(ABSTRACT_LEF)

set failures 0
proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "ok    $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc box_text {box} {
    return "([join [lmap value $box {ord::dbu_to_microns $value}] {, }])"
}

# Area of the union of boxes, by slabs between the distinct x coordinates.
proc union_area {boxes} {
    set xs [lsort -integer -unique [concat [lmap box $boxes {lindex $box 0}] [lmap box $boxes {lindex $box 2}]]]
    set area 0
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        set spans {}
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 <= $x0 && $bx1 >= $x1} { lappend spans [list $by0 $by1] }
        }
        set covered 0
        set reach ""
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span y0 y1
            if {$reach eq "" || $y0 > $reach} {
                set covered [expr {$covered + $y1 - $y0}]
                set reach $y1
            } elseif {$y1 > $reach} {
                set covered [expr {$covered + $y1 - $reach}]
                set reach $y1
            }
        }
        set area [expr {$area + double($x1 - $x0) * $covered}]
    }
    return $area
}

# MACRO
set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster [$block getName]]
    if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} {
    puts "FAIL  the LEF has no macro [$block getName]"
    exit 1
}
verdict [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
    "size [ord::dbu_to_microns [$master getWidth]] by [ord::dbu_to_microns [$master getHeight]] um equals the die"

# OBSTRUCTIONS
# The keep-out must stay open on every layer. On M1 to M7 the L must be blocked everywhere but within one track
# pitch of a pin.
set outline [list [box_list $die]]
foreach box $keepout {
    set outline [subtract_box $outline $box]
}
set outline_area [union_area $outline]
set notch [list [expr {[$die xMax] / 2}] [expr {[$die yMax] / 2}] [$die xMax] [$die yMax]]
verdict [expr {[union_area [subtract_box $outline $notch]] == $outline_area}] \
    "keep-out of [llength $keepout] blockages covers the northeast quarter"
set obstructions [dict create]
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [box_list $box]
}
set entering {}
dict for {layer boxes} $obstructions {
    foreach box $boxes {
        foreach hole $keepout {
            if {[boxes_overlap $box $hole]} { lappend entering "$layer [box_text $box]" }
        }
    }
}
verdict [expr {![llength $entering]}] "obstructions in the keep-out: [llength $entering] [lrange $entering 0 2]"

set clearances {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set pitch [$layer getPitch]
            foreach part $outline {
                lassign $part px0 py0 px1 py1
                set x0 [expr {max($px0, [$box xMin] - $pitch)}]
                set y0 [expr {max($py0, [$box yMin] - $pitch)}]
                set x1 [expr {min($px1, [$box xMax] + $pitch)}]
                set y1 [expr {min($py1, [$box yMax] + $pitch)}]
                if {$x0 < $x1 && $y0 < $y1} { dict lappend clearances [$layer getName] [list $x0 $y0 $x1 $y1] }
            }
        }
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set share [expr {[llength $boxes] ? [union_area $boxes] / $outline_area : 0.0}]
    if {[dict exists $clearances $layer]} { lappend boxes {*}[dict get $clearances $layer] }
    set open [expr {$outline_area - [union_area $boxes]}]
    verdict [expr {$open <= 0}] [format "%s obstructs %.1f%% of the L, and %.3f um2 is open away from the pins" \
        $layer [expr {100 * $share}] [expr {$open / 1e6}]]
}
foreach layer {M8 M9} {
    verdict [expr {![dict exists $obstructions $layer]}] "$layer is left to the top"
}

# PINS
# Every port of the database must stand in the LEF with the same shapes, the supplies on M7.
proc pin_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] {*}[box_list $box]]
        }
    }
    return [lsort $shapes]
}

set missing {}
set moved {}
set in_keepout {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set expected {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend expected [list [[$box getTechLayer] getName] {*}[box_list $box]]
        }
    }
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend missing $name
        continue
    }
    set shapes [pin_shapes $mterm]
    if {$shapes ne [lsort $expected]} { lappend moved $name }
    foreach shape $shapes {
        foreach hole $keepout {
            if {[boxes_overlap [lrange $shape 1 4] $hole]} { lappend in_keepout $name }
        }
    }
}
foreach supply {VDD VSS} {
    set mterm [$master findMTerm $supply]
    if {$mterm eq "NULL" || $supply in $missing} {
        verdict 0 "supply pin $supply is missing"
        continue
    }
    set straps [lsearch -all -inline -index 0 [pin_shapes $mterm] M7]
    set use [$mterm getSigType]
    verdict [expr {[llength $straps] > 0 && $use in {POWER GROUND}}] "supply pin $supply ($use) has [llength $straps] M7 straps"
}
verdict [expr {![llength $missing]}] "ports missing from the LEF: [llength $missing] [lrange $missing 0 4]"
verdict [expr {![llength $moved]}] "pins whose shapes differ from the database: [llength $moved] [lrange $moved 0 4]"
verdict [expr {![llength $in_keepout]}] "pins in the keep-out: [llength $in_keepout] [lrange $in_keepout 0 4]"

if {$failures} {
    puts "check_abstract: $failures failures"
    exit 1
}
puts "check_abstract: passed"
