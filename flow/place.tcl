source [file dirname [info script]]/setup.tcl

open_stage gplace ss
read_constraints flow
set_dont_use $dont_use
set block [ord::get_db_block]

# repair at the slow corner, with the strip's new buffers joined to its region
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

# a buffer of its own at each signal port whose net reaches logic, so that the port's load and
# drive are one known cell: in make signoff of 678080a 37 ports met logic directly. The clock
# ports get the tree and scan_en the tree of its own, each built from the port
set db [ord::get_db]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in {clk tck scan_en}} continue
  if {![llength [$net getITerms]]} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare} continue
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_R] port_buffer_[incr port_buffers]]
  set inner [odb::dbNet_create $block port_buffer_net_$port_buffers]
  # the port keeps its net, which carries the port's name, and the cells move to the new net:
  # moving an output port to the new net left its name on the driver's side, and the netlist
  # then tied each output buffer's input to its own output (701 loops in the closing run of 070ff28)
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}
puts "ports: $port_buffers buffers at ports that met logic"
estimate_parasitics -placement
# the clock tree stage replaces every buffer on scan_en by a tree of its own, so repair leaves
# its 34,000 loads alone here: a fanout repair of that net alone took over 20 minutes
set_dont_touch [get_nets scan_en]
repair_slew 10
repair_timing -setup -setup_margin 20 -repair_tns 20
unset_dont_touch [get_nets scan_en]
join_strip_buffers $before
legalize_by_domain
check_strip
check_placement -verbose
check_supplies

save_stage place
write_def $build/place/$design.def
