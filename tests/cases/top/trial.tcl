source [file dirname [info script]]/../../flow/setup.tcl

set step $::env(TRIAL_STEP)
set corner $::env(TRIAL_CORNER)
set views [file normalize $::env(TRIAL_VIEWS)]
set out [file normalize $::env(TRIAL_DIR)]
set here [file dirname [file normalize [info script]]]
file mkdir $out

proc figure {name top alone} {
  puts $::figures [format "%-46s %-32s %s" $name $top $alone]
  flush $::figures
}
proc port_group {port} {
  if {[regexp {^(wq|axi|link)} $port -> group]} { return $group }
  return "power and test"
}
proc block_port {pin} {
  if {![regexp {^u_block/(.+)$} [get_full_name $pin] -> port]} { error "[get_full_name $pin] is not a block pin" }
  return $port
}
proc microns {value} { return [format %.3f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]] }

# tech and cell abstracts as the flow reads them, then the block's own
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || ![$master isBlock] || [llength [$master getMTerms]] == 0} {
  error "$views/$design.lef gives no block $design with pins"
}

# the hand-off list of platform libraries for the corner, then the block's model
source $platform/liberty_suppressions.tcl
set channel [open $views/libraries.$corner.txt]
set libraries [split [string trim [read $channel]] \n]
close $channel
foreach lib $libraries { read_liberty $lib }
read_liberty $views/$design.$corner.lib
set model [sta::find_liberty_cell $design]
if {$model eq "NULL"} { error "$views/$design.$corner.lib gives no cell $design" }

