source [file dirname [info script]]/setup.tcl

set view $::env(VIEW)
set views $build/views
file mkdir $views

# layout views, netlists and parasitics, with the figures that the read-back compares
if {$view eq "layout"} {
  open_stage final ss
  set block [ord::get_db_block]

  # abstract: the writer gives each supply pin every shape of its net and covers M9 as well,
  # so the pins are cut down to the M9 straps that the bumps land on
  write_abstract_lef -bloat_occupied_layers $views/$design.abstract.lef
  puts [exec python3 $root/scripts/abstract_supplies.py $views/$design.abstract.lef $views/$design.lef]
  file delete $views/$design.abstract.lef

  # netlists without fill and tap cells
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $views/$design.v

  # one extraction: the rules hold a single process corner, so every corner gets the same file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/$design.ss.spef
  file copy -force $views/$design.ss.spef $views/$design.tt.spef
  file copy -force $views/$design.ss.spef $views/$design.ff.spef

  # the libraries that the netlist needs at each corner
  foreach corner {ss tt ff} {
    set channel [open $views/libraries.$corner.txt w]
    puts $channel [join [corner_libs $corner] \n]
    close $channel
  }

  # database figures: outline, signal pins, M9 straps and the cell area as the timing model counts it
  proc microns {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {$value / double($dbu)}]}]
  }
  set channel [open $views/database.txt w]
  puts $channel "die [microns [$block getDieArea]]"
  puts $channel "core [microns [$block getCoreArea]]"
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial]} {
      puts $channel "supply_port [$bterm getName] [string tolower [$bterm getSigType]]"
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $channel "pin [$bterm getName] [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] [microns $box]"
      }
    }
  }
  foreach name {VDD VDD_SW VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { puts $channel "strap $name M9 [microns $box]" }
      }
    }
  }
  set counts [dict create]
  foreach inst [$block getInsts] { dict incr counts [[$inst getMaster] getName] }
  set area 0.0
  dict for {master count} $counts {
    set cell [sta::find_liberty_cell $master]
    if {$cell ne "NULL"} { set area [expr {$area + $count * [get_property $cell area]}] }
  }
  puts $channel [format "cell_area %.3f" $area]
  close $channel

  # supply ports for the netlist with supplies, where a database has them only as special nets
  foreach name {VDD VDD_SW VSS} {
    if {[$block findBTerm $name] ne "NULL"} continue
    set bterm [odb::dbBTerm_create [$block findNet $name] $name]
    $bterm setIoType INOUT
    $bterm setSigType [expr {$name eq "VSS" ? "GROUND" : "POWER"}]
  }
  write_verilog -include_pwr_gnd -remove_cells $physical $views/$design.pg.v
}

# each mode's constraints as the timer holds them on the built tree, from the slow corner
if {$view eq "sdc"} {
  set mode $::env(MODE)
  open_stage final ss
  read_spef $views/$design.ss.spef
  set ::clock_tree_built 1
  read_constraints $mode
  write_sdc -no_timestamp $views/$design.$mode.sdc
  if {$mode eq "func"} {
    sta::redirect_string_begin
    report_parasitic_annotation
    regexp {Found (\d+) unannotated drivers} [sta::redirect_string_end] -> unannotated
    set channel [open $views/database.timing.txt w]
    puts $channel [format "setup_ss_func %.3f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
    puts $channel "spef_unannotated $unannotated"
    close $channel
  }
}

# timing model of one corner, alone in its session, from the functional constraints without the
# board's driving cell and load: write_timing_model would count the driver's delay into every
# arc and the load into every output arc, where the chip's own drivers and loads belong
if {$view eq "liberty"} {
  set corner $::env(CORNER)
  open_stage final $corner
  read_spef $views/$design.$corner.spef
  set ::clock_tree_built 1
  foreach command {set_driving_cell set_load} {
    rename $command views_$command
    proc $command {args} {}
  }
  read_constraints func
  foreach command {set_driving_cell set_load} {
    rename $command {}
    rename views_$command $command
  }
  # the writer lists the supply ports as signal inputs; they become the model's supply pins
  write_timing_model -library_name ${design}_$corner -cell_name $design $views/$design.$corner.raw.lib
  puts [exec python3 $root/scripts/liberty_supplies.py $views/$design.$corner.raw.lib $views/$design.$corner.lib \
    --power VDD VDD_SW --ground VSS]
  file delete $views/$design.$corner.raw.lib

  # the database's own boundary timing, measured as the read-back measures the model, without
  # the uncertainty and derates that the model leaves out
  set_clock_uncertainty -setup 0 [all_clocks]
  unset_timing_derate
  source $root/scripts/views_boundary.tcl
  lassign [boundary_arcs clk] setup setup_pin output output_pin
  set channel [open $views/database.$corner.txt w]
  puts $channel [format "boundary %s %.1f %s %.1f %s" $corner $setup $setup_pin $output $output_pin]
  close $channel
}
