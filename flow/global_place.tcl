source [file dirname [info script]]/setup.tcl

open_stage floorplan ss
file mkdir $build/gplace
read_constraints flow
set_dont_use $dont_use

# pins follow a first placement of the cells
global_placement -skip_io -density 0.62
source $root/flow/pins.tcl

global_placement -routability_driven -density 0.62 -pad_left 1 -pad_right 1

set block [ord::get_db_block]

# clamps into their channel, each level with the net it clamps; the legalizer
# then packs them inside the channel's region
set clamp_box [lindex [[$block findRegion clamp] getBoundaries] 0]
set clamp_x [expr {([$clamp_box xMin] + [$clamp_box xMax]) / 2}]
foreach inst [[$block findRegion clamp] getRegionInsts] {
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} { lappend ys [lindex [[$other getInst] getLocation] 1] }
    }
  }
  if {[llength $ys]} {
    $inst setLocation [expr {$clamp_x - [[$inst getMaster] getWidth] / 2}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
  }
}

# the clamps' common enable is driven from the middle of the channel's height, so that
# the buffers that repair adds along the channel run both ways from there
set middle [expr {([$clamp_box yMin] + [$clamp_box yMax]) / 2}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set enables [dict create]
foreach inst [[$block findRegion clamp] getRegionInsts] {
  set enable [$inst findITerm B]
  if {$enable ne "NULL"} { dict set enables [[$enable getNet] getName] [$enable getNet] }
}
dict for {name net} $enables {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    $driver setLocation [expr {[$clamp_box xMin] - [[$driver getMaster] getWidth] - 4 * $site}] $middle
    puts "clamp enable $name driven by [$driver getName] from the middle of the channel"
  }
}
write_db $build/gplace/unscanned.odb

source $root/flow/scan.tcl

check_macros
check_supplies
save_stage gplace
write_def $build/gplace/$design.def
