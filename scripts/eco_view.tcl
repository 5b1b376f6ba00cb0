# read-only probe of the ECO's repair view: opens a route stage's database with its SPEF, opens
# the global router's incremental mode as flow/eco.tcl does, optionally sets an estimate source
# (ECO_ESTIMATE = placement or global_routing) before reading the SPEF again, runs the ECO's
# repairs and reports the worst path to one endpoint (ECO_ENDPOINT) after each step, with the
# input pins' slews and wire delays. Nothing is saved. Usage, from the repository's root:
#   FLOW_DIR=... ECO_ENDPOINT=u_wq_ingress.ready_q_reg/D openroad -exit scripts/eco_view.tcl
source [file dirname [info script]]/../flow/setup.tcl
open_stage route {ss ff}
foreach corner {ss ff} { read_spef -corner $corner $build/route/$design.spef }
set ::clock_tree_built 1
read_constraints flow
set_dont_use $dont_use
set endpoint $::env(ECO_ENDPOINT)
proc show {label} {
  puts "== $label: [format %.1f [get_property [get_pins $::endpoint] slack_max]] ps at $::endpoint"
  report_checks -corner ss -path_delay max -to $::endpoint -fields {cap slew fanout input_pins} -digits 4
}
show "routed"
set_routing_adjustments
global_route -start_incremental
if {[info exists ::env(ECO_ESTIMATE)] && $::env(ECO_ESTIMATE) ne ""} {
  estimate_parasitics -$::env(ECO_ESTIMATE)
  show "estimate by $::env(ECO_ESTIMATE)"
  foreach corner {ss ff} { read_spef -corner $corner $build/route/$design.spef }
}
repair_slew 10
show "after repair_slew"
repair_timing -setup -setup_margin 25
show "after repair_timing"
