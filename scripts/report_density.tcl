read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set PROJECT_ROOT [file normalize [file join [file dirname [info script]] ..]]
source $PROJECT_ROOT/flow/outline.tcl
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "base"}]
set output_dir $::env(DENSITY_DIR)
set bin_size [expr {[info exists ::env(BIN_SIZE)] ? $::env(BIN_SIZE) : 10.8}]
file mkdir $output_dir

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc box_microns {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# A fault in the input stops the report, because its figures would then rest on the wrong outline.
proc stop {text} {
    puts "report_density: $text"
    exit 1
}

# Area of the union of the boxes inside the window, by slabs between the boxes' x edges.
source [file join [file dirname [info script]] union_area.tcl]

# MACRO HALO
# The halo is the one the flow cuts the rows by.
set handle [open $PROJECT_ROOT/flow/config.mk]
set config [read $handle]
close $handle
if {![regexp {MACRO_ROWS_HALO_X = (\S+)} $config -> halo_x] || ![regexp {MACRO_ROWS_HALO_Y = (\S+)} $config -> halo_y]} {
    stop "no MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y in flow/config.mk"
}

# NOTCH WEST WALL
# The wall is where the rows above the notch's south wall end, and the notch blockage must start there too.
# In the strip variant both lie west of the base wall by the strip width.
set notch_bottom [ord::microns_to_dbu $notch_y]
set row_wall ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $notch_bottom} {
        set right [microns [$box xMax]]
        if {$row_wall eq "" || $right > $row_wall} {
            set row_wall $right
        }
    }
}
set die [$block getDieArea]
set blockage_wall ""
set hard_blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0.0} continue
    set box [$blockage getBBox]
    lappend hard_blockages [box_microns $box]
    if {[$box yMax] == [$die yMax] && abs([$box yMin] - $notch_bottom) <= [ord::microns_to_dbu 0.27]} {
        set left [microns [$box xMin]]
        if {$blockage_wall eq "" || $left < $blockage_wall} {
            set blockage_wall $left
        }
    }
}
if {$row_wall eq "" || $blockage_wall eq ""} {
    stop "no rows above the notch's south wall or no hard blockage over the notch, so the west wall is unknown"
}
if {abs($row_wall - $blockage_wall) > 0.001} {
    stop [format "rows above the notch end at x = %.3f but its blockage starts at x = %.3f" $row_wall $blockage_wall]
}
set wall_x $row_wall
set strip_width [expr {$notch_x - $wall_x}]
if {$variant eq "strip" && $strip_width < 0.001} {
    stop [format "VARIANT=strip, but the notch's west wall is at the base position x = %.3f" $wall_x]
}
if {$variant ne "strip" && abs($strip_width) > 0.001} {
    stop [format "VARIANT=%s, but the notch's west wall is at x = %.3f, not %.3f" $variant $wall_x $notch_x]
}
puts [format "%s: die %.2f x %.2f um, notch from (%.2f, %.2f), strip width %.2f um, macro halo %s x %s um" \
    $variant $die_width $die_height $wall_x $notch_y $strip_width $halo_x $halo_y]

# INSTANCES BY KIND
set physical_types {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}
set macros {}
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        lassign [box_microns [$inst getBBox]] left bottom right top
        lappend obstacles [list [expr {$left - $halo_x}] [expr {$bottom - $halo_y}] [expr {$right + $halo_x}] [expr {$top + $halo_y}]]
    }
}
lappend obstacles {*}$hard_blockages [list $wall_x $notch_y $die_width $die_height]

# REGIONS
# A cell counts in the region that holds its centre, as in the floorplan check. Free area is the region less
# the union of the macros with their halos and the hard blockages. Partial blockages are left in it.
set regions [list \
    northwest [list 0 $notch_y $wall_x $die_height] \
    elbow [list 0 0 $notch_x $notch_y] \
    southeast [list $notch_x 0 $die_width $notch_y]]
set region_names {northwest elbow southeast}
foreach region $region_names {
    dict set logic_area $region 0.0
    dict set tap_area $region 0.0
    dict set row_area $region 0.0
}
set outside_cells 0

# BINS
set columns [expr {int(ceil($die_width / $bin_size - 1e-9))}]
set rows [expr {int(ceil($die_height / $bin_size - 1e-9))}]
for {set index 0} {$index < $columns * $rows} {incr index} {
    set bin_area($index) 0.0
}

