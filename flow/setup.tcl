set design brayer_te
set platform $::env(FLOW_HOME)/platforms/asap7
set root [file normalize [file dirname [info script]]/..]
set build [file normalize [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "$root/build/flow"}]]

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# libraries
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}
set macro_masters {fakeram_256x64 fakeregfile_128x64}

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform/lef/$master.lef
}

proc corner_libs {corner} {
  global platform vt_names macro_masters
  set upper [string toupper $corner]
  set libs {}
  foreach vt $vt_names {
    foreach group {INVBUF SIMPLE AO OA} {
      set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend libs $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${upper}_nldm_$date.lib.gz
    }
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${upper}_nldm_220123.lib
  }
  foreach master $macro_masters {
    lappend libs $platform/lib/NLDM/$master.lib
  }
  return $libs
}

# corners
proc read_libraries {corners} {
  source $::platform/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
    }
  } else {
    foreach lib [corner_libs [lindex $corners 0]] { read_liberty $lib }
  }
}

proc read_technology {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] { read_lef $lef }
}

# cells kept out of synthesis and repair
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
set tap_master TAPCELL_ASAP7_75t_L
set site asap7sc7p5t

# layers and rc
set signal_layers M2-M7
set clock_layers M4-M7
set power_layers {M8 M9}

proc set_rc {} {
  source $::platform/setRC.tcl
  # the platform leaves M8 and M9 without resistance, which stops the grid analysis; these are the extraction rules' values
  set_layer_rc -layer M8 -resistance 8.4e-03
  set_layer_rc -layer M9 -resistance 8.9e-03
  # clock nets are routed on M5 and up, whose resistance is well below the platform's average
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# the layers above M3 carry no pins and take the strip's buses across its boundary,
# so global routing keeps more of their tracks
proc set_routing_adjustments {} {
  set_global_routing_layer_adjustment M2-M3 0.25
  set_global_routing_layer_adjustment M4-M7 0.15
}

# stage databases and constraints
proc stage_db {stage} { return $::build/$stage/$::design.odb }

proc open_stage {stage corners} {
  read_libraries $corners
  read_db [stage_db $stage]
  set_rc
}

proc save_stage {stage} {
  file mkdir $::build/$stage
  write_db [stage_db $stage]
}

# read the sdc and stop on any constraint that matches nothing
proc read_constraints {mode} {
  file mkdir $::build/sdc
  set log $::build/sdc/$mode.log
  tee -file $log "read_sdc $::root/constraints/$mode.sdc"
  set channel [open $log]
  set text [read $channel]
  close $channel
  set missing [regexp -all -inline -line {^\[WARNING STA-0[0-9]+\].*(?:not found|no valid objects|no objects).*$} $text]
  if {[llength $missing]} {
    error "constraints/$mode.sdc names what does not exist:\n[join $missing \n]"
  }
}

# switched strip membership
proc strip_member {inst} {
  set region [$inst getRegion]
  return [expr {$region ne "NULL" && [$region getName] eq "strip"}]
}

# a new buffer joins the strip when everything it drives is in the strip, a clamp input or a port of
# links 2 and 3, and it is driven from the strip or lies in it. A repeater that repair put west of the
# strip on a net from an always-on driver stays always-on where it is: joined, it was moved to the
# strip's west edge, and a chain of 20 such repeaters on one MBIST net piled up there (run record
# "Closure, third attempt")
proc driven_from_strip {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [strip_member [$other getInst]]} { return 1 }
    }
    foreach bterm [$net getBTerms] {
      if {[string match {link[23]_*} [$bterm getName]] && [$bterm getIoType] eq "INPUT"} { return 1 }
    }
  }
  return 0
}
# whether every load of a new cell is in the strip, a clamp input, a port of links 2 and 3, or a
# new cell outside the strip whose own loads are so in turn: a chain of repeaters from the strip to
# its clamp (wire10059, wire10058, wire9813 and wire9812 on link_out[1472] in the closing run of
# 347339b, west of the strip, into pin B of a clamp) joins the strip as a whole, from its
# strip-driven end
proc strip_side_loads {inst fresh visited} {
  if {[dict exists $visited [$inst getName]]} { return 0 }
  dict set visited [$inst getName] 1
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      incr loads
      set other [$load getInst]
      if {[strip_member $other]} continue
      # either input of a clamp: a timing repair may swap the AND's pins, and a net from the strip
      # is never the always-on enable
      if {[$other getRegion] ne "NULL" && [[$other getRegion] getName] eq "clamp"} continue
      if {[dict exists $fresh [$other getName]] && [strip_side_loads $other $fresh $visited]} continue
      return 0
    }
    foreach bterm [$net getBTerms] {
      incr loads
      if {![string match {link[23]_*} [$bterm getName]]} { return 0 }
    }
  }
  return [expr {$loads > 0}]
}

