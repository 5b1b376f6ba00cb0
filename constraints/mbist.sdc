set clk_period 1111
set tck_period 40000
source constraints/clocks.tcl

# mbist runs with scan off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# the macros take the MBIST bus: QN of bist_enable's register is its inverse, so 0 there
# holds bist_enable at 1. mbist_active is left free, because holding the functional reset
# constant would stop the clock gates of idle registers and leave their paths untimed
set_case_analysis 0 [get_pins u_mbist_ctrl.bist_enable_reg/QN]

source constraints/ports_at_speed.tcl
source constraints/resets.tcl
source constraints/crossings.tcl
