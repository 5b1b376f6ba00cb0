source [file dirname [info script]]/setup.tcl

# the router can stop on pins without an access point (DRT-1231) on nets that the repairs did
# not touch. A second detailed_route in the same session starts from the stopped router's state:
# in the closing run of af16d43 it began with 671 violations and ended its first pass with
# 56,474. So each retry is a session of its own (ECO_ROUND 2 and up), which opens the database
# saved before detailed routing, destroys the wires of every net on a reported pin and routes
# again; the pins of all earlier rounds stay in eco/retry.txt. In the closing run of cb90259 each
# of four such rounds stopped on new pins (two to four pins a round, none of them twice), so the
# last round destroys the wires of every net and routes all of them from the global routes that
# the database keeps, as the route stage's detailed route does, which never stopped this way
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set last_round 3
set retry_file $build/eco/retry.txt
set before_route $build/eco/before_route.odb
file mkdir $build/eco
if {$round == 1} {
  file delete -force $retry_file $build/eco/not_applied.txt [stage_db eco]
  open_stage route {ss ff}

  # parasitics of the routed wires, extracted by the route stage; extracting here would drop
  # the router's patches from the database that this stage saves. They are read before the
  # constraints, whose port budgets take the register nearest the mean clock arrival as it is
  # timed then: read first without wires, it read 23 ps later than signoff's in the ECO of af16d43
  file mkdir $build/eco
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
  # the detailed route below reroutes thousands of untouched nets as well, and in the closing run
  # of 88d9df1 it took nets that this repair saw under 0.288 ns to 0.356 ns, so slew and load
  # are repaired to 75% of their limits here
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
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental -resistance_aware -congestion_report_file $build/eco/congestion.rpt
  write_db $before_route
} else {
  read_libraries {ss ff}
  read_db $before_route
  set_rc
  set block [ord::get_db_block]
  if {$round >= $last_round} {
    set count 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr count
    }
    puts "eco: round $round routes all $count nets again from their global routes"
  } else {
    set channel [open $retry_file]
    set pins [read $channel]
    close $channel
    set_routing_adjustments
    global_route -start_incremental
    foreach {inst_name pin} $pins {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
      if {$inst eq "NULL"} { error "detailed routing stopped on $inst_name/$pin, which is not in the database" }
      set net [[$inst findITerm $pin] getNet]
      puts "eco: round $round routes net [$net getName] of $inst_name/$pin again"
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -resistance_aware -congestion_report_file $build/eco/congestion_$round.rpt
  }
}

set applied 1
set log $build/eco/detailed_route_$round.log
if {[catch {tee -file $log "detailed_route -output_drc $build/eco/drc.rpt -verbose 1"} message]} {
  set channel [open $log]
  append message \n [read $channel]
  close $channel
  set stops [regexp -all -inline {DRT-1231\] Pin (\S+)/(\S+) does not have access point} $message]
  if {![llength $stops]} {
    error "detailed routing in round $round: [string range $message 0 2000]"
  }
  set stop [lindex $stops 0]
  if {$round < $last_round} {
    set pins [expr {[file exists $retry_file] ? [string trim [exec cat $retry_file]] : ""}]
    foreach {line inst_name pin} $stops { lappend pins $inst_name $pin }
    set channel [open $retry_file w]
    puts $channel $pins
    close $channel
    puts "eco: round $round stopped on [lindex $stops 1]/[lindex $stops 2] (DRT-1231); round [expr {$round + 1}] follows"
    exit
  }
  set applied 0
}
file delete -force $retry_file
# a detailed route that ends with violations is not applied either
if {$applied && [file exists $build/eco/drc.rpt]} {
  set channel [open $build/eco/drc.rpt]
  set violations [regexp -all {violation type:} [read $channel]]
  close $channel
  if {$violations} {
    set applied 0
    set stop "$violations violations left by detailed routing in round $round"
  }
}
if {!$applied} {
  set channel [open $build/eco/not_applied.txt w]
  puts $channel "detailed routing of the ECO stopped in round $round: $stop"
  close $channel
  puts "eco: NOT APPLIED, detailed routing stopped in round $round ($stop); the routed database is kept"
  file copy -force [stage_db route] [stage_db eco]
  file copy -force $build/route/$design.spef $build/eco/eco.spef
  exit
}
save_stage eco

# slack on the new wires, once the database is saved
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco/eco.spef
foreach corner {ss ff} { read_spef -corner $corner $build/eco/eco.spef }
if {$round > 1} {
  set ::clock_tree_built 1
  read_constraints flow
}
report_slack "after eco"
