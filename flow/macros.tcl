# macros by master and instance path
proc macros_of {master part} {
  set found {}
  foreach inst $::macros {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string first $part. $name] >= 0} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set pin_blockages {}
proc place_window_column {link x orientation} {
  set column [macros_of fakeram_256x64 $link]
  if {[llength $column] != 2} { error "$link has [llength $column] window macros, not 2" }
  set y $::core_bottom
  foreach inst $column {
    place_macro_at $inst $x $y $orientation $::window_width $::window_height
    set y [snap [expr {$y + $::window_height + 2 * $::back_halo}] 0.048]
  }
}

# pins lie on the west edge in R0 and on the east edge in MY; the channel along them holds the hold buffers
proc place_macro_at {inst x y orientation width height} {
  set x [expr {floor($x / 0.054 + 1e-9) * 0.054}]
  set y [expr {floor($y / 0.048 + 1e-9) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  if {$orientation eq "R0"} {
    set channel [list [expr {$x - $::back_halo - $::pin_channel}] $y [expr {$x - $::back_halo}] [expr {$y + $height}]]
  } else {
    set channel [list [expr {$x + $width + $::back_halo}] $y [expr {$x + $width + $::back_halo + $::pin_channel}] [expr {$y + $height}]]
  }
  set blockage [odb::dbBlockage_create $::block {*}[lmap value $channel {dbu $value}]]
  $blockage setSoft
  lappend ::pin_blockages $channel
}

# window macros of links 2 and 3 at the strip's outer edges, logic between
place_window_column u_link2 [expr {$strip_left + $back_halo}] MY
place_window_column u_link3 [expr {$core_right - $window_width}] R0

# links 0 and 1 back to back west of the clamp channel, mirror images like links 2 and 3: the always-on
# width beside the two columns is shared equally, link 0's logic west of its column and link 1's between
# its column and the channel (with the strip's logic column alone, link 1 had 21 um and the placer put
# two thirds of its transmit slots west of both columns)
set link_columns [expr {2 * ($window_width + $back_halo + $pin_channel)}]
set link_logic [expr {($clamp_left - $core_left - $link_columns) / 2.0}]
set link1_x [expr {$clamp_left - $link_logic - $pin_channel - $back_halo - $window_width}]
set link0_x [expr {$link1_x - 2 * $back_halo - $window_width}]
place_window_column u_link0 $link0_x R0
place_window_column u_link1 $link1_x MY

# context banks in a row above links 0 and 1, each bank's macros back to back with their pins outward,
# so that bank logic lies west of the pair, between the banks and east of the pair. The row ends a
# logic column short of the clamp channel: placed against the channel, bank 1's east macro faced it
# from 4.3 um, with no room for the logic at its pins but the channel itself
set context_width 8.36
set context_height 33.6
set context_y [expr {$core_bottom + 2 * $window_height + 4 * $back_halo + $grid}]
set context_gap [expr {2 * ($pin_channel + $back_halo) + $logic_column}]
set context_right [expr {$clamp_left - $logic_column - $pin_channel - $back_halo}]
set context_left [expr {$context_right - 4 * $context_width - 4 * $back_halo - $context_gap}]
foreach bank {0 1} {
  set pair [macros_of fakeregfile_128x64 "g_bank\[$bank\]"]
  if {[llength $pair] != 2} { error "context bank $bank has [llength $pair] macros, not 2" }
  set left [expr {$context_left + $bank * (2 * $context_width + 2 * $back_halo + $context_gap)}]
  place_macro_at [lindex $pair 0] $left $context_y R0 $context_width $context_height
  place_macro_at [lindex $pair 1] [expr {$left + $context_width + 2 * $back_halo}] $context_y MY $context_width $context_height
}

foreach inst $macros {
  if {![$inst isFixed]} { error "macro [$inst getName] was not placed" }
}
