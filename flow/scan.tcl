set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

proc master_named {name} {
  set master [$::scan_db findMaster $name]
  if {$master eq "NULL"} { error "no master $name" }
  return $master
}

proc port_net {name} {
  set bterm [$::scan_block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  return [$bterm getNet]
}

# replace every DFFHQN and DFFLQN by the scan flop of the same drive and threshold, under the
# same name and place; odb cannot swap masters whose pin counts differ
set swapped 0
set unscanned {}
set scan_enable [port_net scan_en]
foreach inst [$scan_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master -> edge drive vt]} {
    set name [$inst getName]
    set region [$inst getRegion]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    set nets [dict create]
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    $inst rename ${name}_unscanned
    set flop [odb::dbInst_create $scan_block [master_named SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
    if {$region ne "NULL"} { $region addInst $flop }
    odb::dbInst_destroy $inst
    incr swapped
  } elseif {[string match DFF* $master] || [string match ASYNC* $master]} {
    lappend unscanned [$inst getName]
  }
}
puts "scan: $swapped flops swapped, [llength $unscanned] left without scan (asynchronous reset): $unscanned"

# clock gates that synthesis inserted have SE tied low; scan_en opens them, so that every flop shifts
set opened 0
foreach inst [$scan_block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    $enable connect $scan_enable
    incr opened
  }
}
puts "scan: $opened clock gates opened by scan_en"

# flops by domain and clock
proc scan_flops {} {
  set found {}
  foreach inst [$::scan_block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend found $inst }
  }
  return $found
}
set test_clocked {}
foreach cell [all_registers -clock tck -cells] {
  dict set test_clocked [get_full_name $cell] 1
}
set groups [dict create ao {} tck {} u_link2 {} u_link3 {}]
foreach inst [scan_flops] {
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {[string match u_link2.* $plain]} {
    dict lappend groups u_link2 $inst
  } elseif {[string match u_link3.* $plain]} {
    dict lappend groups u_link3 $inst
  } elseif {[dict exists $test_clocked $plain]} {
    dict lappend groups tck $inst
  } else {
    dict lappend groups ao $inst
  }
}

# serpentine order through rows of flops, so that each link in a chain is short
set row_pitch [expr {10 * 270}]
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $::row_pitch}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# always-on flops cut into six chains by x, each a band of columns
set ao_sorted [lmap item [lsort -integer -index 0 [lmap inst [dict get $groups ao] {list [lindex [$inst getLocation] 0] $inst}]] {lindex $item 1}]
set ao_count [llength $ao_sorted]
set chains {}
for {set chain 0} {$chain < 6} {incr chain} {
  set first [expr {$chain * $ao_count / 6}]
  set last [expr {($chain + 1) * $ao_count / 6 - 1}]
  lappend chains [serpentine [lrange $ao_sorted $first $last]]
}
lappend chains [serpentine [dict get $groups u_link2]]
lappend chains [serpentine [dict get $groups u_link3]]

# a chain must not end on a synchronizer's first stage, whose output sits unregistered at scan_out
proc not_ending_on_first_stage {chain} {
  set last [lindex $chain end]
  if {[string match *.stage1_reg [string map {\\ {}} [$last getName]]]} {
    set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
  }
  return $chain
}

# tck flops end chain 5 behind a lockup latch, open while clk is low, so that the
# flop before it holds its value for half a clk period past the edge
set lockup ""
# the falling-edge flop of tdo shifts last, so that it takes its value half a cycle after the one before it
set rising {}
set falling {}
foreach inst [dict get $groups tck] {
  if {[string match SDFL* [[$inst getMaster] getName]]} { lappend falling $inst } else { lappend rising $inst }
}
set tck_chain [concat [serpentine $rising] $falling]
set lockup_master [master_named DLLx1_ASAP7_75t_L]
for {set index 0} {$index < 8} {incr index} {
  set chain [lindex $chains $index]
  if {$index == 5 && [llength $tck_chain]} {
    set tail [lindex $chain end]
    set lockup [odb::dbInst_create $scan_block $lockup_master scan_lockup_5]
    set net [odb::dbNet_create $scan_block scan_lockup_5_q]
    [$lockup findITerm CLK] connect [[$tail findITerm CLK] getNet]
    [$lockup findITerm D] connect [[$tail findITerm QN] getNet]
    [$lockup findITerm Q] connect $net
    $lockup setLocation {*}[$tail getLocation]
    $lockup setPlacementStatus PLACED
    set chain [concat $chain [list $lockup] $tck_chain]
  }
  lset chains $index [not_ending_on_first_stage $chain]
}

# stitch: scan_in to SI, QN to the next SI, the last QN to scan_out
for {set index 0} {$index < 8} {incr index} {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst [lindex $chains $index] {
    if {$inst eq $lockup} {
      set previous [[$inst findITerm Q] getNet]
      continue
    }
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  if {$index >= 6} {
    # a strip chain leaves its link by the link's scan_out, which the RTL ties low inside the link.
    # Flattening leaves no net of that port, only the tie on the clamp input it drives, so the chain's
    # last QN takes the tie's place there and becomes the port's net; the tie goes once nothing else uses it
    set clamp [$scan_block findInst [format {u_scan_clamp.g_bit\[%d\].u_and} [expr {$index - 6}]]]
    if {$clamp eq "NULL"} { error "scan chain $index has no clamp u_scan_clamp.g_bit\[[expr {$index - 6}]\].u_and" }
    set data [$clamp findITerm A]
    set tie [$data getNet]
    set driver NULL
    if {$tie ne "NULL"} { set driver [$tie getFirstOutput] }
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      error "[$clamp getName]/A is not tied low, so it is no longer the scan_out of a link"
    }
    $data disconnect
    if {[llength [$tie getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $tie
    }
    $data connect $previous
  } else {
    # the buffer that held the port low goes with its net, which would otherwise keep the port's name
    set out [$scan_block findBTerm "scan_out\[$index\]"]
    set held [$out getNet]
    $out disconnect
    if {$held ne "NULL" && [llength [$held getITerms]] == 1 && [llength [$held getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex [$held getITerms] 0] getInst]
      odb::dbNet_destroy $held
    }
    $out connect $previous
  }
}

# chain record for the checks
file mkdir $build/gplace
set record [open $build/gplace/scan_chains.json w]
puts $record "\["
set entries {}
for {set index 0} {$index < 8} {incr index} {
  set chain [lindex $chains $index]
  set names [lmap inst $chain {format {["%s", "%s"]} [string map {\\ {} \" {}} [$inst getName]] [expr {[strip_member $inst] ? "strip" : "always_on"}]}]
  set domain [expr {$index == 6 ? "u_link2" : $index == 7 ? "u_link3" : "always_on"}]
  lappend entries [format {{"index": %d, "domain": "%s", "length": %d, "cells": [%s]}} $index $domain [llength $chain] [join $names ", "]]
}
puts $record [join $entries ",\n"]
puts $record "\]"
close $record
puts "scan: chain lengths [lmap chain $chains {llength $chain}]"
