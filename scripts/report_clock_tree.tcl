set PROJECT_ROOT [file normalize [file join [file dirname [info script]] ..]]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(CORNER)
set corner_codes {slow SS typical TT fast FF}
if {![dict exists $corner_codes $corner]} {
    puts "report_clock_tree: CORNER must be slow, typical or fast, not '$corner'"
    exit 1
}

# LIBERTY OF ONE CORNER
# With several corners in one session OpenSTA mixes their latencies, so each corner gets its own run. The files
# are the flow's own, because the folder also holds newer copies and placeholder flops that redefine cells.
foreach vt {L R SL} {
    foreach family {AO_*_211120 INVBUF_*_220122 OA_*_211120 SIMPLE_*_211120 SEQ_*_220123} {
        set pattern asap7sc7p5t_[string map [list * ${vt}VT_[dict get $corner_codes $corner]_nldm] $family].lib*
        read_liberty [glob $library_dir/$pattern]
    }
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeregfile_64x64} {
    read_liberty $library_dir/$macro.lib
}
read_db $::env(LAYOUT_ODB)
set spef [expr {[info exists ::env(SPEF)] ? [file normalize $::env(SPEF)] : ""}]

# CONSTRAINTS AFTER THE TREE
cd $PROJECT_ROOT
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
if {$spef ne ""} {
    read_spef $spef
    set parasitics "read from $spef"
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    # The tree is routed on M5, as the flow's tree step assumes.
    set_wire_rc -clock -layer M5
    if {[grt::have_routes]} {
        estimate_parasitics -global_routing
        set parasitics "estimated from global routing"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
}
puts "$corner corner, parasitics $parasitics, $::env(LAYOUT_ODB)"
puts "A clock arrival is the mean of the early and late arrival of the rising edge at the pin, in ps."

set failures 0
proc fail {text} {
    global failures
    puts "FAIL  $text"
    incr failures
}

# CLOCK NETWORK
# Each clock net is traced back to its port through buffers and inverters. The first clock gate on the way is
# the gate of every sink below it, and every other cell on the way is a clock buffer of that clock.
set net_gate [dict create]
set net_buffers [dict create]
proc net_driver {net} {
    set pins [$net pin_iterator]
    set driver ""
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_driver]} {
            set driver $pin
        }
    }
    $pins finish
    return $driver
}
proc trace_net {net} {
    global net_gate net_buffers
    set name [get_full_name $net]
    if {[dict exists $net_gate $name]} {
        return $name
    }
    set driver [net_driver $net]
    set gate ""
    set buffers {}
    if {$driver ne "" && ![$driver is_top_level_port]} {
        set inst [$driver instance]
        set inst_name [get_full_name $inst]
        set inputs {}
        set pins [$inst pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {[$pin is_load] && ![$pin is_pwr_gnd]} {
                lappend inputs $pin
            }
        }
        $pins finish
        if {[string match ICG* [[$inst cell] name]]} {
            set gate $inst_name
            set inputs [list [$inst find_pin CLK]]
        } elseif {[llength $inputs] == 1} {
            lappend buffers $inst
        } else {
            error "clock net $name is driven by $inst_name ([[$inst cell] name]), which is neither a buffer nor a clock gate"
        }
        set upstream [trace_net [[lindex $inputs 0] net]]
        if {$gate eq ""} {
            set gate [dict get $net_gate $upstream]
        }
        set buffers [concat $buffers [dict get $net_buffers $upstream]]
    }
    dict set net_gate $name $gate
    dict set net_buffers $name $buffers
    return $name
}

proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc statistics {values} {
    set count [llength $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list $count $low [expr {$sum / $count}] $high [expr {$high - $low}]]
}

proc row {label values} {
    if {[llength $values] == 0} {
        puts [format "  %-22s %6d %9s %9s %9s %9s" $label 0 - - - -]
        return
    }
    puts [format "  %-22s %6d %9.1f %9.1f %9.1f %9.1f" $label {*}[statistics $values]]
}

