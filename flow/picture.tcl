source [file dirname [info script]]/setup.tcl

set stage $::env(STAGE)
open_stage $stage ss
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
gui::fit
# the routed stages show their wires, the others cells alone
set routes [expr {[info exists ::env(PICTURE_ROUTES)] && $::env(PICTURE_ROUTES)}]
gui::set_display_controls "Layers/*" visible $routes
gui::set_display_controls "Nets/*" visible $routes
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Regions" visible true
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 1400 $build/$stage/$design.png
exit
