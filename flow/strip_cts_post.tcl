# The strip keeps the base's chain order, so the base's post-tree hook runs without the restitch that it sources.
set hook [open $::env(PROJECT_ROOT)/flow/cts_post.tcl]
set script [read $hook]
close $hook
set restitch {source $::env(PROJECT_ROOT)/flow/scan_restitch.tcl}
set at [string first $restitch $script]
if {$at < 0 || [string first $restitch $script [expr {$at + 1}]] >= 0} {
    error "flow/cts_post.tcl must source scan_restitch.tcl exactly once"
}
set script [string replace $script $at [expr {$at + [string length $restitch] - 1}] \
    {puts "scan chains kept in the base's order"}]
# The flow sources hooks inside a procedure. The text runs at global level instead, where the scripts that it
# sources expect the variables that they share with their own procedures.
uplevel #0 $script
