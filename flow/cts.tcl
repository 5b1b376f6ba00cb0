source [file dirname [info script]]/setup.tcl

open_stage place {ss ff}
read_constraints flow
set_dont_use $dont_use
set block [ord::get_db_block]

# the strip's clock gate keeps its channel site, so that the clamps legalize around it
set strip_gate [$block findInst u_strip_clock_gate.u_icg]
$strip_gate setPlacementStatus LOCKED

# synthesis gives every clock gate the smallest size, whose delay counts twice on the
# strip's registers, behind the strip's gate and their own; the tree builder sizes no gate.
# A gate drives its registers directly, and ICGx5 meets the clock slew limit at 12 registers
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst swapMaster [$db findMaster [expr {$inst eq $strip_gate ? "ICGx4_ASAP7_75t_L" : "ICGx5_ASAP7_75t_L"}]]
}

# macro clock pins leave the tree builder's macro tree and join the register tree after it,
# because a separate macro tree clocks the macros well before their flops
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

# each clock gate drives at most 12 registers within 20 um (half perimeter), split by
# halving its registers' spread along the longer side; a copy takes the same clock,
# enable and test enable. The gate is then the last stage of the tree: the tree builder
# left an H-tree of its own below every gate, one buffer for four registers and three
# levels deeper than the free registers. Gates whose registers lay up to 107 um apart
# reached them at 533 ps of slew after routing, and 16 registers within 20 um on ICGx3
# up to 43 ps at TT before routing, about 60 after
set gate_limit 12
set gate_span [expr {20 * [$block getDbUnitsPerMicron]}]
proc halves {loads limit} {
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $loads]
  if {$count <= 1 || ($count <= $limit && $width + $height <= $::gate_span)} { return [list $loads] }
  set keyed {}
  foreach load $loads x $xs y $ys { lappend keyed [list [expr {$width >= $height ? $x : $y}] $load] }
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set parts [expr {int(ceil($count / double($limit)))}]
  set first [expr {$parts > 1 ? max(1, $parts / 2) * $limit : $count / 2}]
  return [concat [halves [lrange $sorted 0 $first-1] $limit] [halves [lrange $sorted $first end] $limit]]
}
proc move_to_centroid {inst loads} {
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
}
set copies 0
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst eq $strip_gate} continue
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  set groups [halves $loads $gate_limit]
  move_to_centroid $inst [lindex $groups 0]
  lappend gated_nets [$gated getName]
  set region [$inst getRegion]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$index"]
    foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet] }
    set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach load $group {
      $load disconnect
      $load connect $net
    }
    move_to_centroid $copy $group
    $copy setPlacementStatus PLACED
    if {$region ne "NULL"} { $region addInst $copy }
    dict set before [$copy getName] 1
    lappend gated_nets [$net getName]
    incr copies
  }
}
puts "clock gates: $copies copies, [llength $gated_nets] gates of at most $gate_limit registers within [expr {$gate_span / [$block getDbUnitsPerMicron]}] um"
# the tree ends at the gates
set_cts_config -skip_nets $gated_nets

# one tie cell beside each constant pin, since synthesis leaves a single tie driving up to 936 pins
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# the strip's gate sits on the root net: below the tree it set the latency of every other
# branch, since the tree builder balanced them all against its doubly gated registers.
# Its output is the root of a tree of its own while the tree is built
set strip_clock [$strip_gate findITerm CLK]
create_generated_clock -name strip_clk -source [get_ports clk] -divide_by 1 [get_pins u_strip_clock_gate.u_icg/GCLK]
$strip_clock disconnect

# BUFx12 below the root, no dummy loads and single spacing on the tree's nets, since dummy
# loads and double spacing took the tracks where the strip's buses cross the boundary
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 -repair_clock_nets \
  -apply_ndr none -dont_use_dummy_load

set root_net [[[$block findInst clkbuf_0_clk] findITerm A] getNet]
$strip_clock connect $root_net
delete_generated_clock [get_clocks strip_clk]
puts "strip: clock gate on the root net [$root_net getName]"