proc join_strip_buffers {before} {
  set block [ord::get_db_block]
  set strip [$block findRegion strip]
  set strip_west [[lindex [$strip getBoundaries] 0] xMin]
  set fresh {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend fresh $inst }
  }
  set fresh_names [dict create]
  foreach inst $fresh { dict set fresh_names [$inst getName] 1 }
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $fresh {
      if {[strip_member $inst]} continue
      if {[strip_side_loads $inst $fresh_names [dict create]] && \
          ([lindex [$inst getLocation] 0] >= $strip_west || [driven_from_strip $inst])} {
        $strip addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  puts "strip: [llength $fresh] new instances, $joined joined the strip"
}

# where a cell's neighbours are: the mean of the other pins on its nets, leaving out
# nets of more than 40 pins such as resets and enables
proc pin_centroid {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 40} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [$other getAvgXY] found x y
      if {!$found} continue
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {!$count} { return {} }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# always-on cells that repair dropped inside the strip or the clamp channel move west of
# the channel, towards their neighbours; moved to the channel edge alone they pile up there
# and crowd the routing where the strip's buses cross
proc evict_from_strip {} {
  set block [ord::get_db_block]
  set west [[lindex [[$block findRegion clamp] getBoundaries] 0] xMin]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set strip_box [lindex [[$block findRegion strip] getBoundaries] 0]
  set moved 0
  foreach inst [[$block findRegion strip] getRegionInsts] {
    if {[$inst isFixed]} continue
    lassign [$inst getLocation] x y
    if {$x >= [$strip_box xMin]} continue
    $inst setLocation [expr {[$strip_box xMin] + 2 * $site}] $y
    incr moved
  }
  puts "strip: $moved strip instances moved in"
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    if {$x + $width <= $west} continue
    set x [expr {$west - $width - 2 * $site}]
    set centroid [pin_centroid $inst]
    if {[llength $centroid]} {
      lassign $centroid centroid_x y
      set x [expr {int(min($x, $centroid_x - $width / 2))}]
      set y [expr {int($y)}]
    }
    $inst setLocation $x $y
    incr moved
  }
  puts "strip: $moved always-on instances moved out"
}

# the legalizer keeps region members inside only through groups, where it is very
# slow at this size, so each domain is legalized alone: the other domains' cells are
# frozen and placement blockages cover the core outside the domain's columns
proc legalize_by_domain {} {
  set block [ord::get_db_block]
  evict_from_strip
  foreach group [$block getGroups] { odb::dbGroup_destroy $group }
  set core [$block getCoreArea]
  set strip_box [lindex [[$block findRegion strip] getBoundaries] 0]
  set clamp_box [lindex [[$block findRegion clamp] getBoundaries] 0]
  set columns [dict create \
    strip [list [$strip_box xMin] [$core xMax]] \
    clamp [list [$clamp_box xMin] [$clamp_box xMax]] \
    always_on [list [$core xMin] [$clamp_box xMin]]]
  foreach domain {strip clamp always_on} {
    set frozen {}
    foreach inst [$block getInsts] {
      if {[$inst isFixed]} continue
      set region [$inst getRegion]
      set member [expr {$region eq "NULL" ? "always_on" : [$region getName]}]
      if {$member ne $domain} {
        $inst setPlacementStatus FIRM
        lappend frozen $inst
      }
    }
    lassign [dict get $columns $domain] left right
    set blockages {}
    if {$left > [$core xMin]} {
      lappend blockages [odb::dbBlockage_create $block [$core xMin] [$core yMin] $left [$core yMax]]
    }
    if {$right < [$core xMax]} {
      lappend blockages [odb::dbBlockage_create $block $right [$core yMin] [$core xMax] [$core yMax]]
    }
    # hold buffers can fill the pockets between macros, so a cell may move up to 60 um
    detailed_placement -max_displacement {60 60}
    foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
    foreach inst $frozen { $inst setPlacementStatus PLACED }
  }
}

