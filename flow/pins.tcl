set pin_block [ord::get_db_block]
set pin_dbu [$pin_block getDbUnitsPerMicron]

proc ports_like {pattern} {
  set names {}
  foreach bterm [$::pin_block getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

# each link's ports lie under its logic: from its macros' pin channel towards the logic, up to the
# middle when another link's macros face them, else up to the clamp channel or 20 um
proc pin_edge {link} {
  foreach inst [$::pin_block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $link.* [$inst getName]]} {
      set box [$inst getBBox]
      if {[$inst getOrient] eq "MY"} { return [list [expr {[$box xMax] / double($::pin_dbu)}] 1] }
      return [list [expr {[$box xMin] / double($::pin_dbu)}] -1]
    }
  }
  error "$link has no macro"
}

set channel_clearance 4.5
set strip_box [lindex [[$pin_block findRegion strip] getBoundaries] 0]
set clamp_west [expr {[[lindex [[$pin_block findRegion clamp] getBoundaries] 0] xMin] / double($pin_dbu)}]
foreach link {u_link0 u_link1 u_link2 u_link3} {
  lassign [pin_edge $link] edge direction
  set near [expr {$edge + $direction * $channel_clearance}]
  set far [expr {$edge + $direction * 20.0}]
  foreach other {u_link0 u_link1 u_link2 u_link3} {
    lassign [pin_edge $other] other_edge other_direction
    if {$other ne $link && $other_direction == -$direction && ($other_edge - $edge) * $direction > 0} {
      set far [expr {($edge + $other_edge) / 2.0}]
    }
  }
  if {$edge < $clamp_west && $far > $clamp_west} { set far [expr {$clamp_west - 1.0}] }
  set spans($link) [lsort -real [list $near $far]]
}

# link ports on the south edge in link order
foreach link {0 1 2 3} {
  set names [concat [ports_like link${link}_rx_*] [ports_like link${link}_tx_*]]
  lassign $spans(u_link$link) low high
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $low $high] -pin_names $names
}

# host ports on the north edge west of the strip
set strip_region [$pin_block findRegion strip]
set strip_west [expr {[[lindex [$strip_region getBoundaries] 0] xMin] / double($pin_dbu)}]
set north [concat [ports_like axi_ar*] [ports_like axi_r*] [ports_like wq_*] [ports_like axi_aw*] [ports_like axi_w*] [ports_like axi_b*]]
set north [lsort -unique $north]
set_io_pin_constraint -region [format "top:%.3f-%.3f" 10.0 [expr {$strip_west - 10.0}]] -pin_names $north

# test, power control, clock and reset on the west edge
set west [concat {clk rst_n tck tms tdi trst_n tdo scan_en test_mode} [ports_like scan_in*] [ports_like scan_out*] [ports_like pwr_*]]
set_io_pin_constraint -region left:* -pin_names $west

# the south edge has 136 link pins under each link, in only 15.5 um under link 0, so both vertical layers carry pins
place_pins -hor_layers M4 -ver_layers {M5 M7} -corner_avoidance 2.0 -min_distance 0.096
