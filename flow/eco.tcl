source [file dirname [info script]]/setup.tcl

# the repaired nets are routed by a detailed route of every signal net from the global routes that
# the database keeps, as the route stage's detailed route does. An incremental detailed route,
# which keeps the untouched nets' wires, stopped with DRT-1231 (a pin without access point) on
# nets that the repairs did not touch in the closing runs of af16d43 and cb90259, on new pins
# in each retry; the full route never stopped this way
file mkdir $build/eco
file delete -force $build/eco/not_applied.txt [stage_db eco]
open_stage route {ss ff}

# parasitics of the routed wires, extracted by the route stage; extracting here would drop
# the router's patches from the database that this stage saves. They are read before the
# constraints, whose port budgets take the register nearest the mean clock arrival as it is
# timed then: read first without wires, it read 23 ps later than signoff's in the ECO of af16d43
foreach corner {ss ff} { read_spef -corner $corner $build/route/$design.spef }
set ::clock_tree_built 1
read_constraints flow
set_dont_use $dont_use
set block [ord::get_db_block]
report_slack "routed"

# each cell's master, place and nets, to find what the repairs touched
proc signature {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# placed cells are locked, and freed again once resized, so that only new and resized cells move
set before [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [signature $inst]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# repairs on the routed wires' parasitics, with the global router's incremental mode open so that
# the repairs' new and moved nets get routes of their own: slew and load first (the routes made
# some long nets slower than the global-route estimate), then setup with every move, buffering
# included, then hold. The other nets keep their extracted parasitics
set_routing_adjustments
global_route -start_incremental
foreach corner {ss ff} { read_spef -corner $corner $build/route/$design.spef }
report_slack "routed, read again"
# the detailed route below routes every net again, and in the closing run of 88d9df1 a route
# of thousands of untouched nets took nets that this repair saw under 0.288 ns to 0.356 ns, so
# slew and load are repaired to 75% of their limits here
repair_slew 25
# the repaired nets are estimated until they are routed again; in the ECO of af16d43 they lost
# 50 ps from the repair's estimate (+0.1 ps) to the extraction after routing (-50.1 ps, same
# reference register), so setup is repaired with a margin.
# Setup is repaired by sizing and threshold swaps only. This session has no estimate source,
# so a net whose pins a move changes keeps no wire parasitics: a pin swap, a new buffer's nets,
# a clone or a removed buffer are timed without their wires (runs/eco-repair-view.rst). In the
# closing run of 12057a0 the repair read +25.6 ps and the extraction after its route -36.8 ps,
# with a pin swap on the worst path's 57 ps net. A resized cell keeps its nets' extracted wires
repair_timing -setup -setup_margin 25 -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -verbose
# hold to 15 ps, so that sign-off keeps 10 ps at FF for a chip top's flat timing
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 15 -verbose
set_dont_use [get_lib_cells */HB*]
report_slack "repaired"
foreach inst $locked {
  if {[[$inst getMaster] getName] ne [lindex [dict get $before [$inst getName]] 0]} { $inst setPlacementStatus PLACED }
}
join_strip_buffers $before
legalize_by_domain
foreach inst $locked { $inst setPlacementStatus PLACED }
check_strip
check_placement -verbose
check_supplies

# the wires of every net on a new, resized, moved or reconnected cell are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [signature $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets touched by the repairs"
global_route -end_incremental -resistance_aware -congestion_report_file $build/eco/congestion.rpt

# every other signal net loses its wires too and is routed again from its global route
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr count
}
puts "eco: all [expr {$count + [dict size $touched]}] signal nets routed again from their global routes"

set applied 1
set log $build/eco/detailed_route.log
if {[catch {tee -file $log "detailed_route -output_drc $build/eco/drc.rpt -verbose 1"} message]} {
  set channel [open $log]
  append message \n [read $channel]
  close $channel
  set stops [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $message]
  if {![llength $stops]} {
    error "detailed routing of the ECO: [string range $message 0 2000]"
  }
  set applied 0
  set stop "DRT-1231 on [lindex $stops 1]/[lindex $stops 2]"
}
# a detailed route that ends with violations is not applied either
if {$applied && [file exists $build/eco/drc.rpt]} {
  set channel [open $build/eco/drc.rpt]
  set violations [regexp -all {violation type:} [read $channel]]
  close $channel
  if {$violations} {
    set applied 0
    set stop "$violations violations left by detailed routing"
  }
}
if {!$applied} {
  set channel [open $build/eco/not_applied.txt w]
  puts $channel "detailed routing of the ECO stopped: $stop"
  close $channel
  puts "eco: NOT APPLIED, detailed routing stopped ($stop); the routed database is kept"
  file copy -force [stage_db route] [stage_db eco]
  file copy -force $build/route/$design.spef $build/eco/eco.spef
  exit
}
save_stage eco

# slack and the electrical limits on the new wires, once the database is saved
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco/eco.spef
foreach corner {ss ff} { read_spef -corner $corner $build/eco/eco.spef }
report_slack "after eco"
set_max_transition $slew_limit [current_design]
tee -file $build/eco/electrical.rpt "report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3"
