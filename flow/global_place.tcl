source [file dirname [info script]]/setup.tcl

open_stage floorplan ss
file mkdir $build/gplace
read_constraints flow
set_dont_use $dont_use

# pins follow a first placement of the cells
global_placement -skip_io -density 0.62
source $root/flow/pins.tcl

# the placer fences the strip alone, so it filled the clamp channel with always-on cells (780 in
# the closing run of 87f001d), and place then moved them to the channel's west edge, where they
# crowded the transmit slots of link 1. The channel is blocked while the cells are placed
set block [ord::get_db_block]
set channel [lindex [[$block findRegion clamp] getBoundaries] 0]
set channel_blockage [odb::dbBlockage_create $block [$channel xMin] [$channel yMin] [$channel xMax] [$channel yMax]]
global_placement -routability_driven -density 0.62 -pad_left 1 -pad_right 1
odb::dbBlockage_destroy $channel_blockage

# clamps into their channel in the order of the heights of the data nets they clamp (the
# shared enable would pull every clamp to the middle), each on the free slot nearest that
# height; the channel is too narrow for the legalizer to sort out clusters of a few hundred
set clamp_box [lindex [[$block findRegion clamp] getBoundaries] 0]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set wanted {}
set clamp_width 0
foreach inst [[$block findRegion clamp] getRegionInsts] {
  if {![string match AND2* [[$inst getMaster] getName]]} continue
  set clamp_width [expr {max($clamp_width, [[$inst getMaster] getWidth])}]
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "B"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} { lappend ys [lindex [[$other getInst] getLocation] 1] }
    }
  }
  set y [expr {[llength $ys] ? [tcl::mathop::+ {*}$ys] / [llength $ys] : ([$clamp_box yMin] + [$clamp_box yMax]) / 2}]
  lappend wanted [list $inst $y]
}
set wanted [lsort -real -index 1 $wanted]

# one column is left for the taps
set row_ys {}
set right [$clamp_box xMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= [$clamp_box xMin] && [$box xMax] > [$clamp_box xMin] + 2 * $clamp_width} {
    lappend row_ys [$box yMin]
    set right [expr {min($right, [$box xMax])}]
  }
}
set row_ys [lsort -integer -unique $row_ys]

# the strip's clock gate takes a row of its own, at the height the placer gave it
foreach inst [[$block findRegion clamp] getRegionInsts] {
  if {[string match AND2* [[$inst getMaster] getName]]} continue
  set y [lindex [$inst getLocation] 1]
  set row 0
  while {$row + 1 < [llength $row_ys] && abs([lindex $row_ys [expr {$row + 1}]] - $y) < abs([lindex $row_ys $row] - $y)} { incr row }
  $inst setLocation [expr {[$clamp_box xMin] + $site}] [lindex $row_ys $row]
  $inst setPlacementStatus PLACED
  set row_ys [lreplace $row_ys $row $row]
}
set columns [expr {($right - [$clamp_box xMin]) / ($clamp_width + $site) - 1}]
set slots [expr {$columns * [llength $row_ys]}]
if {$columns < 1 || $slots < [llength $wanted]} { error "clamp channel holds $slots slots for [llength $wanted] clamps" }

# order-preserving assignment: forward to the nearest slot not yet taken, then back from the top
set assigned {}
set previous -1
foreach pair $wanted {
  set row 0
  while {$row + 1 < [llength $row_ys] && abs([lindex $row_ys [expr {$row + 1}]] - [lindex $pair 1]) < abs([lindex $row_ys $row] - [lindex $pair 1])} { incr row }
  set previous [expr {max($row * $columns, $previous + 1)}]
  lappend assigned $previous
}
set next $slots
for {set index [expr {[llength $assigned] - 1}]} {$index >= 0} {incr index -1} {
  set next [expr {min([lindex $assigned $index], $next - 1)}]
  lset assigned $index $next
}
foreach pair $wanted slot $assigned {
  set inst [lindex $pair 0]
  set x [expr {[$clamp_box xMin] + $site + ($slot % $columns) * ($clamp_width + $site)}]
  $inst setLocation $x [lindex $row_ys [expr {$slot / $columns}]]
  $inst setPlacementStatus PLACED
}
puts "clamps: [llength $wanted] on $slots slots in $columns columns"

# each copy of the clamp enable is driven from the middle of its own clamps, so that
# the buffers that repair adds along the channel run both ways from there
set enables [dict create]
foreach inst [[$block findRegion clamp] getRegionInsts] {
  set enable [$inst findITerm B]
  if {$enable ne "NULL" && [$enable getNet] ne "NULL"} { dict lappend enables [[$enable getNet] getName] [lindex [$inst getLocation] 1] }
}
dict for {name ys} $enables {
  set middle [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  foreach iterm [[$block findNet $name] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    $driver setLocation [expr {[$clamp_box xMin] - [[$driver getMaster] getWidth] - 4 * $site}] $middle
    puts "clamp enable $name driven by [$driver getName] at y [expr {$middle / 1000.0}] for [llength $ys] clamps"
  }
}
write_db $build/gplace/unscanned.odb

source $root/flow/scan.tcl

check_macros
check_supplies
save_stage gplace
write_def $build/gplace/$design.def