# STANDARD CELLS
# A cell's area is split between the bins it overlaps, so a cell on a bin edge cannot push one bin past its
# free area.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [$master getType] eq "CORE_SPACER"} continue
    lassign [box_microns [$inst getBBox]] left bottom right top
    set x [expr {($left + $right) / 2}]
    set y [expr {($bottom + $top) / 2}]
    set area [expr {($right - $left) * ($top - $bottom)}]
    set physical [expr {[$master getType] in $physical_types}]
    set home ""
    foreach {region box} $regions {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            set home $region
        }
    }
    if {$home eq ""} {
        incr outside_cells
    } elseif {$physical} {
        dict set tap_area $home [expr {[dict get $tap_area $home] + $area}]
    } else {
        dict set logic_area $home [expr {[dict get $logic_area $home] + $area}]
    }
    if {$physical} continue
    for {set column [expr {int($left / $bin_size)}]} {$column * $bin_size < $right && $column < $columns} {incr column} {
        set width [expr {min($right, ($column + 1) * $bin_size) - max($left, $column * $bin_size)}]
        for {set row [expr {int($bottom / $bin_size)}]} {$row * $bin_size < $top && $row < $rows} {incr row} {
            set height [expr {min($top, ($row + 1) * $bin_size) - max($bottom, $row * $bin_size)}]
            set index [expr {$row * $columns + $column}]
            set bin_area($index) [expr {$bin_area($index) + $width * $height}]
        }
    }
}

# ROWS
for {set index 0} {$index < $columns * $rows} {incr index} {
    set bin_rows($index) 0.0
}
foreach row [$block getRows] {
    lassign [box_microns [$row getBBox]] left bottom right top
    foreach {region box} $regions {
        lassign $box x1 y1 x2 y2
        set width [expr {min($right, $x2) - max($left, $x1)}]
        set height [expr {min($top, $y2) - max($bottom, $y1)}]
        if {$width > 0 && $height > 0} {
            dict set row_area $region [expr {[dict get $row_area $region] + $width * $height}]
        }
    }
    set row_index [expr {int(($bottom + $top) / 2 / $bin_size)}]
    for {set column [expr {int($left / $bin_size)}]} {$column * $bin_size < $right && $column < $columns} {incr column} {
        set width [expr {min($right, ($column + 1) * $bin_size) - max($left, $column * $bin_size)}]
        set index [expr {$row_index * $columns + $column}]
        set bin_rows($index) [expr {$bin_rows($index) + $width * ($top - $bottom)}]
    }
}

# REGION TABLE
# Density is placed logic over free area, hold buffers included, with taps and endcaps apart. The second figure
# is over the rows, which also leave out the core margin along the die edge.
puts ""
puts [format "%-10s %10s %9s %10s %8s %10s %8s %10s" region "cells um2" "taps um2" "free um2" density "rows um2" "on rows" "with taps"]
foreach region $region_names {
    lassign [dict get $regions $region] x1 y1 x2 y2
    set free [expr {($x2 - $x1) * ($y2 - $y1) - [union_area $obstacles $x1 $y1 $x2 $y2]}]
    set logic [dict get $logic_area $region]
    set taps [dict get $tap_area $region]
    set on_rows [dict get $row_area $region]
    puts [format "%-10s %10.1f %9.1f %10.1f %7.1f%% %10.1f %7.1f%% %9.1f%%" $region $logic $taps $free \
        [expr {100.0 * $logic / $free}] $on_rows [expr {100.0 * $logic / $on_rows}] [expr {100.0 * ($logic + $taps) / $free}]]
}
puts "cells outside the three regions: $outside_cells"

# DENSITY MAP
set handle [open [file join $output_dir density.csv] w]
puts $handle "column,row,x1,y1,x2,y2,cell_area,free_area,row_area,density"
set densest {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x1 [expr {$column * $bin_size}]
        set y1 [expr {$row * $bin_size}]
        set x2 [expr {min(($column + 1) * $bin_size, $die_width)}]
        set y2 [expr {min(($row + 1) * $bin_size, $die_height)}]
        set free [expr {($x2 - $x1) * ($y2 - $y1) - [union_area $obstacles $x1 $y1 $x2 $y2]}]
        set index [expr {$row * $columns + $column}]
        set cells $bin_area($index)
        # Slivers of free area beside a macro halo give meaningless ratios, so bins under 1 um2 stay blank.
        set density ""
        if {$free >= 1.0} {
            set density [format %.4f [expr {$cells / $free}]]
            lappend densest [list $density $column $row $x1 $y1 $cells $free]
        }
        puts $handle [format "%d,%d,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f,%s" $column $row $x1 $y1 $x2 $y2 $cells $free $bin_rows($index) $density]
    }
}
close $handle
puts ""
puts [format "density map: %d x %d bins of %.2f um in %s" $columns $rows $bin_size [file join $output_dir density.csv]]
puts "densest bins:"
foreach entry [lrange [lsort -real -decreasing -index 0 $densest] 0 4] {
    lassign $entry density column row x1 y1 cells free
    puts [format "  bin (%d, %d) at (%.1f, %.1f) um: %.1f%% (%.1f of %.1f um2)" $column $row $x1 $y1 [expr {100.0 * $density}] $cells $free]
}

