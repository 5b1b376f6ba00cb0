set pdn_block [ord::get_db_block]
set pdn_dbu [$pdn_block getDbUnitsPerMicron]
set strip_region [$pdn_block findRegion strip]

# supply nets
foreach {name type} {VDD POWER VDD_SW POWER VSS GROUND} {
  set net [$pdn_block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $pdn_block $name] }
  $net setSpecial
  $net setSigType $type
}

# always-on rule for every cell, then the strip's cells moved to VDD_SW by script,
# because add_global_connection -region leaves them on the first rule's net
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

proc connect_strip_supply {} {
  set block [ord::get_db_block]
  set switched [$block findNet VDD_SW]
  set count 0
  foreach inst [[$block findRegion strip] getRegionInsts] {
    set iterm [$inst findITerm VDD]
    if {$iterm eq "NULL"} { error "[$inst getName] has no VDD pin" }
    $iterm connect $switched
    incr count
  }
  return $count
}

# tapcell puts taps and endcaps inside the strip without adding them to its region
set strip_box [lindex [$strip_region getBoundaries] 0]
foreach inst [$pdn_block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  set box [$inst getBBox]
  if {[$box xMin] >= [$strip_box xMin] && [$box xMax] <= [$strip_box xMax]} { $strip_region addInst $inst }
}
set switched_count [connect_strip_supply]
puts "VDD_SW: $switched_count instances of the strip connected"

# voltage domains
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name SW -region strip -power VDD_SW -ground VSS

# core and strip grids alike: rails on M1 and M2, straps on M5 to M7, mesh on M8 and M9
foreach {grid domain power} {core_grid CORE VDD strip_grid SW VDD_SW} {
  define_pdn_grid -name $grid -voltage_domains $domain
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.08
  # M8 takes the strip's ground current west to the always-on bumps, so two of every three
  # straps are VSS, at the layer's maximum width of 2.0 um. In the strip half of the core's
  # power tracks carry VSS as well, so five straps in six are VSS and each core VSS strap runs
  # on across the boundary: 8% less VSS drop and 70% more VDD_SW drop in a relative estimate
  # on a placed trial
  if {$grid eq "strip_grid"} {
    add_pdn_stripe -grid $grid -layer M8 -width 2.0 -spacing 1.0 -pitch 18.0 -offset 1.08 -nets [list VSS VSS $power VSS VSS VSS]
  } else {
    add_pdn_stripe -grid $grid -layer M8 -width 2.0 -spacing 1.0 -pitch 9.0 -offset 1.08 -nets [list VSS VSS $power]
  }
  add_pdn_stripe -grid $grid -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.08 -nets [list VSS $power]
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  # default via arrays between M6 and M7, and M8 and M9, break the deck's cut spacing
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch {0.114 0.114}
}

# macro pins on M4 join the M5 straps above them; the context macros go by master,
# because pdngen finds no instance whose name holds a bus index
set windows [dict create CORE {} SW {}]
foreach inst [$pdn_block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} { dict lappend windows [expr {[strip_member $inst] ? "SW" : "CORE"}] [$inst getName] }
}
define_pdn_grid -name context_macros -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0}
define_pdn_grid -name core_windows -voltage_domains CORE -macro -instances [dict get $windows CORE] -halo {1.0 1.0 1.0 1.0}
define_pdn_grid -name strip_windows -voltage_domains SW -macro -instances [dict get $windows SW] -halo {1.0 1.0 1.0 1.0}
foreach grid {context_macros core_windows strip_windows} {
  add_pdn_connect -grid $grid -layers {M4 M5}
}

# a context macro draws about 11 mA on each net through its M4 pins, more than the core grid's
# two M5 straps and one M7 strap over it carry within the drop budget, so its own grid is denser
add_pdn_stripe -grid context_macros -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid context_macros -layer M7 -width 0.544 -spacing 0.544 -pitch 4.352 -offset 0.5
add_pdn_connect -grid context_macros -layers {M5 M6}
add_pdn_connect -grid context_macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid context_macros -layers {M7 M8}

