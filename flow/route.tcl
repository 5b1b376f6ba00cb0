source [file dirname [info script]]/setup.tcl

open_stage cts {ss ff}
set ::clock_tree_built 1
read_constraints flow
set_dont_use $dont_use
set block [ord::get_db_block]

# signals on M2 to M7, M8 and M9 for the grid alone
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build/route/congestion.rpt -verbose

estimate_parasitics -global_routing
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
join_strip_buffers $before
legalize_by_domain
check_strip
check_placement -verbose
global_route -end_incremental

# fill cells inside the strip join it, then every new cell goes on its domain's supply
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
set strip_box [lindex [[$block findRegion strip] getBoundaries] 0]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || [strip_member $inst]} continue
  set box [$inst getBBox]
  if {[$box xMin] >= [$strip_box xMin]} { [$block findRegion strip] addInst $inst }
}
check_supplies

detailed_route -output_drc $build/route/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
save_stage route
write_def $build/route/$design.def
