set PROJECT_ROOT [file normalize [file join [file dirname [info script]] ..]]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# DESIGN AND SLOW CORNER
foreach library [lsort [glob $library_dir/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_*.lib*]] {
    read_liberty $library
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
    read_liberty $library_dir/$macro.lib
}
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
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

# CONSTRAINTS THAT MATCH NOTHING
# OpenSTA only warns when a get_* query finds nothing, so every query is wrapped to count empty results.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::checked_QUERY {*}$args]
        if {[llength $found] == 0} {
            lappend ::empty_queries "QUERY $args"
        }
        return $found
    }]
}
cd $PROJECT_ROOT
set constraints_dir [expr {[info exists ::env(CONSTRAINTS_DIR)] ? $::env(CONSTRAINTS_DIR) : "constraints"}]
foreach mode {func shift} {
    set ::empty_queries {}
    read_sdc $constraints_dir/$mode.sdc
    verdict [expr {[llength $::empty_queries] == 0}] "$mode.sdc: every query matches ([join $::empty_queries {; }])"
    if {$mode eq "func"} {
        estimate_parasitics -placement
        sta::redirect_string_begin
        check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
        set report [sta::redirect_string_end]
        verdict [expr {[string trim $report] eq ""}] "func: check_setup is clean"
        if {[string trim $report] ne ""} {
            puts [join [lrange [split $report \n] 0 40] \n]
        }
    }
}

# MACROS
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set die [$block getDieArea]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    set legal [expr {$inside && [$inst getOrient] in {R0 MY} && [$inst getPlacementStatus] in {FIRM LOCKED}}]
    if {!$legal} {
        verdict 0 "macro [$inst getName] is [$inst getOrient], [$inst getPlacementStatus], inside the die: $inside"
    }
}
sta::redirect_string_begin
set placement_errors [catch {check_placement -verbose} message]
set report [sta::redirect_string_end]
verdict [expr {$placement_errors == 0}] "check_placement is clean $message"

# SUPPLIES
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
verdict [expr {$loose == 0}] "every supply pin is on a supply net ($loose loose)"
foreach net {VDD VSS} {
    set grid_errors [catch {check_power_grid -net $net} message]
    verdict [expr {$grid_errors == 0}] "check_power_grid $net $message"
}

if {$failures > 0} {
    puts "check_place: $failures failed"
    exit 1
}
puts "check_place: all passed"