pdngen

# pdngen leaves the strip's VSS apart from the core's: join each pair of M8 VSS straps across the boundary
set ground [$pdn_block findNet VSS]
set boundary [$strip_box xMin]
set west_ends [dict create]
set east_starts [dict create]
foreach swire [$ground getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
    if {[$box xMax] <= $boundary} { dict set west_ends [$box yMin] [list [$box xMax] [$box yMax] $swire] }
    if {[$box xMin] >= $boundary} { dict set east_starts [$box yMin] [$box xMin] }
  }
}
set bridges 0
dict for {y west} $west_ends {
  if {![dict exists $east_starts $y]} continue
  lassign $west x_west y_top swire
  odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M8] $x_west $y [dict get $east_starts $y] $y_top STRIPE
  incr bridges
}
if {!$bridges} { error "no M8 VSS strap crosses the strip boundary" }
puts "VSS: $bridges M8 straps joined across the strip boundary"

# bumps at 45 um pitch, centred in y and shifted 0.96 um east of centre, towards the strip,
# which leaves the east pads 8.14 um inside the die
set bump_pitch 45.0
set pad_half 8.0
set die [$pdn_block getDieArea]
set die_width [expr {[$die xMax] / double($pdn_dbu)}]
set die_height [expr {[$die yMax] / double($pdn_dbu)}]
set columns [expr {int(floor(($die_width - 2 * $pad_half) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - 2 * $pad_half) / $bump_pitch)) + 1}]
set bump_x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0 + 0.96}]
set bump_y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]
set strip_west [expr {[$strip_box xMin] / double($pdn_dbu)}]

# every pad over the strip carries VDD_SW, the always-on sites below (column, row) VDD and the
# rest VSS, which holds three of the four sites beside the strip for the strip's ground current.
# Site (1, 2) lies over context bank 0 since the row moved west by a logic column, and carries
# VDD in place of (1, 3): with VSS there, the worst VDD cell at bank 0's north-east corner read
# 2.12% in a relative estimate on the trial's tree stage, 2.06% with this swap, VSS 2.13% in both
set vdd_sites {{3 2} {2 0} {2 1} {2 3} {1 1} {1 2} {0 0} {0 2}}
set bumps {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    if {$x - $pad_half < 0 || $x + $pad_half > $die_width || $y - $pad_half < 0 || $y + $pad_half > $die_height} {
      error "bump pad at $x $y leaves the die"
    }
    if {$x + $pad_half > $strip_west} {
      set net VDD_SW
    } elseif {[list $column $row] in $vdd_sites} {
      set net VDD
    } else {
      set net VSS
    }
    lappend bumps [list $net $x $y]
  }
}

# each bump feeds the M9 straps of its net under its 16 um pad
proc m9_straps {name} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend found [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::pdn_dbu}] \
        [expr {[$box yMin] / double($::pdn_dbu)}] [expr {[$box yMax] / double($::pdn_dbu)}]]
    }
  }
  return $found
}
file mkdir $build/pdn
set sources [open $build/pdn/sources.toml w]
set bump_list [open $build/pdn/bumps.csv w]
puts $bump_list "net,x_um,y_um"
puts $sources "\[power\]"
foreach net {VDD VDD_SW VSS} {
  set straps [m9_straps $net]
  set points {}
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net ne $net} continue
    puts $bump_list [format "%s,%.3f,%.3f" $net $x $y]
    set fed 0
    foreach strap $straps {
      lassign $strap strap_x low high
      if {abs($strap_x - $x) <= $pad_half && $y >= $low && $y <= $high} {
        lappend points [format {["M9", %.3f, %.3f]} $strap_x $y]
        incr fed
      }
    }
    if {!$fed} { error "bump of $net at $x $y lies on none of its M9 straps" }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources
close $bump_list
