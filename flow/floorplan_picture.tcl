source [file dirname [info script]]/setup.tcl

open_stage $::env(STAGE) ss
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [format %.3f [expr {double($value) / $::dbu}]] }
proc box_um {box} { return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]" }

set dump_file $::env(PICTURE_DUMP)
file mkdir [file dirname $dump_file]
set dump [open $dump_file w]
puts $dump "design [$block getName]"
puts $dump "die [box_um [$block getDieArea]]"
puts $dump "core [box_um [$block getCoreArea]]"

foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $dump "region [$region getName] [$region getRegionType] [box_um $box]"
  }
}

foreach blockage [$block getBlockages] {
  set kind [expr {[$blockage isSoft] ? "soft" : "hard"}]
  puts $dump "blockage $kind [box_um [$blockage getBBox]]"
}

# macros, and standard cells without fill and taps
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set region [$inst getRegion]
  set region [expr {$region eq "NULL" ? "-" : [$region getName]}]
  if {[$master isBlock]} {
    set name [string map {\\ {}} [$inst getName]]
    puts $dump "macro $name [$master getName] [$inst getOrient] $region [box_um [$inst getBBox]]"
    continue
  }
  if {[$master getType] ne "CORE"} continue
  puts $dump "cell $region [box_um [$inst getBBox]]"
  incr cells
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    puts $dump "pin [$bterm getName] [box_um [$pin getBBox]]"
  }
}
close $dump
puts "floorplan dump: $cells cells in $dump_file"
