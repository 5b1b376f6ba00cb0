set views $::env(VIEWS_DIR)
set design $::env(VIEWS_DESIGN)
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_CHECK_DIR)
source [file dirname [info script]]/views_boundary.tcl

read_liberty $views/$design.$corner.lib
puts "figure lib_area $corner [get_property [get_lib_cells ${design}_$corner/$design] area]"

# pin bits, with each bus declared as the view declares it
set cell [sta::find_liberty_cell $design]
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set name [$port name]
  set direction [sta::liberty_port_direction $port]
  # supply pins stay out of the top, which joins signals only
  if {$direction in {power ground}} {
    puts "figure lib_supply $corner $name $direction"
    continue
  }
  if {[$port is_bus]} {
    set indices {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      regexp {\[([0-9]+)\]$} [$member name] -> index
      lappend indices $index
      puts "figure lib_pin $corner [$member name] [sta::liberty_port_direction $member]"
    }
    $members finish
    lappend declarations "  $direction \[[lindex $indices 0]:[lindex $indices end]\] $name;"
  } else {
    puts "figure lib_pin $corner $name $direction"
    lappend declarations "  $direction $name;"
  }
  lappend connections $name
}
$ports finish

# a top with the block alone
file mkdir $out
set channel [open $out/liberty_top.$corner.v w]
puts $channel "module views_top ([join $connections {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $design block ([join [lmap name $connections {format ".%s(%s)" $name $name}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $out/liberty_top.$corner.v
link_design views_top

# each port against the clock of its own arcs, with no load on the outputs and the clocks
# propagated, so that the model's clock insertion counts as it does in the database
set clocks {}
set related [dict create]
foreach arc_set [$cell timing_arc_sets] {
  if {[$arc_set role] ni {setup {Reg Clk to Q}} || [$arc_set from] eq "NULL"} continue
  set clock [[$arc_set from] name]
  dict set related [[$arc_set to] name] $clock
  if {$clock ni $clocks} { lappend clocks $clock }
}
foreach clock $clocks { create_clock -name $clock -period 100000 [get_ports $clock] }
set_propagated_clock [all_clocks]
dict for {port clock} $related {
  if {[get_property [get_ports $port] direction] eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

lassign [boundary_arcs clk] setup setup_pin output output_pin
puts [format "figure lib_setup %s %.1f %s" $corner $setup $setup_pin]
puts [format "figure lib_clock_to_output %s %.1f %s" $corner $output $output_pin]
