# relative static IR estimate on a placed database, for comparing bump maps and floorplans: the
# bump sites of a sources file (IR_SRC, as pdn/sources.toml) become M9 pins, every net toggles at
# 0.15, the SS libraries give the power. Not sign-off: signoff ir needs the final netlist and the
# workload. IR_NETS lists the nets to analyse (VDD and VSS unless set; the strip-grid trials of
# release 1.1 added VDD_SW). Usage:
#   IR_DB=x.odb IR_SRC=sources.toml IR_OUT=prefix [IR_NETS="VDD VDD_SW VSS"] openroad -exit scripts/ir_estimate.tcl
source [file dirname [info script]]/../flow/setup.tcl
read_libraries ss
read_db $::env(IR_DB)
set_rc
read_constraints flow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]
set f [open $::env(IR_SRC)]; set text [read $f]; close $f
foreach line [split $text \n] {
  if {![regexp {sources\.(\w+) = (.*)} $line -> net list]} continue
  set port [odb::dbBTerm_create [$block findNet $net] ${net}_ir]
  $port setSigType [[$block findNet $net] getSigType]
  $port setIoType INOUT
  $port setSpecial
  foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list] {
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $m9 [expr {int(($x-0.5)*$dbu)}] [expr {int(($y-0.5)*$dbu)}] [expr {int(($x+0.5)*$dbu)}] [expr {int(($y+0.5)*$dbu)}]
    $pin setPlacementStatus FIRM
  }
}
set_power_activity -global -activity 0.15 -duty 0.5
set_power_activity -input -activity 0.15 -duty 0.5
foreach net [expr {[info exists ::env(IR_NETS)] ? $::env(IR_NETS) : {VDD VSS}}] {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VSS" ? 0 : 0.7}]
  analyze_power_grid -net $net -voltage_file $::env(IR_OUT).$net.csv
}
