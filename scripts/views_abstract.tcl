read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(VIEWS_LEF)

set blocks {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} { lappend blocks $master }
  }
}
if {[llength $blocks] != 1} { error "[llength $blocks] blocks in $::env(VIEWS_LEF), not one" }
set master [lindex $blocks 0]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} { return [format %.3f [expr {$value / double($::dbu)}]] }

puts "figure lef_cell [$master getName]"
puts "figure lef_size [microns [$master getWidth]] [microns [$master getHeight]]"

# pin shapes; supply pins by their use
foreach mterm [$master getMTerms] {
  set kind [expr {[$mterm getSigType] in {POWER GROUND} ? "lef_supply" : "lef_pin"}]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [expr {[$box getTechLayer] eq "NULL" ? "via" : [[$box getTechLayer] getName]}]
      puts "figure $kind [$mterm getName] [string tolower [$mterm getIoType]] $layer [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    }
  }
}

foreach box [$master getObstructions] {
  set layer [expr {[$box getTechLayer] eq "NULL" ? "via" : [[$box getTechLayer] getName]}]
  puts "figure lef_obstruction $layer [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}
