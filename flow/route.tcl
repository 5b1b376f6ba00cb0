source [file dirname [info script]]/setup.tcl

open_stage cts {ss ff}

# the port budgets take the register nearest the mean clock arrival as it is timed when the
# constraints are read, so the wires are estimated first
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints flow
set_dont_use $dont_use
set block [ord::get_db_block]

# signals on M2 to M7, M8 and M9 for the grid alone
set_routing_adjustments
file mkdir $build/route

# the router's own loop against overflow is bounded, and any overflow that it reports stops
# the stage. Layers are assigned by resistance: without it long nets stayed on M2 and M3 and
# read -364 ps of setup at SS after the tree, against -32 ps with it and -4 ps placed
proc congestion_count {report} {
  if {![file exists $report]} { return 0 }
  set channel [open $report]
  set count [regexp -all {bbox} [read $channel]]
  close $channel
  return $count
}
proc route_globally {report} {
  file delete $report
  tee -file $report.log "global_route -congestion_iterations 30 -allow_congestion -resistance_aware -congestion_report_file $report -verbose"
  set overflow [congestion_count $report]
  puts "global route: $overflow congested places"
  if {$overflow} { error "global routing overflows in $overflow places, see $report" }
}
route_globally $build/route/congestion.rpt

estimate_parasitics -global_routing
report_slack "global route"

# repair on the global routes: slew and load first, since the routes are longer than the
# placer's estimate where they pass the macros, then setup and hold
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
proc repair_round {margin} {
  global_route -start_incremental
  repair_slew 20
  repair_timing -setup -setup_margin $margin -verbose
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin 15 -max_buffer_percent 10 -verbose
  set_dont_use [get_lib_cells */HB*]
  join_strip_buffers $::before
  legalize_by_domain
  check_strip
  check_placement -verbose
  check_supplies
}
repair_round 10

# the incremental router can leave overflow where legalizing moved cells, which the
# full router's own loop clears, so the repaired placement is routed again in full
global_route -end_incremental -allow_congestion -resistance_aware
route_globally $build/route/congestion_repaired.rpt
estimate_parasitics -global_routing
report_slack "global route repaired"

# smaller rounds on the full routes, kept incremental unless one overflows: each full route
# after a round moved the repaired nets again (+10 ps repaired, -209 ps routed in full).
# Their setup margin is the loss measured from global route to the routed extraction: on the
# routed database of af16d43 the 22 endpoints that failed had lost 23 to 74 ps (median 39)
# against their global-route slack, mostly on nets that the detailed router lengthened
# (net3092: 98 um of half-perimeter, 175 um routed, 20.4 fF estimated against 32.7 extracted).
# A margin of 30 ps here (commit fafb0b4) changed 155 cells and added 25 buffers in round 2,
# and detailed routing then stayed near 450 violations for 30 iterations (4.4 h) where the
# route of af16d43 at 5 ps reached none at the 29th (1.7 h). The rounds keep 5 ps, and the
# measured loss is taken in the ECO, which repairs on the routed extraction (flow/eco.tcl)
set route_setup_margin 5
proc worst {check} {
  set slack inf
  foreach corner [expr {$check eq "max" ? "ss" : "ss ff"}] {
    set slack [expr {min($slack, [sta::worst_slack_scene [sta::find_scene $corner] $check] * 1e12)}]
  }
  return $slack
}
for {set round 2} {$round <= 4} {incr round} {
  if {[worst max] >= 0 && [worst min] >= 0} break
  repair_round $route_setup_margin
  set report $build/route/congestion_round$round.rpt
  file delete $report
  global_route -end_incremental -allow_congestion -resistance_aware -congestion_report_file $report
  if {[congestion_count $report]} { route_globally $report }
  estimate_parasitics -global_routing
  report_slack "global route round $round"
}
save_stage groute

# the violation map is written every fifth iteration, so that a route that does not converge
# shows where it stalls (one file each, named after drc.rpt and the iteration)
detailed_route -output_drc $build/route/drc.rpt -drc_report_iter_step 5 -verbose 1
save_stage route

# parasitics of the routed wires at both corners, extracted once the database is saved
# because extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route/$design.spef
foreach corner {ss ff} { read_spef -corner $corner $build/route/$design.spef }
report_slack "routed"
