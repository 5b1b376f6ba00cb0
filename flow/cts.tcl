source [file dirname [info script]]/setup.tcl

open_stage place {ss ff}
read_constraints flow
set_dont_use $dont_use
set block [ord::get_db_block]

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
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60

# each macro clock pin goes to the nearest tree buffer below its own root net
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
set buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} { lappend buffers $inst }
}
foreach pair $macro_clocks {
  lassign $pair iterm clock_root
  lassign [[$iterm getInst] getLocation] x y
  set best $clock_root
  set distance inf
  foreach buffer $buffers {
    # the tree builder's dummy loads are buffers with nothing on their output
    set net [[$buffer findITerm Y] getNet]
    if {$net eq "NULL" || [root_of $net] ne $clock_root} continue
    lassign [$buffer getLocation] buffer_x buffer_y
    set length [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$length < $distance} {
      set distance $length
      set best $net
    }
  }
  $iterm connect $best
}

# repair leaves the strip's clock gate at the size the RTL gives it, since a larger gate no longer fits among the clamps
set_dont_touch [get_cells u_strip_clock_gate.u_icg]

# budgets from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints flow
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
join_strip_buffers $before
legalize_by_domain
check_strip
check_placement -verbose
check_supplies

save_stage cts
