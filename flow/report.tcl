source [file dirname [info script]]/setup.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
open_stage $stage $corner
if {$stage in {cts route final}} { set ::clock_tree_built 1 }
read_constraints $mode
if {$stage in {route final}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set out $build/$stage/reports
file mkdir $out

# every endpoint constrained, no loop, every register clocked
tee -file $out/$mode.check_setup.txt "check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks"
set channel [open $out/$mode.check_setup.txt]
set text [read $channel]
close $channel
if {[regexp -line {^Warning: There (is|are) [0-9]+ (unconstrained endpoints?|unclocked register|register/latch pins with no clock|combinational loops?).*$} $text line]} {
  error "$mode at $stage: $line"
}

if {[info exists ::env(CHECK_ONLY)]} { exit }

# slack, worst paths first
tee -file $out/$mode.$corner.summary.txt "report_worst_slack -max -digits 1"
tee -file $out/$mode.$corner.summary.txt -append "report_worst_slack -min -digits 1"
tee -file $out/$mode.$corner.summary.txt -append "report_tns -digits 1"
tee -file $out/$mode.$corner.paths.txt "report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap input_pins fanout} -digits 1"
tee -file $out/$mode.$corner.hold.txt "report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1"

# worst endpoints with the unit of each end
set rows {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  lappend rows [format "%8.1f  %-20s %-20s %s -> %s" $slack [lindex [split $start ./] 0] [lindex [split $end ./] 0] $start $end]
}
set channel [open $out/$mode.$corner.endpoints.txt w]
puts $channel [format "%8s  %-20s %-20s %s" slack_ps start_unit end_unit path]
puts $channel [join $rows \n]
close $channel

# threshold mix and area
set counts [dict create L 0 R 0 SL 0]
set cells 0
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
}
set channel [open $out/$mode.$corner.summary.txt a]
puts $channel [format "cells %d, cell area %.1f um2, lvt %d, rvt %d, slvt %d (%.1f%%)" $cells $area \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / max(1, $cells)}]]
close $channel
