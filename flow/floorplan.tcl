source [file dirname [info script]]/setup.tcl

read_technology
read_libraries ss
read_verilog $build/synth/$design.v
link_design $design
set block [ord::get_db_block]

# clock gates whose enable synthesis reduced to a constant 1 pass every edge, and OpenSTA
# would leave their registers untimed, so those registers take the clock directly
set bypassed 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  if {[$gate getName] eq "u_strip_clock_gate.u_icg"} continue
  set enable [[$gate findITerm ENA] getNet]
  set tied 0
  foreach iterm [$enable getITerms] {
    if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
  }
  if {!$tied} continue
  set clock [[$gate findITerm CLK] getNet]
  set gated [[$gate findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] eq $gate} continue
    $iterm disconnect
    $iterm connect $clock
  }
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $gated
  incr bypassed
}
puts "clock gates with a constant enable bypassed: $bypassed"
set dbu [$block getDbUnitsPerMicron]

proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }
proc snap {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }

proc area_of {insts} {
  set total 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set total [expr {$total + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $total
}

proc insts_under {prefix} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $prefix.* [$inst getName]]} { lappend found $inst }
  }
  return $found
}

# measured synthesis
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
set cell_area [area_of $cells]
set macro_area [area_of $macros]
# links 2 and 3 and the gates of their port handshakes, which face stacks on the switched supply
set strip_units {u_link2 u_link3 u_link2_port_gate u_link3_port_gate}
set strip_insts {}
foreach unit $strip_units { lappend strip_insts {*}[insts_under $unit] }
set strip_cells {}
foreach inst $strip_insts {
  if {![[$inst getMaster] isBlock]} { lappend strip_cells $inst }
}
set strip_cell_area [area_of $strip_cells]

# The 3:2 die that 56% starting utilization gives the RTL of release 1.1: 17,079 um2 of cells
# and 6,742 of macros need 42,537 um2 of core, which a 259.2 x 172.8 die (120 x 80 logic columns
# of 2.16 um) gives with 2.16 um margins. Release 1.0's 244.08 x 162.0 would start at 63%.
set utilization 0.56
set margin 2.16
set grid 2.16
set die_width 259.2
set die_height 172.8
set core_left $margin
set core_bottom $margin
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
set core_height [expr {$core_top - $core_bottom}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# window macros are 16.72 x 42.0 and two are stacked per link
set window_width 16.72
set window_height 42.0
set window_gap 2.16
set back_halo 1.08
# about five hold buffers per macro input, in rows along the pin edge
set pin_channel 3.24

# switched strip: two macro columns, two logic columns, halos and pin channels
set strip_macro_area [expr {4 * $window_width * $window_height}]
set strip_by_area [expr {($strip_cell_area + $strip_macro_area) / ($utilization * $core_height)}]
set strip_columns [expr {2 * ($window_width + $back_halo + $pin_channel)}]
set strip_width [snap [expr {max($strip_by_area, $strip_columns + 2 * $grid)}] $grid]
set strip_left [expr {$core_right - $strip_width}]
set logic_column [expr {($strip_width - $strip_columns) / 2.0}]
set strip_utilization [expr {($strip_cell_area + $strip_macro_area) / ($strip_width * $core_height)}]

# clamp channel on the always-on side of the boundary
set clamps {}
foreach inst $cells {
  if {[regexp {^u_(link[23]|scan)_clamp\..*\.u_and$} [$inst getName]]} { lappend clamps $inst }
}
set strip_gate [$block findInst u_strip_clock_gate.u_icg]
set clamp_utilization 0.35
set clamp_width [snap [expr {max(2.16, ([area_of $clamps] + [area_of $strip_gate]) / ($clamp_utilization * $core_height))}] 0.54]
set clamp_left [expr {$strip_left - $clamp_width}]

# rows split at the strip boundary, with a two-site gap on the always-on side, so that each
# row belongs to one domain and its VDD and VDD_SW rails stay apart
set boundary [dbu $strip_left]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $boundary || [$box xMax] <= $boundary} continue
  set row_site [$row getSite]
  set width [$row_site getWidth]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set name [$row getName]
  set sites_west [expr {($boundary - $x) / $width - 2}]
  set sites_east [expr {([$box xMax] - $boundary) / $width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_on $row_site $x $y $orient HORIZONTAL $sites_west $width
  odb::dbRow_create $block ${name}_switched $row_site $boundary $y $orient HORIZONTAL $sites_east $width
}

# regions
proc make_region {name box type} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  $region setRegionType $type
  return $region
}
set strip [make_region strip [list $strip_left $core_bottom $core_right $core_top] EXCLUSIVE]
set clamp [make_region clamp [list $clamp_left $core_bottom $strip_left $core_top] EXCLUSIVE]

foreach inst $strip_insts { $strip addInst $inst }

# the global placer fences only the members of a group with a region
set strip_group [odb::dbGroup_create $strip strip]
foreach inst $strip_insts { $strip_group addInst $inst }
foreach inst [concat $clamps [list $strip_gate]] { $clamp addInst $inst }
puts [format "strip %.2f um wide, %d instances, %.1f%% utilized; clamp channel %.2f um, %d clamps" \
  $strip_width [llength [$strip getRegionInsts]] [expr {100.0 * $strip_utilization}] $clamp_width [llength $clamps]]

source $root/flow/macros.tcl
source $root/flow/pins.tcl

# taps and endcaps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $back_halo -halo_width_y $back_halo

source $root/flow/pdn.tcl

# floorplan record for the checks
file mkdir $build/floorplan
set record [open $build/floorplan/floorplan.json w]
puts $record [format {{"die": [%.3f, %.3f], "core": [%.3f, %.3f, %.3f, %.3f], "utilization_target": %.2f,
 "cell_area_um2": %.1f, "macro_area_um2": %.1f, "utilization": %.4f,
 "strip": [%.3f, %.3f, %.3f, %.3f], "strip_cell_area_um2": %.1f, "strip_utilization": %.4f,
 "clamp_channel": [%.3f, %.3f, %.3f, %.3f], "clamps": %d, "pin_channel_um": %.2f, "logic_column_um": %.2f,
 "signal_layers": ["M2", "M7"], "power_layers": ["M8", "M9"]}} \
  $die_width $die_height $core_left $core_bottom $core_right $core_top $utilization \
  $cell_area $macro_area [expr {($cell_area + $macro_area) / (($core_right - $core_left) * $core_height)}] \
  $strip_left $core_bottom $core_right $core_top $strip_cell_area $strip_utilization \
  $clamp_left $core_bottom $strip_left $core_top [llength $clamps] $pin_channel $logic_column]
close $record

# macros legal, and every supply net in one piece
check_macros
foreach net {VDD VDD_SW VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}
check_supplies

save_stage floorplan