# lines of the block's own figure files
proc database_lines {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

if {$step eq "layout"} {
  set figures [open $out/figures.layout.txt w]
  read_verilog $here/trial_top.v
  link_design trial_top
  set block [ord::get_db_block]
  set instance [$block findInst u_block]

  # inputs that the top leaves undriven are tied low, one tie cell each, as an integrator would
  set tie [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
  set tied 0
  set open 0
  foreach iterm [$instance getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} { incr open }
      continue
    }
    if {$net ne "NULL" && ([$net getBTermCount] || [$net getITermCount] > 1)} continue
    set name [string map {[ _ ] {}} [[$iterm getMTerm] getName]]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block tie_$name]
      $iterm connect $net
    }
    set cell [odb::dbInst_create $block $tie tie_$name]
    [$cell findITerm L] connect $net
    incr tied
  }
  puts "top: $tied block inputs tied low, $open block outputs open"

  # supplies joined by name, with no grid
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD_SW -inst_pattern u_block -pin_pattern {^VDD_SW$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect

  # the margin is a multiple of every track pitch, the row height and the site width
  # (8.64 um), so that the block's pins land on the top's tracks
  set margin 60.48
  set inset 2.16
  set width [expr {[microns [$master getWidth]] + 2 * $margin}]
  set height [expr {[microns [$master getHeight]] + 2 * $margin}]
  initialize_floorplan -site $site -die_area [list 0 0 $width $height] \
    -core_area [list $inset $inset [expr {$width - $inset}] [expr {$height - $inset}]]
  source $platform/openRoad/make_tracks.tcl

  place_macro -macro_name u_block -location [list $margin $margin] -orientation R0 -exact
  $instance setPlacementStatus FIRM

  # ports, registers and tie cells
  read_sdc $here/trial_top.sdc
  set_rc
  place_pins -hor_layers M4 -ver_layers {M5 M7} -corner_avoidance 2.0 -min_distance 0.096
  global_placement -skip_io -density 0.5
  detailed_placement
  check_placement

  # global routes and their parasitics for the timing sessions
  tee -file $out/global_route.log "global_route -allow_congestion -verbose"
  estimate_parasitics -global_routing -spef_file $out/trial_top.spef
  write_db $out/trial_top.odb

  # overflow from the router's final table
  set channel [open $out/global_route.log]
  set text [read $channel]
  close $channel
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $text -> horizontal vertical overflow]} {
    error "no total line in the router's table, see $out/global_route.log"
  }

  # a pin is reached when a guide of its net overlaps the pin shape on the pin's layer
  set connected 0
  set reached 0
  set missed {}
  foreach iterm [$instance getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} continue
    incr connected
    set found 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL"} continue
        lassign [$instance getLocation] x y
        set left [expr {$x + [$shape xMin]}]
        set right [expr {$x + [$shape xMax]}]
        set bottom [expr {$y + [$shape yMin]}]
        set top [expr {$y + [$shape yMax]}]
        foreach guide [$net getGuides] {
          set box [$guide getBox]
          if {[$guide getLayer] eq $layer && [$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
            set found 1
          }
        }
      }
    }
    if {$found} { incr reached } else { lappend missed [[$iterm getMTerm] getName] }
  }

  # block figures
  set pins 0
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { lappend supplies [$mterm getName] } else { incr pins }
  }
  set instance_pins 0
  set instance_supplies {}
  foreach iterm [$instance getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      lappend instance_supplies "[[$iterm getMTerm] getName]:[expr {$net eq "NULL" ? "open" : [$net getName]}]"
    } else {
      incr instance_pins
    }
  }
  set database_pins {}
  set database_supplies {}
  foreach line [database_lines $views/database.txt] {
    switch -regexp -matchvar match -- $line {
      {^die ([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+)$} {
        lassign $match -> x0 y0 x1 y1
        set database_size [format "%.3f x %.3f" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
      }
      {^pin (\S+) (input|output) M[0-9] [0-9. ]+$} { dict set database_pins [lindex $match 1] 1 }
      {^supply_port (\S+) (power|ground)$} { lappend database_supplies [lindex $match 1] }
      {^cell_area ([0-9.]+)$} { set database_area [lindex $match 1] }
      {^(core|strap) } {}
      default { error "unparsed line in $views/database.txt: $line" }
    }
  }
  foreach name {database_size database_area} {
    if {![info exists $name]} { error "$views/database.txt gives no [string map {database_ {}} $name]" }
  }
  set box [$instance getBBox]
  figure "figure" "in top" "block alone"
  figure "macro size um (lef, database)" "[microns [$master getWidth]] x [microns [$master getHeight]]" $database_size
  figure "macro placed at um" "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]" "-"
  figure "macro area um2 (lef, database)" [format %.1f [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]] \
    [format %.1f [expr [string map {x *} $database_size]]]
  figure "model cell area um2" [format %.1f [get_property [get_lib_cells */$design] area]] [format %.1f $database_area]
  figure "signal pins (lef master, database)" $pins [dict size $database_pins]
  figure "signal pins on the instance" $instance_pins [dict size $database_pins]
  figure "supply pins on the instance" [join $instance_supplies " "] [join $database_supplies " "]
  figure "block inputs tied, outputs open" "$tied, $open" "-"
  figure "block pins on routed nets" $connected "-"
  figure "block pins reached by guides" "$reached ([llength $missed] missed)" "-"
  figure "global route overflow h/v/total" "$horizontal/$vertical/$overflow" "-"
  close $figures
  if {[llength $missed]} { puts "pins without a guide: [lrange $missed 0 20]" }
}

if {$step eq "timing"} {
  set figures [open $out/figures.$corner.txt w]
  read_db $out/trial_top.odb
  read_sdc $here/trial_top.sdc
  read_spef $out/trial_top.spef

  # the clock stays ideal at the top registers and at the block, where the timer takes the model's
  # own insertion off its arcs: this stands for a top tree balanced to the block's insertion
  set groups [dict create \
    "into block" [list -from [get_cells in_*]] \
    "out of block" [list -to [get_cells out_*]]]
  figure "figure, $corner" "in top" "block alone"
  dict for {group selection} $groups {
    foreach check {max min} {
      set ends [find_timing_paths {*}$selection -path_delay $check -group_path_count 1000 -endpoint_path_count 1]
      set worst [lindex $ends 0]
      if {$worst eq ""} { error "no $group path at $corner" }
      set name [expr {$check eq "max" ? "setup" : "hold"}]
      figure "$group $name slack ps" [format "%.1f (%s)" [get_property $worst slack] [get_full_name [get_property $worst endpoint]]] "-"
      figure "$group $name endpoints" [llength $ends] "-"
      report_checks {*}$selection -path_delay $check -format full_clock_expanded -fields {slew cap} -digits 1 > $out/[string map {" " _} $group].$name.$corner.txt
    }
  }
  set untimed {}
  foreach reg [get_cells {in_* out_*}] {
    set data [expr {[string match in_* [get_full_name $reg]] ? "QN" : "D"}]
    if {![llength [find_timing_paths -through [get_pins [get_full_name $reg]/$data] -path_delay max]]} {
      lappend untimed [get_full_name $reg]
    }
  }
  figure "registers without a timed path" [expr {[llength $untimed] ? [join $untimed " "] : "none"}] "-"

  # the top's share of each port budget of the block's functional constraints: clock to output and
  # wire into the block, wire and setup out of it, against the largest delay that the block allows
  set budgets [dict create]
  set channel [open $views/$design.func.sdc]
  while {[gets $channel line] >= 0} {
    if {[regexp {^set_(input|output)_delay ([0-9.]+) -clock \[get_clocks \{clk\}\] -max .*\[get_ports \{(\S+)\}\]$} $line -> direction value port]} {
      dict set budgets $port $value
    }
  }
  close $channel
  set shares [dict create]
  foreach end [find_timing_paths -from [get_cells in_*] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set port [block_port [get_property $end endpoint]]
    dict lappend shares "[port_group $port] in" [list [expr {[$end data_arrival_time] * 1e12}] $port]
  }
  foreach end [find_timing_paths -to [get_cells out_*] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set start [[$end path] start_path]
    set port [block_port [$start pin]]
    set wire [expr {([$end data_arrival_time] - [$start arrival]) * 1e12}]
    dict lappend shares "[port_group $port] out" [list [expr {$wire + [$end margin] * 1e12}] $port]
  }
  foreach group [lsort [dict keys $shares]] {
    lassign [lindex [lsort -real -decreasing -index 0 [dict get $shares $group]] 0] share port
    if {![dict exists $budgets $port]} { error "$views/$design.func.sdc gives no budget for $port" }
    figure "top share of the $group budget ps" [format "%.1f (%s)" $share $port] [format "%.1f" [dict get $budgets $port]]
  }

  # the model's arcs as the top sees them, measured as the block's own figures are taken (clock
  # propagated, no uncertainty or derate): the largest setup requirement of a registered input and
  # the largest clock-to-output delay of a registered output, at the loads of the top
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 0 [all_clocks]
  unset_timing_derate
  set setup [list -1e9 none]
  foreach end [find_timing_paths -from [get_cells in_*] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set margin [expr {[$end margin] * 1e12}]
    if {$margin > [lindex $setup 0]} { set setup [list $margin [block_port [get_property $end endpoint]]] }
  }
  # the pin query can run the search again, which frees the paths of a list still in use
  set block_clock [get_property [get_pins u_block/clk] arrival_max_rise]
  set output [list -1e9 none]
  foreach end [find_timing_paths -to [get_cells out_*] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set start [[$end path] start_path]
    set port [block_port [$start pin]]
    set arc [expr {[$start arrival] * 1e12 - $block_clock}]
    if {$arc > [lindex $output 0]} { set output [list $arc $port] }
  }

  set alone {}
  foreach line [database_lines $views/database.$corner.txt] {
    if {![regexp "^boundary $corner (\[0-9.\]+) (\\S+) (\[0-9.\]+) (\\S+)\$" $line -> alone_setup alone_setup_pin alone_output alone_output_pin]} {
      error "unparsed line in $views/database.$corner.txt: $line"
    }
    set alone [list $alone_setup $alone_setup_pin $alone_output $alone_output_pin]
  }
  if {![llength $alone]} { error "$views/database.$corner.txt is empty" }
  figure "worst setup arc ps" [format "%.1f (%s)" {*}$setup] [format "%.1f (%s)" [lindex $alone 0] [lindex $alone 1]]
  figure "worst clock to output ps" [format "%.1f (%s)" {*}$output] [format "%.1f (%s)" [lindex $alone 2] [lindex $alone 3]]
  close $figures
}
