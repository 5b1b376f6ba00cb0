# Read-only probe: worst setup and hold slack of the placed database at SS, ideal clocks, for one
# mode's SDC, with placement parasitics. Run on a copy of a run's place stage, one mode a session:
#   FLOW_DIR=<folder holding place/brayer_te.odb> MODE=func FLOW_THREADS=1 openroad -exit scripts/placed_wns.tcl
# It writes only $FLOW_DIR/sdc/<mode>.log (the SDC reading's log) and prints one line.
source [file dirname [info script]]/../flow/setup.tcl

set mode $::env(MODE)
open_stage place ss
read_constraints $mode
estimate_parasitics -placement
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
set endpoint [get_full_name [$path pin]]
puts [format "placed %s SS ideal clocks: setup %.1f ps (%s), hold %.1f ps, failing setup %d" \
  $mode $setup $endpoint $hold [sta::endpoint_violation_count max]]