# each macro clock pin gets a buffer of its own beside the pin, fed from the input net of the
# nearest leaf buffer below its own root net, so that the macro is clocked one level below
# that net as the leaf's registers are; hung on a leaf's output it took that leaf to 111 ps
# of slew at TT before routing
proc root_of {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $net }
    set inst [$driver getInst]
    if {[dict exists $::before [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} { return $net }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return NULL }
  }
}
# leaf buffers are the tree builder's buffers that drive a cell it did not add
set leaves {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  foreach load [$net getITerms] {
    if {![$load isOutputSignal] && [dict exists $before [[$load getInst] getName]]} {
      lappend leaves $inst
      break
    }
  }
}
set macro_buffers 0
foreach pair $macro_clocks {
  lassign $pair iterm clock_root
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  set best NULL
  set distance inf
  foreach buffer $leaves {
    set net [[$buffer findITerm Y] getNet]
    if {[root_of $net] ne $clock_root} continue
    lassign [$buffer getLocation] buffer_x buffer_y
    set length [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$length < $distance} {
      set distance $length
      set best $buffer
    }
  }
  if {$best eq "NULL"} {
    $iterm connect $clock_root
    continue
  }
  incr macro_buffers
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] clkmacro_$macro_buffers]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block clkmacro_net_$macro_buffers]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
}
puts "macros: $macro_buffers clock pins on buffers of their own"

# the tree builder hung a few registers on the nets of its upper levels, which span tens of
# microns (in make signoff of 678080a five registers, one at 87 ps of slew at TT against the
# 60 ps limit): each moves to the nearest leaf of the same tree, whose net is short. A tree is
# known by its topmost buffer, since the gated and free trees of a side share their root net
proc drives_tree {net} {
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    if {![dict exists $::before [[$load getInst] getName]]} { return 1 }
  }
  return 0
}
proc tree_top {net} {
  set top NULL
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[dict exists $::before [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} break
    set top $inst
    set net [[$inst findITerm A] getNet]
  }
  return $top
}
set true_leaves {}
foreach buffer $leaves {
  if {![drives_tree [[$buffer findITerm Y] getNet]]} { lappend true_leaves $buffer }
}
set moved_registers 0
foreach buffer $leaves {
  set net [[$buffer findITerm Y] getNet]
  if {![drives_tree $net]} continue
  set top [tree_top $net]
  foreach load [$net getITerms] {
    if {[$load isOutputSignal] || ![dict exists $before [[$load getInst] getName]]} continue
    if {[string match ICG* [[[$load getInst] getMaster] getName]]} continue
    lassign [[$load getInst] getLocation] x y
    set best NULL
    set distance inf
    foreach leaf $true_leaves {
      if {[tree_top [[$leaf findITerm Y] getNet]] ne $top} continue
      lassign [$leaf getLocation] leaf_x leaf_y
      set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$length < $distance} {
        set distance $length
        set best $leaf
      }
    }
    if {$best eq "NULL"} continue
    $load disconnect
    $load connect [[$best findITerm Y] getNet]
    incr moved_registers
    puts [format "clock: [[$load getInst] getName] from [$net getName] to the leaf [$best getName], %.1f um away" \
      [expr {$distance / double([$block getDbUnitsPerMicron])}]]
  }
}
puts "clock: $moved_registers registers moved from upper tree levels to leaves"

