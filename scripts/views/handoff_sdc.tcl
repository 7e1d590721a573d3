set mode $::env(VIEW_MODE)

read_db $::env(VIEW_ODB)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
set block [ord::get_db_block]

# RECORDER
# Each boundary command of the mode's SDC is run as usual and also kept, with its objects turned back into
# names. The clock is left ideal, so every delay is written against its clock alone.
set sections {clocks mode environment budgets asynchronous}
set section_of {
    create_clock clocks set_clock_uncertainty clocks
    set_case_analysis mode
    set_driving_cell environment set_load environment
    set_input_delay budgets set_output_delay budgets
    set_max_delay asynchronous set_false_path asynchronous
}
set recorded [dict create]

set bus_widths [dict create]
foreach bterm [$block getBTerms] {
    if {[regexp {^(.+)\[[0-9]+\]$} [$bterm getName] -> base]} { dict incr bus_widths $base }
}

# Whole buses are written as name[*].
proc port_patterns {names} {
    global bus_widths
    set bits [dict create]
    set patterns {}
    foreach name $names {
        if {[regexp {^(.+)\[[0-9]+\]$} $name -> base]} {
            dict lappend bits $base $name
        } else {
            lappend patterns $name
        }
    }
    dict for {base members} $bits {
        if {[llength $members] == [dict get $bus_widths $base]} {
            lappend patterns "$base\[*\]"
        } else {
            lappend patterns {*}$members
        }
    }
    return $patterns
}

proc sdc_word {word} {
    if {[llength $word] > 1 && ![string match _* $word]} {
        return "{$word}"
    }
    if {![regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} [lindex $word 0] -> type]} {
        return $word
    }
    set names [lmap object $word {sta::get_full_name $object}]
    switch $type {
        Port { return "\[get_ports {[join [port_patterns $names] { }]}\]" }
        Clock { return "\[get_clocks {$names}\]" }
        LibertyCell { return "\[get_lib_cells {[lmap name $names {string cat */ $name}]}\]" }
        default { error "no SDC form for a $type object" }
    }
}

# OpenSTA parses the command of every calling frame as a list to find the SDC's line, and fails on one that
# holds {*}, so the wrappers pass their arguments with linsert.
foreach {command section} $section_of {
    rename $command recorded_$command
    proc $command {args} [string map [list COMMAND $command SECTION $section] {
        dict lappend ::recorded SECTION [join [linsert [lmap word $args {sdc_word $word}] 0 COMMAND] " "]
        uplevel 1 [linsert $args 0 recorded_COMMAND]
    }]
}

source constraints/$mode.sdc

foreach {command section} $section_of {
    rename $command {}
    rename recorded_$command $command
}

# HAND-OFF SDC
set notes {
    clocks "Both clocks are ideal at the block's clock ports."
    mode ""
    environment "The top drives each input at least as strongly as this cell and loads each output at most this much."
    budgets "Each delay counts from the mean clock arrival at the block's port registers. An input delay is the\n# time that the top may take before the pin, an output delay the time that it has after the pin."
    asynchronous "These ports are asynchronous. Only their wire is bounded, on both sides of the pin."
}
set sdc [open $::env(VIEW_DIR)/quay_nms_$mode.sdc w]
foreach section $sections {
    if {![dict exists $recorded $section]} continue
    puts $sdc "# [string toupper $section]"
    if {[dict get $notes $section] ne ""} { puts $sdc "# [dict get $notes $section]" }
    # Exceptions between the two clocks stay inside the block and are not the top's.
    set lines [dict get $recorded $section]
    if {$section eq "asynchronous"} { set lines [lsearch -all -inline $lines {*get_ports*}] }
    puts $sdc [join $lines "\n"]
    puts $sdc ""
}
close $sdc
puts "handoff_sdc: $mode complete"
