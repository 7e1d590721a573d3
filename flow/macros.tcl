source $::env(PROJECT_ROOT)/flow/outline.tcl

# MACRO LOOKUP
set margin 1.08
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] $inst
    }
}

# Each macro is named by its instance path and checked against its expected master before it is placed.
# MY turns the pins, which sit on the left edge in R0, to the right, so an MY macro faces east.
proc put_macro {macros name master x y orientation} {
    if {![dict exists $macros $name]} {
        error "macro $name not found"
    }
    set inst [dict get $macros $name]
    if {[[$inst getMaster] getName] ne $master} {
        error "macro $name is a [[$inst getMaster] getName], expected $master"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

set heat_width 8.36
set regr_width 16.72
set store_width 16.72
set bank_width 8.36
set back_gap 0.54

# ROW BUFFERS (NORTHWEST ARM)
# Two tiers of three facing pairs, flush with the north and west edges. Each pair puts a regression row
# (MY) and a heatmap row (R0) on one shared channel. The band left below the lower tier, next to the elbow,
# takes the picker and head_input, and the arm's east end stays clear of the strip.
set tier_span [expr {$strip_x - 1.0 - $margin}]
set row_channel [expr {($tier_span - 3 * ($regr_width + $heat_width) - 2 * $back_gap) / 3.0}]
set upper_tier [expr {$die_height - $margin - 42.0}]
set lower_tier [expr {$upper_tier - 42.0 - 2.16}]
foreach {half tier} [list h1 $upper_tier h0 $lower_tier] {
    set x $margin
    foreach slot {s0 s1 s2} {
        put_macro $macros u_row_buffers.u_regr_${slot}_$half.u_macro fakeram_256x64 $x $tier MY
        set x [expr {$x + $regr_width + $row_channel}]
        put_macro $macros u_row_buffers.u_heat_${slot}_$half.u_macro fakeram7_256x32 $x $tier R0
        set x [expr {$x + $heat_width + $back_gap}]
    }
}

# KEPT LIST (ELBOW)
# The kept boxes and the four bounds banks stand just southwest of the inner corner, top-aligned under the
# picker band. The kept-box macro faces east into a channel with the first bank column, and the second bank
# column faces the inner corner, where the prefilter and verdict sit.
set kept_channel 5.4
set kept_top [expr {$notch_y - 2.16}]
set second_column [expr {$notch_x - 6.48 - $bank_width}]
set first_column [expr {$second_column - $back_gap - $bank_width}]
set kept_box_x [expr {$first_column - $kept_channel - $store_width}]
put_macro $macros u_suppressor.u_kept_box.u_macro fakeram_256x128 $kept_box_x [expr {$kept_top - 84.0}] MY
foreach {bank x orientation} [list 0 $first_column R0 1 $first_column R0 2 $second_column MY 3 $second_column MY] {
    set level [expr {$bank % 2}]
    set y [expr {$kept_top - 28.0 * ($level + 1) - 1.08 * $level}]
    put_macro $macros u_suppressor.u_bounds_$bank.u_macro fakeregfile_64x64 $x $y $orientation
}

# CANDIDATE STORE AND LISTS (SOUTHEAST ARM)
# Both banks' store pairs sit at the arm's east end, flush with the south edge, each pair facing a shared
# channel. The two list macros stand west of them, facing the sorter and decoder band that reaches back to
# the elbow.
set store_channel 5.4
set x [expr {$die_width - $margin - $store_width}]
foreach bank {b1 b0} {
    put_macro $macros u_candidate_sorter.u_store_${bank}_m1.u_macro fakeram_256x128 $x $margin R0
    set x [expr {$x - $store_channel - $store_width}]
    put_macro $macros u_candidate_sorter.u_store_${bank}_m0.u_macro fakeram_256x128 $x $margin MY
    set x [expr {$x - $back_gap - $store_width}]
}
set x [expr {$x + $store_width - $bank_width}]
put_macro $macros u_candidate_sorter.u_list_b0.u_macro fakeram7_256x32 $x [expr {$margin + 42.0 + 1.08}] R0
put_macro $macros u_candidate_sorter.u_list_b1.u_macro fakeram7_256x32 $x $margin R0

# FIX
foreach inst [dict values $macros] {
    $inst setPlacementStatus FIRM
}

# CHANNELS
# Every pin channel is capped at 40% placement density, so the hold buffers that the fakeram inputs need later
# still find room beside the pins.
proc cap_channel {block x1 y1 x2 y2} {
    set channel [odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
        [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
    $channel setMaxDensity 40
}
foreach tier [list $upper_tier $lower_tier] {
    set x [expr {$margin + $regr_width}]
    foreach slot {s0 s1 s2} {
        cap_channel $block $x $tier [expr {$x + $row_channel}] [expr {$tier + 42.0}]
        set x [expr {$x + $row_channel + $heat_width + $back_gap + $regr_width}]
    }
}
cap_channel $block [expr {$kept_box_x + $store_width}] [expr {$kept_top - 84.0}] $first_column $kept_top
set x [expr {$die_width - $margin - $store_width - $store_channel}]
foreach bank {b1 b0} {
    cap_channel $block $x $margin [expr {$x + $store_channel}] [expr {$margin + 84.0}]
    set x [expr {$x - 2 * $store_width - $back_gap - $store_channel}]
}
