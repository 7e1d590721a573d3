read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set die [$block getDieArea]
set notch_center_x [expr {[$die xMax] * 3 / 4}]
set notch_center_y [expr {[$die yMax] * 3 / 4}]
set fault $::env(FAULT)

proc standard_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] eq "CORE"} {
            lappend cells $inst
        }
    }
    return $cells
}

# The same cell with another drive strength or Vt, when its pins have the same names.
proc pin_names {master} {
    set names {}
    foreach mterm [$master getMTerms] {
        lappend names [$mterm getName]
    }
    return [lsort $names]
}

switch $fault {
    cell_in_notch {
        set inst [lindex [standard_cells] 0]
        $inst setLocation $notch_center_x $notch_center_y
        puts "moved [$inst getName] to the notch centre"
    }
    wire_in_notch {
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} break
        }
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath [$tech findLayer M3] ROUTED
        $encoder addPoint $notch_center_x $notch_center_y
        $encoder addPoint $notch_center_x [expr {$notch_center_y + 2000}]
        foreach via [$tech getVias] {
            if {[$via getBottomLayer] eq [$tech findLayer M3]} break
        }
        $encoder addTechVia $via
        $encoder end
        puts "routed [$net getName] on M3 with a [$via getName] in the notch"
    }
    strap_in_notch {
        set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
        odb::dbSBox_create $swire [$tech findLayer M5] $notch_center_x $notch_center_y \
            [expr {$notch_center_x + 120}] [expr {$notch_center_y + 5000}] STRIPE
        puts "added a VDD strap on M5 in the notch"
    }
    via_in_notch {
        foreach via [$tech getVias] {
            if {[$via getBottomLayer] eq [$tech findLayer M6]} break
        }
        set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
        odb::dbSBox_create $swire $via $notch_center_x $notch_center_y STRIPE
        puts "added a VSS [$via getName] in the notch"
    }
    slvt_swap {
        set cells [standard_cells]
        set swapped 0
        foreach inst $cells {
            set name [[$inst getMaster] getName]
            if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} continue
            set twin [$db findMaster ${base}_ASAP7_75t_SL]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            incr swapped
            if {$swapped > 0.4 * [llength $cells]} break
        }
        puts "swapped $swapped of [llength $cells] cells to SLVT"
    }
    chain_crossed {
        # The SI of the first clk_sys flop on chain 7 is moved to the QN of a clk_core flop on chain 6. The
        # placement's repair puts buffers and hold buffers after the scan_in ports (run signoff-12), so each chain's
        # first flop is found through them.
        proc first_scan_flop {net} {
            for {set depth 0} {$depth < 16} {incr depth} {
                set next ""
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    if {[[$iterm getMTerm] getName] eq "SI"} {
                        return [$iterm getInst]
                    }
                    if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                        set next [[[$iterm getInst] findITerm Y] getNet]
                    }
                }
                if {$next eq ""} {
                    break
                }
                set net $next
            }
            error "no scan flop found after [$net getName]"
        }
        set sys_flop [first_scan_flop [$block findNet {scan_in[7]}]]
        set core_flop [first_scan_flop [$block findNet {scan_in[6]}]]
        set si [$sys_flop findITerm SI]
        $si disconnect
        $si connect [[$core_flop findITerm QN] getNet]
        puts "SI of [$sys_flop getName] moved to the QN of [$core_flop getName]"
    }
    chain_on_first_stage {
        # The chain that holds the voxelizer request synchronizer is cut so that it ends on its first stage.
        set stage [$block findInst {u_voxelizer_handshake.u_sync_req.stage1$_SDFF_PN0_}]
        set output [[$stage findITerm QN] getNet]
        set next ""
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                set next $iterm
            }
        }
        set chain_end ""
        for {set chain 0} {$chain < 7} {incr chain} {
            foreach iterm [[$block findNet "scan_out\[$chain\]"] getITerms] {
                set chain_end $iterm
            }
            if {$chain_end ne ""} break
        }
        set buffer [$chain_end getInst]
        set input [$buffer findITerm A]
        set old_end [$input getNet]
        $input disconnect
        $input connect $output
        $next disconnect
        $next connect $old_end
        puts "scan_out\[$chain\] now follows [$stage getName]"
    }
    clock_pin_open {
        set inst ""
        foreach candidate [standard_cells] {
            if {[string match u_head_input.port_valid* [$candidate getName]]} {
                set inst $candidate
                break
            }
        }
        set iterm [$inst findITerm CLK]
        $iterm disconnect
        puts "disconnected [$inst getName]/CLK"
    }
    vss_pins_removed {
        foreach bterm [[$block findNet VSS] getBTerms] {
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
        }
        puts "removed every VSS pin shape"
    }
    strap_removed {
        set pin [lindex [[lindex [[lindex [[$block findNet VDD] getBTerms] 0] getBPins] 0] getBoxes] 0]
        set removed 0
        foreach swire [[$block findNet VDD] getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M7" && [$shape xMin] == [$pin xMin]} {
                    odb::dbSBox_destroy $shape
                    incr removed
                }
            }
        }
        puts "removed $removed VDD M7 strap shapes under the pin at x = [ord::dbu_to_microns [$pin xMin]] um"
    }
    cell_in_strip {
        source [file join [file dirname [info script]] .. .. flow strip_outline.tcl]
        set inst [lindex [standard_cells] 0]
        $inst setLocation [ord::microns_to_dbu [expr {($strip_wall + $notch_x) / 2}]] $notch_center_y
        puts "moved [$inst getName] into the strip"
    }
    wire_in_strip {
        source [file join [file dirname [info script]] .. .. flow strip_outline.tcl]
        set strip_center_x [ord::microns_to_dbu [expr {($strip_wall + $notch_x) / 2}]]
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} break
        }
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath [$tech findLayer M3] ROUTED
        $encoder addPoint $strip_center_x $notch_center_y
        $encoder addPoint $strip_center_x [expr {$notch_center_y + 2000}]
        foreach via [$tech getVias] {
            if {[$via getBottomLayer] eq [$tech findLayer M3]} break
        }
        $encoder addTechVia $via
        $encoder end
        puts "routed [$net getName] on M3 with a [$via getName] in the strip"
    }
    vox_pin_on_notch_wall {
        source [file join [file dirname [info script]] .. .. flow strip_outline.tcl]
        set bterm [$block findBTerm vox_sync_req]
        set bpin [lindex [$bterm getBPins] 0]
        set box [lindex [$bpin getBoxes] 0]
        set shape [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        set shift [ord::microns_to_dbu $strip_width]
        lassign $shape layer x1 y1 x2 y2
        odb::dbBox_create $bpin $layer [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2
        $bpin setPlacementStatus FIRM
        puts "moved vox_sync_req back to the notch's own west wall"
    }
    macro_at_strip_wall {
        source [file join [file dirname [info script]] .. .. flow strip_outline.tcl]
        set wall [ord::microns_to_dbu $strip_wall]
        set east_x 0
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[[$inst getMaster] isBlock] && [$box xMax] < $wall && [$box xMax] > $east_x} {
                set east_x [$box xMax]
                set macro $inst
            }
        }
        # East by 0.5 um, into the strip but short of W/2 - W/20.
        set shift [expr {$wall - $east_x + [ord::microns_to_dbu 0.5]}]
        set location [$macro getLocation]
        $macro setPlacementStatus PLACED
        $macro setLocation [expr {[lindex $location 0] + $shift}] [lindex $location 1]
        $macro setPlacementStatus FIRM
        puts "moved [$macro getName] east to x = [ord::dbu_to_microns [[$macro getBBox] xMax]] um"
    }
    netlist_shrunk {
        set removed 0
        set index 0
        foreach inst [standard_cells] {
            if {[incr index] % 10 == 0} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        puts "removed $removed cells from the netlist"
    }
    netlist_cut_fifth {
        set removed 0
        set index 0
        foreach inst [standard_cells] {
            if {[incr index] % 5 == 0} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        puts "removed $removed cells from the netlist"
    }
    netlist_grown {
        set master [$db findMaster DFFHQNx1_ASAP7_75t_L]
        for {set index 0} {$index < 1000} {incr index} {
            odb::dbInst_create $block $master extra_flop_$index
        }
        puts "added 1000 unconnected flops"
    }
    default {
        error "unknown fault $fault"
    }
}

write_db $::env(BAD_ODB)
