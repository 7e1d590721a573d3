# GATED BRANCHES (POST_CTS_TCL, after clock_slew.tcl)
# The tree builder balances the clock gates against the ungated registers only coarsely, and the registers of
# some gates arrive more than 50 ps before the ungated ones, which the setup paths into them lose. Each gate whose
# registers arrive, on average at the slow corner, more than balance_bound before the ungated registers gets
# clock buffers ahead of its CLK pin, and the search runs again with the new delays until no gate is early.
set block [ord::get_db_block]
set balance_bound 12.0
set balance_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

proc balance_gate_of {net} {
    global balance_gate
    set name [$net getName]
    if {[dict exists $balance_gate $name]} {
        return [dict get $balance_gate $name]
    }
    set gate ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gate $inst
        } else {
            set input [$inst findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set gate [balance_gate_of [$input getNet]]
            }
        }
    }
    dict set balance_gate $name $gate
    return $gate
}

set added 0
for {set pass 0} {$pass < 4} {incr pass} {
    set ::balance_gate [dict create]
    set ungated {}
    set gated [dict create]
    foreach pin [all_registers -clock_pins -clock clk_core] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set gate [balance_gate_of $net]
        if {$gate eq ""} {
            lappend ungated $arrival
        } else {
            dict lappend gated [$gate getName] $arrival
        }
    }
    if {[llength $ungated] == 0} {
        error "clock_balance: no ungated clk_core register has an arrival"
    }
    set reference [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}]

    # One buffer at the slow corner adds about 18 ps with its short wire.
    set early 0
    dict for {name arrivals} $gated {
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set lead [expr {$reference - $mean}]
        if {$lead <= $balance_bound} {
            continue
        }
        incr early
        set count [expr {max(1, int($lead / 18.0))}]
        set gate [$block findInst $name]
        set clock_pin [$gate findITerm CLK]
        lassign [$gate getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            set source [$clock_pin getNet]
            set buffer [odb::dbInst_create $block $balance_master "clkbal_${added}"]
            set output [odb::dbNet_create $block "clknet_bal_${added}"]
            $output setSigType CLOCK
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            $clock_pin disconnect
            [$buffer findITerm A] connect $source
            [$buffer findITerm Y] connect $output
            $clock_pin connect $output
            incr added
        }
        puts [format "clock gate %s: %d registers %.1f ps before the ungated mean, %d buffers" $name \
            [llength $arrivals] $lead $count]
    }
    puts [format "balance pass %d: ungated mean %.1f ps, %d early gates" $pass $reference $early]
    if {$early == 0} {
        break
    }
    estimate_parasitics -placement
}
puts "clock buffers added ahead of clock gates: $added"
global_connect
estimate_parasitics -placement
