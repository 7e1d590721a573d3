# MACRO CLOCK PINS
# The macros come off the clock before the tree is built. Left on it, the tree builder gives them a tree of
# their own, clocked far from the registers that drive their inputs, and hold repair runs out of buffers.
# cts_post.tcl joins each one to the register tree beside it.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend ::macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "macro clock pins taken off the clock: [llength $::macro_clock_pins]"

# CLOCK WIRES
# Clock nets are estimated on M5, where the tree is routed, not with the platform's average wire.
set_wire_rc -clock -layer M5
