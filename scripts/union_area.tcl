# Area of the union of boxes {left bottom right top} inside the window x1 y1 x2 y2, by vertical slabs.
proc union_area {boxes x1 y1 x2 y2} {
    set clipped {}
    set edges [list $x1 $x2]
    foreach box $boxes {
        lassign $box left bottom right top
        set left [expr {max($left, $x1)}]
        set bottom [expr {max($bottom, $y1)}]
        set right [expr {min($right, $x2)}]
        set top [expr {min($top, $y2)}]
        if {$right > $left && $top > $bottom} {
            lappend clipped [list $left $bottom $right $top]
            lappend edges $left $right
        }
    }
    set edges [lsort -real -unique $edges]
    set area 0.0
    foreach slab_left [lrange $edges 0 end-1] slab_right [lrange $edges 1 end] {
        set spans {}
        foreach box $clipped {
            lassign $box left bottom right top
            if {$left <= $slab_left && $right >= $slab_right} {
                lappend spans [list $bottom $top]
            }
        }
        set covered 0.0
        set reach -1e9
        foreach span [lsort -real -index 0 $spans] {
            lassign $span bottom top
            if {$top <= $reach} continue
            set covered [expr {$covered + $top - max($bottom, $reach)}]
            set reach $top
        }
        set area [expr {$area + $covered * ($slab_right - $slab_left)}]
    }
    return $area
}