# no always-on cell inside the strip, and no strip cell outside it
proc check_strip {} {
  set block [ord::get_db_block]
  set box [lindex [[$block findRegion strip] getBoundaries] 0]
  set wrong {}
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    set inside [expr {[$bbox xMin] >= [$box xMin] && [$bbox xMax] <= [$box xMax] && [$bbox yMin] >= [$box yMin] && [$bbox yMax] <= [$box yMax]}]
    set overlaps [expr {[$bbox xMax] > [$box xMin] && [$bbox xMin] < [$box xMax]}]
    if {[strip_member $inst] ? !$inside : $overlaps} { lappend wrong [$inst getName] }
  }
  if {[llength $wrong]} { error "[llength $wrong] instances on the wrong side of the strip boundary: [lrange $wrong 0 20]" }
}

# every supply pin on its domain's net
proc check_supplies {} {
  set block [ord::get_db_block]
  global_connect
  set switched [$block findNet VDD_SW]
  set counts [dict create VDD 0 VDD_SW 0 VSS 0]
  set wrong {}
  foreach inst [$block getInsts] {
    set member [strip_member $inst]
    if {$member} { [$inst findITerm VDD] connect $switched }
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set want [expr {$type eq "GROUND" ? "VSS" : $member ? "VDD_SW" : "VDD"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        lappend wrong "[$inst getName]/[[$iterm getMTerm] getName]"
      } else {
        dict incr counts $want
      }
    }
  }
  puts "supplies: [join [lmap {net count} $counts {format "%s %d pins" $net $count}] {, }]"
  if {[llength $wrong]} { error "[llength $wrong] supply pins off their net: [lrange $wrong 0 20]" }
}

# macros inside the core and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed]} { error "macro [$inst getName] is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
      set near [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
  }
  puts "macros: [llength $macros] fixed inside the core, none overlapping"
}

# slew and load repair of every signal net. The flow holds test_mode at 0 by case analysis, and
# repair_design sees no slew on a net whose value is constant, so the test_mode net from its port
# buffer on the west edge to the scan clamp and the strip's clock gate in the east was never
# buffered (343 ps at 5 pins in make signoff of 070ff28, in every mode, against 320 ps). The case
# is lifted for this step only. The strip's clock gate is dont_touch from the tree on, so that it
# keeps the size its channel was cut for, and repair_design will not buffer a net into a
# dont_touch pin (RSZ-3006 on its enable); the gate drives only a clock net, which repair_design
# leaves alone, so it is free for this step too. The repair also splits every net of more than 48
# loads: repair_design judges slew at the slow corner, where six nets of 93 to 98 XOR inputs in
# link 1 read under the limit, while at FF, where those inputs load more, 32 of their pins read
# up to 343.7 ps in a sign-off trial, against 320 ps. No SDC limits fanout, so this is the flow's
# own bound, at half the load that broke the slew limit
proc repair_slew {margin} {
  set_max_fanout 48 [current_design]
  set gate [[ord::get_db_block] findInst u_strip_clock_gate.u_icg]
  set fixed [expr {$gate ne "NULL" && [$gate isDoNotTouch]}]
  if {$fixed} { unset_dont_touch [get_cells u_strip_clock_gate.u_icg] }
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $margin -cap_margin $margin
  size_slow_drivers $margin
  set_case_analysis 0 [get_ports test_mode]
  if {$fixed} { set_dont_touch [get_cells u_strip_clock_gate.u_icg] }
}

