set views $::env(VIEWS_DIR)
set design $::env(VIEWS_DESIGN)
set out $::env(VIEWS_CHECK_DIR)
file mkdir $out

set channel [open $views/libraries.ss.txt]
set libraries [split [string trim [read $channel]] \n]
close $channel
foreach library $libraries { read_liberty $library }
read_verilog $views/$design.v
link_design $design
read_spef $views/$design.ss.spef

foreach port [get_ports *] {
  puts "figure netlist_pin [get_full_name $port] [get_property $port direction]"
}

# nets that the parasitics leave out
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { error "no annotation count in:\n$annotation" }
puts "figure spef_unannotated $unannotated"

# worst setup in the functional mode, and the other modes' constraints each read in a mode of their own
foreach mode {func func_sw_off scan_shift mbist} {
  if {$mode ne "func"} { set_mode $mode }
  log_begin $out/netlist.$mode.sdc.log
  read_sdc $views/$design.$mode.sdc
  log_end
  set channel [open $out/netlist.$mode.sdc.log]
  set warnings [regexp -all -line {^(Warning|Error)} [read $channel]]
  close $channel
  puts "figure sdc_warnings $mode $warnings"
  if {$mode eq "func"} {
    puts [format "figure setup_ss_func %.3f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  }
}
