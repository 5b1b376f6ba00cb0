# the first stage of every sync_cell samples a signal of another clock or a pin that no clock
# times, so the path into it is bounded to one core period and has no hold check
set first_stages [get_pins *.stage1_reg/D]
set_max_delay $clk_period -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# pwr_sw_good comes from the regulator with no clock and reaches only its synchronizer
set_max_delay $clk_period -ignore_clock_latency -from [get_ports pwr_sw_good]
set_false_path -hold -from [get_ports pwr_sw_good]

# the mbist command is written on tck and held still from its toggle until done returns,
# so clk reads it only after the toggle has passed two synchronizer stages
set command [get_cells {*mbist_select*_reg *mbist_power_first_reg}]
set_max_delay $clk_period -ignore_clock_latency -from $command -to [get_clocks clk]
set_false_path -hold -from $command -to [get_clocks clk]

# mbist results settle on clk before results_valid rises, and tck copies them only
# once the synchronized results_valid is high and mbist is idle
set results [get_cells {u_mbist_ctrl.fail*_reg u_mbist_ctrl.untested*_reg}]
set_max_delay $clk_period -ignore_clock_latency -from $results -to [get_clocks tck]
set_false_path -hold -from $results -to [get_clocks tck]

# chain 5 passes from clk to tck through its lockup latch, which only shift uses. Where tck runs
# apart from clk, the step into the first tck flop is bounded like any other crossing. In
# scan_shift the tester pulses both clocks together, so the step keeps its setup and hold checks.
# The latch exists once the flow has stitched the chains
set lockup [get_cells -quiet scan_lockup_5]
if {[llength $lockup] && $tck_period != $clk_period} {
  set_max_delay $clk_period -ignore_clock_latency -from $lockup -to [get_clocks tck]
  set_false_path -hold -from $lockup -to [get_clocks tck]
}