# repair_design leaves every net whose value is constant, and logic behind a tie cell drives such
# nets: in make signoff of cb90259 an inverter of a tie in link 1 (u_link1.gate_18, INVx1) drove
# 105 um of wire to six loads at 388 ps at SS, against 320 ps, through every repair of the flow.
# So each net with a pin still above the repair's slew target after repair_design has its driver
# sized up, to the smallest cell of the same function that takes every pin of the net under the
# target, or else to the one that comes nearest. The target is the sign-off bar (320 ps on every
# pin) less the margin; the violators are read from the timer's own report, every line of which
# must parse
set slew_limit 320.0
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}

proc size_slow_drivers {margin} {
  set target [expr {$::slew_limit * (100 - $margin) / 100.0}]
  set_max_transition $target [current_design]
  set report $::build/slew_violators.txt
  tee -quiet -file $report "report_check_types -max_slew -violators -digits 3"
  set_max_transition $::slew_limit [current_design]
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set drivers [dict create]
  set nets [dict create]
  set section 0
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    if {$line eq "max slew"} { set section 1; continue }
    if {[regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^-+$} $line]} continue
    if {!$section || ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      error "size_slow_drivers: line not parsed in $report: $line"
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      puts "size_slow_drivers: $name is a port, left to its budget"
      continue
    }
    # a net is judged once, however many of its pins are listed
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    if {[dict exists $nets $net_name]} continue
    dict set nets $net_name 1
    if {[[sta::sta_to_db_net $net] isDoNotTouch]} {
      puts "size_slow_drivers: net $net_name is dont_touch, left to the stage that builds it"
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      puts "size_slow_drivers: net $net_name has no single driving pin"
      continue
    }
    # a tie cell's net is split by repair_tie_fanout, in the clock tree stage
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} continue
    dict set drivers [get_full_name [get_cells -of_objects $driver]] $net
  }
  set sized 0
  dict for {inst_name net} $drivers {
    set cell [get_cells $inst_name]
    set master [get_property $cell ref_name]
    set before [net_slew $net]
    # a pin listed for the slew that its cell passes on from a slow input is mended on that input's net
    if {$before <= $target} continue
    # cells of the same function in every threshold flavour: the name up to the drive, checked by the timer
    set candidates {}
    set current [lindex [get_lib_cells */$master] 0]
    if {![regexp {^(.+?)x[0-9p]+[a-z]*_ASAP7_75t_[A-Z]+$} $master -> root]} {
      puts [format "size_slow_drivers: %s (%s) has no other size, net %s %.1f ps" $inst_name $master \
        [get_full_name $net] $before]
      continue
    }
    set seen [dict create]
    foreach lib_cell [get_lib_cells */${root}x*_ASAP7_75t_*] {
      set name [get_name $lib_cell]
      if {$name eq $master || [dict exists $seen $name] || ![sta::equiv_cells $current $lib_cell]} continue
      dict set seen $name 1
      set barred 0
      foreach pattern $::dont_use { if {[string match $pattern $name]} { set barred 1 } }
      if {!$barred} { lappend candidates [list [get_property $lib_cell area] $name] }
    }
    set best $master
    set best_slew $before
    foreach candidate [lsort -real -index 0 $candidates] {
      set name [lindex $candidate 1]
      replace_cell $inst_name $name
      set slew [net_slew $net]
      if {$slew < $best_slew} { set best $name; set best_slew $slew }
      if {$slew <= $target} break
    }
    replace_cell $inst_name $best
    if {$best ne $master} { incr sized }
    puts [format "size_slow_drivers: %s %s -> %s, net %s %.1f -> %.1f ps (target %.1f)" \
      $inst_name $master $best [get_full_name $net] $before $best_slew $target]
  }
  puts "size_slow_drivers: [dict size $drivers] nets above $target ps after repair_design, $sized drivers sized"
}

# setup at the slow corner, hold at both, in ps, with the count of failing endpoints
proc report_slack {label} {
  set line "$label:"
  foreach {corner check} {ss max ss min ff min} {
    set scene [sta::find_scene $corner]
    set worst [expr {[sta::worst_slack_scene $scene $check] * 1e12}]
    set total [expr {[sta::total_negative_slack_scene_cmd $scene $check] * 1e12}]
    append line [format " %s %s %.1f (tns %.1f)" $corner [expr {$check eq "max" ? "setup" : "hold"}] $worst $total]
  }
  append line [format ", failing setup %d hold %d" [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  puts $line
}
