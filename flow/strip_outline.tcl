source [file join [file dirname [info script]] outline.tcl]

# STRIP
source [file join [file dirname [info script]] strip_width.tcl]
set strip_wall [expr {$notch_x - $strip_width}]
