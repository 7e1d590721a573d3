# START
# The base's database after the tree holds the chains in their final order, which the strip keeps. The
# constraints are the base's before the tree.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/4_cts.odb ../base/2_floorplan.sdc
source $::env(PROJECT_ROOT)/flow/strip_outline.tcl
set tech [ord::get_db_tech]
set wall [ord::microns_to_dbu $strip_wall]
set notch_bottom [ord::microns_to_dbu $notch_y]
set die_right [$die xMax]
set die_top [$die yMax]
puts [format "strip %.3f um wide, west wall at x = %.3f um" $strip_width $strip_wall]

# MACROS CLEAR OF THE STRIP
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] > $wall && [$box yMax] > $notch_bottom} {
        error [format "macro %s reaches x = %.3f um, past the strip wall at %.3f um" [$inst getName] \
            [ord::dbu_to_microns [$box xMax]] $strip_wall]
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        error "macro [$inst getName] is not fixed"
    }
}

# CLOCK TREE AND BUFFERS
# The tree's dummy loads drive nothing and are not buffers, so they go first. remove_buffers then takes out the
# tree, the macro clock buffers, and every repair, hold and port buffer, which puts each macro clock pin back on
# its clock. The place and tree stages buffer the netlist again for the new outline.
set dummy_loads 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} continue
    set driving 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set driving 1
        }
    }
    if {!$driving} {
        odb::dbInst_destroy $inst
        incr dummy_loads
    }
}
puts "dummy loads removed: $dummy_loads"
remove_buffers

set left_over {}
foreach inst [$block getInsts] {
    if {[regexp {^(BUF|HB|CKINV)} [[$inst getMaster] getName]]} {
        lappend left_over [$inst getName]
    }
}
if {[llength $left_over] > 0} {
    error "buffers left after remove_buffers: [llength $left_over] ([lrange $left_over 0 4])"
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not back on a clock port"
        }
    }
}

# STANDARD CELLS
# Taps and endcaps are inserted again for the new rows. Every other cell is unplaced, so global placement
# starts from the empty outline with only the macros and pins fixed.
set taps 0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        odb::dbInst_destroy $inst
        incr taps
    } else {
        $inst setPlacementStatus NONE
        incr unplaced
    }
}
puts "taps and endcaps removed: $taps, cells unplaced: $unplaced"

# STRIP ROWS
# The notch row rule holds at the moved wall: every row whose top reaches the south wall ends at the strip's
# west wall.
set rows_cut 0
set rows_removed 0
foreach row [$block getRows] {
    set origin [$row getOrigin]
    set site [$row getSite]
    if {[lindex $origin 1] + [$site getHeight] < $notch_bottom} continue
    set box [$row getBBox]
    if {[$box xMax] <= $wall} continue
    set name [$row getName]
    set orient [$row getOrient]
    set sites [expr {($wall - [lindex $origin 0]) / [$site getWidth]}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
        incr rows_cut
    } else {
        incr rows_removed
    }
}
puts "rows cut back to the strip wall: $rows_cut, removed: $rows_removed"

# STRIP AND NOTCH BLOCKAGES
# The notch's own blockages are replaced by ones from the strip wall, with the same rail clearance on M1 and M2.
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == [ord::microns_to_dbu $notch_x] && [$box yMin] == $notch_bottom} {
        odb::dbBlockage_destroy $blockage
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] == [ord::microns_to_dbu $notch_x] && [$box yMin] >= $notch_bottom} {
        odb::dbObstruction_destroy $obstruction
    }
}
odb::dbBlockage_create $block $wall $notch_bottom $die_right $die_top
set rail_clearance [ord::microns_to_dbu 0.054]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set bottom $notch_bottom
    if {[$layer getName] in {M1 M2}} {
        set bottom [expr {$notch_bottom + $rail_clearance}]
    }
    odb::dbObstruction_create $block $layer $wall $bottom $die_right $die_top
}

# CHANNEL CAPS
# The base removes its channel caps before legalisation, so they are taken from its floorplan database.
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(RESULTS_DIR)/../base/2_floorplan.odb
set caps 0
foreach blockage [[[$base_db getChip] getBlock] getBlockages] {
    if {[$blockage getMaxDensity] <= 0 || [$blockage getMaxDensity] >= 100} continue
    set box [$blockage getBBox]
    if {[$box xMax] > $wall && [$box yMax] > $notch_bottom} {
        error "channel cap at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]]) reaches into the strip"
    }
    set cap [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $cap setMaxDensity [$blockage getMaxDensity]
    incr caps
}
odb::dbDatabase_destroy $base_db
puts "channel caps copied from the base floorplan: $caps"

# SOUTHWEST CORNER
# The kept-box port registers and their hold buffers gather behind the m_box_ pins in the southwest corner. In
# the first strip run the cells filled 97% of its rows and global routing overflowed there (371 of 376), so
# global placement may fill the corner's 21.6 um square to 60% only.
set corner [odb::dbBlockage_create $block [ord::microns_to_dbu 1.08] [ord::microns_to_dbu 1.08] \
    [ord::microns_to_dbu 21.6] [ord::microns_to_dbu 21.6]]
$corner setMaxDensity 60

# NOTCH WALL PINS
# The vox_ pins keep their offset from the inner corner, which moves west by the strip width.
set shift [ord::microns_to_dbu $strip_width]
set moved 0
foreach bterm [$block getBTerms] {
    if {![string match vox_* [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
        set shapes {}
        foreach box [$bpin getBoxes] {
            lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $shapes {
            lassign $shape layer x1 y1 x2 y2
            odb::dbBox_create $bpin $layer [expr {$x1 - $shift}] $y1 [expr {$x2 - $shift}] $y2
        }
        $bpin setPlacementStatus $status
    }
    incr moved
}
if {$moved != 4} {
    error "expected four vox_ pins, found $moved"
}

# TAPS
source $::env(TAPCELL_TCL)

# SUPPLY GRID
# The base's straps, vias and M7 pins are removed, and the grid is built again, so straps stop at the strip wall.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}
source $::env(PDN_TCL)
pdngen

write_db $::env(RESULTS_DIR)/2_floorplan.odb