# CLOCK ARRIVALS BY DOMAIN
set clocked_pins [dict create]
foreach clock {clk_core clk_sys} {
    set groups [dict create ungated {} gated {} port {} macro {}]
    set by_gate [dict create]
    set buffers {}
    set gated_ports 0
    set sink_slew 0.0
    set sink_slew_pin ""
    set slow_sinks 0
    set missing {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set clocked_pins [get_full_name $pin] $clock
        set value [arrival $pin]
        if {$value eq ""} {
            lappend missing [get_full_name $pin]
            continue
        }
        set net [$pin net]
        if {$net eq "NULL" || $net eq ""} {
            lappend missing [get_full_name $pin]
            continue
        }
        if {[catch {trace_net $net} net_name]} {
            fail $net_name
            continue
        }
        set gate [dict get $net_gate $net_name]
        lappend buffers {*}[dict get $net_buffers $net_name]
        set slew [get_property $pin slew_max]
        if {$slew > $sink_slew} {
            set sink_slew $slew
            set sink_slew_pin [get_full_name $pin]
        }
        if {$slew > 60.0} {
            incr slow_sinks
        }
        set inst [$pin instance]
        set inst_name [get_full_name $inst]
        if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
            dict lappend groups macro $value
        } elseif {[string match u_head_input.port_* $inst_name] || [string match u_box_output.out_* $inst_name]} {
            dict lappend groups port $value
            if {$gate ne ""} {
                incr gated_ports
            }
        } elseif {$gate ne ""} {
            dict lappend groups gated $value
            dict lappend by_gate $gate $value
        } else {
            dict lappend groups ungated $value
        }
    }
    set registers [concat [dict get $groups ungated] [dict get $groups gated] [dict get $groups port]]

    puts ""
    puts $clock
    puts [format "  %-22s %6s %9s %9s %9s %9s" sinks pins min mean max skew]
    row "all registers" $registers
    row "ungated registers" [dict get $groups ungated]
    row "gated registers" [dict get $groups gated]
    row "port registers" [dict get $groups port]
    row "macros" [dict get $groups macro]

    if {[llength $missing] > 0} {
        fail "$clock: no clock arrival at [llength $missing] clock pins ([join [lrange $missing 0 4] {, }])"
    }
    if {[llength $registers] == 0} {
        fail "$clock reaches no register"
        continue
    }
    if {[llength [dict get $groups ungated]] == 0} {
        fail "$clock has no ungated register to compare the gates with"
        continue
    }

    # Gates against the free branches
    set ungated_mean [lindex [statistics [dict get $groups ungated]] 2]
    set worst_gate ""
    set worst_difference 0.0
    dict for {gate values} $by_gate {
        set difference [expr {[lindex [statistics $values] 2] - $ungated_mean}]
        if {$worst_gate eq "" || abs($difference) > abs($worst_difference)} {
            set worst_gate $gate
            set worst_difference $difference
            set worst_count [llength $values]
        }
    }
    if {$worst_gate eq ""} {
        puts "  clock gates 0"
    } else {
        puts [format "  clock gates %d, worst gate mean against the ungated mean %+.1f ps (%s, %d registers)" \
            [dict size $by_gate] $worst_difference $worst_gate $worst_count]
    }

    # Port registers against the mean of all registers
    set register_mean [lindex [statistics $registers] 2]

    # Macros against the mean of all registers
    # Each macro's own BUFx6f is fed two levels above the leaves, so the macro is meant to be clocked up to
    # 40 ps before the registers, inside the 50 ps hold that its inputs need.
    if {[llength [dict get $groups macro]] > 0} {
        set offsets [lmap value [dict get $groups macro] {expr {$value - $register_mean}}]
        lassign [statistics $offsets] count low mean high
        puts [format "  macros against the mean of all registers: mean %+.1f ps, from %+.1f to %+.1f ps (intended -40 to 0 ps)" \
            $mean $low $high]
    }
    if {[llength [dict get $groups port]] > 0} {
        set port_offset 0.0
        foreach value [dict get $groups port] {
            if {abs($value - $register_mean) > abs($port_offset)} {
                set port_offset [expr {$value - $register_mean}]
            }
        }
        set period [get_property [get_clocks $clock] period]
        puts [format "  port registers against the mean of all registers: worst %+.1f ps (5%% of the period is %.1f ps), %d behind a gate" \
            $port_offset [expr {0.05 * $period}] $gated_ports]
    }

    # Tree cells
    set buffers [lsort -unique $buffers]
    set tree_pins {}
    foreach inst $buffers {
        set pins [$inst pin_iterator]
        while {[$pins has_next]} {
            set pin [$pins next]
            if {![$pin is_pwr_gnd]} {
                lappend tree_pins $pin
            }
        }
        $pins finish
    }
    foreach gate [dict keys $by_gate] {
        lappend tree_pins [get_pins $gate/CLK] [get_pins $gate/GCLK]
    }
    set tree_slew 0.0
    set tree_slew_pin ""
    foreach pin $tree_pins {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $tree_slew} {
            set tree_slew $slew
            set tree_slew_pin [get_full_name $pin]
        }
    }
    puts [format "  clock buffers %d, worst clock slew %.1f ps at a sink (%s), %.1f ps in the tree (%s)" \
        [llength $buffers] $sink_slew $sink_slew_pin $tree_slew $tree_slew_pin]
    puts "  register clock pins with a slew above 60 ps: $slow_sinks"
    if {[llength $buffers] == 0} {
        fail "$clock has no clock buffer, so the database holds no clock tree"
    }
}

# UNCLOCKED REGISTERS
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $clocked_pins [get_full_name $pin]]} {
        lappend unclocked [get_full_name $pin]
    }
}
if {[llength $unclocked] > 0} {
    fail "no clock reaches [llength $unclocked] register clock pins ([join [lrange $unclocked 0 4] {, }])"
}

puts ""
if {$failures > 0} {
    puts "report_clock_tree: $failures figures could not be computed"
    exit 1
}
puts "report_clock_tree: $corner corner complete"
