source [file dirname [info script]]/setup.tcl

open_stage cts {ss ff}
set ::clock_tree_built 1
read_constraints flow
set_dont_use $dont_use
set block [ord::get_db_block]

# signals on M2 to M7, M8 and M9 for the grid alone
set_routing_adjustments
file mkdir $build/route

# the router's own loop against overflow is bounded, and any overflow that it reports stops the stage
proc route_globally {report} {
  file delete $report
  tee -file $report.log "global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $report -verbose"
  set overflow 0
  if {[file exists $report]} {
    set channel [open $report]
    set overflow [regexp -all {bbox} [read $channel]]
    close $channel
  }
  puts "global route: $overflow congested places"
  if {$overflow} { error "global routing overflows in $overflow places, see $report" }
}
route_globally $build/route/congestion.rpt

estimate_parasitics -global_routing
report_slack "global route"

# repair on the global routes
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
global_route -start_incremental
repair_timing -setup -setup_margin 5 -verbose
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10 -verbose
set_dont_use [get_lib_cells */HB*]
join_strip_buffers $before
legalize_by_domain
check_strip
check_placement -verbose
check_supplies
global_route -end_incremental -allow_congestion

# the incremental router can leave overflow where legalizing moved cells, which the
# full router's own loop clears, so the repaired placement is routed again in full
route_globally $build/route/congestion_repaired.rpt
estimate_parasitics -global_routing
report_slack "global route repaired"
save_stage groute

detailed_route -output_drc $build/route/drc.rpt -verbose 1
save_stage route

# parasitics of the routed wires at both corners, extracted once the database is saved
# because extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route/$design.spef
foreach corner {ss ff} { read_spef -corner $corner $build/route/$design.spef }
report_slack "routed"
