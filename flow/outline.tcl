set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# NOTCH AND STRIP
set notch_x [expr {$die_width / 2.0}]
set notch_y [expr {$die_height / 2.0}]
set strip_x [expr {$notch_x - $die_width / 20.0}]
