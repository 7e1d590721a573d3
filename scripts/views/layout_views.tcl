source scripts/views/keepout.tcl
set out $::env(VIEW_DIR)

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set keepout [keepout_boxes $block]

proc microns {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}

# ABSTRACT
# write_abstract_lef gives the pins with their shapes, supplies on the M7 straps included, but obstructs each
# layer by what lies on it, so its obstructions are replaced below.
write_abstract_lef $out/abstract_raw.lef

set outline [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
foreach box $keepout {
    set outline [subtract_box $outline $box]
}

set pin_boxes [dict create]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend pin_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# M1 to M7 are blocked over the whole L. Each pin is cut out with one track pitch of clearance, so that a via
# on the pin or a wire at its edge does not touch the obstruction. M8 and M9 stay open for the top's grid.
set obstruction_lines {}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set clearance [[$tech findLayer $name] getPitch]
    set boxes $outline
    if {[dict exists $pin_boxes $name]} {
        foreach pin [dict get $pin_boxes $name] {
            lassign $pin x0 y0 x1 y1
            set cut [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
            set boxes [subtract_box $boxes $cut]
        }
    }
    lappend obstruction_lines "    LAYER $name ;"
    foreach box [lsort -integer -index 1 [lsort -integer -index 0 $boxes]] {
        lappend obstruction_lines "      RECT [join [lmap value $box {microns $value}] { }] ;"
    }
}

set raw [open $out/abstract_raw.lef r]
set lef [open $out/quay_nms.lef w]
foreach line [split [read $raw] "\n"] {
    if {[string trim $line] eq "OBS"} break
    puts $lef $line
}
close $raw
puts $lef "  OBS"
puts $lef [join $obstruction_lines "\n"]
puts $lef "  END"
puts $lef "END [$block getName]"
puts $lef "END LIBRARY"
close $lef
file delete $out/abstract_raw.lef

# PIN ORDER
# West and south pins lie on the die's edges, the vox_ pins on the keep-out's west and south walls.
set wall_x [tcl::mathfunc::min {*}[lmap box $keepout {lindex $box 0}]]
set wall_y [tcl::mathfunc::min {*}[lmap box $keepout {lindex $box 1}]]
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box xMin] == [$die xMin]} {
                set edge west
                set along $y
            } elseif {[$box yMin] == [$die yMin]} {
                set edge south
                set along $x
            } elseif {[$box xMax] == $wall_x && $y >= $wall_y} {
                set edge "notch west wall"
                set along $y
            } elseif {[$box yMax] == $wall_y && $x >= $wall_x} {
                set edge "notch south wall"
                set along $x
            } else {
                error "[$bterm getName] lies on no edge that carries pins"
            }
            lappend rows [list $edge $along [$bterm getName] [[$box getTechLayer] getName] [microns $x] [microns $y]]
        }
    }
}

set csv [open $out/quay_nms_pins.csv w]
puts $csv "name,edge,layer,x_um,y_um,order"
foreach edge {west south "notch west wall" "notch south wall"} {
    set order 0
    foreach row [lsort -integer -index 1 [lsearch -all -inline -exact -index 0 $rows $edge]] {
        lassign $row edge along name layer x y
        puts $csv [join [list $name $edge $layer $x $y [incr order]] ,]
    }
}
close $csv
puts "pin order: [llength $rows] pins"

# NETLISTS
# The logical netlist leaves out taps, fill and decap, which have no function. The physical one keeps every
# instance and the supply connections, for LVS at the top.
set physical_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [$master isFiller]} {
        if {[$master getName] ni $physical_masters} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $out/quay_nms.v
write_verilog -include_pwr_gnd $out/quay_nms_physical.v
puts "layout_views: complete"
