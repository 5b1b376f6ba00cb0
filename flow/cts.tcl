source [file dirname [info script]]/setup.tcl

open_stage place {ss ff}
read_constraints flow
set_dont_use $dont_use
set block [ord::get_db_block]

# the strip's clock gate keeps its channel site, so that the clamps legalize around it
set strip_gate [$block findInst u_strip_clock_gate.u_icg]
$strip_gate setPlacementStatus LOCKED

# synthesis gives every clock gate the smallest size, whose delay counts twice on the
# strip's registers, behind the strip's gate and their own; the tree builder sizes no gate
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst swapMaster [$db findMaster [expr {$inst eq $strip_gate ? "ICGx4_ASAP7_75t_L" : "ICGx3_ASAP7_75t_L"}]]
}

# macro clock pins leave the tree builder's macro tree and join the register tree after it,
# because a separate macro tree clocks the macros well before their flops
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
# the tree builder gives every gated net an H-tree of its own, about one buffer for four
# registers; BUFx12 below the root, dummy loads and double spacing on its nets took the
# tracks where the strip's buses cross the boundary
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 50 -repair_clock_nets \
  -apply_ndr none -dont_use_dummy_load

# each macro clock pin goes to the nearest leaf buffer below its own root net
proc root_of {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $net }
    set inst [$driver getInst]
    if {[dict exists $::before [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} { return $net }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return NULL }
  }
}
# leaf buffers are the tree builder's buffers that drive a cell it did not add
set leaves {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  foreach load [$net getITerms] {
    if {![$load isOutputSignal] && [dict exists $before [[$load getInst] getName]]} {
      lappend leaves $inst
      break
    }
  }
}
foreach pair $macro_clocks {
  lassign $pair iterm clock_root
  lassign [[$iterm getInst] getLocation] x y
  set best $clock_root
  set distance inf
  foreach buffer $leaves {
    set net [[$buffer findITerm Y] getNet]
    if {[root_of $net] ne $clock_root} continue
    lassign [$buffer getLocation] buffer_x buffer_y
    set length [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$length < $distance} {
      set distance $length
      set best $net
    }
  }
  $iterm connect $best
}

# tree buffers of the gated strip branch join the strip, the others are legalized west of the channel
join_strip_buffers $before
legalize_by_domain
check_strip

# repair leaves the gate at its size, which the channel was cut for; the tree builder
# needs it free, since it reconnects the gate's clock pin
set_dont_touch [get_cells u_strip_clock_gate.u_icg]

# budgets from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints flow
estimate_parasitics -placement
report_slack "tree built"
report_clock_skew -digits 1

repair_timing -setup -setup_margin 10 -repair_tns 50 -verbose
report_slack "setup repaired"

# hold buffers may be the delay cells, which the platform's dont-use pattern leaves out
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 30 -verbose
set_dont_use [get_lib_cells */HB*]
report_slack "hold repaired"

join_strip_buffers $before
legalize_by_domain
check_strip
check_placement -verbose
check_supplies
estimate_parasitics -placement
report_slack "legalized"

save_stage cts
