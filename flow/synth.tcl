yosys -import

set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set top [expr {[info exists ::env(SYNTH_TOP)] ? $::env(SYNTH_TOP) : "brayer_te"}]
set out [expr {[info exists ::env(FLOW_DIR)] ? "[file normalize $::env(FLOW_DIR)]/synth" : "$root/build/flow/synth"}]
set period_ps 1111
file mkdir $out

# slow corner libraries, lvt first so that flops and ties are lvt
set vt_names {LVT RVT SLVT}
set cell_libs {}
foreach vt $vt_names {
  foreach group {INVBUF SIMPLE AO OA} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz
  }
  lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [list $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib]

# DFFHQx4 has no scan twin, so flops map to DFFHQN and swap to SDFH after placement
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }

# kit cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# rtl, package first
set sources [list $root/rtl/brayer_pkg.sv]
foreach file [lsort [glob $root/rtl/*.sv]] {
  if {[file tail $file] ne "brayer_pkg.sv"} { lappend sources $file }
}
set parameters {}
if {[info exists ::env(WQ_DEPTH)] && $top eq "brayer_te"} {
  lappend parameters -G WQ_DEPTH=$::env(WQ_DEPTH)
}
read_slang --best-effort-hierarchy --top $top --ignore-assertions {*}$parameters {*}$sources
setattr -unset init
hierarchy -check -top $top

# the units' reset copies stay separate registers: merged, one register would
# again drive the reset of every flop on the die
yosys proc
setattr -set keep 1 w:reset_copy_* %ci1 c:* %i
setattr -set keep 1 w:iso_hold %ci1 c:* %i

# generic synthesis, flattened once the flops carry names inside their modules, because
# flattening first names a register after the shortest net it drives, often a top-level wire
# state machines keep their encoding and no flop is merged into a memory read port, because
# one-hot recoding reuses the names of the binary state bits and a merged FIFO pointer leaves
# an unnamed copy, and either one breaks the register pairing of the RTL comparison
synth -top $top -noabc -nofsm -nordff -run :check
yosys rename -wire -suffix _reg {t:$_*DFF*}
autoname {t:$_*DFF*}

# the link slices keep their boundary until mapping, so that every gate of links 2 and 3
# carries its instance name and the floorplan can fence the strip by name
setattr -mod -set keep_hierarchy 1 {cport_link*}
flatten
opt -full -purge

# flops, then gates mapped for delay at the slow corner
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
set liberty_args {}
foreach lib $cell_libs { lappend liberty_args -liberty $lib }
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $period_ps
splitnets
opt_clean -purge
yosys rename -enumerate -pattern gate_% {cport_link*/c:*}
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# ties and feedthrough buffers
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $out/$top.v

# cell counts and vt share
tee -q -o $out/stat.txt stat {*}$liberty_args
tee -q -o $out/stat.json stat -json {*}$liberty_args

set channel [open $out/stat.json]
set text [read $channel]
close $channel
set counts [dict create total 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0 slvt 0]
foreach {match master count} [regexp -all -inline {"([A-Za-z0-9_]+)": +([0-9]+)} [lindex [split $text "\{"] end]] {
  dict incr counts total $count
  switch -regexp -- $master {
    {^(BUF|HB)} { dict incr counts buffers $count }
    {^TIE} { dict incr counts ties $count }
    {^(DFF|SDF|ASYNC)} { dict incr counts flops $count }
    {^ICG} { dict incr counts clock_gates $count }
    {^fake} { dict incr counts macros $count }
  }
  if {[string match *_ASAP7_75t_SL $master]} { dict incr counts slvt $count }
}
set channel [open $out/cells.txt w]
puts $channel "cells [dict get $counts total]"
puts $channel "cells_without_buffers_and_ties [expr {[dict get $counts total] - [dict get $counts buffers] - [dict get $counts ties]}]"
foreach key {flops buffers ties clock_gates macros} {
  puts $channel "$key [dict get $counts $key]"
}
puts $channel [format "slvt_share_pct %.1f" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts total])}]]
regexp {"area": +([0-9.]+)} $text -> area
puts $channel "area_um2 $area"
close $channel
