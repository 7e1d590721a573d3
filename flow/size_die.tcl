set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach library [lsort [glob $library_dir/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_*.lib*]] {
    read_liberty $library
}
read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# The floorplan step removes the synthesis buffers before the scan swap, so they are removed here too.
remove_buffers

# AREAS
# The scan-inserted netlist sets the size, so every flop outside the reset synchronizers is counted as the
# SDFHx1 that replaces it after floorplan.
proc master_area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set scan_area [master_area [$db findMaster SDFHx1_ASAP7_75t_L]]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match DFFHQNx* [$master getName]] && ![regexp {^u_reset_(core|sys)[./]} [$inst getName]]} {
        set area $scan_area
        incr flops
    }
    set cell_area [expr {$cell_area + $area}]
}

# SIDE OF THE L
# The cells fill 50% of the L less the macros, and the L is three quarters of the W by W square. W is rounded
# to 0.54 um, so the notch corner lands on a row boundary and on the site grid.
set target 0.50
set side [expr {sqrt(($cell_area / $target + $macro_area) / 0.75)}]
set side [expr {0.54 * round($side / 0.54)}]
set margin 1.08
set free [expr {0.75 * $side * $side - $macro_area}]

# The strip takes its whole width along the notch's height, and the same netlist must fill 54% to 55% of what
# it leaves. Its width is fixed on the strap grid, so at 50% the strip can fall short of 54%. The side then
# steps down the grid, as long as the base stays within 51%.
source [file join [file dirname [info script]] strip_width.tcl]
proc strip_free {side free strip_width} {
    return [expr {$free - $strip_width * $side / 2.0}]
}
# The row buffers end 1 um west of W/2 - W/20 (flow/macros.tcl), so the strip clears them only down to this side.
set smallest_side [expr {20.0 * ($strip_width - 1.0)}]
while {$cell_area / [strip_free $side $free $strip_width] < 0.54 && $side - 0.54 >= $smallest_side} {
    set side [expr {$side - 0.54}]
    set free [expr {0.75 * $side * $side - $macro_area}]
}

# LIMITS
# The die-area goal of the locked limits bounds the bounding square.
set limits_file [file join [file dirname [info script]] .. signoff quay_nms.limits.toml]
set handle [open $limits_file r]
set limits [read $handle]
close $handle
if {![regexp {figure = "die_area_um2"\s+max = ([0-9.]+)} $limits -> die_goal]} {
    error "no die_area_um2 goal in $limits_file"
}
set problems {}
if {$cell_area / [strip_free $side $free $strip_width] < 0.54} {
    lappend problems [format "the strip leaves %.1f%%, under 54%%" [expr {100.0 * $cell_area / [strip_free $side $free $strip_width]}]]
}
if {$cell_area / $free > 0.51} {
    lappend problems [format "the base is at %.1f%%, more than one point over 50%%" [expr {100.0 * $cell_area / $free}]]
}
if {$side * $side > $die_goal} {
    lappend problems [format "the bounding square is %.1f um2, over the goal of %.2f um2" [expr {$side * $side}] $die_goal]
}
if {$strip_width < $side / 20.0 - 0.001} {
    lappend problems [format "the %.2f um strip is narrower than W/20 = %.3f um" $strip_width [expr {$side / 20.0}]]
}
if {$side < $smallest_side - 0.001} {
    lappend problems [format "W/20 + 1 = %.3f um is under the strip's %.2f um, so the row buffers would enter it" \
        [expr {$side / 20.0 + 1.0}] $strip_width]
}
if {[llength $problems] > 0} {
    error [format "no side on the grid suits the netlist (W = %.2f um): %s" $side [join $problems "; "]]
}
puts [format "Scan-inserted cell area %.1f um2 (%d scan flops), macros %.1f um2" $cell_area $flops $macro_area]
puts [format "Side %.2f um, L %.1f um2, free %.1f um2, utilisation %.1f%%, %.1f%% after the strip" $side [expr {0.75 * $side * $side}] $free \
    [expr {100.0 * $cell_area / $free}] [expr {100.0 * $cell_area / [strip_free $side $free $strip_width]}]]

set out [open $::env(DIE_MK) w]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $side $side]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$side - $margin}] [expr {$side - $margin}]]
close $out