set handle [open [file join $output_dir outline.csv] w]
puts $handle "kind,name,x1,y1,x2,y2"
puts $handle [format "die,die,0,0,%.3f,%.3f" $die_width $die_height]
puts $handle [format "notch,notch,%.3f,%.3f,%.3f,%.3f" $wall_x $notch_y $die_width $die_height]
foreach region $region_names {
    puts $handle [format "region,%s,%.3f,%.3f,%.3f,%.3f" $region {*}[dict get $regions $region]]
}
foreach inst $macros {
    puts $handle [format "macro,%s,%.3f,%.3f,%.3f,%.3f" [string map {\\ ""} [$inst getName]] {*}[box_microns [$inst getBBox]]]
}
close $handle

# UNITS
# Cells are given to a unit by their name. Synthesis leaves its own gates unnamed (_123_), and these go to the
# unit that the net they drive is named after, or else to the unit that most of their loads belong to, traced
# back from the named registers through repair buffers and the clock tree. A gate that reaches no named load
# stays in others.
set units {u_head_input u_row_buffers u_peak_picker u_box_decoder u_candidate_sorter u_suppressor
    gen_clip[0].u_clip_unit u_box_output u_voxelizer_handshake}
set groups [concat $units {{clock tree} {repair buffers} others {taps and endcaps} fill}]
foreach group $groups {
    foreach field {cells area traced flops flop_area macros} {
        dict set table $group $field 0
    }
}

proc unit_of {name} {
    global units
    set name [string map {\\ ""} $name]
    foreach unit $units {
        set length [string length $unit]
        if {[string equal -length $length $unit $name] && [string index $name $length] in {. /}} {
            return $unit
        }
    }
    return ""
}

proc add {group field amount} {
    global table
    dict set table $group $field [expr {[dict get $table $group $field] + $amount}]
}

# Group by name, and the loads of every cell that has none
set logic_insts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set group [unit_of $name]
    if {[$master isBlock]} {
        add [expr {$group eq "" ? "others" : $group}] macros 1
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
        set group fill
    } elseif {[$master getType] in $physical_types} {
        set group {taps and endcaps}
    } elseif {$group eq "" && [regexp {^(clkbuf|clkload|delaybuf)} $name]} {
        set group {clock tree}
    } elseif {$group eq "" && [regexp {^(hold|place|rebuffer|wire|input|output|clone|split|max_length|fanout|load_slew|max_cap|eco)[0-9_]} $name]} {
        set group {repair buffers}
    }
    set group_of($name) $group
    set unit($name) [expr {$group in $units ? $group : ""}]
    lappend logic_insts $inst
    if {$group ni {"" {repair buffers} {clock tree}}} continue
    set load_names {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net_unit [unit_of [[$iterm getNet] getName]]
        if {$net_unit ne "" && $group eq ""} {
            set unit($name) $net_unit
            set traced($name) 1
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend load_names [[$load getInst] getName]
            }
        }
    }
    if {$unit($name) eq ""} {
        set loads($name) $load_names
    }
}

# Trace back from the loads
set changed 1
while {$changed} {
    set changed 0
    foreach name [array names loads] {
        set votes {}
        foreach load $loads($name) {
            if {[info exists unit($load)] && $unit($load) ne ""} {
                dict incr votes $unit($load)
            }
        }
        if {[dict size $votes] == 0} continue
        set unit($name) [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        set traced($name) 1
        unset loads($name)
        set changed 1
    }
}

foreach inst $logic_insts {
    set master [$inst getMaster]
    set name [$inst getName]
    set group $group_of($name)
    if {$group eq ""} {
        set group [expr {$unit($name) eq "" ? "others" : $unit($name)}]
        add $group traced [info exists traced($name)]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    add $group cells 1
    add $group area $area
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]} {
        add $group flops 1
        add $group flop_area $area
    }
}

puts ""
puts [format "%-24s %8s %11s %8s %8s %11s %7s" unit cells "area um2" traced flops "flop um2" macros]
set total_cells 0
set total_area 0.0
set total_flops 0
set total_flop_area 0.0
foreach group $groups {
    if {$group eq "taps and endcaps"} {
        puts [format "%-24s %8d %11.1f %8s %8d %11.1f" "logic total" $total_cells $total_area "" $total_flops $total_flop_area]
    }
    set row [dict get $table $group]
    puts [format "%-24s %8d %11.1f %8d %8d %11.1f %7d" $group [dict get $row cells] [dict get $row area] \
        [dict get $row traced] [dict get $row flops] [dict get $row flop_area] [dict get $row macros]]
    if {$group ni {{taps and endcaps} fill}} {
        incr total_cells [dict get $row cells]
        set total_area [expr {$total_area + [dict get $row area]}]
        incr total_flops [dict get $row flops]
        set total_flop_area [expr {$total_flop_area + [dict get $row flop_area]}]
    }
}
