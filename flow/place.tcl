source [file dirname [info script]]/setup.tcl

open_stage gplace ss
read_constraints flow
set_dont_use $dont_use
set block [ord::get_db_block]

# repair at the slow corner, with the strip's new buffers joined to its region
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 20 -repair_tns 20
join_strip_buffers $before
legalize_by_domain
check_strip
check_placement -verbose
check_supplies

save_stage place
write_def $build/place/$design.def
