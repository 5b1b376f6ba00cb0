source [file dirname [info script]]/setup.tcl

read_db [stage_db eco]
set block [ord::get_db_block]

# fill every free site, in each threshold's own fill cells; fill inside the strip joins it and goes on VDD_SW
set fillers {}
foreach tag $vt_tags { lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }
filler_placement $fillers
set strip [$block findRegion strip]
set strip_box [lindex [$strip getBoundaries] 0]
set filled 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER" || [strip_member $inst]} continue
  if {[[$inst getBBox] xMin] >= [$strip_box xMin]} {
    $strip addInst $inst
    incr filled
  }
}
puts "strip: $filled fill cells joined the strip"
check_strip
check_placement -verbose
check_supplies

# supply ports on the M9 straps, where the bumps land
foreach name {VDD VDD_SW VSS} {
  set net [$block findNet $name]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { set port [odb::dbBTerm_create $net $name] }
  $port setSigType [$net getSigType]
  $port setIoType INOUT
  $port setSpecial
  set pin [odb::dbBPin_create $port]
  set shapes 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr shapes
    }
  }
  if {!$shapes} { error "$name has no M9 strap for its port" }
  $pin setPlacementStatus FIRM
  puts "supply port $name on $shapes M9 straps"
}

save_stage final
write_def $build/final/$design.def
write_verilog $build/final/$design.v

# stream with the platform's layer map and cell layouts; the macros have no layout and stay empty
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
set layouts {}
foreach tag $vt_tags { lappend layouts $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds }
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $build/final/klayout.lyt --lef-files {*}$lefs --reference-dir $build/final
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$design -rd in_def=$build/final/$design.def -rd in_files=[join $layouts] \
  -rd seal_file= -rd out_file=$build/final/$design.gds -rd tech_file=$build/final/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $build/final/gds.log
puts "gds: $build/final/$design.gds"
