source $::env(PROJECT_ROOT)/flow/outline.tcl

# Pins go in the order given, from a start point along one boundary line. A pin at x = edge lies on a
# vertical boundary, one at y = edge on a horizontal one, and inward is +1 or -1 toward the cells.
proc place_pin_row {names layer axis edge inward start step} {
    set depth 0.192
    set width 0.024
    set middle [expr {$edge + $inward * $depth / 2}]
    set position $start
    foreach name $names {
        if {$axis eq "x"} {
            place_pin -pin_name $name -layer $layer -location [list $middle $position] -pin_size [list $depth $width]
        } else {
            place_pin -pin_name $name -layer $layer -location [list $position $middle] -pin_size [list $width $depth]
        }
        set position [expr {$position + $step}]
    }
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# WEST EDGE
# The head-map stream enters beside the picker band, which lies just above the elbow. The M4 tracks have a
# pitch of 48 nm and an offset of 12 nm.
set head_pins [concat [bus s_head_tdata 128] s_head_tvalid s_head_tlast s_head_tuser s_head_tready]
set head_start [expr {0.012 + 0.048 * round(($notch_y - 16.0) / 0.048)}]
place_pin_row [list rst_n clk_core] M4 x 0 1 [expr {$head_start - 1.152}] 0.576
place_pin_row $head_pins M4 x 0 1 $head_start 0.192

# SOUTH EDGE
# The kept-box stream and clk_sys leave at the elbow end, where box_output sits. Scan ports follow them.
set box_pins [concat m_box_tvalid m_box_tlast m_box_tuser m_box_tready [bus m_box_tdata 128]]
set box_start 10.572
place_pin_row $box_pins M5 y 0 1 $box_start 0.192
set scan_start [expr {$box_start + 0.192 * [llength $box_pins] + 0.576}]
place_pin_row [concat clk_sys scan_en [bus scan_in 8] [bus scan_out 8]] M5 y 0 1 $scan_start 0.384

# NOTCH WALLS
set sync_start [expr {0.012 + 0.048 * round(($notch_y + 4.0) / 0.048)}]
place_pin_row {vox_sync_req vox_sync_ack} M4 x $notch_x -1 $sync_start 0.384
set done_start [expr {0.012 + 0.048 * round(($notch_x + 4.0) / 0.048)}]
place_pin_row {vox_done_req vox_done_ack} M5 y $notch_y -1 $done_start 0.384