# the tree builder ends at the gates and does not count their delay, so the gated registers
# of each side come later than its free registers, and the strip's gate adds its own delay.
# Buffers at the top of the earlier branch bring each side's gated and free registers to
# one mean arrival, and then the always-on side to the strip's
proc branch_of {iterm} {
  set side [expr {[strip_member [$iterm getInst]] ? "strip" : "always_on"}]
  set driver [[$iterm getNet] getFirstOutput]
  set gated [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
  return [list $side [expr {$gated ? "gated" : "free"}]]
}
# mean arrival at the slow corner of each branch's register clock pins, in ps, and a pin of each
proc branch_arrivals {} {
  set sums [dict create]
  set pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {[SD][DFL][FHL]*} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set branch [branch_of $iterm]
    dict lappend sums $branch $arrival
    if {![dict exists $pins $branch]} { dict set pins $branch $iterm }
  }
  set means [dict create]
  dict for {branch values} $sums {
    dict set means $branch [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return [list $means $pins]
}
# the cell of a branch just below the net where it leaves the rest of the tree
proc branch_top {iterm stop} {
  set net [$iterm getNet]
  set top NULL
  while {$net ne "NULL" && $net ne $stop} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set top [$driver getInst]
    set pin [$top findITerm [expr {[string match ICG* [[$top getMaster] getName]] ? "CLK" : "A"}]]
    if {$pin eq "NULL"} { return NULL }
    set net [$pin getNet]
  }
  return $top
}
set pad_count 0
proc pad {net loads} {
  set net_name [$net getName]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
  } else {
    # a net that the clock port drives itself: the buffer starts at the port
    set box [[lindex [$net getBTerms] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set name clkpad_[incr ::pad_count]
  set made [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [get_nets $net_name] -load_pins [get_pins $loads] \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] -buffer_name $name]
  foreach candidate [list $made [get_full_name $made] $name] {
    if {[catch {set inst [[ord::get_db_block] findInst $candidate]}]} continue
    if {$inst ne "NULL"} { return $inst }
  }
  error "insert_buffer returned '$made', and no cell of that name or $name exists"
}
proc pad_below {top count} {
  for {set i 0} {$i < $count} {incr i} {
    set net [[$top findITerm [expr {[string match ICG* [[$top getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    set top [pad $net $loads]
  }
}
# one BUFx12 on a short net at the slow corner
set stage_ps 24.0
set strip_net [[$strip_gate findITerm GCLK] getNet]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints flow
lassign [branch_arrivals] means pins
puts "clock branches before padding: [dict map {branch mean} $means {format %.1f $mean}]"
foreach side {always_on strip} {
  set stop [expr {$side eq "strip" ? $strip_net : $root_net}]
  set early [expr {[dict get $means [list $side gated]] > [dict get $means [list $side free]] ? "free" : "gated"}]
  set late [expr {$early eq "free" ? "gated" : "free"}]
  set count [expr {int(round(([dict get $means [list $side $late]] - [dict get $means [list $side $early]]) / $stage_ps))}]
  set top [branch_top [dict get $pins [list $side $early]] $stop]
  puts "clock branches: $count buffers below [$top getName] for the $early registers of the $side side"
  pad_below $top $count
}
estimate_parasitics -placement
lassign [branch_arrivals] means pins
set side_mean [dict create]
foreach side {always_on strip} {
  dict set side_mean $side [expr {([dict get $means [list $side gated]] + [dict get $means [list $side free]]) / 2}]
}
set count [expr {int(round(([dict get $side_mean strip] - [dict get $side_mean always_on]) / $stage_ps))}]
set root_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal] || [$iterm getInst] eq $strip_gate} continue
  lappend root_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
if {$count > 0} {
  puts "clock branches: $count buffers on the root net ahead of the always-on side"
  pad_below [pad $root_net $root_loads] [expr {$count - 1}]
} elseif {$count < 0} {
  puts "clock branches: [expr {-$count}] buffers on the root net ahead of the strip's gate"
  set top [pad $root_net [list u_strip_clock_gate.u_icg/CLK]]
  pad_below $top [expr {-$count - 1}]
}
estimate_parasitics -placement
lassign [branch_arrivals] means pins
puts "clock branches after padding: [dict map {branch mean} $means {format %.1f $mean}]"

# scan chains in clock order: a chain was stitched by place before the tree existed, so that
# neighbours in it hung on different gates and leaves, and most shift paths, which have no
# logic, needed hold buffers. Inside each chain the registers of one clock net now follow one
# another, the nets in the order of their registers' mean place in the chain. The first and
# last register of the chain's clk part stay, with the lockup latch and the tck registers behind it
package require json
set channel [open $build/gplace/scan_chains.json]
set chains [json::json2dict [read $channel]]
close $channel
set by_name [dict create]
foreach inst [$block getInsts] { dict set by_name [string map {\\ {}} [$inst getName]] $inst }
set restitched {}
set joins 0
foreach chain $chains {
  set cells {}
  foreach cell [dict get $chain cells] {
    set name [lindex $cell 0]
    if {![dict exists $by_name $name]} { error "scan chain [dict get $chain index] names $name, which is not in the database" }
    lappend cells [dict get $by_name $name]
  }
  set end [llength $cells]
  for {set i 0} {$i < [llength $cells]} {incr i} {
    if {[string match DLL* [[[lindex $cells $i] getMaster] getName]]} {
      set end $i
      break
    }
  }
  if {$end > 3} {
    set head [lindex $cells 0]
    set tail [lindex $cells $end-1]
    set groups [dict create]
    set index 0
    foreach inst [lrange $cells 1 $end-2] {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $index $inst]
      incr index
    }
    set keyed {}
    dict for {net members} $groups {
      lappend keyed [list [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}] $members]
    }
    set middle {}
    foreach item [lsort -real -index 0 $keyed] {
      foreach member [lindex $item 1] { lappend middle [lindex $member 1] }
    }
    set previous $head
    foreach inst [concat $middle [list $tail]] {
      set net [[$previous findITerm QN] getNet]
      if {$net eq "NULL"} { error "scan register [$previous getName] has no QN net" }
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set previous $inst
    }
    set cells [concat [list $head] $middle [lrange $cells $end-1 end]]
    incr joins [expr {[dict size $groups] + 1}]
  }
  lappend restitched [list [dict get $chain index] [dict get $chain domain] $cells]
}
# buffers that drove an SI pin in the old order and now drive nothing
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {HB*} [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out ne "NULL" && ([$out getITermCount] > 1 || [$out getBTermCount] > 0)} continue
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} { odb::dbNet_destroy $out }
    incr removed
    set found 1
  }
}
file mkdir $build/cts
set record [open $build/cts/scan_chains.json w]
set entries {}
foreach entry $restitched {
  lassign $entry index domain cells
  set names [lmap inst $cells {format {["%s", "%s"]} [string map {\\ {} \" {}} [$inst getName]] [expr {[strip_member $inst] ? "strip" : "always_on"}]}]
  lappend entries [format {{"index": %d, "domain": "%s", "length": %d, "cells": [%s]}} $index $domain [llength $cells] [join $names ", "]]
}
puts $record "\[\n[join $entries ",\n"]\n\]"
close $record
puts "scan: chains stitched again in clock order, $joins clock nets in them, $removed unloaded buffers removed"

# scan enable tree from the port, rebuilt once the gates are split: repair had left the
# copies' test enables on their gate's old leaf, a net of 97 pins across 65 um whose
# routed slew reached 846 ps at SS. Leaves of at most 20 loads within 20 um, then levels of
# at most 12 buffers, each side of the strip boundary apart
set scan_root [[$block findBTerm scan_en] getNet]
set scan_loads {}
set pending [list $scan_root]
set old_buffers {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend scan_loads $iterm
    }
  }
}
foreach inst $old_buffers {
  set out [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$out ne "NULL"} { odb::dbNet_destroy $out }
}
proc located {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  return [list [expr {int($x)}] [expr {int($y)}] $iterm]
}
proc groups_of {items limit span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $items]
  if {$count <= 1 || ($count <= $limit && $width + $height <= $span)} { return [list $items] }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set parts [expr {int(ceil($count / double($limit)))}]
  set first [expr {$parts > 1 ? max(1, $parts / 2) * $limit : $count / 2}]
  return [concat [groups_of [lrange $sorted 0 $first-1] $limit $span] [groups_of [lrange $sorted $first end] $limit $span]]
}
set scan_buffers 0
set micron [$block getDbUnitsPerMicron]
foreach side {always_on strip} {
  set items {}
  foreach iterm $scan_loads {
    if {[strip_member [$iterm getInst]] == ($side eq "strip")} { lappend items [located $iterm] }
  }
  set levels [list [list 20 [expr {20 * $micron}] BUFx4_ASAP7_75t_R] [list 12 [expr {60 * $micron}] BUFx8_ASAP7_75t_R]]
  set side_loads [llength $items]
  set level 0
  while {[llength $items] > 1 || $level == 0} {
    lassign [lindex $levels [expr {min($level, 1)}]] limit span master
    if {$level >= 2} { set span [expr {1000 * $micron}] }
    set next {}
    foreach group [groups_of $items $limit $span] {
      set buffer [odb::dbInst_create $block [$db findMaster $master] scan_en_tree_[incr scan_buffers]]
      set net [odb::dbNet_create $block scan_en_tree_net_$scan_buffers]
      [$buffer findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item x y iterm
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      if {$side eq "strip"} { [$block findRegion strip] addInst $buffer }
      lappend next [list $x $y [$buffer findITerm A]]
    }
    set items $next
    incr level
  }
  [lindex $items 0 2] connect $scan_root
  puts "scan: $side enable tree of $side_loads loads in $level levels"
}
puts "scan: enable tree of $scan_buffers buffers for [llength $scan_loads] loads, [llength $old_buffers] old buffers removed"

# tree buffers of the gated strip branch join the strip, the others are legalized west of the channel
join_strip_buffers $before
legalize_by_domain
check_strip

# repair leaves the gate at its size, which the channel was cut for; the tree builder
# needs it free, since it reconnects the gate's clock pin
set_dont_touch [get_cells u_strip_clock_gate.u_icg]

# budgets from the mean arrival of the built tree, with its wires estimated
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints flow
report_slack "tree built"
report_clock_skew -digits 1

# slew and load of the signal nets, which the new tie cells and the restitched chains changed
repair_slew 10

repair_timing -setup -setup_margin 10 -repair_tns 50 -verbose
report_slack "setup repaired"

# hold buffers may be the delay cells, which the platform's dont-use pattern leaves out
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 30 -verbose
set_dont_use [get_lib_cells */HB*]
report_slack "hold repaired"

join_strip_buffers $before
legalize_by_domain
check_strip
check_placement -verbose
check_supplies
estimate_parasitics -placement
report_slack "legalized"

save_stage cts
