# The notch, and in the strip outline the strip beside it, are the full placement blockages that reach the
# die's north edge. Channel caps are partial blockages and stay inside the L. Each box is {xmin ymin xmax ymax}
# in database units.
proc keepout_boxes {block} {
    set top [[$block getDieArea] yMax]
    set boxes {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
        set box [$blockage getBBox]
        if {[$box yMax] == $top} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $boxes]} {
        error "no hard placement blockage reaches the north edge, so the keep-out is unknown"
    }
    return $boxes
}

# Every box of boxes less the cut, as boxes that do not overlap.
proc subtract_box {boxes cut} {
    lassign $cut cx0 cy0 cx1 cy1
    set result {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
            lappend result $box
            continue
        }
        set mx0 [expr {max($x0, $cx0)}]
        set mx1 [expr {min($x1, $cx1)}]
        if {$x0 < $cx0} { lappend result [list $x0 $y0 $cx0 $y1] }
        if {$cx1 < $x1} { lappend result [list $cx1 $y0 $x1 $y1] }
        if {$y0 < $cy0} { lappend result [list $mx0 $y0 $mx1 $cy0] }
        if {$cy1 < $y1} { lappend result [list $mx0 $cy1 $mx1 $y1] }
    }
    return $result
}

# Whether two boxes share area, not only an edge.
proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
